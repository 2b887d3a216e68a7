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
either order. At power-up the two must overlap: only both resets together
bring the egress output to a known state, from which the MAC may take an error
beat before the first frame (interface specification, section Egress output). What each reset does alone, and both together, is given in the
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
the bumps must leave that much. Each bump is modelled as one feed point on each
M9 strap of its rail whose centre lies under it. On release 1.1's layout (run
r13), at the workload's 84.8 mW, the drop was 1.83% on VDD and 2.41% on VSS,
both at SRAM supply pins. The SRAM power is an estimate, since their models are abstract.

Scan
====

The block has 16 scan chains, from scan_in[i] to scan_out[i], each inside one
clock domain and balanced within 10%. scan_en high selects shift, which runs at
100 MHz on both clock ports. While scan_en is high the SRAM enables are held low
and the clock gates are open. The chains are built from scan flops that have
only an inverted output, so a chain can invert its data. The hand-off netlist
gives the order and inversion of every chain for pattern generation.

.. list-table:: Scan chains, as traced in the final DEF (run r13)
   :header-rows: 1

   * - chains
     - clock
     - flops, base
     - flops, ECO
   * - 0, 2, 4, 7, 9, 11
     - clk
     - 940
     - 940
   * - 1, 3, 5, 6, 8, 10, 12, 14
     - clk
     - 941
     - 941
   * - 13
     - axi_clk
     - 1015
     - 1015
   * - 15
     - axi_clk
     - 1015
     - 1016

The longest chain is 6.9% (base) and 7.0% (ECO) above the mean of 949.9 flops;
the ECO's new axi_clk register joined chain 15.

Revisions
=========

The base, ECO and metal-fix revisions of the block are handed over. The base revision switches a stream
to its standby SA only on a SWITCH command. The ECO revision also switches
automatically when the active SA's next_pn reaches PN_THRESHOLD and the standby
is ready, sets IRQ_STATUS.SA_SWITCHED (bit 3, interrupting when IRQ_ENABLE[3] is
set) and reads 32'hCB1D_0101 from its ID register. Software that never lets an
SA reach PN_THRESHOLD sees no difference. Both revisions have the same ports,
outline, pins, memories, clock tree, supply grid and scan ports. The ECO
revision is built by a scripted change on the base's routed database, so only
the cells and wires of the change differ (90 instances added and one resized
inverter moved by a site, in release 1.1's runs r13 and r14), most of them beside
the SA context memories and a few in the register
file, and its chains keep their ports and stay within 10% of each other.

The metal-fix revision is the ECO revision with CONTROL[4] AUTO_SWITCH, which lets software turn
the automatic switch off (0) and on again (1, its reset value), and it reads 32'hCB1D_0102 from
its ID register. AUTO_SWITCH is held on clk, so axi_rst_n must be asserted after power-up before
the first frame, and a register-file reset sets it to 1 again. The revision changes eight of the
ECO revision's masks, V1, M2, V2, M3, V3, M4, V4 and M5. Every cell, fill and tap cell stands as
in the ECO revision with the same size and threshold voltage, and M1, M6 to M9 and V5 to V8 are
unchanged (the new V1 vias land inside the cells' M1 pins). The new logic takes 15 of the spare
cells beside the SA context memories. Of the 38 nets whose wiring changed, 27 are routed again on
M2 to M5 and 11, the nets of tie cells whose spares now take other inputs, lose their wires. Its
scan chains are the ECO revision's, in the same order.

Each revision has its own hand-off views, built by ``make handoff`` from its own final database.

1.2 GHz grade
-------------

The 1.2 GHz grade (``REVISION=1g2``) is the base revision's function laid out anew for the faster
part, and it takes the 1.0 GHz part's place in the same chip. What differs for the chip is listed
below; everything else in these notes applies unchanged.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz part
     - 1.2 GHz grade
   * - clk at SS, 0.63 V, 100 C
     - 1.0 GHz
     - 1.2 GHz (833.3 ps)
   * - axi_clk, clk divided by two, synchronous
     - 500 MHz
     - 600 MHz
   * - outside delays, pins, outline, memories, supply grid
     - as in Port timing and Pins and layers
     - the same in ns, at the same places
   * - ID register
     - 32'hCB1D_0100
     - 32'hCB1D_0100 (the base's registers are unchanged)
   * - SRAM power in the drop analysis
     - 3.0, 4.0 and 2.0 mW
     - 3.6, 4.8 and 2.4 mW (scaled to 1.2 GHz)
   * - spare cells
     - one region beside the SA context memories, outputs without a via
     - eight groups, every spare pin on M2

No pin moved. The port budgets in ns are the 1.0 GHz part's, so the egress paths keep 153 ps
inside the block less uncertainty; the grade's egress output stage is built for that (speed-grade
document, section Egress output stage) and behaves at the ports exactly as the base's. In the grade
eg_ready enters one cell, a BUFx12f (SLVT) beside its pin. Its views
are built by ``make REVISION=1g2 handoff`` into ``build/camera_bridge_1g2/handoff/``, with the
same names as the base's, the grade's functional SDC and Liberty at the grade's period.

