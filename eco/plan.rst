=========================================
camera_bridge: planned ECO change
=========================================

The ECO revision is specified in the camera_bridge specification (section
Revision with automatic SA switchover) and in the interface specification. This
page plans the RTL patch, the reference model option and the testbench run that
will carry it, and estimates what the change adds to the routed base database.
rtl/, tb/ and model/ stay as they are. The patch in eco/ changes a copy.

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

read_at_threshold is loaded in the same cycles as state_read, with
(sa_state_read_data[95:64] >= pn_threshold), so the compare sits on the
u_sa_state read data beside the macro and EVALUATE sees a flop. It shares the
clock gate of state_read. In run r02 the read data reach state_read with 668 ps
of setup slack at SS, and the compare takes about 300 ps.

Read address
------------

candidate_an becomes stream_an[stream] on the first read and lookup_an xor 1 on
the second and third, so sa_state_address and sa_key_address take {stream,
lookup_an xor 1}, and lookup_an follows. The compare with command_sa that holds
a read back while a command waits on the SA uses the new candidate_an.
exhausted_now keeps comparing lookup_an with stream_an[stream]. In r02
sa_state_address has the least setup slack of the touched flops, 141 ps, and
the change puts one mux level (about 40 ps) on its read path.

Lookup sequence
---------------

In EVALUATE, with drop_now as in the base:

* read_standby = first read and !drop_now and read_at_threshold.
* standby_taken = !drop_now and !read_at_threshold and stream_an[stream] equal
  to lookup_an xor 1 and no SWITCH taken in this cycle.
* read_again = standby read and !standby_taken.
* switch_now = standby read and standby_taken.

read_standby or read_again sends the lookup back to WAIT instead of DONE. With
the binary state code only bit 2 of the next state differs. The write-back,
lookup_drop and the EXHAUSTED set happen only in the final EVALUATE. switch_now
writes stream_an[stream] with lookup_an and clears exhausted[stream] through
the logic of the SWITCH command. In r02 that logic decodes cmd_argument[3:0]
for all 16 streams under one shared command term (an AND4), so the stream and
AN inputs get a mux on their loads in that logic and the shared term gets an
OR. switch_pulse shifts switch_now, and switch_event is the OR of its two bits.

Added cells
===========

The added logic was synthesized apart from the design, with the nets that it
taps as ports and the inverted outputs of the pn_threshold flops available, at
1.0 GHz with the read data arriving 400 ps into the cycle. These are estimates
of logic, before layout.

.. list-table::
   :header-rows: 1

   * - part
     - gates
     - flops
   * - threshold compare (32 bits)
     - 37
     - 1
   * - lookup sequence, read address, gating, switch decision, AN write
       muxes, switch event
     - 36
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

The eight spare scan flops beside u_sa, already in the chains, take the five
new core flops. The new register-file flop hangs on an axi_clk leaf in u_regs
and joins the nearest axi_clk chain. Spare NAND2, NOR2, XOR2, AO22 and INV
cells serve the decision and mux logic (about 10 to 20 of them), and the
compare needs AO and OA cells that the spares lack.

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
     - 82 (87 less 5 spare flops)
     - 87
   * - spare gates used
     - -10 to -20
     - 0
   * - buffers (threshold branches, switch_event, hold)
     - 10 to 35
     - 35
   * - added instances
     - about 75 to 105
     - 122

Two assumptions hold the figure under the limit of 150 added instances, and the
ECO script checks them first on the database. Without the pn_threshold flops'
inverted outputs the compare needs 36 more gates (73). Without the shared
SWITCH decoder, a toggle and a decoded enable per stream cost about 35 more.
With both lost the count would exceed 150.

Reference model and protocol model
==================================

The patch gives the model package a revision setting, base by default and eco
with +revision=eco, and a function that takes the active SA, its standby and
PN_THRESHOLD and returns the SA that a frame uses and whether the stream
switches, by the rules of the specification. The scoreboard applies it to each
stream in frame order, moves the expected active AN on a switch, and expects
SA_SWITCHED. Frames whose lookup can meet a command or a threshold write keep
both outcomes open, as the scoreboard already does for SWITCH.

