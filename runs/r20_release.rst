r20: release 1.3
================

Release 1.3 is the 1.2 GHz grade, level ``camera_bridge_1g2``. Release 1.2's three revisions stay
as released.

Runs
----

All in one clean work tree with an empty build folder (``/var/cache`` scratch, ``THREADS=8``):

1. at commit 64d0c31, ``make REVISION=1g2 final`` and, beside it, ``make final``, ``make
   REVISION=eco eco_layout``, ``make REVISION=mfix mfix_layout`` and ``make released_layouts``;
   the work tree moved to commit e939e38 while they ran, which changes only ``signoff/pending``;
2. at commit e939e38, ``make REVISION=1g2 signoff_revision SIGNOFF_RECORD=1``: every own check and
   the whole sign-off command with ``--record`` (SIGNOFF PASS, run r19);
3. at commit f4eac3e, which adds the record that run 2 wrote to ``runs/signoff.csv``, ``make
   REVISION=1g2 signoff_revision SIGNOFF_RELEASE=1``: every own check again and the whole sign-off
   command with ``--release``. Every stage was up to date by its content stamp.

Results
-------

Step 3 gave SIGNOFF PASS with the release bars, the lock and the record included (report.json:
verdict PASS, release true)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        36 of 36 items passed, 384 s
   PASS  frozen       4 of 4 items passed, 396 s
   PASS  lvs          7 of 7 items passed, 611 s
   PASS  drc          3 of 3 items passed, 1924 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_hashed_gbps=38.402 bench_cycles=11672 synth_cells=55818 die_area_um2=38583
   core_area_um2=36532 cell_area_um2=10287 wire_length_um=5.1159e+05 power_mw=102.56
   period_ns=0.8333 setup_slack_ns=0.001098 hold_slack_ns=0.003558 timed_endpoints=64292
   exceptions=2 excepted_endpoints=0
   SIGNOFF PASS camera_bridge_1g2: 31 passed; not applicable: antenna, rebuilt, levels

Every own check passed in steps 2 and 3, among them the egress proof (equivalent) and its fault,
the egress bench on four seeds, the egress mutants (119 killed, 2 equivalent as listed), the spare
check, scan shift through all 16 chains on the routed netlist, and the Vt share (4.5%).

Release 1.2's layouts, rebuilt in step 1 from the same tree, are byte for byte as released::

   build/camera_bridge/10_final.def: OK
   build/camera_bridge_eco/10_final.def: OK
   build/camera_bridge_mfix/10_final.def: OK

DRC draws
---------

After step 3 the drc check ran five more times on the same GDS, each with its own ``--seed`` (1 to 5)
and output folder, three threads each; every run passed, and ``scripts/drc_windows.py`` counted the
windows of all six runs and those that the 43 nets of the ECO stage cross
(``make REVISION=1g2 picture_capture`` lists them)::

   build/signoff/camera_bridge_1g2: 85 windows, 85 not checked by the runs before, DRC pass, 0 violations
   ../drc1g2_seed1: 85 windows, 58 not checked by the runs before, DRC pass, 0 violations
   ../drc1g2_seed2: 85 windows, 40 not checked by the runs before, DRC pass, 0 violations
   ../drc1g2_seed3: 85 windows, 25 not checked by the runs before, DRC pass, 0 violations
   ../drc1g2_seed4: 85 windows, 21 not checked by the runs before, DRC pass, 0 violations
   ../drc1g2_seed5: 85 windows, 18 not checked by the runs before, DRC pass, 0 violations
   distinct windows checked: 247
   windows that the listed nets cross: 6, checked: 4
   checked: (23,5) (23,6) (23,7) (23,8)
   not checked: (23,9) (24,5)

Two of the six windows (column and row of 10 um) that the stage's wires cross were never checked by
the deck; the router reported no violation after the stage's routing, and the sign-off command's
routing check passed on the whole layout.

Targets of release 1.3
----------------------

=======================================  ===================================================
target                                   result
=======================================  ===================================================
SIGNOFF PASS with --release, the lock    SIGNOFF PASS, 31 checks passed
setup at SS, func, 833.3 ps; aim +20 ps  +1.1 ps: met; the aim is not
hold at SS and FF, both modes; FF        SS +10.8 ps, FF +3.6 ps in both modes
at least +2.7 ps
shift-mode setup                         +7.677 ns at SS, +7.767 ns at TT, +7.815 ns at FF
setup and hold at TT and FF              setup +39.7 and +58.3 ps, hold +6.1 and +3.6 ps
hashed throughput at least 38.4 Gb/s     38.402 Gb/s
SLVT at most 35% of cells                4.5% (own check, routed layout)
static drop at most 3% per rail          2.89%
die area at most 38,600 um2              38,583 um2
no signal above M7                       none
=======================================  ===================================================

Other figures are in run r19, whose layout this is.

Open items
----------

* The setup aim of +20 ps at SS is missed: +1.1 ps at eg_ready's select registers (run r19).
* The correlation target of 3 ps at the output ports and SRAM inputs is not met (run r17).
* The power aim of 101.7 mW is missed by 0.86 mW (102.56 mW).
* The metal-fix revision's pending row ``camera_bridge_mfix:frozen:layer/M1`` ('tool:') was tried
  again with the installed sign-off command (1.6d), ``--only frozen`` with its own output folder on
  the metal fix rebuilt in step 1: still 37 changes of M1 counted, all V1 vias, so the row stays.