The grade's spare cells stand in groups beside the register file and beside each unit that holds
state written from it. Every spare output carries a V1 via and a short M2 stub on a net of its own,
and every spare input is tied through routed wiring, so a metal fix on the grade reconnects spares
on M2 and above and leaves M1 and V1 as they are. ``make REVISION=1g2 spare_check`` counts them by
group, type and clock in the final layout.

Portrait derivative
-------------------

The portrait derivative (``REVISION=tall``) is the bridge for a chip that places it between the
camera receivers, along the chip's south side, and the MAC to its north. It has the metal-fix
revision's function in its RTL, with the automatic switch under CONTROL[4] AUTO_SWITCH (reset 1),
and reads 32'hCB1D_0200 from its ID register. Clocks, resets, port timing, layers and scan are as
given above for the 1.0 GHz part; what differs for the chip is listed below.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz part
     - portrait derivative
   * - die
     - 240.57 x 160.38 um
     - 160.38 x 240.57 um (2:3, 38,583 um2)
   * - CSI-2 ports
     - west edge, csi0 northmost
     - south edge on M5, csi0 westmost, each port in its own quarter of the width
   * - egress
     - east edge
     - north edge on M5, between the egress buffer in the north-west corner and the SA memories
       in the north-east corner
   * - register bus, ptp_time, clocks, resets, scan
     - south edge
     - west edge on M4, from south to north: scan_en, scan_in, scan_out, ptp_time, rst_n,
       axi_rst_n, the write address and write data channels, clk, axi_clk, the write response,
       read address and read data channels, irq
   * - east edge
     - egress
     - no pin
   * - bus order
     - the buses of a pin group interleaved bit by bit
     - each bus together and in bit order
   * - ID register
     - 32'hCB1D_0100
     - 32'hCB1D_0200

Its bumps lie on the chip's grid as for the 1.0 GHz part, which on the 160 um width gives three
columns of each rail: VDD at 25, 75 and 125 um and VSS at 50, 100 and 150 um from the west edge,
with VDD rows from 25 um and VSS rows from 50 um above the south edge, 50 um apart. Its spare cells
stand in the grade's groups, every spare pin on M2 (``make REVISION=tall spare_check``). Its views
are built by ``make REVISION=tall handoff`` into ``build/camera_bridge_tall/handoff/``, with the
base's constraints.

Hand-off views
==============

The views of a revision are built from its final database by ``make handoff`` into
``build/camera_bridge/handoff/`` and are not committed. HANDOFF_DB names the database and DESIGN
the build folder, and the ECO and metal-fix revisions' views come from their own databases by the
same target (``REVISION=eco`` or ``REVISION=mfix``).
Each view is read back and checked before the target ends.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use
   * - ``camera_bridge.gds``
     - the merged final layout
     - stream-in and checks at the chip
   * - ``camera_bridge.lef``
     - abstract of the block, 240.57 by 160.38 um
     - placement and routing at the chip
   * - ``camera_bridge_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the functional mode at each corner
     - timing at the chip
   * - ``camera_bridge.v``
     - netlist without fill and tap cells
     - gate-level simulation and flat timing
   * - ``camera_bridge_power.v``
     - netlist of every cell with its VDD and VSS pins
     - LVS and supply checks
   * - ``camera_bridge_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the signal nets at each corner
     - flat timing at every corner
   * - ``camera_bridge_func.sdc``, ``camera_bridge_shift.sdc``
     - constraints of each mode
     - timing the block alone, and flat timing at the chip

