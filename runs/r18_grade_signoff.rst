r18: sign-off of the 1.2 GHz grade, trial t11
=============================================

Trial t11's layout (``runs/r17_grade_trials.rst``) was built in a clean work tree of commit
fb2da31 with ``make REVISION=1g2 final THREADS=8`` (about 20 minutes beside two other layouts),
and checked with ``make REVISION=1g2 signoff_revision THREADS=8``: every own check, then the whole
sign-off command without ``--release`` or ``--record`` (2,563 s). Commit 059cb74 took the grade's
flow back to fb2da31's after trial t12, so the layout is also that of the later commits.

The verdict is SIGNOFF FAIL, 27 checks passed. Three checks failed:

* slack: setup at SS in functional mode, -23.1 ps, eg_ready to the egress select registers
  (11 of 32,019 endpoints, -163.5 ps in all). This is the grade's open item.
* frozen: the work tree's build held no base layout to compare with (``frozen.start``). Run again
  with the base's final DEF copied in, ``--only lock,frozen`` passed: lock 3 of 3, frozen 4 of 4
  (ports, pins, pin order and outline as the base's).
* record: ``runs/signoff.csv`` has no row for the grade, since the run was not made with
  ``--record``.

The lock was N/A in the whole run, since the work tree had no lock beside it; the same
``--only lock,frozen`` run compared it and passed.

Timing
------

::

   FAIL  slack        35 of 36 items passed, 674 s
           fail setup/func/SS: -0.023055 ns (at least 0), eg_ready to u_egress.hide_b[0]$_DFF_P_/D;
           11 of 32019 endpoints miss, by 0.1635 ns in all
   PASS  clocks       16 of 16 items passed, 1890 s

=========  ===========  ===========  ===========  ===========
mode       setup SS     setup TT     setup FF     hold SS, TT, FF
=========  ===========  ===========  ===========  ===========
func       -23.1 ps     +24.9 ps     +49.6 ps     +13.6, +8.5, +3.7 ps
shift      +7,677 ps    +7,768 ps    +7,815 ps    +13.6, +8.5, +3.7 ps
=========  ===========  ===========  ===========  ===========

Every endpoint but the eleven that eg_ready reaches meets setup at SS. On the sign-off command's
parasitics the eleven selects have 2.3 to 23.1 ps too little setup at SS and 4.1 to 13.4 ps of
hold at FF; at the worst, hide_b[0], the eg_ready path holds 70 ps of hold padding (an HB1xp67
and a BUFx2), and giving up the 10.3 ps of hold at FF would win back about 18 ps at SS, so even
the trade leaves about 5 ps of setup missing on four of the selects. The cause is the one traced
in run r17: the selects' clock comes later at FF for its place at SS than the window allows.

The clock figures: clk's mean arrival 258.8 ps at SS, 199.6 ps at TT and 167.5 ps at FF;
axi_clk's 264.7, 203.2 and 170.8 ps; skew 56.4 ps; clock slew at most 28.8 ps; registers on port
paths within 31.3 ps of the mean.

Area, cells, power and drop
---------------------------

==========================================  =================================================
figure                                      value
==========================================  =================================================
cells synthesized, placed                   55,818, 61,615
cell area, utilization                      10,285 um2, 55.4%
threshold voltages of the placed cells      LVT 43,566, RVT 15,274, SLVT 2,775 (4.5%, own
                                            check on the final layout)
hold buffers, own count                     805 (64 on scan inputs, 292 from input ports,
                                            449 on other paths), and 371 input port buffers
                                            made delay cells
spare cells                                 734 in eight groups, every spare pin on M2
                                            (``make spare_check``)
power on the workload at 1.2 GHz            102.54 mW: SRAMs 84.69, clock 5.45, sequential
                                            7.50, combinational 4.89 mW; leakage 1.65 mW
static drop                                 2.89% (20.2 mV), within 3% on both rails
wire length                                 511,482 um, M2 to M7 only
hashed throughput                           38.402 Gb/s
DRC, LVS                                    pass, 0 violations
==========================================  =================================================

The power aim of 101.7 mW, the 1.0 GHz part's 2.65 mW for each hashed Gb/s, is missed by 0.84 mW:
the SRAMs take 84.69 mW of the 102.54, at the specification's power scaled to 1.2 GHz.

Own checks
----------

All passed: the clock tree check in both modes, the flow check, the Vt share at placement (2.3%),
the floorplan check (core 156.06 um high as set), four-state simulation of the RTL and the
synthesized netlist (200 of 200 each), the two-step equivalence of the routed netlist with the
grade's RTL (both steps equivalent), scan shift through all 16 chains on the placed and the routed
netlist (17,295 scan-out bits, 0 wrong), the grade's egress proof (equivalent in 13.2 s) and its
fault (not equivalent), the egress bench (4 seeds), the egress mutants (119 killed, 2 equivalent
as listed) and the spare check. The routed layout's Vt share was counted afterwards, since
vt_share_final came with a later commit.

Hand-off views
--------------

``make REVISION=1g2 HANDOFF_LAYOUT= handoff`` built the grade's views from the same database and
read them back: the abstract has 594 pins and 425 obstructions with 0 faults, both modes' SDC
files load at SS, TT and FF with 2 clocks and 0 faults, every timing model's figure lies within
2 ps of the block's at each corner (eg_valid's setup slack 417.9 ps in the block and 417.4 ps in
the SS model, from the check's own probe constraints), and no port is timed through an SRAM.

DRC draws
---------

The drc check ran five more times on the same GDS, each with its own ``--seed`` (1 to 5) and
output folder, at three threads each: every run passed, 85 windows each, 3 of 3 items::

   PASS  drc          3 of 3 items passed, 2038 s      (seed 1; seeds 2 to 5: 2022, 2017, 2112, 2135 s)

How many distinct windows the six draws covered together was not counted.

Not run
-------

The correlation target of 3 ps at the output ports and SRAM inputs (the cause found in run r17 is
in the router's timer), and a run with ``--release`` or ``--record``.
