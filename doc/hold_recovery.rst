=====================================================
camera_bridge: hold-buffer and clock-tree recovery
=====================================================

Release 1.1 gives back the area and power that the hold repair of release 1.0 took, with the RTL, the
testbench, the constraints, the outline, the pin edges, the supply grid and the drop model held as they
are in release 1.0. This page gives the findings that the change rests on, the change as built,
and its results. The runs that carried it out have their records in ``runs/``.

Targets
=======

Release 1.0 figures are those of run r05 (and r09, whose layouts are byte-identical).

1. At most 3,000 hold buffers placed, counted by class. Cell area below 10,409 um2.
2. No margin given away: setup at SS at least +38.8 ps in func mode (aim +50 ps); hold met at SS and FF
   in both modes, with the worst at FF at least +2.7 ps.
3. Power on the workload at most 85.07 mW, and the standard cells' clock (4.21 mW), sequential
   (6.23 mW), combinational (3.76 mW) and leakage (1.64 mW) figures each below release 1.0's, from the
   sign-off command's power report.
4. The flow's own slack after routing within 3 ps of the sign-off command's, at SS for setup and at
   FF for hold, given by endpoint class.

Where release 1.0's hold buffers come from
==========================================

``scripts/hold_buffers.py`` follows every buffer named by the hold repair through its chain to the pins
that the chain ends on and back to what feeds it, and finds the stage whose layout first holds it. On
the release 1.0 layout (r09's build):

=======================  =========  ============  ============  =======
class                    placement  clock tree    global route  total
=======================  =========  ============  ============  =======
scan inputs (SI)         0          224           143           367
SRAM inputs              46         298           128           472
from input ports         0          384           693           1,077
other functional paths   18         1,719         1,379         3,116
all                      64         2,625         2,343         5,032
=======================  =========  ============  ============  =======

390 input port buffers were also made delay cells after the clock tree; they are counted apart, as in
release 1.0. r05's table came from a scratch script of the time and split the same 5,032 buffers a
little differently (343, 472, 1,180 and 3,037); release 1.1 is compared with release 1.0 by this
script alone.

In release 1.0 nothing is placed for hold after detailed routing: both repairs work on estimated
wires, the one after the tree on placement estimates and the one after global routing on the global
routes, each to a 10 ps margin.

How the flow's timing reads against sign-off
============================================

``scripts/endpoint_slacks.tcl`` writes the worst setup and hold slack of every endpoint of a routed
layout at one corner, and was run on the release 1.0 layout in three ways: in the router on the
router's own extraction (what the flow's final stage reads), in OpenROAD's timer on the same
extraction, and in OpenROAD's timer on the sign-off command's extraction, whose worst figures equal the
sign-off report (+38.83 ps setup at SS, +2.66 ps hold at FF).

- On the same parasitics the two timers agree to within 0.1 ps at 90% of the endpoints. They part at
  output ports, where the router times the output budget's reference register on its early clock
  edge and OpenROAD's timer on its late one: the router reads the outputs 20 to 40 ps worse.
- The router's extraction and the sign-off command's part by -6.9 to +4.9 ps of hold slack at FF
  among the endpoints within 30 ps of a miss, and the worst hold endpoint (the port ptp_time[0]) reads
  +6.0 ps in the flow and +2.7 ps at sign-off. A port delay cell (HB1xp67 after ptp_time[1]) takes
  95.7 ps at SS on the router's extraction and 127.1 ps on sign-off's.
- OpenROAD's extractor, given the same rules file and the cut resistances of the platform's RC
  settings, writes the sign-off command's SPEF line for line, apart from its date.

So a margin that the flow keeps on its own extraction is not a measured margin at sign-off, and the
10 ps margins of release 1.0 were set without that measure.

Where the clock paths part
==========================

The clk tree has ten levels below the port, 964 buffers and 792 leaf buffers for 13,168
registers, with a mean insertion of 295 ps at SS. On release 1.1's layout, the 649 register to
register paths among the 400 worst hold endpoints of each clock at FF (+3.7 to +23 ps) were
traced through their launch and capture clock paths, on the sign-off extraction:

==========================================================  ==========
launch and capture clock paths share                        paths
==========================================================  ==========
nothing (paths between clk and axi_clk)                     96
the root and one or two buffers (they part at the top)      293
three to nine buffers                                       77
all but the last one or two (neighbouring leaves)           183
==========================================================  ==========

The capture clock arrives a median 25 ps after the launch clock, of which the shared path's
pessimism takes back about 10 ps. Most hold-critical pairs therefore part at the first or second
level of the tree, where their registers sit in different halves of the die, and a leaf cluster
drawn around them would not change that. A trunk built to follow the data flow between those
halves is the next step that this analysis points to. It was not tried for release 1.1.

The change
==========

The plan below was reviewed before the first run (design review, rows 20 to 30) and
changed where the review or a run showed it wrong. What was built:

