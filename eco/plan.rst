=========================================
camera_bridge: planned ECO change
=========================================

The ECO revision is specified in the camera_bridge specification (section
Revision with automatic SA switchover) and in the interface specification. This
page plans the RTL patch, the reference model option and the testbench run that
carry it, estimates what the change adds to the routed base database, and
records how the patch was verified. rtl/, tb/, model/ and design.json stay as
they are. auto_switchover.patch changes a copy of the tree and is applied at the
repository root with ``patch -p1``.

RTL change
==========

Only sa_context, axil_regs and the wiring in camera_bridge change. Every
existing register keeps its name and its next-state function wherever the
specification does not change it, because the equivalence check pairs registers
by name.

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - sa_context
     - New registers lookup_read (2 bits: first read, standby read, read
       again), read_at_threshold (1 bit) and switch_pulse (2 bits). The
       threshold compare, the second and third reads, the switch decision, and
       the active AN write through the path of the SWITCH command.
   * - axil_regs
     - New input switch_event and register switched_flag, which is
       IRQ_STATUS[3]. It is set by switch_event when the events are armed, and
       cleared by a write of 1 to IRQ_STATUS[3] and by axi_reset. irq and the
       read path take it in. ID_VALUE becomes 32'hCB1D_0101. The existing
       irq_flags keep their four bits and meanings.
   * - camera_bridge
     - The net switch_event from u_sa to u_regs.

Compare
-------

read_at_threshold is loaded in every cycle, with no enable, from
(sa_state_read_data[95:64] >= pn_threshold). EVALUATE always follows CAPTURE,
so in EVALUATE it holds the compare of the word that state_read took. The
state_read flops sit on gated clock nets, but the spare flops beside the SA
memories are on ungated ones, and the clock tree is frozen, so a flop that
shared the clock gate of state_read would need a new gated sink.

The compare is written as a ripple from the low bit, so that synthesis has no
reason to build a wider tree. Synthesized alone at 1.0 GHz with the read data
arriving 400 ps into the cycle, it takes 36 gates and 512 ps at SS from the
read data to the flop (one AO or OA cell a bit). In run r02 the read data reach
state_read with 668 ps of setup slack at SS. The ECO stage counts the added
instances on the database, whatever form the compare takes there.

Read address
------------

candidate_an becomes stream_an[stream] on the first read and lookup_an xor 1 on
the second and third, so sa_state_address and sa_key_address take {stream,
lookup_an xor 1}, and lookup_an follows. The compare with command_sa that holds
a read back while a command waits on the SA uses the new candidate_an.
exhausted_now compares lookup_an with stream_an[stream], as the base did
through candidate_an. In r02 sa_state_address has the least setup slack of the
touched flops, 141 ps, and the change puts one mux level (about 40 ps) on its
read path.

Lookup sequence
---------------

In EVALUATE, with drop_now as in the base:

* read_standby = first read and read_valid and read_at_threshold. An exhausted
  SA is at every threshold, so it too reads its standby.
* standby_ready = read_valid and !read_at_threshold and !pn_last.
* switch_now = standby read and standby_ready and stream_an[stream] equal to
  lookup_an xor 1 and no SWITCH taken in this cycle.
* read_again = standby read and !switch_now.

read_standby or read_again sends the lookup back to WAIT instead of DONE. With
the binary state code only bit 2 of the next state differs. The write-back,
lookup_drop and the EXHAUSTED set happen only in the final EVALUATE
(lookup_final). switch_now writes stream_an[stream] with lookup_an and clears
exhausted[stream] through the logic of the SWITCH command. In r02 that logic
decodes cmd_argument[3:0] for all 16 streams under one shared command term (an
AND4), so the stream and AN inputs get a mux on their loads in that logic and
the shared term gets an OR. switch_pulse shifts switch_now, and switch_event is
the OR of its two bits.

Added and moved cells
=====================

The added logic was synthesized apart from the design, with the nets that it
taps as ports, at 1.0 GHz with the read data arriving 400 ps into the cycle.
These are estimates of logic, before layout.

.. list-table::
   :header-rows: 1

   * - part
     - gates
     - flops
   * - threshold compare (32 bits, ripple)
     - 36
     - 1
   * - lookup sequence, read address, switch decision, AN write muxes, switch
       event
     - 37
     - 4
   * - register file: switched_flag, irq, read path
     - 6
     - 1
   * - ID value
     - 2
     -
   * - total
     - 81
     - 6

