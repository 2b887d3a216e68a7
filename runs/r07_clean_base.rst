r07: base revision from a clean checkout
========================================

A clean checkout of commit d30e9fa with an empty build folder ran ``make THREADS=8
signoff_revision``, which rebuilds the base revision from synthesis to GDS, runs every own
check and then the sign-off command. It decided that the base's sign-off rebuilds from committed
files alone.

The final DEF came out byte for byte equal to r05's, and so did the placed one. Every own check
passed: the clock tree check in both modes, the flow and floorplan checks, the Vt share, the
four-state simulation, the two-step equivalence of the routed netlist with the RTL, and the scan
shift simulation on the placed and the routed netlist. The sign-off command compared its
figures with ``runs/signoff.csv`` (written by r05)::

   PASS  faults       9 of 9 items passed, 97 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS camera_bridge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures are therefore r05's. The ECO revision was not part of this run; ``make signoff`` now
runs it after the base, and r06 holds its last result.