1. **Extraction.** Every extraction after detailed routing (the hold stage, the final stage and
   the ECO stage) is made by OpenROAD's extractor from the stage's DEF, with the platform's rules
   and cut resistances (``flow/extract.tcl``), and the router times on that SPEF. The SPEF is read
   ahead of the constraints, whose port budgets follow the tree. The difference that remains is
   the timers', reported by class on every layout (``make correlation``).
2. **Memories ahead of their writers.** Planned to rise from 60 to 100 ps; a trial at the tree
   stage placed more hold buffers and lost setup, so the lead stays at 60 ps (run r10).
3. **Hold on estimated wires.** The repairs after the clock tree and after global routing mend
   only the endpoints that miss 0 ps, with the router's option that keeps it from padding the
   rest (``HOLD_REPAIR_OPTIONS``). scan_en stays at 0 in every hold repair, since its own tree
   reaches only SE pins, which neither mode times.
4. **Hold on extracted wires** (stage ``route_hold``, on the routed database). On the stage's
   first extraction:

   - the clock match between clk and axi_clk is trimmed by the threshold voltage of the delay
     buffers at the root of axi_clk, before any hold work;
   - registers whose pins all keep 100 ps of setup slack at SS take the regular threshold voltage
     (``register_setup_slack``). RVT flops leak a tenth of LVT ones, take about 4% less internal
     power and 3% less clock pin capacitance, and their slower clock-to-output adds hold slack;
   - each chain of hold buffers that ends on register or memory inputs goes if those pins keep
     the margin and a 3 ps guard at SS and FF without the chain's delay, and each chain on a path
     with less setup slack than the 60 ps aim goes too;
   - the touched nets are routed again and extracted, and each later round repairs hold to 4 ps
     at SS and FF while keeping the 60 ps aim (in the last rounds, the 45 ps floor), until
     nothing misses. The stage fails when four rounds leave a miss or when setup ends under
     45 ps, or under the routed layout's figure if that was lower.

   The 4 ps margin is the measured difference at FF (under 1 ps where the flow reads better than
   sign-off, run r11) with room for the target of +2.7 ps.
5. **Clock tree.** The tree builder's own options were tried at the tree stage (run r10): a skew
   bound added insertion delay and placed more hold buffers, and larger leaf clusters saved 36
   buffers for 1,000 um more clock wire. The tree stays as in release 1.0.
6. **ECO stage.** It runs on the new base as it stands and extracts the same way. Its recipe found
   every net and pin by query on the new base. It repairs its endpoints' hold to 2 ps and setup
   to 30 ps, since with the old 10 ps the patch ended at +12.8 ps on the new base (run r12).

Results
=======

Release 1.1's base layout (runs r13 and r14), against release 1.0's, all figures from the sign-off
command but the hold buffers, which ``make hold_buffers`` counts.

======================================  ================  ================
figure                                  release 1.0       release 1.1
======================================  ================  ================
hold buffers                            5,032             1,205
- scan inputs (SI)                      367               78
- SRAM inputs                           472               70
- from input ports                      1,077             403
- other functional paths                3,116             654
- placed after the tree, global route,  2,625, 2,343, 0   1,036, 84, 67
  detailed route
placed cells                            64,286            60,453
cell area                               10,409 um2        10,173 um2
setup at SS (func)                      +38.8 ps          +53.7 ps
hold at FF, SS (both modes)             +2.7, +18.6 ps    +3.7, +13.4 ps
power on the workload                   85.07 mW          84.76 mW
- clock                                 4.211 mW          4.181 mW
- sequential                            6.235 mW          5.973 mW
- combinational                         3.757 mW          3.738 mW
- leakage                               1.635 mW          1.595 mW
======================================  ================  ================

Of the 3,827 hold buffers that went, most were never placed: the repairs on estimated wires no
longer pad endpoints that meet their margin, and 289 more were taken out after routing. The
registers' move to RVT gave the sequential and leakage figures most of their fall and added hold
slack, which let those chains go. Setup at SS rose by 15 ps although almost every register is slower,
because the hold buffers on the worst path into clockgate$_9 went.

What the flow does not cover
============================

- The flow times the functional mode only. With scan_en held at 1 the router passes no clock edge
  through a clock gate, so the registers behind the gates would go untimed in shift mode. Every
  hold repair keeps scan_en at 0, where the SI pins are timed with the same clocks, and the
  sign-off command times both modes.
- The router's timer reads some endpoints worse than sign-off on the same parasitics: output
  ports by 20 to 35 ps, since it times the output budgets' reference register on its early clock
  edge, and some SRAM address and data inputs and register inputs by up to 12 ps. That costs a
  few hold buffers where it is near the margin. On the release 1.1 layout (run r13) the flow read
  no endpoint more than 0.8 ps better than sign-off near the worst of its class.
- The clock tree is release 1.0's, so the clock power that the tree itself takes is unchanged.
  The clock figure falls by the registers' smaller clock pin capacitance only.
