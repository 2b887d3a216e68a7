1.2 GHz speed grade
===================

The 1.2 GHz grade (level ``camera_bridge_1g2``) is the base revision's function laid out anew
for a core clock of 833.3 ps at SS, 0.63 V, 100 C. It takes the 1.0 GHz part's place in the same
chip: the outline, the pins and their order, the twelve SRAMs, the supply grid and the port
budgets in nanoseconds are those of the base revision. It is built with ``make REVISION=1g2`` from
this tree, with its own design description (``grade/camera_bridge_1g2.json``), functional
constraints (``constraints/camera_bridge_1g2_func.sdc``) and flow settings
(``flow/grade_1g2.tcl``, read after ``flow/settings.tcl``). The ECO and metal-fix functions are
not part of it.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - clock or interface
     - 1.0 GHz part
     - 1.2 GHz grade
   * - clk
     - 1000 ps
     - 833.3 ps
   * - axi_clk, clk divided by two, synchronous
     - 2000 ps
     - 1666.6 ps
   * - scan shift, both clock ports
     - 10 ns
     - 10 ns
   * - setup and hold uncertainty, OCV derates
     - 30 ps, 8 ps, 5%
     - 30 ps, 8 ps, 5%
   * - outside delay, CSI-2 each way
     - 400 ps
     - 400 ps
   * - outside delay, egress each way
     - 650 ps
     - 650 ps
   * - outside delay, gPTP time and core reset
     - 500 ps
     - 500 ps
   * - outside delay, AXI4-Lite each way (axi_clk)
     - 900 ps
     - 900 ps

Port budgets count from the mean clock arrival at the registers. An egress path therefore has
833.3 - 650 - 30 = 153 ps inside the block. The derates take a further share on every port path,
because the launching or capturing register and the reference register share only the root of the
tree: at an insertion delay of about 280 ps the early and late derates differ by about 28 ps. The
egress registers must also meet hold against an outside minimum delay of zero, so the eg_ready
paths have a window of about 50 to 90 ps at SS.

Synthesis
---------

Synthesis reads the grade's constraints and maps to LVT and SLVT cells, with LVT registers. Every
register bank of 32 bits or more with a common enable is gated, as in the base, the slots of the
egress output stage included, whose enables come from registers.

Egress output stage
-------------------

The grade has its own egress port (``rtl/grade_1g2/egress_port.sv``), which the grade's design
description names in place of the base's. It differs from the base's only in the output stage on
the free clock. In the base, eg_ready drives the enables of all 77 eg_ output registers. In trial
t2 after the clock tree, eg_ready to u_egress.eg_data[63] missed setup by 13.8 ps (port buffer
19 ps, inverter 15 ps, AND2x6 at a fanout of 26 32 ps, inverter 12 ps, AO22 21 ps, setup 19 ps),
while the same registers launched the outputs with +9.5 ps, so no clock skew could help both.

In the grade every eg_ output bit is an AND-OR of two slot registers and two select registers.
The slot that is not shown loads the next beat in every cycle, with an enable that comes from a
register. eg_ready drives only the select registers. The base's ready_seen and terminate_pending
read eg_ready too, and in trial t5 they missed hold at FF with no setup left for delay, so the
grade derives both from registers: the flip of the last cycle is slot_a_shown against its copy
of a cycle before (slot_a_shown itself in core reset), and the pending termination is the
registered terminating, eg_valid and eg_last with that flip.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - function
   * - slot_a, slot_b
     - 77 each
     - eg_valid, eg_error, eg_last, eg_keep and eg_data of a beat
   * - hide_a, hide_b
     - 5 each
     - slot a or b not shown, one copy per group of 16 output bits, so that the inverting output
       of each flop is the select of the AND-OR
   * - slot_a_shown
     - 1
     - slot a shown, the enable of both slots
   * - slot_a_shown_before
     - 1
     - slot_a_shown of the cycle before, for the flip of the last cycle

