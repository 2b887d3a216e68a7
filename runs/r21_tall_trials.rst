r21: portrait derivative trials
===============================

The derivative's first layouts ran with ``make REVISION=tall THREADS=8``, each in a work tree and
build folder of its own. Trial t1 ran from commit 5a82df4, t2 and t3 from branches of it that set
the clock trunk (``flow/clock_trunk.tcl``) in ``flow/tall.tcl``. A placement of the floorplan on
the base RTL's netlist came first, to judge the floorplan, before the plan was reviewed (design
review rows 48 to 56). The review's fixes to the pins, the trunk and the floorplan check were
made before t1.

Floorplan
---------

The floorplan script took the step nearest 53% within the specification's area: core 156.06 x
234.09 um, die 160.38 x 240.57 um (38,583 um2, 2:3), 52.99% at the floorplan. Each column
channel is 16.8 um wide (18.8 um for csi3) against the 12.8 um that its 342 nets need on half
its vertical tracks. Placement on the base RTL's netlist met setup by 98.9 ps, against 98.1 ps for
the base in its own outline.

Trials
------

=====  ===========================================  =============================================
trial  clock tree                                   result
=====  ===========================================  =============================================
t1     the tree builder's default from the clk pin  tree: clk mean insertion 305.7 ps at SS;
       halfway up the west edge                     after routing +59.8 ps setup at SS, hold +4.1
                                                    ps at FF, 1,199 hold buffers; own clock check
                                                    passes, skew 38.0 ps at SS
t2     a buffered trunk on the centre line from     tree: clk mean insertion 368.2 ps at SS; after
       the pin's band outwards, four bands of       routing +56.3 ps setup, hold +4.3 ps, 7,948
       equal sink count, a tree built on each       hold buffers; own clock check fails: clk
       tap's net and on the nets behind the clock   skew 317.2 ps at SS, 776 axi_clk pins over the
       gates                                        60 ps slew limit at FF
t3     t2 with axi_clk's gated nets given to the    tree: clk skew 340.2 ps before and after the
       builder and the bands' trees evened out by   repair, axi_clk skew 128.3 ps, clk mean
       the router's tree repair (-max_skew 40 ps)   insertion 377.2 ps; stopped after the tree
=====  ===========================================  =============================================

A first run of t2 stopped in the tree stage: the trunk buffers were kept from resizing, and the
slew pass that follows the tree sizes every tree buffer, so they are set free once the tree is
built. Its second run gave the builder only the tap nets, so the registers behind clock gates got
no tree (latencies of 2 to 3 ns); the nets behind the gates were then added.

The builder builds the tree on each net that it is given on its own and balances gated branches
only within it, so each band's registers sit on a tree of their own depth, and the bands lie up
to 317 ps apart. Every path between bands then needs hold buffers, 7,948 against t1's 1,199.
The router's tree repair leaves a tree with skew that it takes as intended, and changed nothing
in t3. That repair is a command of the router's own, which the layout scripts do not use, so t3's
call of it was not kept; the trunk in ``flow/clock_trunk.tcl`` is t2's with t3's axi_clk nets. The trunk's own delay (a stage a band, about 15 ps) and the longer insertion (62 ps more at
SS) are against it too. The default tree is kept, and ``flow/tall.tcl`` sets no trunk.

Trial t1, by stage
------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold
     - note
   * - placement
     - +98.9 ps
     -
     - 53.9% after placement
   * - tree
     - +12.6 ps
     - +0.3 ps
     - worst u_regs.pn_threshold to u_sa.read_at_threshold
   * - global route
     - +60.9 ps
     - +0.1 ps
     - 2 tracks of overflow on 2 edges
   * - hold rounds
     - +59.8 ps
     - +4.1 ps at FF
     - two rounds, 1,199 hold buffers
   * - final
     - +59.8 ps
     - +4.1 ps at FF
     - worst u_aes.state[0] to u_aes.state[9]

The path from the PN threshold register to the compare with the SA memory's PN was the worst
after the tree (design review row 55); the repair after global routing mended it, and it is not
among the ten worst after routing.

Hold buffers of t1 by class and stage (``make REVISION=tall hold_buffers``)::

   hold buffers                     place           cts  global_route    route_hold         final     total
   scan inputs (SI)                     0            52            16             1             0        69
   SRAM inputs                          0             0             0             0             0         0
   from input ports                     0           274            27            26             0       327
   other functional paths              46           635           108            14             0       803
   all                                 46           961           151            41             0      1199

Sign-off of t1
--------------

The sign-off command ran on t1's layout (``make REVISION=tall THREADS=8 signoff_revision``,
working bars, 34 min, at most 11.4 GB in one process). Every own check passed. The layout checks
passed (slack, electrical, corners, parasitics, routing, drc, lvs, grid, placement, macros), with
setup at SS +59.8 ps, hold at FF +4.08 ps, SS +8.6 ps and TT +6.8 ps in both modes, shift setup
+7.633 ns, clock skew 38.0 ps and latency 291.7 ps. The checks that run the testbench failed
(bench, coverage, mutants, gatesim, power, ir, goals), because the derivative's testbench did not
yet know its ID and function (design review row 48), and record, since the level has no row yet.
Power and drop were therefore not measured on t1.
