r19: eg_ready's capture in the 1.2 GHz grade, built again on the routed database
===============================================================================

Run r18 left one failure in the grade's sign-off: setup at SS in functional mode, -23.1 ps on the
11 egress select registers that eg_ready reaches, with 4 to 13 ps of hold at FF on the same
endpoints. This run reads those paths, builds a scripted ECO stage for them
(``flow/grade_port_eco.tcl``, stage ``port_eco`` between the hold rounds and the final stage),
and signs the result off.

The cause
---------

Trial t11's paths, timed by OpenROAD on the sign-off command's parasitics
(``timing/func/SS/setup.rpt`` and a report of the same endpoint at FF), for the worst endpoint::

   eg_ready to u_egress.hide_b[0]        SS, max (ps)    FF, min (ps)
     eg_ready (in)                            5.8             2.6
     INVx2 SL                                 6.4             3.1
     AND2x4 SL                               16.5             8.8
     HB1xp67 L (hold buffer)                 41.1            20.7
     XOR2x1 SL                               32.0             7.5
     BUFx2 L (hold buffer)                   28.6            11.1
     path                                   130.5            53.8
     window: at most                        107.4   at least  43.5

The window is what the 650 ps outside delay, the uncertainty, the setup and hold times and the
derates of both clock paths leave at this register's clock (257.0 ps early at SS, 189.3 ps late
at FF, against the reference register's 280.0 and 154.9 ps). A path fits it only if it is at most
2.47 times slower at SS than at FF; this one is 2.43 times, and the eleven paths 2.4 to 2.9 times.
Two things make them so: the exclusive-OR's slowest arc at SS and its fastest arc at FF take
different edges (32.0 against 7.5 ps), and a delay cell's slow output edge at SS (47 ps) slows the
gate after it. The other select paths held four to six stages, with inverter chains that the
repairs had added to fan the net out to registers up to 38 um apart.

From the Liberty tables, a single SLVT stage is 1.7 to 1.9 times slower at SS than at FF
(BUFx2 1.84, BUFx4 1.76, NOR2x2 1.86 on its B pin), an XOR2x1 4 to 5 times and an XOR2x2 2.4 to
2.6 times, and the 5% derates multiply each ratio by 1.105 on a data path.

The stage
---------

``port_eco`` reads the hold rounds' database and writes its own; the grade's final stage starts
from it, and the 1.0 GHz revisions do not run it. It:

* finds the port's forward cone up to register data inputs, and each data input's function of
  eg_ready and the nets that the cone reads beside it, by evaluating the cells' Liberty functions
  over every value; each must be g(eg_ready, s1) xor s2 with g a two-input gate, or the stage
  stops;
* puts a BUFx12f at the port, and a NOR2x2 and an XOR2x2 (or XNOR2x2) beside each register, all
  SLVT, the gate taking the buffered port and the exclusive-OR taking the gate on their B pins,
  with an inverter on a side net where the form needs it, and removes the 24 old cells;
* routes the changed nets again and extracts, as the hold rounds do;
* for the buffers that only the selects' clocks pass (the clock-lead stages), tries each
  threshold voltage and keeps the one that leaves the most setup once the pads that hold then
  needs are counted, where the paths that the selects launch lose no more than 0.5 ps of setup
  and keep their hold;
* adds SLVT pads before each data input from a menu (BUFx2, BUFx4, HB2xp67 to HB4xp67, with the
  hold at FF that each adds there) until hold at FF is 4 ps on the flow's extraction, and routes
  and extracts again.

Versions
--------

Each version ran the stage from trial t11's ``9_route_hold.odb`` in 2 to 4 minutes, with
``THREADS=8``. "Sum" is setup at SS plus hold at FF before any pad, the room that the pads share
out; the last column is the flow's worst setup at SS and hold at FF after the pads.

=======  ================================================  =================  ====================
version  change                                            sum before pads    after the pads
=======  ================================================  =================  ====================
v1       one NOR2x1 per group of registers within 10 um,   +1.4 to +21.7 ps   -32.4 ps, +3.6 ps
         XOR2x1 per register, BUFx2 pads to 5 ps
v2       BUFx6f at the port; NOR2x2 and XOR2x2, each on    +9.6 ps at worst   -23.0 ps
         its B pin; BUFx4 pads
