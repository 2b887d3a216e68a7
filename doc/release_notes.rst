===================================
camera_bridge: release notes
===================================

A release of camera_bridge is a commit at which its released levels were laid out from synthesis
in a clean work tree with an empty build folder and gave SIGNOFF PASS with the sign-off command's
release bars (``--release``), the lock included. Release 1.2 also carries the metal-fix revision,
which did not. Figures are the sign-off command's unless marked as the
project's own checks. The SRAM models are typical-only abstracts, so power, drop and the timing
at the SRAM pins are estimates.

Release 1.4
===========

.. image:: images/camera_bridge_tall_routed.png
   :width: 320
   :alt: routed layout of the portrait derivative, run r22

Release 1.4 adds the portrait derivative (level ``camera_bridge_tall``, ``make REVISION=tall``),
the bridge for a chip that places it between the camera receivers on its south side and the MAC
to its north, in a 2:3 slot with the 1.0 GHz part's area. It is a new all-layer layout at the
base's clocks, budgets and limits, with the metal-fix revision's function written into its RTL
(``rtl/tall/``) and the ID 32'hCB1D_0200. Its plan is the portrait derivative document and its
runs are r21 (trials) and r22 (sign-off and record). Release 1.4 is commit b60fef5 (run r23). In
run r23 a clean work tree laid out every level from synthesis with ``make -j2 signoff
SIGNOFF_RELEASE=1``: the derivative, the ECO revision and the grade gave SIGNOFF PASS with the
release bars, the base failed one fault whose clean copy lacked the final SPEF, and gave SIGNOFF
PASS with the release bars at b60fef5 once its needs were mended (run r23), and the metal-fix
level was stopped before it ran. The base's, the ECO
revision's and the grade's final DEFs are as released, and the derivative's is run r22's.

=====================================  ===============================================
Target                                 portrait derivative (run r22)
=====================================  ===============================================
SIGNOFF PASS with --release            SIGNOFF PASS, 30 checks passed (run r23)
setup at SS, func, aim +35.9 ps        +59.8 ps, u_aes.state[0] to u_aes.state[9]
setup at TT, FF; shift mode            +139.0, +182.9 ps; shift +7.633 ns at SS
hold at SS, TT, FF, both modes         +8.6, +6.8, +4.1 ps (goal +2.7 ps at FF met)
bench_hashed_gbps at least 32          32.0
SLVT at most 35% of cells              0.1% in the routed layout (own check)
static drop at most 3% per rail        VDD 1.53%, VSS 2.41%
die area at most 38,600 um2, 2:3       38,583 um2, 160.38 x 240.57 um
pins on their edges, no signal above   every pin on its edge, camera ports in their
M7                                     quarters, buses in bit order; none above M7
power, aim within 1% of 84.76 mW       85.16 mW (+0.47%): SRAMs 70.88, clock 4.49,
                                       sequential 5.96, combinational 3.82, leakage
                                       1.59 mW
cells synthesized, placed; area        54,766, 61,036; 10,222 um2, 55.2% utilization
hold buffers, aim 1,205                1,199: scan inputs 69, SRAM inputs 0, input
                                       ports 327, other paths 803
equivalence, four-state, scan shift    pass: command and own two-step; 200 of 200;
                                       16 chains on the routed netlist
roll-up against the metal fix          proved module by module (Yosys induction)
mutants of the changed lines           307: 304 killed, 3 listed as equivalent
clock check, DRC, LVS, spare set       pass; 734 spare cells in eight groups, every
                                       spare pin on M2
=====================================  ===============================================

The floorplan runs with the data from south to north: an ingress strip along the south edge,
each port's two reassembly buffers in a column above its quarter of the south edge, and the
SA context unit, the encapsulator and the egress port in the north half, with the SA memories in
the north-east corner and the egress buffer in the north-west corner below the egress pins. The
floorplan script derives the outline, the columns, the channels and every pin span from the
netlist and the outline by query. A review of the plan before the recorded layouts gave eight
findings (design review rows 48 to 55), among them the testbench, which did not yet know the
derivative, and the feed points, which the configuration lacked.

A clock trunk that follows the data from south to north was tried against the tree builder's
default (run r21). The builder builds each band's tree on its own, the bands lay up to 317 ps
apart, and hold took 7,948 buffers against the default's 1,199, so the default is kept.

