=====================================
camera_bridge: planned metal fix
=====================================

The metal-fix revision adds the control bit AUTO_SWITCH (CONTROL[4]) to the ECO
revision and changes the ID value to 32'hCB1D_0102. Its function is specified in
the camera_bridge specification (section Revision with software control of the
automatic switch) and in the interface specification. It is built from release
1.1's routed ECO revision with its base layers frozen: no cell is added,
removed, moved, resized or given another threshold voltage, and the new logic
takes spare cells that the ECO revision left unused. This page plans the spare
mapping, the clock and reset of the new bit and the routing, and records what
the trial layouts showed.

RTL change
==========

auto_switch_control.patch is applied after the ECO revision's patch.

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - axil_regs
     - New input core_clk and register auto_switch on it, set to 1 by the
       register file's reset and loaded from write_data[4] by a CONTROL write
       with byte strobe 0. The CONTROL read returns it in bit 4. ID_VALUE
       becomes 32'hCB1D_0102.
   * - sa_context
     - New input auto_switch. The decision to read the standby
       (read_standby) and the readiness of the standby (standby_ready) each
       take it as one more term.
   * - camera_bridge
     - clk to u_regs.core_clk, and the net auto_switch from u_regs to u_sa.

Gating the registered compare rather than the compare itself keeps the new
gates off the lookup's critical path (lookup_frame to sa_state_address, +35.9 ps
at SS in the ECO revision): read_at_threshold comes from a flop, and its paths
into the decision have about 150 ps to spare. With the bit at 0 the first read
never reads the standby, and a standby read that began with the bit at 1 finds
the standby not ready, so the frame reads its first SA again and follows the
base revision's rules.

Spare cells
===========

Release 1.1 placed 80 spare gates, 8 spare scan flops and one tie cell for each
in the region beside u_sa (x 152 to 197 um, y 79 to 105 um). The ECO revision
used 5 flops, all 10 inverters, 1 AO22 and 2 NAND2. Left for this change:

.. list-table::
   :header-rows: 1

   * - cell
     - placed
     - used by the ECO revision
     - left
     - used here
   * - SDFHx1 (scan flop, RVT, on clk)
     - 8
     - 5
     - 3
     - 1
   * - NAND2x1
     - 20
     - 2
     - 18
     - 4
   * - NOR2x1
     - 20
     - 0
     - 20
     - 5
   * - XOR2x1
     - 10
     - 0
     - 10
     - 2
   * - AO22x1
     - 10
     - 1
     - 9
     - 3
   * - INVx2
     - 10
     - 10
     - 0
     - 0
   * - BUFx2
     - 10
     - 0
     - 10
     - 0

With no inverter left, a NOR2 whose second input stays on its tie cell
inverts, an AO22 with one pair of inputs left on the tie is an AND2, and an
AO22 with each pair tied together is an OR2. A NAND2 with both inputs left on
the tie gives a constant 1.

Clock and reset of AUTO_SWITCH
==============================

The spare flops have no reset pin and hang on clk leaves, so the bit is a clk
register whose data takes the register file's reset and write. clk and axi_clk
are synchronous, so its data paths from axi_clk registers and its output paths
to the register file's read data are timed with 1 ns, as every path between the
two clocks is. The flop holds the bit in its own polarity, so its QN output
carries the complement, and it keeps its place in its scan chain.

The CONTROL write decode arrives at the flop's side late at SS: its last factor,
write_fire, at about 1010 ps. It left -40 ps when the decode passed an AO22, a
NOR2 and a NAND2 (trial 1). The data is therefore written as

   next = b xor (write and c), with b = bit or reset, c = not reset and (data xor bit)

and the decode is split into the CONTROL select with byte strobe 0, which meets
c in a NAND2 early, and write_fire, so that the late factor passes one NOR2 and
one XOR2.

Mapping
=======

eco/metal_fix/spare_wiring.py holds the mapping. flow/mfix_netlist.py proves
each named net against its function, applies the edit to the ECO revision's
logical and routed netlists, and proves the two edited netlists equal at every
register, memory and output.

.. list-table::
   :header-rows: 1

   * - function
     - spare
     - inputs
   * - AUTO_SWITCH
     - spare_SDFHx1_6
     - D from spare_XOR2x1_7
   * - not (write data bit 4)
     - spare_AO22x1_7
     - read pointer of the write buffer and its inverse, QN of both entries' bit 4
   * - data xor bit
     - spare_XOR2x1_8
     - the AO22, QN
   * - c
     - spare_AO22x1_6
     - register-file reset (inverted), the XOR2, tie
   * - not (select and c)
     - spare_NAND2x1_7
     - CONTROL select with byte strobe 0, c
   * - write_fire and select and c
     - spare_NOR2x1_7
     - write_fire (inverted), the NAND2
   * - b
     - spare_NAND2x1_17
     - QN, register-file reset (inverted)
   * - data of the flop
     - spare_XOR2x1_7
     - b, the NOR2
   * - not (read valid and bit), for read_standby and standby_ready
     - spare_AO22x1_4
     - read-valid flag QN twice, QN twice
   * - address bits 13 to 8 and 6 low
     - spare_NOR2x1_18
     - decode of bits 13 to 8 (inverted), address bit 6
   * - address bit 7 low and word 1
     - spare_NOR2x1_19
     - address bit 7, word decode (inverted)
   * - not (address bits 5 and 4 low)
     - spare_NAND2x1_8
     - decodes of address bits 4 and 5
   * - not (the two NOR2)
     - spare_NAND2x1_18
     - spare_NOR2x1_18, spare_NOR2x1_19
   * - not (CONTROL read address)
     - spare_AO22x1_8
     - the two NAND2 twice each
   * - CONTROL read and bit
     - spare_NOR2x1_8
     - the AO22, QN
   * - read data bit 4
     - spare_AO22x1_9
     - the NOR2 twice, old read data bit 4 twice
   * - constant 1
     - spare_NAND2x1_9
     - tie
   * - not (read data bit 1)
     - spare_NOR2x1_9
     - old read data bit 1, tie
   * - read data bit 1
     - spare_NAND2x1_19
     - the NOR2, ID address decode (inverted)

