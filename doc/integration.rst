==========================================
camera_bridge: integration notes
==========================================

camera_bridge is a flat hard block for the zonal camera aggregation chip, one
instance for each 25 Gb/s uplink. These notes give what the chip must provide
around it and how software brings it up. The ports and registers are specified
in the camera_bridge interface specification.

Clocking
========

clk runs at 1.0 GHz. axi_clk runs at 500 MHz and is divided by 2 from clk by the
chip's clock generator, with its rising edges aligned with every other rising
edge of clk. The two clocks are synchronous, and the block has no synchronizer
between them, so the chip's clock tree must hold the skew between the clk and
axi_clk pins of the block within 20 ps at every corner.

The block's constraints add that 20 ps to the uncertainty between the two
clocks in both directions, which gives 50 ps for setup (30 ps plus 20 ps) and
28 ps for hold (8 ps plus 20 ps). Paths between the clocks have 1 ns.

Resets
======

rst_n (on clk) and axi_rst_n (on axi_clk) are active low and synchronous, and
must be driven from flops of their own clock. rst_n must stay low for at least
16 clk cycles and axi_rst_n for at least 8 axi_clk cycles. Either can be
asserted alone at any time, or both together, and they can be released in
either order. What a reset of one domain alone does is given in the
camera_bridge specification (section Clocks and resets).

After rst_n the block needs 64 more clk cycles to clear its SA table, and
STATUS.core_ready rises when it is done.

Port timing
===========

The budgets below are the time taken outside the block, counted from the mean
clock arrival at the block's port registers. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``csi0_`` .. ``csi3_`` (data, keep, last, valid, ready)
     - clk
     - 400
     - 400
   * - ``eg_`` (data, keep, last, error, valid, ready)
     - clk
     - 650
     - 650
   * - ptp_time
     - clk
     - 500
     -
   * - rst_n
     - clk
     - 500
     -
   * - ``s_axil_`` (all channels), irq
     - axi_clk
     - 900
     - 900
   * - axi_rst_n
     - axi_clk
     - 900
     -
   * - scan_en, scan_in, scan_out in the shift mode
     - 10 ns
     - 2,000
     - 2,000

Every input is driven by a BUFx4_ASAP7_75t_L, and every output sees 5 fF, 10 fF
on the ``eg_`` ports. eg_ready, s_axil_bready and s_axil_rready drive the hold
enables of their output registers through a buffer tree inside the block, and
eg_ready has 350 ps for it.

Pins and layers
===============

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``csi0_`` to ``csi3_``, csi0 northmost, each port's pins grouped
   * - east
     - ``eg_``, above the egress elastic buffer
   * - south
     - ``s_axil_``, irq, ptp_time, clk, axi_clk, rst_n, axi_rst_n, scan_en,
       scan_in, scan_out
   * - north
     - none

Signals route on M1 to M7. M8 and M9 carry only power, so the chip can route
its own power over the block on those layers and no signal over it.

Supply
======

The block is fed from the chip's flip-chip bumps, which are taken as 16 um wide
on a 50 um pitch for each rail, with the VDD and VSS bumps offset by 25 um. The
block's M8 and M9 mesh connects to them. The static drop is analysed with those
bumps as the sources and must stay within 3% on each rail. The block is flat,
so the whole 3% is the block's, and a chip that adds its own drop in front of
the bumps must leave that much.

Scan
====

The block has 16 scan chains, from scan_in[i] to scan_out[i], each inside one
clock domain and balanced within 10%. scan_en high selects shift, which runs at
100 MHz on both clock ports. While scan_en is high the SRAM enables are held low
and the clock gates are open. The chains are built from scan flops that have
only an inverted output, so a chain can invert its data. The hand-off netlist
gives the order and inversion of every chain for pattern generation.

Receive controllers
===================

A port's ingress stalls (csiN_ready low) only when it needs a buffer and both of
its port's buffers are still in use. A buffer is in use from its first word
until its frame has left on the egress port. With all ports in one priority
class and the line saturated, a port's oldest buffer leaves after at most seven
frames on the line: its own and at most two of each other port. At 1,440-byte
payloads a frame takes 492 ns on a 25 Gb/s line, so the stall lasts at most
3.45 us, in which a 5.5 Gb/s camera delivers 2,370 bytes. Each CSI-2 receive
controller must therefore hold at least 2.4 KB behind csiN_ready.

A port of the low priority class waits as long as the high class keeps the line
full, so the high class's load must leave room for the low class. csiN_ready
is also low during a core reset and its SA-table sweep, about 100 ns, and a
controller that cannot hold its data then must expect the ingress to discard
input up to the next packet end.

Software bring-up
=================

#. Release axi_rst_n and rst_n after their minimum lengths.
#. Poll STATUS until core_in_reset is 0 and core_ready is 1.
#. Write STREAM_CFG for each stream in use (payload size and priority).
#. Write the descriptor words of each stream in use, each by DESC_LO, DESC_HI
   and a DESC_WRITE command. Wait until COMMAND.busy is 0 before the next
   command.
#. Install the SAs: write KEY0 to KEY3, SCI_LO, SCI_HI and PN_INIT, then an
   INSTALL command. Use SWITCH where a stream's first AN is not 0.
#. Write IRQ_ENABLE, then enable the ports in CONTROL.

After a core reset the SA table is empty, and software must install the SAs
again, each with a new key. Installing a key again with a PN_INIT below the last
PN it was used with repeats packet numbers under that key.

PN exhaustion
=============

An SA's packet number rises by one for every frame hashed under it, starting at
PN_INIT. At 88-byte payloads GHASH can take a frame every 44 ns, so a 32-bit PN
space lasts at least 189 s for one stream. Software should prepare the standby
AN with a new key, then SWITCH the stream to it, well before the active SA runs
out. The PNs used under an SA exceed the stream's FRAMES_SENT count since the
SA became active by no more than the eight frames that can be in flight.

If an SA runs out, the stream's frames are dropped and counted in
FRAMES_DROPPED, its EXHAUSTED bit is set, and the PN_EXHAUSTED interrupt cause
is raised. Software recovers with a SWITCH to a valid SA, or with an INSTALL of
a new key into the exhausted SA, which both clear EXHAUSTED. The ECO revision
switches to the standby SA automatically at PN_THRESHOLD.
