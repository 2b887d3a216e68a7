r14: release 1.1
================

A clean checkout of commit 9106185 with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_RELEASE=1``: the base from synthesis to GDS with the new hold stage, every own check,
the sign-off command with its release bars, then the ECO revision's netlist as the recipe's edit
of the base's synthesized netlist, its layout from the base's routed database, its own checks
and its sign-off with the release bars. The run took 102 minutes
and 30 seconds.

Both revisions gave SIGNOFF PASS with the release bars, the lock included, so commit 9106185 is
release 1.1. Both final layouts came out byte for byte equal to those of r13 (base final DEF
SHA-256 4db83400..., ECO 3fa99ac7...), so r13's figures and records hold for them::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 499 s
   PASS  power        4 of 4 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 2025 s
   PASS  mutants      2 of 2 items passed, 2127 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 133 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_hashed_gbps=32 bench_cycles=11672 synth_cells=55040 die_area_um2=38583
   core_area_um2=36532 cell_area_um2=10173 wire_length_um=5.232e+05 power_mw=84.758 period_ns=1
   setup_slack_ns=0.05373 hold_slack_ns=0.003707 timed_endpoints=63930 exceptions=2
   excepted_endpoints=0
   SIGNOFF PASS camera_bridge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  frozen       6 of 6 items passed, 463 s
   PASS  drc          3 of 3 items passed, 2292 s
   PASS  mutants      2 of 2 items passed, 2405 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_hashed_gbps=32 bench_cycles=11672 synth_cells=55143 die_area_um2=38583
   core_area_um2=36532 cell_area_um2=10181 wire_length_um=5.2812e+05 power_mw=84.763 period_ns=1
   setup_slack_ns=0.035887 hold_slack_ns=0.003718 timed_endpoints=63944 exceptions=2
   excepted_endpoints=0
   SIGNOFF PASS camera_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other group passed on both revisions (size, structure, design, bench, placement,
crossings, coverage, equiv, parasitics, electrical, corners, grid, lvs, rtl, routing, macros,
exceptions, clocks, constrained, sdc, gatesim). Every own check passed on both: the clock tree
check in both modes, the flow, floorplan and Vt checks, the four-state simulation, the two-step
equivalence of the routed netlist with the RTL, and the scan shift simulation of all 16 chains
on the placed and the routed netlist. The ECO configuration lists no [[fault]]; the base's cover
the shared scripts.

Release 1.0 against release 1.1
-------------------------------

Release 1.0 is run r09 (byte-identical to r05 and r08), release 1.1 this run. Figures are the
sign-off command's unless marked; the clock figures are the own clock tree check, run on each
layout with the sign-off extraction, and the hold buffers are counted by ``make hold_buffers``.

Base revision
~~~~~~~~~~~~~

==========================================  ======================  ======================
figure                                      release 1.0             release 1.1
==========================================  ======================  ======================
hold buffers, all                           5,032                   1,205
- scan inputs (SI)                          367                     78
- SRAM inputs                               472                     70
- from input ports                          1,077                   403
- other functional paths                    3,116                   654
input port buffers made delay cells         390                     389
placed cells                                64,286                  60,453
cell area                                   10,409 um2              10,173 um2
power on the workload                       85.069 mW               84.758 mW
- clock                                     4.211 mW                4.181 mW
- sequential                                6.235 mW                5.973 mW
- combinational                             3.757 mW                3.738 mW
- leakage                                   1.635 mW                1.595 mW
- memories                                  70.867 mW               70.867 mW
setup, func, SS / TT / FF                   +38.8 / +119.3 / +167.1 +53.7 / +139.0 / +184.6
hold, func, SS / TT / FF                    +18.6 / +9.9 / +2.7     +13.4 / +8.1 / +3.7
setup, shift, SS / TT / FF (ns)             7.624 / 7.728 / 7.785   7.635 / 7.739 / 7.793
hold, shift, SS / TT / FF                   +18.6 / +9.9 / +2.7     +13.4 / +8.1 / +3.7
clk at SS: mean insertion, skew             295.3 ps, 38.5 ps       295.2 ps, 36.9 ps
clk at FF: mean insertion, skew             172.8 ps, 32.5 ps       172.6 ps, 31.5 ps
axi_clk at SS: mean insertion, skew         291.7 ps, 7.1 ps        296.2 ps, 7.7 ps
axi_clk at FF: mean insertion, skew         176.6 ps, 10.4 ps       178.0 ps, 10.9 ps
axi_clk from clk at SS (own check)          -3.6 ps                 +1.0 ps
register clock skew (sign-off)              38.6 ps                 37.0 ps
routed wire length (sign-off)               525,945 um              523,201 um
global route overflow                       3 tracks on 3 edges     2 tracks on 2 edges
static drop, VDD / VSS                      1.83% / 2.41%           1.83% / 2.41%
==========================================  ======================  ======================