The eight spare scan flops beside u_sa, already in the chains and on ungated clk
leaves, take the five new core flops, so the clk tree gains no sink.
switched_flag is a new flop on an existing axi_clk leaf net in u_regs, and joins
the nearest axi_clk chain. Spare NAND2, NOR2, XOR2, AO22 and INV cells serve the
decision and mux logic (about 10 to 20 of them). The compare needs AO and OA
cells that the spares lack.

The pn_threshold flops stand at x 182 to 197, y 37 to 59 um in r02, and the
spare region at x 152 to 192, y 79 to 104 um, beside the state_read flops. The
32 threshold nets therefore gain branches of 40 to 60 um, which may take up to
one buffer each. switch_event runs about 55 um to u_regs.

.. list-table::
   :header-rows: 1

   * - count
     - expected
     - worst case
   * - new logic instances
     - 83 (88 less 5 spare flops)
     - 88
   * - spare gates used
     - -10 to -20
     - 0
   * - buffers (threshold branches, switch_event, hold)
     - 10 to 35
     - 35
   * - added instances
     - about 73 to 108
     - 123

Two assumptions hold the figure under the limit of 150 added instances, and the
ECO script checks them first on the database. Without the shared SWITCH decoder,
a toggle and a decoded enable per stream cost about 35 more. A tree form of the
compare, which a timing-driven rebuild could choose, costs about 35 more than
the ripple. With both lost the count would exceed 150.

Moves come from the legalization of the new cells. The spare region is held
about 10 points below the core's 53% density, so most of the 73 to 108 new
cells find free sites in their rows. If each displaces at most two neighbours,
up to about 220 instances move, under the limit of 500. Spares that are
rewired keep their places.

The frozen table of the ECO configuration must allow exactly this: one new sink
on the axi_clk tree (switched_flag on an existing leaf net, with no new clock
buffer), the spare instances whose pins are rewired (counted as changed, not as
added), and no change to macros, pins or clock buffers. The ECO stage reports
the instances that it added, removed, moved and resized, and the sign-off
command's goals judge the added and moved counts against 150 and 500; the stage
itself does not stop on them.

Netlist edit
============

The first ECO layout (run r06) took its patch from a fresh synthesis of the patched RTL. That
synthesis rebuilt the stream AN and EXHAUSTED logic of all 16 streams, so each changed register
input took its whole new cone: 341 new cells. The ECO netlist is now the base's synthesized
netlist with an edit, in three parts:

``auto_switchover_logic.sv``
   The new logic as a module of its own, whose ports are signals of the base: the threshold
   compare, the lookup sequence, the switch decision, the candidate AN, the AN write muxes, the
   data of the six new registers and the register file's flag, interrupt and read bits. It is
   synthesized apart, with ``auto_switchover_logic.sdc`` (91 cells).

``auto_switchover_netlist.py``
   The recipe. It names each base net that the module reads and each base pin that takes a new
   signal, by their names in the base's synthesized netlist, and states as a function of the
   base's registers what each named net must compute; the script proves these before it edits.
   The SWITCH decode of stream_an and EXHAUSTED is rewired, not rebuilt: in the logic of those
   registers alone, every pin on the command term or on cmd_argument takes an_write,
   an_write_stream or an_write_value. A gate that the change reaches is rewired where it stands
   when all its loads change with it, and copied where a load keeps the old signal (6 copies).

``flow/eco_netlist.py``
   The script. ``netlist`` writes the ECO's netlist (the revision's synthesized netlist, which the
   equivalence check proves against the patched RTL without hints); ``layout`` finds every named
   net and rewired pin in the routed base netlist by name, checks by proof that each carries the
   function that it had in the synthesized netlist, applies the edit to the routed netlist and
   proves it equal to the ECO's netlist at every register, memory and output before it writes the
   lines for the ECO stage.

The edit adds 105 instances to the synthesized netlist: 91 cells of the module, 6 copied gates,
2 inverters and 6 registers, and rewires 114 pins of 77 base instances. The inverters serve the
candidate AN where the base reads the active AN through its complement. The ECO's netlist and
its routed netlist are proved against the patched RTL by the equivalence check (``make
REVISION=eco equivalence_final``).

Reference model and protocol model
==================================

