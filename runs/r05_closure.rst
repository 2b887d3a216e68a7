r05: base revision signed off
=============================

The layout was built from commit 087b28e at ``THREADS=8``: synthesis through placement are r04's
(same inputs, so the same databases), and the clock tree onwards ran again with the chain
reordering fixed. ``make gds clock_check flow_check vt_share floorplan_check fourstate
equivalence_final scan_shift scan_shift_final`` passed, and ``signoff run
signoff/camera_bridge.toml -j 8 --record`` then wrote ``runs/signoff.csv`` and ended with::

   PASS  equiv        6 of 6 items passed, 186 s
   PASS  slack        36 of 36 items passed, 370 s
   PASS  ir           2 of 2 items passed, 1371 s
   PASS  gatesim      24 of 24 items passed, 1503 s
   PASS  drc          3 of 3 items passed, 1813 s
         note: the deck ran on 85 of the die's 425 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  faults       9 of 9 items passed, 136 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS camera_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The same layout, with ``runs/signoff.csv`` committed, was then run again with ``signoff run
signoff/camera_bridge.toml -j 6 --release``, which compares the figures with the record and
allows nothing open::

   PASS  faults       9 of 9 items passed, 125 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS camera_bridge: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed on the same layout: the routed netlist was proved equal to the RTL in two
steps, the scan shift simulation flushed all 16 chains of the placed and of the routed netlist
(17,298 scan-out bits and 23,636,590 flop values, none wrong), and the clock tree check passed in
both modes.

Hold
----

The chains were reordered by clock leaf after the clock tree, each memory is clocked ahead of
the flops that write it, and input port buffers became delay cells where hold needs them (r04's
record has the reasons). Hold buffers by what they protect were counted in each final layout by
a scratch script that follows each buffer to its loads. The hold uncertainty (8 ps) and the zero
minimum port delays are unchanged.

=======================================  =============  =============
Figure                                   r02            r05
=======================================  =============  =============
hold buffers, final                      10,744         5,032
- scan inputs (SI)                       5,663          343
- SRAM inputs                            853            472
- from input ports                       1,060          1,180
- other functional paths                 3,168          3,037
hold, func and shift, FF (sign-off)      +2.3 ps        +2.7 ps
hold, func and shift, TT (sign-off)      +10.0 ps       +9.9 ps
hold, func and shift, SS (sign-off)      +10.3 ps       +18.6 ps
setup, func, SS (sign-off)               +55.4 ps       +38.8 ps
placed cells without fill                69,962         64,298
routed wire length (sign-off)            516,286 um     525,945 um
scan link length (placement estimate)    99.0 mm        131.7 mm
power on the workload                    85.06 mW       85.07 mW
=======================================  =============  =============

Hold buffers fell by half and the scan links need almost none. The worst hold at FF is still
thin: it is at the port ptp_time[0] (+2.7 ps), then at SRAM data inputs (+5.7 ps), where the
flow's estimate after global routing reads about 8 ps more than extraction gives. Port inputs
kept about as many buffers as before, because the hold repair after global routing adds them
again. Its repair takes wires a little worse than estimated and buffered about 2,100 endpoints
that already met the margin, which is left as it is. The reordered chains are a third longer,
since each now follows clock leaves before position. Setup at SS is lower than in r02 and still
met. The workload's power is unchanged.

Other figures
-------------

=====================================  ======================================
Check                                  r05
=====================================  ======================================
static drop                            1.83% VDD, 2.41% VSS (grid of r03)
clk tree at SS                         mean insertion 292.6 ps, skew 36.6 ps,
                                       memories -57.1 to +2.7 ps from the
                                       mean, slew at most 48.0 ps
axi_clk at SS                          mean insertion 291.8 ps (0.7 ps from
                                       clk's), skew 6.3 ps
global route                           3 tracks of overflow on 3 edges, no
                                       edge short
detailed route                         0 violations
DRC, LVS                               pass (85 of 425 windows for DRC)
mutants                                29 of 30, 17 of 20 in control logic
=====================================  ======================================

Not covered: DRC ran on 85 of 425 windows as the command chooses them. The three surviving
mutants are listed with their reasons in the specification's Verification section.