v3       BUFx12f at the port                               +15.8 to +24.5 ps  -18.8 ps
v4       clock-lead threshold voltages chosen; a menu of   as v3              -5.1 ps after round
         pads; hold aim 5 ps                                                  2, -17.6 ps after a
                                                                              third round's pads
v5       the choice of clock buffers counts the menu's     as v3              +0.7 ps after round
         whole pads; hold aim 4 ps, a further round only                      2 with two registers
         below 3.5 ps                                                         short; -7.7 ps after
                                                                              round 3
v6       a gate for each register; pad menu from v5's      +17.6 to +24.8 ps  -2.4 ps, +4.1 ps
         readings
v7       pad menu from v6's readings; nets named apart     as v6              +2.1 ps, +4.0 ps
         from cells
=======  ================================================  =================  ====================

The pads cost about twice their hold in setup: BUFx2 added 8.6 to 9.1 ps of hold at FF for 16.3
to 17.2 ps of setup at SS, BUFx4 12.4 to 12.6 ps for 22.7 to 25.0 ps, HB1xp67 9.3 to 9.8 ps for
19.4 to 20.3 ps (no better than BUFx2, so it left the menu), HB2xp67 15.1 to 15.8 ps for 31.9 to
33.0 ps. A pad that overshoots its need therefore costs twice the overshoot, which is what v1 to v6
lost; v7's pads overshoot by 0 to 2.9 ps. Making a select's clock earlier by a threshold voltage
costs about 2.3 ps of setup for each ps of hold, so the stage used it only where a pad would
overshoot (three registers on one clock buffer).

In v1 to v6 the stage named new nets like the new cells, and a parasitics file names a net's nodes
NET:N and a cell's pins CELL:PIN: OpenROAD's reader could not place 152 nodes of v6's file. v7 names
nets apart.

v7, as committed in 4b1aa6f, for the eleven registers (ps):

========================  ==============  ==============  ==============  ==============
register                  flow, setup SS  OpenROAD        flow, hold FF   OpenROAD
========================  ==============  ==============  ==============  ==============
hide_a[3]                 +2.1            +1.10           +4.0            +3.60
hide_a[1]                 +2.2            +1.17           +4.1            +3.67
hide_a[4]                 +2.2            +1.18           +6.9            +6.44
hide_b[4]                 +2.7            +1.69           +6.9            +6.40
hide_a[0]                 +4.0            +2.93           +4.3            +3.80
slot_a_shown              +4.6            +3.57           +5.1            +4.59
hide_b[3]                 +4.6            +3.63           +4.0            +3.64
hide_b[1]                 +6.1            +5.04           +4.7            +4.22
hide_b[0]                 +7.0            +5.97           +4.2            +3.76
hide_b[2]                 +7.7            +6.64           +4.4            +3.89
hide_a[2]                 +8.4            +7.36           +4.0            +3.56
========================  ==============  ==============  ==============  ==============

OpenROAD, timing one corner at a time on the same extraction as the sign-off command does
(``scripts/endpoint_slacks.tcl``), reads setup 1.0 ps and hold 0.4 to 0.5 ps below the flow on
these paths.