The release also closes three items of release 1.3's grade. Its capture stage's stop is a
sign-off fault of the grade's (capture_other_form). Its egress proof behind the clock gate with
the enable free holds by induction from any state in which the two ports agree for four cycles
(``make REVISION=1g2 grade_equivalence_gated``). Of its two mutant survivors argued nowhere,
survivor 7 (open_hit[4] stuck at 1) is killed by a new check in corner_cases, and survivor 91
(aes_for_command through a core reset) is listed with the known survivors with its reason. The
testbench and reference model now carry the ECO's and the metal fix's changes, selected by
+revision, and the released levels' patches keep only their RTL and design description hunks.
``make -j2 signoff`` runs the ECO's chain beside the grade and the derivative.

Release 1.3
===========

.. image:: images/camera_bridge_1g2_routed.png
   :alt: routed layout of the 1.2 GHz grade, run r19

Release 1.3 is commit f4eac3e (run r20), the 1.2 GHz grade. The grade (level
``camera_bridge_1g2``, ``make REVISION=1g2``) is the base's function at 833.3 ps in the base's
outline and pins. It has its own egress output stage (``rtl/grade_1g2/``), clock places for the
egress port registers, a scripted ECO stage on its routed database that builds eg_ready's
capture again (``flow/grade_port_eco.tcl``), and the spare set that the planned metal fix asks of
a next base. Its plan is the 1.2 GHz speed grade document.

In run r20 the grade was laid out from synthesis, passed every own check and gave SIGNOFF PASS
with ``--release``, the lock and the record included. The figures below are those of run r19,
which signed off commit e939e38 in a clean work tree with ``--record``. Run r18 holds the trial
before the ECO stage and run r17 the trials before that. The grade's hand-off views were built
and read back from the database that run r19 signed off. Release 1.2's three revisions stay as
released, and the same work tree rebuilt their final DEFs byte for byte at commit e939e38
(``make released_layouts``).

=====================================  ===============================================
Target                                 1.2 GHz grade
=====================================  ===============================================
SIGNOFF PASS with --release            SIGNOFF PASS, 31 checks passed (run r20)
setup at SS, func, aim +20 ps          +1.1 ps (met; the aim is not): eg_ready to the
                                       egress select hide_a[3]
setup at TT, FF; shift mode            +39.7, +58.3 ps; shift +7.68 ns at SS
hold at SS, TT, FF, both modes         +10.8, +6.1, +3.6 ps (bar +2.7 ps at FF met)
hashed throughput at least 38.4 Gb/s   38.402 Gb/s
SLVT at most 35% of cells              4.5% in the routed layout (own check)
static drop at most 3% per rail        2.89%
die area at most 38,600 um2            38,583 um2, the base's outline and pins
no signal above M7                     none
power, aim 101.7 mW                    102.56 mW: SRAMs 84.69, clock 5.45, sequential
                                       7.50, combinational 4.91, leakage 1.65 mW
