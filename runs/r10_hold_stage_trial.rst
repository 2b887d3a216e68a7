r10: hold repair after routing, first pass
==========================================

The first pass of the release 1.1 flow: the repairs after the clock tree and after global
routing mend only misses, and the new stage after detailed routing (``flow/route_hold.tcl``)
takes out the hold chains that extraction shows are not needed and repairs hold to 4 ps on
OpenROAD's extraction. It ran from synthesis with ``make final THREADS=8`` on the working tree
of commit 3176c6f with these changes, before they were committed, in a scratch folder. The
placement came out equal to release 1.0's, so the tree-stage trials below share it.

Tree-stage trials
-----------------

Five variants of the clock tree stage ran on release 1.0's placement, each to the end of the
stage, with three threads. Hold buffers are those that the stage placed.

=========================================  ============  ============  =========================
variant                                    hold buffers  setup at SS   clk latency, skew (tree
                                                         (stage)       builder's report)
=========================================  ============  ============  =========================
release 1.0 (10 ps margin)                 2,625         +14.3 ps      306 to 328 ps, 22.0 ps
memory clock lead 100 ps (60 in 1.0)       2,789         +5.6 ps       306 to 328 ps, 22.0 ps
skew bound of 15 ps on the tree builder    3,296         +37.6 ps      341 to 356 ps, 14.6 ps
leaf clusters of 32 sinks, 30 um at most   2,589         +29.7 ps      287 to 329 ps, 41.5 ps
hold margin 0 ps                           2,642         +14.3 ps      306 to 328 ps, 22.0 ps
=========================================  ============  ============  =========================

The longer memory lead and the skew bound both placed more hold buffers, the bound because it
added two levels of insertion delay and with them more on-chip variation. The larger clusters
saved 36 buffers for 1,000 um more clock wire, which costs clock power. None was taken. With a
0 ps margin only 1,345 endpoints missed hold, yet the repair still placed 2,567 buffers and left
+7.0 ps: the router's hold repair pads endpoints that meet the margin narrowly.

Result
------

=====================================  ============  ============  ============  ============
hold buffers by class                  clock tree    global route  after route   final
=====================================  ============  ============  ============  ============
scan inputs (SI)                       173           11            127           311
SRAM inputs                            223           2             88            321
from input ports                       410           18            43            471
other functional paths                 1,291         7             889           2,205
all (26 more from placement)           2,097         38            1,147         3,308
=====================================  ============  ============  ============  ============

The routed layout read setup +37.1 ps at SS and hold -11.5 ps at FF on its extraction. The stage
took out 632 buffers in 612 chains, and its repair round then placed 1,147 buffers for 16
endpoints under the margin, and left hold at +7.1 ps: the same padding as at the tree stage.
From ::

   routed: 2793 hold buffers, slow max 37.1, fast min -11.5, slow min -13.1
   taken out: 632 hold buffers in 612 chains
   round 1: 605 nets routed again, 2161 hold buffers, slow max 37.1, fast min -11.4, slow min -13.0
   round 2: 2149 nets routed again, 3308 hold buffers, slow max 37.1, fast min 7.1, slow min 20.9

Hold repair after global routing, which had placed 2,343 buffers in release 1.0, placed 38.
The next run gives every hold repair the router's option that repairs only missed endpoints.
The sign-off command was not run on this layout.