v7 replaced 24 cells with 42: the port buffer, and for each register an SLVT INVx2 on the side
net that the gate reads (each register's form needed it inverted), a NOR2x2 and an XOR2x2 or
XNOR2x2; and 8 pads (4 BUFx2, 4 BUFx4). Six clock-lead buffers changed threshold voltage:
lead_clock_05648 SLVT to RVT, lead_stage_05649 and lead_stage_15651 RVT to LVT, lead_clock_25652,
lead_stage_35655 and lead_stage_55659 RVT to SLVT. Registers whose gates read the same side net
could share one inverter; that was not tried.

Sign-off
--------

The stage's database went through the final stage, and ``make REVISION=1g2 signoff_revision
THREADS=8`` ran every own check and the whole sign-off command in the working tree of commit
4b1aa6f. Its one failure was the pending row ``camera_bridge_1g2:slack:setup/func/SS``, under which
nothing failed any more, and the record, which had no row for the grade; commit e939e38 removed the
row. (Two own checks, the egress bench and its mutants, could not start there, since that build had
been copied from trial t11's work tree and their file list named the old tree's paths; both passed
in the clean work tree below.)

A clean work tree of commit e939e38 with an empty build folder then ran ``make REVISION=1g2 final
THREADS=8`` and ``make REVISION=1g2 signoff_revision THREADS=8 SIGNOFF_RECORD=1``. Its
``9_route_hold``, ``9_port_eco`` and ``10_final`` DEFs are byte for byte those of the working
tree's build (``10_final.def`` SHA-256 e9c34e42...). Every own check passed, and::

   PASS  slack        36 of 36 items passed, 408 s
   PASS  frozen       4 of 4 items passed, 423 s
   PASS  lvs          7 of 7 items passed, 695 s
   PASS  clocks       16 of 16 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 2086 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS camera_bridge_1g2: 30 passed; not applicable: antenna, rebuilt, levels, record

=========  ===========  ===========  ===========  ===========================
mode       setup SS     setup TT     setup FF     hold SS, TT, FF
=========  ===========  ===========  ===========  ===========================
func       +1.1 ps      +39.7 ps     +58.3 ps     +10.8, +6.1, +3.6 ps
shift      +7,677 ps    +7,767 ps    +7,815 ps    +10.8, +6.1, +3.6 ps
=========  ===========  ===========  ===========  ===========================

The worst endpoint of each of these six figures is one of the select registers that eg_ready
reaches: setup hide_a[3] at SS, hide_b[4] at TT, hide_b[3] at FF; hold slot_a_shown at SS and
hide_a[2] at TT and FF. Against run r18, setup at TT and FF rose by 14.8 and 8.7 ps and hold at SS
and TT fell by 2.8 and 2.4 ps, as these paths are now shorter at SS and longer at FF. Hold at FF
moved from +3.7 to +3.6 ps, above the goal of 2.7 ps.

==========================================  =================================================
figure                                      value
==========================================  =================================================
cells synthesized, placed                   55,818, 61,633
cell area, utilization                      10,287 um2, 55.4%
threshold voltages of the placed cells      LVT 43,559, RVT 15,270, SLVT 2,804 (4.5%, own
                                            check on the final layout)
hold buffers, own count                     804: 64 on scan inputs, 297 from input ports (8 of
                                            them the ECO stage's pads), 443 on other paths;
                                            and 371 input port buffers made delay cells
power on the workload at 1.2 GHz            102.56 mW: SRAMs 84.69, clock 5.45, sequential
                                            7.50, combinational 4.91 mW; leakage 1.65 mW
static drop                                 2.89% (20.2 mV), within 3% on both rails
wire length                                 511,587 um, M2 to M7 only
hashed throughput                           38.402 Gb/s
clock skew, clock slew                      53.2 ps, at most 28.8 ps
==========================================  =================================================

Hand-off views
--------------

``make REVISION=1g2 HANDOFF_LAYOUT= handoff`` built the views again from the database above and read
them back: the abstract has 594 pins and 425 obstructions with 0 faults, both modes' SDC files load
at SS, TT and FF with 2 clocks and 0 faults, every timing model's figure lies within 2 ps of the
block's at each corner (eg_valid's setup slack 417.7 ps in the block and 417.3 ps in the SS model),
and no port is timed through an SRAM.

Released layouts
----------------

The same clean work tree laid out the base, the ECO revision and the metal fix (``make final``,
``make REVISION=eco eco_layout``, ``make REVISION=mfix mfix_layout``, ``THREADS=8``), the base's
final stage reading its database through the new FINAL_FROM setting::

   build/camera_bridge/10_final.def: OK
   build/camera_bridge_eco/10_final.def: OK
   build/camera_bridge_mfix/10_final.def: OK

Pictures
--------

``doc/images/camera_bridge_1g2_routed.png`` (``make REVISION=1g2 picture``) and
``doc/images/camera_bridge_1g2_capture_nets.png`` (``make REVISION=1g2 picture_capture``: the 43
nets that the stage built, marked, at the east edge from 215 to 241 um and 45 to 105 um).

Not run
-------

The correlation target of 3 ps at the output ports and SRAM inputs (its cause is in run r17), and
more DRC draws than the run's own. The sign-off run with ``--release`` is run r20.