The select flips when eg_ready is high or eg_valid is low. In core reset slot a takes the next
beat and slot b the shown one, and the select shows slot a when it flips and slot b otherwise. A
held beat therefore stays unchanged through a reset, as in the base, and the select registers
agree after the first cycle of reset. While both resets are in effect the select flips on
eg_ready alone and slot b takes the error beat, so that the grade holds and presents the error
beat as the base does.

The ports behave exactly as the base's, cycle for cycle, and the interface specification applies
unchanged. The eg_ outputs come from a two-input AND-OR of registers rather than from one
register. From the power-up state in which every register is zero the two designs are equal from
the first cycle, which the proof below covers. From any other power-up state the select registers
agree after the first clock edge, because they all take one next value, and the grade then behaves
as the base would from the state in which its eg_ registers hold the shown slot.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - the base's egress port and the grade's in a miter, every output compared in every cycle
       from registers at zero, sequential equivalence proof
     - ``make grade_equivalence``
     - proved in 7 s
   * - the same with a select that never flips (``tests/grade_1g2/stuck_select.patch``)
     - ``make grade_equivalence_fault``
     - difference found at frame 2
   * - both ports behind the top level's clock gate, opened and closed at will, every signal of
       one name in both compared, by induction from any state in which they agree for four cycles
     - ``make grade_equivalence_gated``
     - 3,525 of 3,525 compared bits proved
   * - the same with a select that never flips
     - ``make grade_equivalence_gated_fault``
     - 153 bits left unproven, eg_valid and eg_data among them, in 452 s
   * - random bench, both ports compared in every cycle, four seeds of 40,000 cycles with record
       traffic, random eg_ready, clock gating, and core resets in mid-frame of 1 to 24 cycles, most
       of the long ones with both resets
     - ``make grade_bench``
     - 324 to 378 frames, 7 to 10 frames cut by reset, 15 to 18 resets and about 19,000 held
       cycles per seed, no difference
   * - mutants of every statement that the grade adds, run on the bench
     - ``make grade_mutants``
     - 138 of 140 killed on the bench's four seeds; the other two are equivalent and listed with
       their reason in ``tests/grade_1g2/equivalent_mutants.txt``
   * - the testbench, by the sign-off command
     - ``make REVISION=1g2 bench``
     - 16 of 16 runs pass, 38.402 Gb/s hashed

The first proof ties the gated core clock of the egress port to the free clock and starts from
registers at zero. The second (``tests/grade_1g2/egress_induction.ys``) puts each port behind the
clock_gate wrapper and its cell model, as the top level does, with a free clock that rises every
second step of one global clock and a gate enable that is free in every step. Yosys pairs every
signal that has one name in both ports (equiv_make), the shared registers and the outputs among
them, and proves by induction that pairs which agree for eight steps agree in the next one
(equiv_induct). No start state is given, so the result holds from every state in which the two
agree for four cycles of the free clock, whatever the gate does. It does not show that the two
come to agree from a power-up state other than zero, which rests on the argument above. The bench
runs the clock gate as the top level does, requested by the port's busy output.

The memories of both ports are mapped to registers without their read registers merged into the
read ports. With them merged, the merged address registers have no common name, and because the
gate can stay closed for a whole window, the toggles of frame_sent_toggle were left unproven.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - time
   * - equivalence checker, from any state with the gate free
     - no verdict
     - 492 s
   * - induction over 4 steps, the two clocks as free inputs
     - 91 bits unproven (every eg_ output and frame_sent_toggle), because a window may hold no
       clock edge
     - 97 s
   * - induction over 8 steps behind the clock gate, read registers merged
     - 32 bits unproven (frame_sent_toggle)
     - 507 s
   * - induction over 8 steps behind the clock gate, read registers kept
     - proved
     - 358 s

Threshold voltages
------------------