The ECO revision's inverter of the ID address decode (eco_153), which sets bit
0 of the ID through an OR2, takes the constant 1, so bit 0 reads as in the base
and neither its OR2 nor the OR2's wiring changes.

Routing plan
============

Only nets whose pins change are routed again, on M2 to M5. The router also
moves wires of nets that it was not asked to route, so the changed nets are
routed in a scratch copy of the layout in which every other wire and via is a
fixed shape of one special net (flow/mfix_wires.py), and their new wiring is
then spliced into the edited layout. Nets are tapped where their old wiring
stays below M6, so that M6, M7, V5 and V6 need not change, and where a signal has
several buffered nets, the one with the fewest loads is tapped.

A spare gate's output has no via in release 1.1, so every spare gate that
takes a function needs a new V1 via on its output pin. Its M1 enclosure lies
inside the cell's M1 pin, so the M1 mask does not change, but the sign-off
command counts each via as a change of M1.

Trials
======

Each trial ran the stage on run r14's ECO database (run r15).

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - 1
     - AUTO_SWITCH data as AO22, NOR2 and NAND2; read_at_threshold's data
       gated; spares tapped where closest
     - setup -40.2 ps at the flop (write decode at 995 ps); M5 to M7 wiring of
       changed nets removed
   * - 2
     - the data as XOR2(NOR2, NAND2); taps with the fewest loads
     - setup at the flop +105.9 ps; M6 and M7 still changed on four nets
       (compare to read_at_threshold, lookup_read[1], the spare flop's scan
       net, the ID select)
   * - 3
     - the registered compare gated where it is read; the ECO's ID select held
       at 0; flop spare_SDFHx1_6
     - setup at the flop +93.9 ps, worst setup +35.5 ps and hold +3.9 ps in the
       flow; M6, M7, V5 and V6 unchanged; the sign-off command's frozen check
       passes base_layers, M8, M9, V7 and V8, counts 37 V1 via changes on M1,
       and counts the 11 tie cells whose nets the stage destroyed as removed
   * - 4
     - tie nets kept with only their tie cell; the logical netlist names the
       new register as synthesis would
     - frozen check: no cell added, removed, moved or resized, M6 to M9 and V5
       to V8 unchanged, M1 open; both steps of the equivalence check pass

On the ECO layout of the mended base (run r25) the nets that trial 4 tapped for
the write data, the write decode, the register block decode and the compare's
inverter are routed on M6 or M7. Write data bit 4 and the block decode are
therefore built again from nets below M6 with free spares, and the read-valid
flag, which meets the compare in the same product of read_standby and
standby_ready, is gated in place of the compare. Two taps break the fewest-loads
rule: the write buffer's pointer is tapped off the write decode's path (the tap
on the decode's net left -33.4 ps), and the read-valid flag at its flop, since
its inverter is among the moved loads. Layouts gave -44.2, -33.4 and +1.4 ps
at the flop before the final wiring, which gives +49.7 ps there and +31.4 ps
worst in the flow.

Spare cells for the next base
=============================

This change uses 18 of the 66 spare gates that the ECO revision leaves and one
of its three spare flops, and it meets its timing. It also showed what the spare
set of release 1.1 lacks, which a next base should provide.

.. list-table::
   :header-rows: 1

   * - lack in release 1.1
     - cost in this change
     - next base
   * - no via on a spare gate's output pin, and the tie wiring of the inputs
       routed as ordinary nets
     - a new V1 via on every spare output, which the sign-off command counts
       as a change of M1
     - every spare pin brought up to M2 by a via and a short stub, so that a
       metal fix changes M2 and above only
   * - every spare flop on clk, none with a reset
     - a register-file bit on clk with its reset in its data, and 1 ns paths
       from the register file's write decode, which arrives at about 995 ps
     - four spare flops on axi_clk in the register file, and two with a reset
       mux on each clock
   * - all spares in one region beside u_sa
     - about 70 to 90 um of wire from the register file to the spares and
       back, on the read data and the write decode
     - a group of about 20 gates beside the register file and one beside each
       unit with control registers
   * - no inverter left after the ECO revision, no TIEHI
     - NOR2 with a tied input as inverters, a NAND2 as a constant 1
     - 20 inverters, 4 TIEHI, and a few MUX2 and AND2/OR2 beside the NAND2,
       NOR2, XOR2 and AO22
   * - one pool for every later change
     - 2 flops and 48 gates left after this change, all beside u_sa
     - enough in each group for two more changes of this size
