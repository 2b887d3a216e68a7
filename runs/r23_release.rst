r23: release 1.4
================

A clean clone of commit ca287f2, with an empty build folder, ran ``make -j2 signoff THREADS=8
SIGNOFF_RELEASE=1``: every level laid out from synthesis, with its own checks and the sign-off
command's release bars, the ECO's chain (base, ECO, metal fix) beside the grade and the
derivative, and one sign-off command at a time. The base's run failed one fault (below); its
configuration was mended in commit b60fef5 and the clone was brought to that commit while the run
went on (its message names this run r24, its working name). Commit b60fef5 changes only the
base's fault and documents, so the levels that ran before it ran on the same files.

Verdicts
--------

The run printed::

   camera_bridge            SIGNOFF FAIL with the release bars; not passed: faults error
   camera_bridge_eco        SIGNOFF PASS with the release bars
   camera_bridge_mfix       no verdict: the sign-off command did not run
   camera_bridge_1g2        SIGNOFF PASS with the release bars
   camera_bridge_tall       SIGNOFF PASS with the release bars
   signoff: 228 minutes
   signoff: not signed off:
     base signoff_revision
     mfix signoff_revision
     base released_layouts

.. list-table::
   :header-rows: 1

   * - level
     - sign-off command, release bars
     - own checks
   * - camera_bridge
     - SIGNOFF FAIL, 29 passed, failed faults (8 of 9); lock and record 16 of 16 pass
     - all pass
   * - camera_bridge_eco
     - SIGNOFF PASS, 30 passed
     - all pass
   * - camera_bridge_mfix
     - not run: the level was stopped as it started, to end the run in the session
     - not run
   * - camera_bridge_1g2
     - SIGNOFF PASS, 31 passed, faults 2 of 2 (capture_other_form among them)
     - all pass, the gated egress proof and its fault included
   * - camera_bridge_tall
     - SIGNOFF PASS, 30 passed, lock and record included
     - all pass, the roll-up proof and the 307 mutants included

The derivative's figures are run r22's, since this run rebuilt its layout byte for byte: setup at
SS +59.8 ps, hold at FF +4.1 ps, 32.0 Gb/s, drop 1.53% and 2.41%, 85.16 mW.

The base passed every check but faults, where the fault axi_clk_insertion failed without its
fault: with five levels built the project is over 3 GB, so the sign-off command's copies leave out
built files of over 1 MB, and the clean copy's clock check found no SPEF::

   ERROR faults       8 of 9 items passed, 34 s
           error axi_clk_insertion: the command fails without the fault: make[2]: *** [Makefile:307: clock_check] Error 1
   clock tree check: FAIL: no extraction at build/camera_bridge/10_final.spef

Commit b60fef5 adds the final SPEF to the fault's needs, and the faults check alone then passed in
the same build (``--only faults``, own ``--out``)::

   PASS  faults       9 of 9 items passed, 144 s

The base's whole sign-off then ran again with the release bars in the same clean build at commit
b60fef5, after the run (``signoff run signoff/camera_bridge.toml -j 12 --release``, own ``--out``,
33 minutes; its own checks had passed in the run)::

   SIGNOFF PASS camera_bridge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Layouts
-------

``make released_layouts`` at the end of the run::

   build/camera_bridge/10_final.def: OK
   build/camera_bridge_eco/10_final.def: OK
   build/camera_bridge_mfix/10_final.def: FAILED open or read
   build/camera_bridge_1g2/10_final.def: OK

The metal fix's layout was not built, since its level was stopped; a clean work tree of commit
13f0436, whose layout inputs are those of this run, rebuilt all four released final DEFs earlier
in the session, and ``make released_layouts`` found each OK. The derivative's final DEF is run
r22's byte for byte (sha256 ddebd4ed...).

Time and memory
---------------

The run took 228 minutes (3 h 48 min wall), at most 13.6 GB in one process and 31.4 GB on the
machine. The sign-off runs took 30 to 45 minutes each and ran one at a time, and for the first 45
minutes of the base's wait the command's lock was held by the metal fix's run with the working
bars below, from another build, which ran alongside; the derivative's drc draws and CI also ran
beside it. The metal-fix level, which would have added its own checks and one more sign-off run
(about 50 minutes), was not run, so a whole clean five-level run was not timed; by these figures it
takes about four hours with ``-j2``.

Other checks on the release layouts
-----------------------------------

* The metal-fix revision with the working bars (``signoff run signoff/camera_bridge_mfix.toml``,
  own ``--out``) on the working build, whose metal-fix layout is byte for byte the released one,
  with its tree built from commit ca287f2's patches: SIGNOFF OPEN, 30 passed, open: frozen, the
  'tool:' row alone.
* The derivative's drc check with ``--seed`` 1 to 5, each with its own ``--out``, on run r22's GDS,
  which this run rebuilt byte for byte: each passed with 0 violations, and ``scripts/drc_windows.py``
  counted 251 distinct windows of the die's 425 across the six runs (85, then 58, 40, 29, 22 and 17
  not checked before).
* The derivative's hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC)
  were built by ``make REVISION=tall -o gds handoff`` from run r22's database and read back: the
  abstract has 594 pins and 547 obstructions with 0 faults, both SDC files load with 2 clocks and
  0 faults at each corner, and every model figure lies within 2.0 ps of the block's.
* CI (``.ci/run``) on a clean clone of commit ca287f2 with an empty HOME, at ``THREADS=4`` beside
  this run: passed (exit 0) in about 38 minutes.