cells synthesized, placed; area        55,818, 61,633; 10,287 um2
hold buffers, aim 3,000                804 (own count, 8 of them the ECO stage's pads),
                                       and 371 port buffers as delay cells
Vt mix                                 LVT 70.7%, RVT 24.8%, SLVT 4.5%
equivalence, four-state, scan shift    pass: command and own two-step; 200 of 200;
                                       16 chains on the routed netlist
clock check, DRC, LVS                  pass; DRC also with --seed 1 to 5 (run r20)
spare set                              734 cells in eight groups, every spare pin on M2
                                       (``make REVISION=1g2 spare_check``)
=====================================  ===============================================

The worst setup endpoints at SS are the egress select registers that eg_ready reaches. Their
window holds a path only if it is about 2.2 to 2.6 times slower at SS than at FF. SLVT cells are
1.8 to 2.1 times slower with the derates and the exclusive-OR that the select's toggle needs
about 2.6 times, and the pads that hold needs cost about twice their hold at FF in setup at SS.
The ECO stage shares the room out, and run r19 holds seven versions of it. The flow reads these
paths 1.0 ps better than sign-off. The stage stops where a data input has another form than
g(eg_ready, s1) xor s2.

The grade's flow reads the eg_data outputs about 37 ps and the SRAM inputs about 10 ps worse than
sign-off, so the grade's target of 3 ps at the output ports and SRAM inputs is not met. The cause
is in the router's timer, not in the flow's corners or parasitics. At an output it takes the
reference register's early clock arrival where OpenROAD takes the late one, and one cell's delay
differs by 9.8 ps (run r17, four ways of timing one layout).

The power aim of 101.7 mW is missed by 0.86 mW. The SRAMs take 84.69 mW of the 102.56 mW at the
specification's SRAM power scaled to 1.2 GHz.

The grade's egress proof (``make REVISION=1g2 grade_equivalence``) starts from registers at zero
with the gated clock tied to the free clock. A proof from any state with the gate free was
undecided after 492 s. Of the egress mutants, 119 are killed and two survive as equivalent, listed
with their reasons in ``tests/grade_1g2/equivalent_mutants.txt``.

With five more DRC draws (``--seed`` 1 to 5), 247 of the die's 425 windows were checked, none with
a violation. The 43 nets that the ECO stage built cross 6 windows, of which 4 were checked and 2
never were. ``make REVISION=1g2 picture_capture`` draws those nets:

.. image:: images/camera_bridge_1g2_capture_nets.png
   :alt: the nets that the grade's ECO stage built, marked, at the east edge beside the eg_ pins,
         run r19

The open items at this release were the grade's setup aim, its correlation target and its power
aim, and the metal fix's pending M1 item, which run r20 tried again with the installed sign-off
command (1.6d) and which still counted 37 changes.

Release 1.2
===========

Release 1.2 is commit 7d0d6dd, laid out and checked by run r16 from a clean checkout, with the
metal-fix revision's row of ``runs/signoff.csv`` written by that run and committed after it. It
adds the metal-fix revision (``camera_bridge_mfix``) beside the base and the ECO revision. The
metal fix adds software control of the automatic switch (CONTROL[4] AUTO_SWITCH) and the ID
32'hCB1D_0102 in metal only, with spare cells, on the ECO revision's routed database
(``eco/metal_fix/``, ``flow/mfix*``). Its spare wiring (``eco/metal_fix/spare_wiring.py``,
``flow/mfix_netlist.py``) is proved against its logical netlist before the stage moves any pin.

The base and the ECO revision gave SIGNOFF PASS with the release bars, the lock included, and
their layouts are byte for byte release 1.1's. The metal fix ran the whole sign-off with
``--record``, since it had no record yet and the command takes ``--release`` and ``--record``
only in separate runs. Every check passed but the frozen item layer/M1, which is pending with a
'tool:' reason, so its verdict is SIGNOFF OPEN. It can have no SIGNOFF PASS while that row is
open, no run of it with the release bars was made, and release 1.2's first target is not met for
it. The frozen check counts every V1 via as a change of M1, also where its M1 enclosure lies
inside the cell's M1 pin and the M1 mask stays as it was. Release 1.1's spare gates have no via
on their output pins, so no metal fix can use one without a new V1 via, and the check counts 37
changes.

Besides every own check of the other levels, the metal fix has its own: the mutants of the
changed RTL lines (``make REVISION=mfix mfix_mutants``), the shapes added and removed on each
layer (``layer_changes``), and the M1 mask check (``m1_mask``), which stands in for the open
frozen item. It shows that every added or removed V1 via lies inside an M1 pin of its net and
that the XOR of M1 between the ECO and metal-fix GDS files is empty. Its figures are from run
r16, against the ECO revision of release 1.1 (targets of the change in the first column):

=====================================  ==========================  ==========================
Metal-fix revision                     ECO revision, release 1.1   Metal fix, release 1.2
=====================================  ==========================  ==========================
setup at SS at least +30 ps (aim       +35.9, +140.4, +185.7 ps    +35.6, +140.0, +184.7 ps
+35.9), TT, FF, both modes
hold at SS, TT, FF; FF at least        +13.5, +9.6, +3.7 ps        +13.1, +9.2, +3.7 ps
+2.7 ps
cells added, removed, moved, resized   (base layers)               0, 0, 0, 0 (frozen check)
spares used, by type                   13 gates, 5 flops           1 flop, 4 NAND2, 5 NOR2,
                                                                   2 XOR2, 3 AO22
spares left                            67 gates, 3 flops           53 gates (14 NAND2, 15 NOR2,
                                                                   8 XOR2, 6 AO22, 10 BUF),
                                                                   2 flops
nets whose wiring changed              286                         38 (27 routed again on M2 to
                                                                   M5, 11 tie nets lose wires)
layers changed (shapes added/removed)  n/a                         V1 +39/-36, M2 +98/-63,
                                                                   V2 +109/-50, M3 +111/-42,
                                                                   V3 +85/-12, M4 +99/-12,
                                                                   V4 +86/-6, M5 +43/-3
M1, M6 to M9, V5 to V8 unchanged       n/a                         M6 to M9, V5 to V8 pass;
                                                                   M1 open (V1 vias counted),
                                                                   M1 XOR of the GDS empty
power within 0.05 mW of 84.763 mW      84.763 mW                   84.764 mW (+0.001 mW)
static IR drop at most 3% per rail     1.83% VDD, 2.41% VSS        1.83% VDD, 2.41% VSS
wire length                            528,118 um                  528,904 um
equivalence with the patched RTL       pass (command and own)      pass (command and own)
mutants of the changed lines           n/a                         78 of 78 killed
scan shift, 16 chains                  flushed (own check)         flushed, the ECO's order
DRC, LVS                               pass                        pass; 32 of the 38 windows
                                                                   that the changed wires
                                                                   cross, with 5 more draws
=====================================  ==========================  ==========================

.. image:: images/camera_bridge_mfix_changed_nets.png
   :alt: the metal fix's changed nets, marked, between the register file (bottom) and the spares
         beside u_sa (top), run r16

``make REVISION=mfix picture_mfix`` draws the layout with the changed nets marked. Setup at SS is
0.3 ps under the ECO revision's +35.9 ps, which is the aim, and the bar of +30 ps is met. The
worst path is unchanged, lookup_frame to sa_state_address, and each of its nets gained up to
0.01 fF of coupling to the new wires beside them.

The spare cells of release 1.1 (planned metal fix, section Spare cells for the next base) are 80
spare gates and 8 spare scan flops, all beside u_sa and on clk, with no via on any output pin and
no inverter, TIEHI, axi_clk flop or flop with a reset left after the ECO revision. The metal fix
therefore changes V1, holds a register-file bit on clk with 1 ns paths from the register file's
write decode (which arrives at about 995 ps at SS), runs its read and write paths about 70 to
90 um each way, and uses NOR2 cells as inverters and a NAND2 as a constant 1. A next base should
bring every spare pin up to M2, place groups beside the register file and each unit with control
registers, and add inverters, TIEHI cells, axi_clk flops and flops with a reset mux. The base is
not changed for it, and the 1.2 GHz grade carries such a set.

The flow's timer reads the changed paths within 1 ps of the sign-off extraction where they end at
the new flop or in the SA context unit, and up to 27 ps pessimistic where they end at the
register file's read data registers. Over the design, the flow's slack after routing lies within
3 ps of sign-off's at the worst endpoint of each revision, but not for output ports (22 to 39 ps
pessimistic) nor for some register and SRAM endpoints near the worst (up to 12 ps).