The patch gives the model package a revision setting, base by default and eco
with ``+revision=eco``, and the function frame_sa, which takes the active SA,
its standby and PN_THRESHOLD and returns the SA that a frame uses and whether
the stream switches, by the rules of the specification. Every run of the
revision passes ``+revision=eco``. The scoreboard keeps the values that
PN_THRESHOLD may hold for a lookup and accepts a frame under the standby of an
AN that it expects only where frame_sa allows a switch, and then moves the
expected active AN. Where no command or reset can meet the lookup, auto_switch
also makes it reject a frame that stays on an SA whose switch the rules demand,
and a drop in place of such a switch. Frames whose lookup can meet a command or
a threshold write keep both outcomes open, as the scoreboard already does for
SWITCH.

The protocol model of the revision, model/murphi/sa_switchover.m in the patch,
is described with its results in the specification (section Verification of
the revision). It found no error in the planned rules with the review's fixes,
and it finds the case of the last PN when the standby's last-PN term is taken
out. That case is in auto_switch.

Testbench run auto_switch
=========================

.. list-table::
   :header-rows: 1

   * - part
     - stimulus
     - checks
   * - ready standby
     - PN_THRESHOLD 0x1000, AN 0 installed 8 below it, AN 1 at 0x20, 88-byte
       frames. Then the threshold raised to 0x2000 with a SWITCH back to AN 0,
       and the threshold put back.
     - PN 0xFFF is AN 0's last, the next frame is on AN 1 with PN 0x20,
       ACTIVE_AN, SA_SWITCHED and irq with IRQ_ENABLE[3], its W1C, EXHAUSTED
       clear. After the SWITCH back AN 0 goes on from 0x1000, and with the
       threshold back the next frame switches to AN 1 again.
   * - standby not ready
     - AN 1 never installed, invalidated, and installed at the threshold, with
       AN 0 crossing it. Then AN 1 installed below it. A second stream run to
       exhaustion with no standby, then given one.
     - Frames stay on AN 0 with the base PNs until the install, and the next
       frame switches. The exhausted stream drops, sets EXHAUSTED and
       PN_EXHAUSTED, and switches at the first frame after the install, with
       EXHAUSTED cleared.
   * - threshold 0 and 0xFFFFFFFF
     - At 0, both ANs installed on four streams, 16 frames of 88 bytes each,
       back to back. At 0xFFFFFFFF, AN 0 at 0xFFFFFFFC and AN 1 at its last
       PN, then AN 1 installed at 0x60.
     - At 0, no switch, base PNs and at least 32 Gb/s with three reads a frame.
       At 0xFFFFFFFF, three frames and a drop, EXHAUSTED, no switch onto the
       last PN, then the switch.
   * - commands meeting a switch
     - SWITCH of the stream to the standby, to the active AN and to AN 2, SWITCH
       of another stream, INSTALL and INVALIDATE of AN 0 and of AN 1,
       PN_THRESHOLD raised and written to 0xFFFFFFFF (with AN 1 at its last
       PN), and a W1C of SA_SWITCHED, each started in 16 successive cycles
       around a switching frame's lookup
     - The outcomes of the interface table, every ICV under one key, no PN
       repeated, SA_SWITCHED with every switch and only then, ACTIVE_AN,
       EXHAUSTED clear, no frame ever on AN 1 after the 0xFFFFFFFF write, and
       for each request every outcome on both sides of the switch seen at least
       once.
   * - resets in mid-switch
     - rst_n, axi_rst_n and both at 16 clk cycles, started in each of 32
       cycles from the frame's last input word, once with a switching lookup
       and once with a lookup of three reads, with an access in the first cycle
       after each
     - The reset rules of the specification: ACTIVE_AN 0 after a core reset,
       PN_THRESHOLD kept by it and 0xC000_0000 after axi_rst_n, SA_SWITCHED only
       with a switch that ACTIVE_AN shows, never after both resets or with no
       ready standby, and both SA_SWITCHED outcomes seen for each reset alone.
   * - switch at full rate
     - Four streams of 88-byte frames back to back, AN 0 of each 3, 5, 7 or 9
       PNs below the threshold, MAC always ready
     - At least 32 Gb/s over the window that holds the four switches, printed
       as the figure hashed_gbps, each switch at its first frame and exactly
       once.

