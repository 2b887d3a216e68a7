r16: release 1.2
================

A clean checkout of commit dd231da with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1``. It rebuilt the base from synthesis to GDS and passed its
own checks in 16 minutes, and then stopped at the base's sign-off: the command refuses
``--release`` and ``--record`` in one run (``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``). The checkout was moved to commit 7d0d6dd, whose
commits since dd231da change only documents, and ran ``make signoff_revision`` for the base and
the ECO revision with ``SIGNOFF_RELEASE=1`` and for the metal-fix revision with
``SIGNOFF_RECORD=1``, since runs/signoff.csv had no row for it. Every stage that the first call
had built was up to date by its content stamp, and the ECO and metal-fix revisions were laid out
in this call, which took 2 hours and 42 minutes.

Results
-------

The base and the ECO revision gave SIGNOFF PASS with the release bars, the lock included, and
their final layouts are byte for byte those of release 1.1 (r14: base final DEF SHA-256
4db83400..., ECO 3fa99ac7...)::

   SIGNOFF PASS camera_bridge: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS camera_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The metal-fix revision passed every check of the command but the frozen item layer/M1, which is
pending with its 'tool:' reason, and gave SIGNOFF OPEN; its record was written, not compared.
No run of it with the release bars was made, and none can pass while the row is open::

   OPEN  frozen       14 of 15 items passed, 552 s
   PASS  slack        36 of 36 items passed, 465 s
   PASS  equiv        6 of 6 items passed, 531 s
   PASS  lvs          7 of 7 items passed, 768 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_hashed_gbps=32 bench_cycles=11672 synth_cells=55165 die_area_um2=38583
   core_area_um2=36532 cell_area_um2=10181 wire_length_um=5.289e+05 power_mw=84.764 period_ns=1
   setup_slack_ns=0.035618 hold_slack_ns=0.003718 timed_endpoints=63946 exceptions=2
   excepted_endpoints=0
   SIGNOFF OPEN camera_bridge_mfix (not signed off): 29 passed; open: frozen; not applicable:
   antenna, rebuilt, levels, record

The frozen check's figures were 0 cells added, removed, moved and resized and 38 nets
rerouted, and every layer but M1 passed (M6, M7, M8, M9, V5, V6, V7, V8). The fault via_off_pin,
a V1 via moved off its pin, failed the M1 mask check as it must, and the other groups passed
(lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions).

The metal fix's final DEF (SHA-256 1fa581cf...) is byte for byte the one of run r15's fourth
trial, so the checks that ran on that layout outside this run hold for it: the DRC draws with
``--seed`` 1 to 5, the hand-off views and the slack comparison below.

Every own check passed on all three revisions: the clock tree check in both modes, the flow,
floorplan and Vt checks (SLVT 0.3% of 60,520 cells in the ECO and metal-fix revisions), the
four-state simulation of the RTL and the routed netlist (200 checks each), the two-step
equivalence of the routed netlist with the RTL (equivalent at both steps), and the scan shift
simulation of all 16 chains on the routed netlist. The metal fix's chains are the ECO
revision's, flop for flop, as traced from both final DEFs. On the metal fix also::

   V1 vias added 56, removed 53
   M1 mask unchanged: every added or removed V1 via lies inside an M1 pin of its net
   M1 (19/0): 2194654 shapes before, 2194657 after, 0 differing pieces, 0.000000 um2
   78 mutants: 78 killed, 0 equivalent, 0 left

Shapes added and removed on each layer against the ECO revision (``make REVISION=mfix
layer_changes``; a wire segment or patch on its metal layer, a via on its cut layer)::

   layer     added  removed
   V1           39       36
   V2          109       50
   M2           98       63
   V3           85       12
   M3          111       42
   V4           86        6
   M4           99       12
   M5           43        3
   nets whose wiring changed: 38
   COMPONENTS: unchanged
   SPECIALNETS: unchanged

No shape changed on M1, M6, M7, M8, M9 or V5 to V9.

ECO revision against the metal fix
----------------------------------

Figures are the sign-off command's unless marked.

=============================  ======================  ======================
figure                         ECO revision (r14)      metal fix (r16)
=============================  ======================  ======================
setup at SS, TT, FF (func)     +35.9, +140.4,          +35.6, +140.0,
                               +185.7 ps               +184.7 ps