With five more DRC draws (``--seed`` 1 to 5), 246 of the die's 425 windows were checked on the
metal fix's layout, none with a violation. The changed wires cross 38 windows, of which 32 were
checked and 6 never were.

The changed lines are verified by the testbench and 78 mutants, all killed. The protocol model of
the switchover was not extended with AUTO_SWITCH. In the mutant check's draw on the metal fix a
fourth survivor appears beside the three of the base (GHASH hold, ingress settle, block pacing):
the reset of the reassembly manager's drop_pending, which changes no output for a core reset of
the specified length (specification, section Revision with software control of the automatic
switch, Verification of the revision).

Release 1.1
===========

Release 1.1 is commit 9106185 (run r14), with the base and the ECO revision. It kept release
1.0's RTL, testbench, constraints, outline, pins and supply grid, and gave back the area and power
that release 1.0's hold repair took (hold-buffer and clock-tree recovery document). Its figures
are from runs r13 and r14, whose layouts are byte-identical, as are release 1.2's base and ECO
layouts (run r16). ``make hold_buffers`` counts the hold buffers by class and stage, and ``make
correlation`` compares the flow's endpoint slacks after routing with the last sign-off run's, by
endpoint class.

=====================================  ==========================  ==========================
Base revision                          Release 1.0                 Release 1.1
=====================================  ==========================  ==========================
clk 1.0 GHz at SS, setup uncertainty   +38.8 ps SS, +119.3 TT,     +53.7 ps SS, +139.0 TT,
30 ps, 5% OCV                          +167.1 FF                   +184.6 FF
hold 8 ps at SS and FF, both modes     +18.6 ps SS, +9.9 TT,       +13.4 ps SS, +8.1 TT,
                                       +2.7 ps FF                  +3.7 ps FF