The abstract has the signal pins on M4 (west and east) and M5 (south), and VDD and VSS on the M9
straps. Every drawn shape within 2 um of the edge is kept for the chip's wires to reach the pins,
and M1 to M7 are closed beyond that band. M8 and M9 carry the straps as drawn. The target holds
each pin's shapes, use and direction and the outline to the layout.

Timing models
-------------

Each model is written in a router session that has only its own corner's Liberty loaded, after
the SPEF is read, from the functional SDC without its set_driving_cell lines. A driving cell at
the clock ports would be counted into every arc, and with a second corner loaded the fast model
would carry the slow corner's clock-to-output delays. The arcs contain the clock insertion delay
from the clk and axi_clk pins to the registers. Delay arcs carry no derate, and the chip's 5%
applies to them as to its own cells. The setup and hold arcs already include the block's derates,
and the chip's derate leaves them unchanged. scan_en is held at 0, and the shift mode has no
model.

The target times four ports in the block at each corner on the same parasitics and in a wrapper
around the model, and fails if a figure differs by more than 2 ps. The table gives the model's
figures on release 1.1's base layout (runs r13 and r14; ps, with the 5% derate and the constraints' port
budgets and loads); every one was within 0.7 ps of the block's. The registers at the ports are
RVT flops in release 1.1, so their clock-to-output arrivals are about 30 ps later at SS than in
release 1.0, well inside the port budgets.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
   * - clk to eg_valid, late arrival
     - 463.6
     - 334.7
     - 261.1
   * - clk to eg_valid, early arrival
     - 391.2
     - 285.8
     - 225.2
   * - axi_clk to s_axil_rvalid, late arrival
     - 466.8
     - 335.1
     - 261.5
   * - axi_clk to s_axil_rvalid, early arrival
     - 396.5
     - 287.6
     - 225.6
   * - csi0_valid setup slack
     - 964.3
     - 983.7
     - 994.5
   * - s_axil_awvalid setup slack
     - 1951.3
     - 1973.0
     - 1981.6

Constraints and parasitics
--------------------------

The SDC of each mode is written by the timer after it has read the committed constraints on the
final layout with all three corners loaded. Every value is resolved and nothing is sourced. Each
port budget names by -reference_pin the register clock pin nearest the mean clock arrival over the
three corners, which stands for the mean of the port timing table. The target reads each SDC into
OpenSTA with the plain netlist and one corner's Liberty at each corner, and fails on any object
that does not resolve.

The SPEF files are the final stage's extraction, made by OpenROAD's extractor with the kit's only
set of extraction rules and the platform's cut resistances, which gives the sign-off command's
SPEF exactly. That set has a single model and no corner variants, so the files of SS, TT and FF
hold the same parasitics, as the sign-off command's do. Note that OpenSTA passes no clock edge
through a clock gate whose test enable is held at 1, and with the shift SDC it leaves the
registers behind the clock gates untimed. The router's timer and sign-off time them.

Estimates
---------

The SRAMs have a typical Liberty view only, used at all three corners with a 10% derate, and an
abstract LEF without layout. Every figure that passes through an SRAM is therefore an estimate.
These are the block's own slack at SS and FF, the hold figure above, and the static drop, whose
SRAM currents are assumed. No port reaches an SRAM without a register between, which the target
checks, and the timing models' arcs rest on the standard cells alone. The GDS holds the SRAMs as
empty cells, and the abstract's obstructions over them come from the SRAMs' own abstracts.

Receive controllers
===================

A port's ingress stalls (csiN_ready low) when it needs a buffer and both of its
port's buffers are still in use, and briefly behind a run of failed long
packets with WC = 0, whose CRC errors are counted one every two cycles. A buffer is in use from its first word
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

#. At power-up, assert rst_n and axi_rst_n so that they overlap, and release
   them after their minimum lengths.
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