setup at SS (shift)            +7.635 ns               +7.636 ns
hold at SS, TT, FF (both)      +13.5, +9.6, +3.7 ps    +13.1, +9.2, +3.7 ps
cells placed, cell area        60,520, 10,181 um2      60,520, 10,181 um2
cells added, removed, moved,   (against the base)      0, 0, 0, 0
resized                        90, 23, 1, 28
spares used                    5 flops, 10 INVx2,      1 flop, 4 NAND2, 5 NOR2,
                               1 AO22, 2 NAND2         2 XOR2, 3 AO22
spares left                    3 flops, 67 gates       2 flops, 53 gates
nets rerouted                  286                     38
layers changed                 all signal layers       V1, M2, V2, M3, V3, M4,
                                                       V4, M5
power on the workload          84.763 mW               84.764 mW
static drop VDD, VSS           1.83%, 2.41%            1.83%, 2.41%
wire length                    528,118 um              528,904 um
mutants of the draw caught     96.7%                   96.7%
=============================  ======================  ======================

The setup at SS lost 0.3 ps on the same worst path (u_sa.lookup_frame[134] to
sa_state_address[1]). No cell or wire of that path changed; the nets of its cells gained up to
0.01 fF each of coupling to new wires beside them (for example 3.9859 to 3.9962 fF on
spare_INVx2_5's output and 7.8479 to 7.8587 fF on spare_NAND2x1_11's), and the arrival moved
from 1,194.0 to 1,194.3 ps.

Paths through the change
------------------------

The worst path through each changed net, setup at SS and hold at FF in functional mode, on the
sign-off command's parasitics with one corner loaded (``scripts/changed_paths.tcl`` in OpenROAD),
against the flow's own timer on its final extraction with both corners loaded, as its stages
time (flow minus sign-off in the last column). Nets that tie cells hold constant have no path.
The shift mode's paths through the change have over 7.6 ns of setup.

==========================  ========  =====  ============================  =======  =====  ============================
changed net                 setup SS  flow   setup endpoint                hold FF  flow   hold endpoint
==========================  ========  =====  ============================  =======  =====  ============================
_054523_                    +1048.7   +0.0   u_regs.s_axil_rdata[1]/D      +153.2   +0.0   u_regs.r_pending_data[30]/D
_055782_                    +1163.8   -1.1   u_regs.port_enable[2]/D       +112.7   -3.7   u_regs.port_enable[1]/D
_057546_                    +622.4    -26.7  u_regs.s_axil_rdata[4]/D      +179.8   -10.9  u_regs.r_pending_data[4]/D
_057679_                    +747.7    -0.5   u_regs.s_axil_rdata[1]/D      +120.2   +0.9   u_regs.r_pending_data[1]/D
mfix_active_at_threshold_n  +339.0    -0.6   u_sa.sa_state_address[1]/D    +106.3   -6.6   u_sa.lookup_state[2]/D
mfix_auto_switch            +150.0    -0.4   u_sa.exhausted[15]/D          +112.0   +1.8   spare_SDFHx1_6/D
mfix_auto_switch_change     +200.7    -0.7   spare_SDFHx1_6/D              +102.2   -0.1   spare_SDFHx1_6/D
mfix_auto_switch_d          +94.7     -0.8   spare_SDFHx1_6/D              +102.2   -0.1   spare_SDFHx1_6/D
mfix_auto_switch_differs_n  +200.7    -0.7   spare_SDFHx1_6/D              +102.2   -0.1   spare_SDFHx1_6/D
mfix_auto_switch_held_n     +284.0    -0.1   spare_SDFHx1_6/D              +112.0   +1.8   spare_SDFHx1_6/D
mfix_auto_switch_written_n  +94.7     -0.8   spare_SDFHx1_6/D              +102.2   -0.1   spare_SDFHx1_6/D
mfix_control_address_n      +977.0    -7.2   u_regs.s_axil_rdata[4]/D      +212.4   -7.3   u_regs.r_pending_data[4]/D
mfix_control_bit4           +476.1    -6.9   u_regs.s_axil_rdata[4]/D      +92.0    -7.3   u_regs.r_pending_data[4]/D
mfix_read_value1            +747.7    -0.5   u_regs.s_axil_rdata[1]/D      +120.2   +0.9   u_regs.r_pending_data[1]/D
mfix_read_value1_n          +747.7    -0.5   u_regs.s_axil_rdata[1]/D      +120.2   +0.9   u_regs.r_pending_data[1]/D
mfix_read_value4            +476.1    -6.9   u_regs.s_axil_rdata[4]/D      +92.0    -7.3   u_regs.r_pending_data[4]/D
mfix_standby_below          +150.0    -0.4   u_sa.exhausted[15]/D          +143.2   -6.2   u_sa.stream_an[0][1]/D
net1497                     +1373.8   -0.4   u_regs.irq_enable[4]/D        +91.2    -0.2   u_regs.irq_enable[4]/D
net1812                     +680.0    -19.1  u_regs.s_axil_rdata[4]/D      +274.6   -7.3   u_regs.r_pending_data[4]/D
net1822                     +622.4    -26.7  u_regs.s_axil_rdata[4]/D      +208.5   -3.4   u_regs.r_pending_data[2]/D
net2066                     +1074.4   +0.2   u_regs.payload_words[0][4]/D  +273.4   -0.1   u_regs.payload_words[4][7]/D
spare_SDFHx1_1_scan         +275.6    -0.5   u_sa.exhausted[15]/D          +37.9    +0.0   u_sa.lookup_read[0]/SI
spare_SDFHx1_6_scan         +476.1    -6.9   u_regs.s_axil_rdata[4]/D      +92.0    -7.3   u_regs.r_pending_data[4]/D
==========================  ========  =====  ============================  =======  =====  ============================