The SA pipeline protocol model gains the revision as a constant, with the
standby read, the read again, the active AN write and the switch event. It
checks the base properties and these: no frame uses a standby that is not
ready, a switch never leaves an exhausted SA, EXHAUSTED is clear at every
switch, the active AN changes only by SWITCH or by a switch with its event, and
a stream never switches back to an SA at or past the threshold. It is run
before the RTL patch is written, and each counterexample becomes a case of
auto_switch.

Testbench run auto_switch
=========================

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - checks
   * - ready standby
     - PN_THRESHOLD 0x1000, AN 0 installed 8 below it, AN 1 at 0x20, 88-byte
       frames, then a SWITCH back to AN 0
     - PN 0xFFF is AN 0's last, the next frame is on AN 1 with PN 0x20,
       ACTIVE_AN, SA_SWITCHED and irq with IRQ_ENABLE[3], W1C, EXHAUSTED clear,
       after the SWITCH back the next frame switches to AN 1 again
   * - standby not ready
     - AN 1 never installed, invalidated, and installed at the threshold,
       each with AN 0 crossing it, then AN 1 installed below it before and
       after AN 0 is exhausted
     - frames stay on AN 0 with the base PNs, drops, EXHAUSTED and
       PN_EXHAUSTED; a switch at the first frame after the install before
       exhaustion, none after it
   * - threshold 0 and 0xFFFFFFFF
     - both ANs installed, AN 0 run to exhaustion at 0xFFFFFFFF; at 0, four
       streams of 88-byte frames back to back
     - no switch, base frames and drops, at least 32 Gb/s with three reads a
       frame
   * - commands meeting a switch
     - SWITCH of the stream and of another stream, INSTALL and INVALIDATE of
       AN 0 and of AN 1, a PN_THRESHOLD write, and a W1C of SA_SWITCHED, each
       swept over 64 offsets around a switching frame's lookup
     - the outcomes of the interface table, every ICV under one key, no PN
       repeated, ACTIVE_AN and SA_SWITCHED consistent, each outcome seen at
       least once
   * - resets in mid-switch
     - rst_n, axi_rst_n and both at 16 clk cycles, started in each cycle of a
       three-read lookup and of switch_event, an access in the first cycle
       after each
     - the reset rules of the specification, PN_THRESHOLD at 0xC000_0000 after
       axi_rst_n, SA_SWITCHED set or clear as allowed
   * - switch at full rate
     - four streams of 88-byte frames back to back, each crossing the
       threshold within a few frames of the others, MAC always ready
     - at least 32 Gb/s over the window that holds the switches, every switch
       at its first frame

The ECO configuration lists auto_switch with the twelve base runs, and mutants
and coverage run on the revision as on the base.

Base runs on the revision
=========================

.. list-table::
   :header-rows: 1

   * - run
     - on the revision
   * - every run
     - ID_VALUE in the testbench package becomes 32'hCB1D_0101, since bring-up
       checks ID.
   * - corner_cases
     - Changed on purpose. PN_THRESHOLD is written to 0xFFFFFFFF before the
       SWITCH sweep around stream 5's SA at its last PN, so that the sweep
       still tests the base race. At the reset value most frames of that sweep
       switch to AN 1 by themselves.
   * - the other eleven
     - Unchanged. Their standby SAs are never installed or their PNs stay
       below 0xC000_0000. random_ready writes random thresholds with one SA a
       stream, and min_payload installs AN 1 of stream 1 just before a SWITCH
       to it, which the model option covers.

A trial of this RTL change outside the repository, with ID_VALUE changed in a
copy of the testbench, passed the twelve base runs. corner_cases passed as
well, with 56 of its 64 sweep frames sent on AN 1. A short directed run on it
gave 32.000 Gb/s across four switches and at threshold 0, and the base
behaviour at 0xFFFFFFFF. No layout, equivalence or protocol model run has been
made for the revision.
