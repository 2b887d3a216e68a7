r15: metal-fix trials
=====================

The metal-fix stage ran four times on run r14's routed ECO database (final DEF SHA-256
3fa99ac7...), in the working tree on top of commit d365646 and then of the commits that each trial
led to (b2da43e, e5bc6df, 1b75539). Each trial ran ``make REVISION=mfix mfix_layout THREADS=8``
(3 minutes) and the sign-off command with ``--only`` and an output folder of its own. The plan
and the spare mapping are in ``eco/metal_fix/plan.rst``.

Trials
------

================  ==============================================  ======================================
trial             change                                          result
================  ==============================================  ======================================
1                 AUTO_SWITCH's data as AO22, NOR2 and NAND2 on   setup -40.2 ps at the new flop in the
                  the write decode; read_at_threshold's data      flow; changed nets lost wires on M5,
                  gated; taps where closest                       M6 and M7
2                 data as XOR2(NOR2, NAND2), so that the write    setup at the flop +105.9 ps; M6 and M7
                  decode passes two gates; taps with the fewest   still changed on four nets
                  loads
3                 the registered compare gated where the lookup   worst setup +35.6 ps, hold +3.7 ps at
                  reads it; the ECO's ID select held at 0; flop   FF; M5 to M7 kept; frozen check: 11
                  spare_SDFHx1_6                                  cells removed, M1 37 changes
4                 tie nets kept with their tie cells; the         frozen check: 0 cells added, removed,
                  logical netlist names the new register as       moved or resized; M6, M7, V5 to V8,
                  synthesis would                                 M8, M9 unchanged; M1 open
================  ==============================================  ======================================

Trial 1's write path started at the register file's write address pointer (launched at 318.7 ps
with the clock tree) and reached the CONTROL write decode at 994.7 ps, which left too little of
the 1 ns axi_clk-to-clk budget for three gates and 50 um of wire::

   994.7 v _095333_/Y (AND4x1_ASAP7_75t_L)
  1095.6 ^ _095334_/Y (INVx1_ASAP7_75t_L)
  1148.6 ^ spare_AO22x1_7/Y (AO22x1_ASAP7_75t_L)
  1172.5 v spare_NOR2x1_17/Y (NOR2x1_ASAP7_75t_L)
  1215.9 ^ spare_NAND2x1_17/Y (NAND2x1_ASAP7_75t_L)
  1178.1   data required time
   -40.2   slack (VIOLATED)

In trial 2 the data is b xor (write and c), so the decode passes one NAND2 and one XOR2. The
changed nets that lost wires on M6 and M7 were the compare's output to read_at_threshold,
lookup_read[1]'s QN, the first spare flop's scan net and the ECO's ID select; trial 3 avoids all
four by gating the registered compare at the gates that read it and by holding the ID select's
inverter at 1 from a spare NAND2 whose inputs stay on their tie. In trial 3 the stage destroyed
the nets of tie cells whose spares took other inputs, so the frozen check counted the 11 tie
cells as removed; trial 4 keeps each such net with only the tie's output on it.

Sign-off checks of trials 3 and 4
---------------------------------

Trial 3's layout (timing, layout and decks groups)::

   PASS  slack        36 of 36 items passed, 469 s
   PASS  power        4 of 4 items passed, 833 s
   PASS  routing      6 of 6 items passed, 955 s
   PASS  ir           2 of 2 items passed, 1140 s
   PASS  drc          3 of 3 items passed, 1479 s
   PASS  lvs          7 of 7 items passed, 349 s
   figures: cell_area_um2=10181 wire_length_um=5.289e+05 power_mw=84.764 setup_slack_ns=0.035618
   hold_slack_ns=0.003718

Trial 4 (frozen)::

   OPEN  frozen       14 of 15 items passed, 335 s
           fail layer/M1: 37 changes: _054523_ (VIA12 gone from 196.047 39.465), _055782_ (VIA12
           new at 181.683 41.355), ... [open: tool: the frozen check counts each V1 via as a change
           of M1 ...]
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 38

=============================  ====================  ====================
figure                         ECO revision (r14)    trial 3
=============================  ====================  ====================
setup at SS, TT, FF            +35.9, +140.4,        +35.6, +140.0,
                               +185.7 ps             +184.7 ps
hold at SS, TT, FF             +13.5, +9.6, +3.7 ps  +13.1, +9.2, +3.7 ps
power on the workload          84.763 mW             84.764 mW
static drop VSS                2.41%                 2.41%
wire length                    528,118 um            528,904 um
=============================  ====================  ====================

M1 and the two-step equivalence
-------------------------------

Every spare gate that takes a function needs a new V1 via on its output pin, since release 1.1's
spares have none, and the router's new access to rerouted pins moves others. The frozen check
counts each as an M1 change (37). ``make REVISION=mfix m1_mask`` found the 56 added and 53 removed
V1 vias (by net) each inside an M1 pin of its net, and the XOR of M1 between the ECO and
metal-fix GDS files empty (2,194,654 and 2,194,657 shapes, 0 differing pieces); V1 differs in 75
pieces, all between x 121.5 and 196.1 um and y 7.9 and 104.1 um. The item is listed in
``signoff/pending`` with a 'tool:' reason.

The first step of the equivalence check (the patched RTL against the revision's logical netlist)
was undecided after its 1,800 s budget while the logical netlist named the new register after
its spare flop: 2,288 registers found no partner. With the register named as synthesis names
it, both steps were equivalent, in 70 s and 65 s.