* LVT is the default for logic and registers.
* SLVT is taken by synthesis and by setup repair where a path needs it. The own check holds the
  placed share to 35% of cells.
* The clock tree buffers are SLVT. They shorten the insertion delay and with it the share of the
  derates on the port paths.
* The buffers that clock the egress select registers may be of any threshold voltage, and one of
  them may follow an RVT stage: an RVT buffer slows by 1.85 from FF to SS (BUFx4 at a mid load),
  against 1.65 for SLVT and about 1.53 for the tree as a whole, which moves the branch later at SS
  for its place at FF (see Clock tree).
* After routing, registers with at least 100 ps of setup slack on every pin take RVT, whose slower
  clock-to-output adds hold slack, as in the base.

Floorplan and pins
------------------

The core is 234.09 by 156.06 um, as the base's, whatever the grade's cell area. The memories stand
where the base's do and the pins keep the base's edges, order and places, which the sign-off
configuration holds to the base's final layout. The egress registers stand at the east edge beside
their pins, and the ingress registers at the west edge, in the ingress strip.

Clock tree
----------

The trees of clk and axi_clk are built as in the base, with the SRAMs taken off the tree while it
is built and hung on register leaves afterwards, and axi_clk's insertion matched to clk's within
10 ps at SS. The tree builder's defaults are kept: larger sink clusters and a BUFx24 root shortened
the insertion by up to 16 ps, which gives back under 2 ps of derate on a port path, and lengthened
the eg_ready paths (run record r17).

The egress output stage then gets clock places of its own (``flow/clock_lead.tcl``). Its registers
leave their leaves, a leaf at a time, for a buffer fed from a free net nearer the root, sized for
a set lead on the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - registers
     - lead at SS
     - lead at FF
     - reason
   * - u_egress.slot_a, slot_b
     - 20 ps
     - 20 ps scaled to FF's mean
     - launch the eg_ outputs only
   * - u_egress.hide_a, hide_b, slot_a_shown
     - 10 ps after
     - 3 ps ahead
     - take eg_ready and launch the outputs

eg_ready's window at the select registers is the 183 ps that the outside delays leave, less the
uncertainties, the setup and hold times, the derates of both clock paths (about 27 ps at SS and
18 ps at FF, since a port path gets no common-path credit against its reference register) and the
select's offset from the reference register at each corner. On the mean at both corners the
eg_ready paths may take 47 to 104 ps at SS; they take about 94 ps at SS and 37 ps at FF. The east
edge of the tree comes 15 to 30 ps later at FF than its place at SS gives, which closes the window,
and the RVT stage before the selects' buffer is what moves them back.

eg_ready's capture after routing
--------------------------------

Within that window a path fits only if it is at most about 2.2 to 2.6 times slower at SS than at
FF, by register, and the layout that the hold rounds leave is slower than that: logic of four to
six stages with hold buffers between them (run record r19). The grade's flow therefore builds the
select registers' inputs again on the routed database, in a stage of its own between the hold
rounds and the final stage (``flow/grade_port_eco.tcl``):

* each register's data input is found as g(eg_ready, s1) xor s2 from the nets that the old logic
  reads, by evaluating that logic over every value of its inputs, and built again as an SLVT
  buffer at the port, then a NOR2x2 and an XOR2x2 beside each register;
* the buffers that only the selects' clocks pass take the threshold voltage that leaves the most
  setup once hold is padded, without costing the paths that the selects launch;
* SLVT pads from a menu bring hold at FF to 4 ps on extracted wires. A pad costs about twice its
  hold at FF in setup at SS, so the menu's steps are chosen to overshoot little.

The function is unchanged, which the equivalence checks of the routed netlist show, and the
stage stops if a data input has another form.