The windows of the sweeps were found by a wider sweep of each request, and the
check that every outcome is seen fails the run if the design's timing moves
them.

Base runs on the revision
=========================

.. list-table::
   :header-rows: 1

   * - run
     - on the revision
   * - every run
     - Runs with ``+revision=eco``. The testbench expects ID 32'hCB1D_0101 and
       takes IRQ_STATUS[3] into irq.
   * - corner_cases
     - Changed on purpose. The SWITCH sweep around stream 5's SA at its last PN
       switches to AN 2 instead of AN 1, so the SA's standby (AN 1) is never
       installed and the sweep still tests the race of the base revision, after
       three reads. As written for the base, most frames of that sweep switch
       to AN 1 by themselves.
   * - slow_mac and pn_exhaustion
     - Changed on purpose in form only. The sign-off command allows twelve runs,
       so one run, slow_mac,pn_exhaustion, runs both tests one after the other
       with the bench state cleared between them, and auto_switch takes the
       freed place.
   * - the other nine
     - Unchanged. Their standby SAs are never installed, or they meet the
       threshold only as the model allows. random_ready writes random
       thresholds with one SA a stream, and min_payload installs AN 1 of
       stream 1 just before a SWITCH to it.

Results
=======

The patch was applied with ``patch -p1`` to a copy of the tree taken with
``git archive`` outside the repository, and the sign-off command was run there
on design, bench, mutants and coverage with four threads. The unpatched tree
was run on design and bench in the same way, and passed (14 of 14 design items,
all 12 runs).

.. list-table::
   :header-rows: 1

   * - run on the patched tree
     - result
     - cycles
   * - workload
     - PASS, hashed_gbps 32.000
     - 11,672
   * - min_payload
     - PASS
     - 5,040
   * - slow_mac,pn_exhaustion
     - PASS
     - 9,698
   * - random_ready (seed 2)
     - PASS
     - 28,620
   * - stream_order
     - PASS
     - 12,986
   * - resets (seed 3)
     - PASS
     - 26,468
   * - crc_error
     - PASS
     - 18,938
   * - presentation_time
     - PASS
     - 10,772
   * - rekey
     - PASS
     - 16,264
   * - sa_init
     - PASS
     - 5,706
   * - corner_cases
     - PASS, 15 SWITCH frames under the old AN and 49 under the new
     - 90,362
   * - auto_switch
     - PASS, hashed_gbps 32.000 across four switches and 32.000 at threshold
       0 with three reads a frame
     - 254,344

The runs took 5.1 s of processor time together (3.1 s for the base runs on the
unpatched tree).

.. list-table::
   :header-rows: 1

   * - figure
     - patched tree
     - base (r02 sign-off)
   * - lines covered
     - 99.67%
     - 99.66%
   * - branches covered
     - 99.19%
     - 99.18%
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants caught, control logic
     - 17 of 20 (85.0%)
     - 17 of 20 (85.0%)

One mutant of the draw falls in the new logic (the active AN term of
switch_now, inverted) and auto_switch catches it. The survivors are in GHASH,
the encapsulator, an ingress unit and the reassembly manager, which the patch
does not touch.

In the sweeps of auto_switch each request met the frame on both sides of the
switch. A SWITCH to the standby won 8 times (the frame read AN 0 again), was
taken before the first read 4 times and followed the switch 4 times. A SWITCH
to the active AN landed in the evaluation cycle 2 times and let the switch go
ahead 14 times. The PN_THRESHOLD write of 0xFFFFFFFF never let a frame onto the
standby's last PN. With the standby's last-PN term taken out of the RTL, the
run fails in the threshold part and, with that part left out, in this sweep,
and the trial RTL without the review's fixes fails at the exhausted SA that
gets a standby.

Synthesis of the patched RTL with the project's script gives 55,009 cells, of
which 15,196 are registers, against 55,052 and 15,190 for the base, so 43 cells
fewer with the 6 new registers. The whole-design figure moves with the
optimizer's choices elsewhere (its worst slack went from -43.9 ps to -3.2 ps)
and does not measure the change. The ECO's own count is the estimate above and
the count of the ECO stage.

``make model`` on the patched copy passes the three protocol models, the
revision's sa_switchover in 180 s with 5,098,304 states.

Not run for the revision: gate-level simulation, equivalence, layout and the
later checks, which belong to the ECO stage, and the four-state and scan shift
simulations of its netlist.
