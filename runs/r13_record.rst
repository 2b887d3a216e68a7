r13: release 1.1 layouts, recorded
==================================

The layouts of release 1.1, signed off with ``--record`` so that ``runs/signoff.csv`` holds their
figures before the release run. ``make signoff THREADS=8 SIGNOFF_RECORD=1`` ran in a scratch
folder on the tree of commit 07a821e, from r11's routed database (the stages up to detailed
routing had the same inputs and scripts apart from settings that they do not read), so it
rebuilt the hold stage, the final stage, every own check, the sign-off command on the base, then
the ECO revision from the new base and its checks and sign-off. The scratch folder has no lock,
so the lock check was not applicable there; the release run checks it.

The hold stage
--------------

::

   routed: 1427 hold buffers, slow max 51.0, fast min -9.3, slow min 6.1
   registers set to the regular threshold voltage: 15174
   taken out: 289 hold buffers in 257 chains, 1 of them for setup
   round 1: 252 nets routed again, 1138 hold buffers, slow max 53.3, fast min -4.4, slow min -0.3
   round 2: 134 nets routed again, 1205 hold buffers, slow max 53.3, fast min 4.1, slow min 13.5

15,174 of the 15,198 registers kept 100 ps of setup slack at SS on every pin and took the
regular threshold voltage; with their slower clock-to-output 257 chains could go, against 50 in r12.
Setup fell from +88.6 ps (r12, after the removals) to +53.3 ps, and the one chain on the path
into clockgate$_9 went for the 60 ps aim. The router left no violation in either round.

Base sign-off
-------------

::

   PASS  slack        36 of 36 items passed, 814 s
   PASS  power        4 of 4 items passed, 1334 s
   PASS  ir           2 of 2 items passed, 1618 s
   PASS  drc          3 of 3 items passed, 2243 s
   PASS  mutants      2 of 2 items passed, 2269 s
   PASS  faults       9 of 9 items passed, 168 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_hashed_gbps=32 bench_cycles=11672 synth_cells=55040 die_area_um2=38583
   core_area_um2=36532 cell_area_um2=10173 wire_length_um=5.232e+05 power_mw=84.758 period_ns=1
   setup_slack_ns=0.05373 hold_slack_ns=0.003707 timed_endpoints=63930 exceptions=2
   excepted_endpoints=0
   SIGNOFF PASS camera_bridge: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every own check passed: the clock tree in both modes, flow, floorplan and Vt share, four-state
simulation, the two-step equivalence of the routed netlist with the RTL, and the scan shift
simulation of all 16 chains on the placed and the routed netlist.

Correlation
-----------

``make correlation`` on the base against this run's parasitics, and the same on release 1.0's
layout (r09, router's own extraction) for comparison. The flow's side is the router with both
corners loaded; ``at worst`` is the difference at the worst endpoint of the class, ``above`` and
``below`` the largest differences among the endpoints near it (ps, flow minus sign-off).

==========================  =========================  =========================
hold at FF                  release 1.0                r13
                            at worst, above, below     at worst, above, below
==========================  =========================  =========================
register data (D)           +3.4, +4.2, -12.3          -0.3, +0.1, -8.3
scan inputs (SI)            -0.9, +3.7, -2.9           -0.1, +0.1, -0.1
SRAM inputs                 +1.9, +4.9, -8.4           +0.7, +0.8, -9.4
clock gate enables          +1.9, +4.8, -2.2           -0.1, +0.0, -0.3
output ports                -20.7, +0.0, -24.3         -22.1, +0.0, -26.6
==========================  =========================  =========================

==========================  =========================  =========================
setup at SS                 release 1.0                r13
                            at worst, above, below     at worst, above, below
==========================  =========================  =========================
register data (D)           -5.8, +0.0, -20.9          -0.4, +0.1, -11.7
scan inputs (SI)            +0.7, +2.2, -4.2           +0.2, +0.3, +0.0
SRAM inputs                 -26.8, +0.0, -28.9         -10.5, +0.1, -10.6
clock gate enables          -0.3, +0.0, -0.8           +0.1, +0.1, -0.0
output ports                -38.5, +0.0, -41.4         -33.1, +0.0, -33.2
==========================  =========================  =========================

The flow now reads no endpoint more than 0.8 ps better than sign-off, where release 1.0's flow
read hold up to 4.9 ps better, so the stage's 4 ps margin is a measured one. At the worst
endpoint of the design the flow reads setup 0.4 ps under sign-off (+53.3 against +53.7 ps) and
hold 0.2 ps over it (+3.9 against +3.7 ps). The target of 3 ps holds at the worst endpoint of
the register, scan and clock gate classes and of the SRAM inputs for hold; it does not hold for
output ports, nor for some endpoints near the worst of the register and SRAM classes, which the
router's timer reads up to 12 ps worse than sign-off on the same parasitics (hold-buffer and
clock-tree recovery, section What the flow does not cover).
