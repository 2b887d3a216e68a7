r02: first full pass to GDS and sign-off
========================================

The layout was built from commit ac06da0 with ``make gds clock_check THREADS=6`` in an empty
checkout (synthesis through placement reused from the same commit's inputs), and the whole
sign-off ran on it with ``signoff run signoff/camera_bridge.toml -j 8``. This run decided that
the RTL can freeze: every timing, layout, deck and function check passes on its own items, and
the one target missed is the static drop.

Flow
----

=================  ==========  =========  ==========  ==========  ==========  ===========
Stage              Setup WNS   TNS        Hold WNS    Overflow    DRC         Cells
=================  ==========  =========  ==========  ==========  ==========  ===========
placement          +98.1 ps    0          (ideal)     n/a         n/a         58,122
clock tree         +45.6 ps    0          +10.0 ps    n/a         n/a
global route       +47.7 ps    0          +10.0 ps    2 tracks    n/a
final, extracted   +51.6 ps    0          +4.5 ps     n/a         0           69,962
=================  ==========  =========  ==========  ==========  ==========  ===========

The flow's own figures are at SS for setup and FF for hold. Of the 69,962 placed cells (taps
and fill excluded) 10,471 are hold buffers: the scan links between neighbouring flops, the
input ports with a minimum delay of zero, and the SRAM data inputs, which need about 50 ps of
hold. Global routing ended with 2 tracks of overflow on 2 gcell edges and no edge short of
tracks; the detailed router left no violation.

The clock tree check passed in both modes. At SS the clk tree has a mean insertion delay of
286.8 ps and 38.2 ps of skew over its 13,168 flops, the twelve SRAM clock pins lie within
-42.0 to +36.2 ps of that mean, and axi_clk's mean insertion is 0.6 ps from clk's (limit 20 ps).
The worst clock-pin slew is 51.1 ps at SS and 47.8 ps at the typical corner (limit 60 ps).

The equivalence checker proved the routed netlist equal to the RTL in two steps (RTL against
the synthesized netlist, then that against the routed one).

Sign-off
--------

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 3.9377 % (at most 3), 27.6 mV at u_desc.u_macro (140.48, 12.96)
         fail drop/VSS: 6.564 % (at most 3), 45.9 mV at g_port[2].u_pair.u_buf_even.u_macro (41.6, 22.944)
   SIGNOFF FAIL camera_bridge (not signed off): 21 passed; failed: gatesim, equiv, rtl,
   crossings, power; open: structure, ir, record

=====================  ===========  ===========  ===========
Slack (ns)             SS           TT           FF
=====================  ===========  ===========  ===========
setup, func            0.055        0.135        0.176
hold, func             0.010        0.010        0.002
setup, shift           7.602        7.714        7.775
hold, shift            0.010        0.010        0.002
=====================  ===========  ===========  ===========

Other figures: power 85.1 mW on the workload (70.9 mW of it the SRAMs, from their Liberty and
the macro powers that the specification adds), clock skew 41 ps, port skew 14 ps, clock-pin slew 28.5 ps at
the typical corner, 516 mm of signal wire, coverage 99.66% of lines and 99.18% of branches,
mutants 93% and 90% in control logic. DRC ran on 85 of the die's 425 windows, as the command
does for a die of this size; the SRAMs are black boxes taken as their LEF pins.

The five failed checks failed only because their pending rows had nothing left to cover:
gatesim, equiv, rtl, crossings and power passed every real item, and the rows were removed
(commit 6f18c09). Structure failed on four constant outputs (s_axil_bresp and s_axil_rresp,
always OKAY) and 36 unread inputs (the upper 32 bits of ptp_time, which reach no output because
the AVTP timestamp carries the low 32 bits, and the byte address bits [1:0] of both AXI address
channels). These are now listed under [[allow]] with their reasons, and structure passed alone
on the same database. An earlier attempt of this run (on commit 1f97d35) could not read the
final netlist at all, because each spare cell's tie cell and its net shared a name; the net was
renamed.

Static drop
-----------

The drop is the one target missed: 3.94% on VDD and 6.56% on VSS against 3%, with the grid fed
only at the bump positions (16 um bumps on a 50 um grid for each rail, VSS offset by 25 um). The
worst points are at the SRAMs on the south edge (u_desc and the csi2 buffer pair), whose M4
supply pins reach the M8 and M9 mesh only through the M5 macro straps and the sparse M6 and M7
straps. The next attempt is a macro grid with M6 and M7 straps over every SRAM row and a finer
M7 pitch at the south and north edges, judged on the drop map before routing. It is listed in
signoff/pending with these figures.

A second whole run on the same database, from commit 6f18c09 with the pending list and the
[[allow]] entries corrected and ``--record``, ended ``SIGNOFF FAIL camera_bridge (not signed off):
27 passed; failed: record; open: ir``. Record failed only because its pending row had nothing
left to cover once the figures were written; the row is removed and ``runs/signoff.csv`` is the
file that run wrote.

Not run or not checked here: the ECO, the hand-off views (LEF and Liberty of the block), and a
DRC of the remaining 340 windows.