The stop is tried by the fault capture_other_form of the grade's sign-off configuration. Its build
(``make REVISION=1g2 capture_form_fault``, ``tests/faults/capture_other_form.tcl``) edits the
copy's ``9_route_hold.odb``: an AND2 is placed between the old logic and the data input of
u_egress.hide_a[0], with s_axil_wvalid on its other input. The input's change with eg_ready then
depends on two side nets, which no gate and exclusive-OR of the form can give. The fault's command
runs the stage again from that database and must print the form's error. Without the fault the same
command runs the stage to its end. scan_en was tried first as the other input and does not serve:
the functional constraints hold it at 0, so the data input has no timed path and the stage stops
earlier, on its slack report.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
   * - ``signoff run signoff/camera_bridge_1g2.toml --only faults``
     - faults 2 of 2 items passed in 200 s. capture_other_form: the command exited with 1 and
       printed 'is no two-input gate of eg_ready and a side net'. The stage's log ends with
       ``u_egress.hide_a\[0\]$_DFF_P_/D is no two-input gate of eg_ready and a side net, then an
       exclusive-OR with a side net``
   * - the same command on a clean copy
     - the stage ran to its end (exit 0)
   * - ``make REVISION=1g2 THREADS=8 -o route_hold final`` on the released grade's databases, after
       the stage's opening comment was shortened
     - both stages ran again. ``9_port_eco.odb``, ``9_port_eco.def``, ``10_final.odb`` and
       ``10_final.def`` are byte-identical to the release's (``10_final.def`` sha256 e9c34e42...)

Hold
----

Hold is repaired after the tree at both corners, and again after routing on the sign-off
extraction, with the base's margins. The aim is at most 3,000 hold buffers.

Spare cells
-----------

The grade carries the spare set that the metal-fix plan asks of a next base (section Spare cells
for the next base).

Mutant survivors
----------------

The mutant check of the grade's last sign-off run left six survivors. The GHASH final_step, the
ingress settle_count and the encapsulator's pace_wait are the base's known survivors, and
drop_pending enabled during a core reset is argued with the metal fix's draw (specification,
sections Known mutant survivors and Verification of the revision). The other two are settled as
follows.

.. list-table::
   :header-rows: 1

   * - survivor
     - verdict
   * - 7: u_reasm.open_hit[4] stuck at 1 (``rtl/reassembly_manager.sv``, line 73)
     - Caught by the corner_cases run, which now ends with buffer_pair_cases. Buffer 4, the even
       buffer of port 2, reads as filling in every cycle, so port 2 has its odd buffer alone. With
       the MAC stopped and two fragments sent on every port, port 2 holds its second line for
       want of a buffer: ``port 2 did not take its second fragment while the MAC waited``.
   * - 91: the core reset taken as 0 in the reset branch of aes_for_command
       (``rtl/sa_context.sv``, line 289)
     - No port can show it. It is listed with the known survivors, with its reason
       (specification, section Known mutant survivors).

Survivor 7 was applied by hand to a copy of the RTL, with the reassembly manager's assertions taken
out since the mutant check's netlist has none, and the testbench was built as the sign-off command
builds it. Survivor 91 was not simulated.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
   * - corner_cases, survivor 7 in the RTL, base and grade
     - BENCH FAIL at cycle 102,880 in both, on port 2's second fragment
   * - corner_cases, unmutated RTL, base and grade
     - BENCH PASS, 97,828 cycles each
   * - ``signoff run signoff/camera_bridge.toml -j 4 --only design,bench``
     - design 14 of 14 and bench 16 of 16 items passed
   * - ``signoff run signoff/camera_bridge_1g2.toml -j 4 --only design,bench``
     - design 14 of 14 and bench 16 of 16 items passed, 38.402 Gb/s hashed
   * - the same for the ECO and metal-fix revisions, whose corner_cases run the cases too
     - design 14 of 14 and bench 16 of 16 items passed in each

The sign-off command allows at most twelve runs, so the cases are part of corner_cases and not a
run of their own. The derivative's bench was not run, because its RTL is not in this tree.