hold buffers (own count)               5,032                       1,205
placed cells, cell area                64,286, 10,409 um2          60,453, 10,173 um2
power on the workload                  85.07 mW                    84.76 mW
- clock, sequential, combinational     4.211, 6.235, 3.757 mW      4.181, 5.973, 3.738 mW
- leakage                              1.635 mW                    1.595 mW
axi_clk 500 MHz, synchronous           mean insertion 3.6 ps from  mean insertion 1.0 ps from
                                       clk's at SS (own check on   clk's at SS (own check)
                                       the sign-off extraction)
scan shift at 100 MHz                  +7.62 ns setup; 16 chains   +7.64 ns setup; 16 chains
                                       flushed (own check)         flushed (own check)
hashed throughput at least 32 Gb/s     32.000 Gb/s                 32.000 Gb/s
about 50,000 instances (ceiling        55,040 synthesized          55,040 synthesized
100,000)
SLVT at most 35% of cells              0.2% (own check)            0.2% (own check)
outline at most 38,600 um2             38,583 um2                  same outline
static IR drop at most 3% per rail     1.83% VDD, 2.41% VSS        1.83% VDD, 2.41% VSS
signal on M1 to M7, power on M8-M9     no signal above M7          no signal above M7
DRC, LVS                               pass (85 of 425 windows)    pass (85 of 425 windows;
                                                                   246 with five more draws)
equivalence with the RTL               pass (command and own)      pass (command and own)
=====================================  ==========================  ==========================

=====================================  ==========================  ==========================
ECO revision                           Release 1.0                 Release 1.1
=====================================  ==========================  ==========================
setup at SS, TT, FF                    +36.0, +119.3, +167.9 ps    +35.9, +140.4, +185.7 ps
hold at SS, FF (both modes)            +19.6, +3.8 ps              +13.5, +3.7 ps
at most 150 instances added, 500       90 added, 0 moved           90 added, 1 moved
moved
removed, resized                       24, 22                      23, 28
cells in the netlist, placed           55,143, 64,352              55,143, 60,520
cell area, power on the workload       10,418 um2, 85.07 mW        10,181 um2, 84.76 mW
static IR drop                         1.83% VDD, 2.41% VSS        1.83% VDD, 2.41% VSS
=====================================  ==========================  ==========================

Hold at SS and TT fell with release 1.1's hold buffers (+13.4 and +8.1 ps against +18.6 and
+9.9 ps in release 1.0). Both stay met, and FF, the corner with a bar, rose to +3.7 ps.

The clock tree is release 1.0's. The trials of the tree builder's own options each placed more
hold buffers or more clock wire. Most of the remaining hold-critical register pairs part at the
first or second level of the tree, and a trunk that follows the data flow was not tried.

DRC runs on 85 of the die's 425 windows in each sign-off run. With five more draws (``--seed`` 1
to 5), 246 of the 425 windows were checked on the base layout, none with a violation.

Release 1.0
===========

Release 1.0 is commit f0b3cc5 (run r09), with the base and the ECO revision. The ECO revision adds
automatic SA switchover as a scripted change on the base's routed database (``eco/``,
``flow/eco.tcl``). Its netlist is an edit of the base's synthesized netlist
(``eco/auto_switchover_netlist.py``, ``flow/eco_netlist.py``). Run r09's layouts are byte for byte
those of runs r05 and r08, whose figures are release 1.0's. They stand in the Release 1.0 columns
of release 1.1's tables.