The flow reads every path that ends at the new flop or in the SA context unit within 1 ps of
sign-off at SS and within 7 ps at FF. It reads more slack than sign-off on three of them, by
at most 1.8 ps (hold of the new flop's own loop, +112.0 ps at sign-off). Paths that end at the
register file's read data registers read up to 27 ps worse in the flow, as release 1.1's output
ports and some register endpoints did.

DRC on more windows
-------------------

The changed wires, added and removed, cross 38 of the die's 10 um windows. The sign-off command's
own draw in this run checked 12 of them. The drc check with ``--seed`` 1 to 5, each with its own
``--out``, ran on the same layout (run r15's fourth trial, byte for byte this run's), and
``scripts/drc_windows.py`` counted the windows that all six runs checked::

   .../signoff/camera_bridge_mfix: 85 windows, 85 not checked by the runs before, DRC pass, 0 violations
   .../drc_seed1: 85 windows, 58 not checked by the runs before, DRC pass, 0 violations
   .../drc_seed2: 85 windows, 41 not checked by the runs before, DRC pass, 0 violations
   .../drc_seed3: 85 windows, 26 not checked by the runs before, DRC pass, 0 violations
   .../drc_seed4: 85 windows, 22 not checked by the runs before, DRC pass, 0 violations
   .../drc_seed5: 85 windows, 14 not checked by the runs before, DRC pass, 0 violations
   distinct windows checked: 246
   windows that the listed nets cross: 38, checked: 32
   not checked: (14,5) (16,9) (17,7) (17,10) (18,10) (19,4)

32 of the 38 windows were checked, with no violation. Six (column and row of 10 um) were never
checked by the deck; the router's own check of the routed copy found no violation on the changed
nets, and the sign-off command's routing check passed on the whole layout.

Pictures
--------

``make REVISION=mfix picture_mfix`` drew the layout with the changed nets highlighted
(``doc/images/camera_bridge_mfix_routed.png``) and the area that holds them with only those nets
drawn (``doc/images/camera_bridge_mfix_changed_nets.png``), from the same final DEF.

Hand-off views
--------------

``make REVISION=mfix -o gds handoff`` built the metal fix's views from the same final database
(``build/camera_bridge_mfix/handoff``) and read each back: the LEF against the layout, the SDC of
both modes at SS, TT and FF with 2 clocks and 0 faults, and the timing model of each corner
within 2.0 ps of the block at every figure it checks; no port is timed through an SRAM.

Not covered
-----------

The M1 item of the frozen check stays open (``signoff/pending``); the metal-fix revision
therefore has no SIGNOFF PASS. The protocol model of the switchover was not extended with
AUTO_SWITCH.
