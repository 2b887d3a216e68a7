r09: release 1.0
================

A clean checkout of commit f0b3cc5 with an empty build folder ran ``make signoff THREADS=8
SIGNOFF_RELEASE=1``. That rebuilds the base revision from synthesis to GDS, runs every own check
and the sign-off command with its release bars (``--release``), then builds the ECO revision's
netlist as the recipe's edit of the base's synthesized netlist, lays it out from the base's
routed database, and runs every own check and the sign-off command with its release bars on it.
The run took 100 minutes and 47 seconds. Both revisions gave SIGNOFF PASS, so f0b3cc5 is release
1.0.

Both final layouts came out byte for byte equal to those of the earlier runs: the base's final
DEF equals r05's (SHA-256 0828c772...) and the ECO's equals r08's (SHA-256 758154d3...), so the
figures are those of r05 and r08.

Own checks
----------

On each revision: the clock tree check in both modes, the flow and floorplan checks (chains of
940 to 1015 flops, 6.9% from the mean, on the base; 940 to 1016, 7.0%, on the ECO), the Vt share
(0.2% and 0.3% SLVT), the four-state simulation, the two-step equivalence of the routed netlist
with the RTL, patched for the ECO (both steps EQUIVALENT), and the scan shift simulation through
all 16 chains on the placed and the routed netlist. All passed.

Sign-off, base
--------------

::

   PASS  equiv        6 of 6 items passed, 247 s
   PASS  slack        36 of 36 items passed, 523 s
   PASS  ir           2 of 2 items passed, 1969 s
   PASS  drc          3 of 3 items passed, 2296 s
   PASS  mutants      2 of 2 items passed, 2405 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       9 of 9 items passed, 142 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_hashed_gbps=32 bench_cycles=11672 synth_cells=55040 die_area_um2=38583
   core_area_um2=36532 cell_area_um2=10409 wire_length_um=5.2595e+05 power_mw=85.069 period_ns=1
   setup_slack_ns=0.03883 hold_slack_ns=0.002663 timed_endpoints=63930 exceptions=2
   excepted_endpoints=0
   SIGNOFF PASS camera_bridge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sign-off, ECO
-------------

::

   PASS  equiv        6 of 6 items passed, 333 s
   PASS  slack        36 of 36 items passed, 420 s
   PASS  frozen       6 of 6 items passed, 446 s
         note: clock_tree: frozen.except allows 11 changes
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  drc          3 of 3 items passed, 2386 s
   PASS  mutants      2 of 2 items passed, 2501 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_hashed_gbps=32 bench_cycles=11672 synth_cells=55143 die_area_um2=38583
   core_area_um2=36532 cell_area_um2=10418 wire_length_um=5.3087e+05 power_mw=85.073 period_ns=1
   setup_slack_ns=0.036011 hold_slack_ns=0.003802 timed_endpoints=63944 exceptions=2
   excepted_endpoints=0
   SIGNOFF PASS camera_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other group of both runs passed too (lock, size, structure, design, bench, coverage,
crossings, electrical, parasitics, corners, grid, lvs, macros, rtl, power, routing, gatesim,
exceptions, constrained, clocks, sdc, placement). The faults group runs the project's own checks
on the faults of the base configuration; the ECO configuration lists none, and the ECO's layout
is checked by the same scripts. DRC ran on the sign-off command's sample of 85 of the die's 425
windows on each revision. The ECO's goals hold its 90 added and 0 moved instances against 150
and 500.

Record
------

The release runs compared their figures with ``runs/signoff.csv``: the base's rows were written
by r05, the ECO's by r06, and all lay within the record check's 2%. After the release, the
sign-off command ran once more on r09's ECO layout with ``--record`` (its own output folder,
SIGNOFF PASS, 29 passed, the record check not applicable in a recording run) and wrote the ECO's
rows anew from that layout, which the next commit holds.