Slacks are in ps where no unit is given. Hold at SS and TT fell with the hold buffers; both are
met, and FF, the corner that the release's bar names, rose. Release 1.0's clock figures differ
from r05's record (292.6 ps and 36.6 ps at SS) because r05 measured them on the router's own
extraction; both columns here use the sign-off extraction.

ECO revision
~~~~~~~~~~~~

==========================================  ======================  ======================
figure                                      release 1.0 (r08, r09)  release 1.1
==========================================  ======================  ======================
instances added, moved (limits 150, 500)    90, 0                   90, 1
removed, resized                            24, 22                  23, 28
nets rerouted                               271                     220
placed cells, cell area                     64,352, 10,418 um2      60,520, 10,181 um2
power on the workload                       85.073 mW               84.763 mW
setup, func, SS / TT / FF                   +36.0 / +119.3 / +167.9 +35.9 / +140.4 / +185.7
hold, func and shift, SS / TT / FF          +19.6 / +10.4 / +3.8    +13.5 / +9.6 / +3.7
routed wire length                          530,866 um              528,118 um
static drop, VDD / VSS                      1.83% / 2.41%           1.83% / 2.41%
==========================================  ======================  ======================

The ECO stage found every net and pin of its recipe by query on the new base; no query needed a
change. The one moved instance is _091459_, an inverter that the repair sized from INVx1 to INVx3 and the
legalizer shifted by one site (0.054 um) to fit; r08 moved none.

Hand-off views
--------------

``make -o gds handoff THREADS=8`` and ``make REVISION=eco -o gds handoff THREADS=8`` then built
both revisions' views from the run's final databases and read them back: each abstract has 594
pins and no fault, each SDC resolves at every corner in both modes, and each timing model keeps
every probed figure within 2 ps of the block at SS, TT and FF (the base's within 0.7 ps; the
figures are in the integration notes). A first call of the base's target without ``-o gds`` and
with four threads began to rebuild the base from the floorplan, since the thread count is part of
every stage's inputs; it was stopped after three stages, which it had written again in the run's
build folder, and the final database and the sign-off results were not touched.

DRC on more windows
-------------------

The sign-off command checks DRC on 85 of the die's 425 windows. It ran the drc check five more
times on the base layout, with ``--seed`` 1 to 5, each with its own ``--out`` (``signoff run
signoff/camera_bridge.toml --only drc --seed N``). They ran on r13's base layout, whose final DEF
is byte-identical to this run's (SHA-256 4db83400...). ``scripts/drc_windows.py`` found which
windows each run checked, from the window layouts in its folder:

=========================  ============  ===========================  ==========
run                        windows       not checked by the runs      violations
                                         before
=========================  ============  ===========================  ==========
default draw (r13, r14)    85            85                           0
seed 1                     85            58                           0
seed 2                     85            41                           0
seed 3                     85            26                           0
seed 4                     85            23                           0
seed 5                     85            13                           0
all                                      246 of 425                   0
=========================  ============  ===========================  ==========

Every run passed its three DRC items with no violation. Each also reported between 72,047 and
75,955 markers in 13 or 14 rules that the command counts as broken by stock blocks too and does
not judge (the fourteenth rule appeared in the draws of seeds 4 and 5). Each new draw added fewer
windows than the one before, so more seeds would add little; 179 windows were never checked.

Correlation
-----------

The release layouts are byte-identical to r13's, so r13's comparison holds for them
(``runs/r13_record.rst``). At the worst endpoint of the design the flow reads setup at SS 0.4 ps
under sign-off and hold at FF 0.2 ps over it; among the endpoints near the worst of each class
it reads none more than 0.8 ps better than sign-off. For the output ports the router's timer
reads 22 to 33 ps worse, and for some register and SRAM endpoints up to 12 ps worse, so the 3 ps
target holds at the worst endpoint of every class but the output ports and the SRAM inputs'
setup (where the flow reads 10.5 ps worse at +306 ps of slack), and does not hold for every
endpoint near the worst. That item stays open in the README.
