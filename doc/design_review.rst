=====================================
camera_bridge: design review
=====================================

Each fault below was found in the plan before design work by working a
concrete case through it, and was fixed in the plan; the specification follows
the fix. The first seven rows come from the review of the plan, and the next
six from a second review, whose cases were found by reading and are settled
here by the test or run named. Rows 14 to 19 come from a review of the ECO
revision, given the requirements, the specification and the planned patch, and
each fix was made in all three. Rows 20 to 30 come from a review of the plan of
release 1.1 (hold-buffer and clock-tree recovery), given the requirements, the
plan and the flow scripts, before the first run; the runs named are in
``runs/``. Rows 31 to 38 come from a review of the metal-fix revision's plan,
given the requirements, the plan, the spare wiring and the stage's scripts, with
a trial layout on release 1.1's ECO database (run r15). Rows 39 to 47 come from
a review of the 1.2 GHz grade's plan (Vt plan, floorplan and pins, clock tree,
RTL change and spare set), given the requirements, the plan, the flow settings
and scripts and trials t1 to t3 (run r17); one further finding, two layouts
running into one build folder, did not hold, since the two ran in separate
work trees. Rows 48 to 55 come from a review of the portrait derivative's plan (RTL roll-up,
floorplan, macros and pins, supply grid, clock tree and spare set), given the requirements, the
settings and scripts, a first floorplan and its placement (run r21); it found no behaviour of the
roll-up that differs from the released patches but for the ID.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Every frame word went in and out of the single-port egress buffer. At
       1,440-byte payloads a frame needs 188 writes and then 188 reads, GHASH
       stalls and the figure falls to 21.4 Gb/s. The buffer also cannot hold one
       frame and the next.
     - blocking
     - Two passes over each reassembly buffer. The integrity pass writes only
       the header and the ICV to the egress buffer as a record, and the transmit
       pass takes the payload from the reassembly buffer.
     - workload (hashed_gbps of at least 32), slow_mac
   * - 2
     - A sending channel whose ready is only registered reacts a cycle late.
       With eg_ready 0, 1, 1 the MAC takes one beat twice, and with 1, 0 a beat
       is lost. B and R repeat a response the same way.
     - blocking
     - eg_ready, s_axil_bready and s_axil_rready drive the hold enable of their
       output registers directly, and those flops stand at the pins.
     - random_ready, first placed timing run
   * - 3
     - The AES needs about 44 cycles a mask, but a 64-byte payload hashes in 36.
       The masks fall 8 cycles further behind every frame until the ICV is late,
       and an install in front of a frame makes it worse.
     - serious
     - Minimum payload of 88 bytes (11 blocks), derived from the AES's
       measured cycles. Lines are cut into fragments no shorter than that, masks
       are computed two frames ahead, an install takes the AES only between
       masks, and a frame starts only once its ICV is in its record.
     - min_payload, with the RTL assertion on the 16-cycle ICV latency
   * - 4
     - Round robin over buffers sent one stream's fragments out of order. With
       fragments of 960, 960 and 480 bytes on port 0, the second fragment of a
       line leaves before the first.
     - serious
     - The scheduler arbitrates over ports, and each port offers only its
       oldest closed buffer.
     - stream_order, corner_cases (both buffers closed at once), buffer
       ownership model
   * - 5
     - A reset of one domain alone broke its neighbours. rst_n in mid-frame
       dropped eg_valid without eg_last, rst_n flipped an event toggle that was
       then counted, and axi_rst_n during an install let the old acknowledge end
       the next command.
     - serious
     - A core reset ends the frame with one beat carrying eg_last and eg_error.
       Resets cross as levels, the register file ignores toggles during a core
       reset and one cycle after, and a command sender leaves reset waiting for
       the acknowledge to fall.
     - resets
   * - 6
     - Nothing stopped an SA at PN exhaustion. At 64-byte payloads one stream
       wraps its PN in about 400 s and repeats J0 under one key, which reveals
       H.
     - serious
     - An SA whose next PN is 0xFFFFFFFF drops the stream's frames, counts them
       and sets EXHAUSTED and the interrupt until software switches. The ECO
       revision switches to a ready standby at PN_THRESHOLD and leaves the old
       SA as it is, since its next_pn at or above the threshold keeps the
       stream from switching back.
     - pn_exhaustion, auto_switch (ready standby)
   * - 7
     - The register-to-register budget of 850 ps was about 50 ps too high.
     - minor
     - Corrected to 800 ps.
     - first placed timing run
   * - 8
     - A fragment that waits in its buffer while the frame end and the next
       frame start arrive took the new frame's capture time, so its
       presentation time was wrong.
     - serious
     - The capture time is copied into each buffer when its fragment opens.
     - presentation_time
   * - 9
     - An SA was re-keyed while frames using it were still queued, so a frame
       could get its mask under one key and its hash key under another.
     - serious
     - INSTALL waits until no frame in flight uses the SA and holds new
       assignments to it meanwhile.
     - rekey, SA pipeline model
   * - 10
     - The skew between the clk and axi_clk pins was not budgeted, although the
       two clocks are timed against each other with no synchronizer.
     - serious
     - The chip's clock tree holds the pin skew within 20 ps, and the 20 ps is
       added to the setup and hold uncertainty between the clocks.
     - first placed timing run
   * - 11
     - The SA valid flags live in SRAM, which is not reset, so after power-up
       an SA never installed could send frames under a random key.
     - serious
     - The 64 state words are cleared after every core reset before
       core_ready, and csiN_ready stays low until then.
     - sa_init
   * - 12
     - After a core reset in mid-packet, payload words could be parsed as a
       packet header.
     - serious
     - The ingress discards input up to the first accepted csiN_last, and each
       virtual channel discards long packets until its next frame start.
     - resets, crc_error
   * - 13
     - The outcome of a CRC error was not defined, and a line's last fragment
       could be queued before its CRC was checked.
     - serious
     - The last fragment is queued only after the CRC check. On an error it is
       dropped and counted, and it still consumes its sequence number.
     - crc_error
   * - 14
     - ECO revision: a PN_THRESHOLD write of 0xFFFFFFFF between a frame's first
       read and the evaluation of its standby, whose next_pn is 0xFFFFFFFE,
       made the standby look ready. The frame was sent on the standby's last
       PN without setting EXHAUSTED, since the active AN still named the old
       SA, and every later frame of the stream was dropped.
     - serious
     - A standby is ready only when it is valid and its next_pn is below both
       PN_THRESHOLD and 0xFFFFFFFE.
     - auto_switch (PN_THRESHOLD written to 0xFFFFFFFF across the reads, and
       threshold 0xFFFFFFFF with the standby at its last PN)
   * - 15
     - ECO revision: a SWITCH that writes the active AN again between a
       frame's first read and the standby's evaluation leaves the automatic
       switch to go ahead, while the interface specification said that any
       SWITCH wins.
     - moderate
     - The interface specification states that a SWITCH to another AN, or any
       SWITCH taken in the evaluation cycle, wins, and that one writing the
       same AN lets the switch go ahead.
     - auto_switch (SWITCH to the active AN across the lookup)
   * - 16
     - ECO revision: an exhausted active SA was never left, even once its
       standby was ready, so its frames were dropped where the requirements ask
       for a switch to the valid standby.
     - moderate
     - The standby is read whenever the first read finds a valid SA at the
       threshold, exhausted or not. A threshold of 0xFFFFFFFF then asks for a
       switch at exhaustion. The SWITCH sweep of corner_cases goes to AN 2 with
       the old SA's standby never installed, so it stays a test of the base
       race.
     - auto_switch (standby installed after exhaustion, threshold 0xFFFFFFFF),
       corner_cases
   * - 17
     - ECO revision: read_at_threshold, loaded with the enable of state_read,
       needed a sink on a gated clock net, but the spare flops beside the SA
       memories are ungated and the clock tree is frozen.
     - moderate
     - read_at_threshold is loaded in every cycle, since EVALUATE always
       follows CAPTURE.
     - auto_switch, ECO layout (clock tree check)
   * - 18
     - ECO revision: the plan estimated neither the moved instances, against
       the limit of 500, nor the clock tree sink of the new axi_clk flop.
     - moderate
     - The plan estimates the moves and states what the frozen table must
       allow (one new axi_clk sink and the spares whose pins are rewired). The
       ECO stage stops when more than 150 instances are added or more than 500
       moved.
     - ECO layout run
   * - 19
     - ECO revision: a tree form of the 32-bit compare could take the added
       instances over 150. A ripple form needs about 46 cells and 408 ps at SS,
       against 668 ps of slack.
     - minor
     - The compare is written as a ripple from the low bit, and the ECO stage
       checks the count of added instances.
     - synthesis of the patched RTL, ECO layout run
   * - 20
     - Release 1.1: the final stage trimmed the threshold voltage of the
       axi_clk delay buffers after the new hold stage had closed hold, which
       moved the whole axi_clk tree by about 14 ps at SS and took that from the
       hold slack of every path between the two clocks.
     - blocking
     - The trim is the first step of the hold stage, on its first extraction,
       and the final stage only fills and reports.
     - r11 (the trim read -10.4 ps before and the hold rounds came after it)
   * - 21
     - Release 1.1: the hold stage guarded setup only at the flow's 20 ps
       margin, so its repair could spend the worst path of release 1.0
       (eg_ready to clockgate$_9, +38.8 ps at sign-off, behind two hold
       buffers) down to well under the release's +38.8 ps.
     - serious
     - The stage takes out every hold chain on a path with less setup slack
       than an aim of 60 ps and repairs hold while keeping that slack; it fails
       if setup ends under 45 ps or under where routing left it.
     - r12 (with the aim at 60 ps the stage took the chain off that path and
       setup rose from +51.0 to +67.3 ps in the flow)
   * - 22
     - Release 1.1: the timer difference behind the hold margin was measured
       with one corner loaded, while the stages load both and read the port
       budgets' reference register when the constraints are read.
     - serious
     - Every timing session after routing reads the extraction before the
       constraints, and make correlation times the flow's side with both
       corners loaded, as the stages do.
     - r11 (correlation: hold at FF within 0.7 ps of sign-off at the worst
       endpoint of every class but the output ports)
   * - 23
     - Release 1.1: the router's timer reads output ports 20 to 40 ps worse
       than sign-off, so a 3 ps correlation cannot hold for that class.
     - serious
     - Not fixed. The class is given apart in the correlation report and
       listed as open in the README; no repair acts on it, since outputs keep
       over 100 ps of setup and 40 ps of hold at sign-off.
     - r11, r13
   * - 24
     - Release 1.1: the tree stage does not check the SRAM clock lead that it
       aims at, and a 100 ps lead needs feeds higher in the tree, whose longer
       branches would give part of the lead back.
     - serious
     - The lead stays at 60 ps. A trial at the tree stage with 100 ps placed
       more hold buffers (2,789 against 2,625) and lost setup (+5.6 against
       +14.3 ps there).
     - tree-stage trials in r10
   * - 25
     - Release 1.1: removing hold buffers lowers only combinational power and
       leakage, while the clock and sequential figures must also fall below
       release 1.0's.
     - serious
     - The hold stage sets registers whose pins keep 100 ps of setup slack at
       SS to the regular threshold voltage, whose flops leak a tenth, take
       about 4% less internal power and 3% less clock pin capacitance. Without
       it the clock and sequential figures came out 0.001 mW above release 1.0.
     - r11 (power without it), r13
   * - 26
     - Release 1.1: with the repair after global routing mending only misses,
       the SRAM inputs, whose estimate reads about 8 ps more hold need than
       extraction, are left to the repair after detailed routing, at the
       memories' pin edges.
     - moderate
     - Kept as planned, since the stage after routing repairs on a measured
       extraction. Its rounds route the touched nets again and stop the stage
       on any router violation.
     - r11 (110 buffers placed at SRAM inputs after routing, 0 violations)
   * - 27
     - Release 1.1: chains in series on one path, nets joined by a removal and
       not yet routed, and hold buffers that drive long wires could each give a
       wrong removal.
     - serious
     - Only chains that end on register or memory inputs are judged for
       removal, against the slack at those pins; joined nets are routed and
       extracted before any repair, the repair rounds run repair_design first,
       cells that stood before a round are locked while new ones are placed,
       and the stage fails when its rounds run out.
     - r11, r13
   * - 28
     - Release 1.1: with an extraction that equals sign-off's, the ECO stage's
       margins (setup 10 ps, hold just under 0) would let the ECO revision
       end near 0 ps of hold.
     - moderate
     - The ECO stage extracts the same way, keeps scan_en at 0 in its hold
       repair, repairs its endpoints to 2 ps and fails when its rounds end with
       a miss. Its setup margin rises from 10 to 30 ps: on the new base the
       patch ended at +12.8 ps in the flow with 10 ps, where r08 had +36.0 ps
       at sign-off, and at +30.0 ps with 30 ps, with the same 90 instances
       added.
     - r12 (ECO trials), r13
   * - 29
     - Release 1.1: hold repair ran with scan_en free, which times the scan_en
       tree into every SE pin, a path that neither mode times; release 1.0
       holds 98 hold buffers on that tree.
     - moderate
     - Every hold repair keeps scan_en at 0. The SI pins are timed in that
       case too.
     - r11 (SI hold at sign-off +4.2 ps at FF in func mode, both modes passed)
   * - 30
     - Release 1.1: a new stage or extraction script under flow/ would join
       the inputs of every stage and rerun the whole flow on each edit.
     - minor
     - route_hold is a stage of its own and flow/extract.tcl is an input of
       the stages that call it only.
     - Makefile
   * - 31
     - Metal fix: the RTL patch gated the data of read_at_threshold, the design
       of the first trial, while the layout gates the registered compare where
       the lookup reads it. The RTL would not be equal to the layout, and the
       testbench expected AUTO_SWITCH to act one clk cycle before PN_THRESHOLD
       in a lookup, where the layout acts two before.
     - blocking
     - read_standby and standby_ready each take AUTO_SWITCH as one more term,
       read_at_threshold is loaded as in the ECO revision, and the sweep of
       writes during a lookup expects two cycles.
     - two-step equivalence of the routed netlist with the patched RTL
       (equivalent at both steps), switch_control, r16
   * - 32
     - Metal fix: the patch was not committed, and with no patch in
       eco/metal_fix the tree would be the ECO revision's without a warning.
     - moderate
     - The patch is committed, and mfix_tree stops when eco/metal_fix holds no
       patch.
     - ``make REVISION=mfix mfix_tree MFIX_PATCHES=`` stops
   * - 33
     - Metal fix: the specification and the interface had the lookup sample
       AUTO_SWITCH when each read is captured.
     - moderate
     - The text has the lookup read the bit when it evaluates each read, one
       cycle after the compare takes PN_THRESHOLD, with the outcomes of a
       write in that cycle.
     - switch_control (sweep of writes during a lookup)
   * - 34
     - Metal fix: the stage destroyed the nets of tie cells whose spares took
       other inputs, so the tie cells stood unconnected and the frozen check
       counted 11 cells removed against a goal of 0.
     - blocking
     - Such a net keeps the tie's output and loses only its wires.
     - frozen check: cells added, removed, moved and resized 0 (r15, r16)
   * - 35
     - Metal fix: the frozen check fails on M1 because each new V1 via counts
       as an M1 change, and nothing in the flow showed that the M1 mask is
       unchanged.
     - moderate
     - The item stays open with a 'tool:' reason. make m1_mask, part of the
       revision's sign-off target, checks that every added or removed V1 via
       lies inside an M1 pin of its net and that the XOR of M1 between the two
       GDS files is empty, and a fault moves a via off its pin. M6, M7, V5 and
       V6 join the frozen layers.
     - m1_mask, fault via_off_pin, frozen layers M6 to M9 and V5 to V8 (r15,
       r16)
   * - 36
     - Metal fix: the routed copy's violations were counted only where they
       named a routed net, which a bracketed name in the router's escaped
       report would never match, and a changed net with no timed path passed
       the stage.
     - moderate
     - Names are unescaped before they are compared, a changed net that no
       timed path crosses stops the stage unless a tie cell makes it
       constant, and the sign-off command's routing and DRC checks judge the
       final layout.
     - routing and drc checks (r15, r16)
   * - 37
     - Metal fix: the spare flop keeps its name, which the RTL does not have,
       so the equivalence checks could find no partner for it.
     - moderate
     - The logical netlist names the register as synthesis would, and the
       equivalence check's copy of the routed netlist takes that name. The
       first step went from undecided after 1,800 s to equivalent in 70 s.
     - two-step equivalence, sign-off equiv and rtl (r16)
   * - 38
     - Metal fix: the spare flop has no reset, so AUTO_SWITCH is unknown until
       the first clk edge of a register-file reset.
     - minor
     - The specification requires axi_rst_n at power-up before any frame, as
       PN_THRESHOLD of the ECO revision already needs.
     - four-state simulation of the routed netlist (r16)
   * - 39
     - Grade: eg_ready's window at the registers that take it is empty. Its
       paths may take at most about 104 ps at SS and must take at least about
       27 ps at FF on the mean, and trial t3's registers, clocked 20 ps ahead
       or late at FF, missed setup by 20.3 ps and hold by 46.9 ps.
     - blocks sign-off
     - eg_ready reaches only the select registers (RTL), the document derives
       the window at both corners, and the selects get a clock place of their
       own aimed at SS and at FF, with an RVT stage that moves the branch later
       at SS for its place at FF. Not closed: sign-off on trial t9 left eg_ready
       short by 8.2 ps of setup and 7.3 ps of hold.
     - trials t4 to t12, sign-off slack on t9 (r17)
   * - 40
     - Grade: the grade's scripts are inputs of every revision's stages, and
       nothing compared the released layouts after the shared stage scripts
       changed.
     - blocks sign-off
     - tests/released_layouts.sha256 holds release 1.2's three final DEFs and
       make released_layouts, part of make signoff, compares them. The base,
       ECO and metal fix rebuilt from commit 3bdbf41 gave the released DEFs.
     - make released_layouts (r17)
   * - 41
     - Grade: UNGATED_REGISTERS is exported but set only for the grade, so the
       base's synthesis would take it from the shell.
     - minor
     - The make file sets it empty for every other revision.
     - make -n of the base's synthesis
   * - 42
     - Grade: the clock leads were undocumented, and the sign-off command holds
       registers on port paths within 5% of the period or 30 ps of the mean at
       every corner.
     - moderate
     - The speed-grade document and the settings give each lead with its
       reason; the largest is 20 ps at SS and scales to FF.
     - sign-off clocks check (r17)
   * - 43
     - Grade: the lead step ran after the clock trees were matched and fed its
       buffers from register leaves.
     - moderate
     - It runs before axi_clk is matched to clk, and its feeds drive no
       register.
     - own clock check (r17)
   * - 44
     - Grade: the base's hold-stage setup floor and aim (45 and 60 ps) were
       kept at 833 ps.
     - moderate
     - The grade sets 20 and 30 ps.
     - hold stage of trials t8 to t12 (r17)
   * - 45
     - Grade: FF hold of at least 2.7 ps had no bar, and the Vt share was
       checked only at placement.
     - minor
     - Goals on hold_slack_func_FF_ns and hold_slack_shift_FF_ns, and
       vt_share_final on the routed layout in every revision's own checks.
     - goals check, vt_share_final
   * - 46
     - Grade: the proof of the egress port starts from registers at zero and
       ties the gated clock to the free one.
     - minor
     - A proof by induction, behind the top's clock gate with its enable
       free, holds from every state in which the two ports agree for four
       cycles. That they come to agree from a power-up state other than
       zero is argued, not proved.
     - make grade_bench, make grade_equivalence, make
       grade_equivalence_gated
   * - 47
     - Grade: two versions of the scan-link change to the chain reorder, one on
       main and one with the spares.
     - minor
     - Main's version is kept and the spare set was taken without its own.
     - base rebuilt to a byte-identical DEF (r17)
   * - 48
     - Derivative: its design description ran the base's testbench and model,
       which expect the base's ID and CONTROL value and know no automatic
       switch, so every bench run would fail.
     - blocks sign-off
     - The testbench and model take the ECO's and the metal fix's changes and
       select them with +revision=eco, mfix or tall; the derivative's runs
       give +revision=tall.
     - sign-off bench, coverage, mutants and gatesim (r22)
   * - 49
     - Derivative: its sign-off configuration listed no feed points, so the
       drop could not be judged.
     - blocks sign-off
     - The bumps' feed points are printed by scripts/bump_sources.py from the
       final layout, 25 on VDD and 16 on VSS.
     - sign-off ir (r22)
   * - 50
     - Derivative: on the 160 um width the bump columns fall at 25, 75 and
       125 um for VDD and 50, 100 and 150 um for VSS, so the 29 um east strip,
       with both SA memories, has no VDD bump and the 48 um west strip no VSS
       bump.
     - moderate
     - The grid's M8 straps carry the current across the strips; the drop is
       judged by the sign-off command and mapped per rail.
     - sign-off ir and make drop_maps (r22)
   * - 51
     - Derivative: the shared scan stitch cuts vertical strips whose ends come
       back to the south edge, while the scan pins stand on the west edge, so
       the 32 pin links ran up to 149 um long.
     - minor
     - The scan pins stand southmost on the west edge, beside the chains'
       south ends. Horizontal bands were not taken, since scan_in and scan_out
       must each stay together and in bit order, which would gather 16 band
       ends from the whole height.
     - floorplan check, 69 hold buffers on scan inputs (r21)
   * - 52
     - Derivative: the trunk's root stood at the south end, 153 um of the
       port's net unbuffered, and the trunk was one net of about 230 um,
       about 90 ps end to end.
     - moderate
     - The clock pins stand halfway up the west edge and the trunk runs from
       the pin's band outwards, a buffer a band. The trunk lost to the
       default tree and is not used.
     - trials t2 and t3 (r21)
   * - 53
     - Derivative: the floorplan check held only the order of the camera
       ports' mean places, so a port could leave its quarter.
     - minor
     - The check holds each port's pins to its quarter of the core and every
       bus to its bit order; it fails on a pin moved out of its quarter and,
       as a sign-off fault, on a pin moved to the east edge.
     - floorplan check, fault east_pin
   * - 54
     - Derivative: the interface specification's ID and CONTROL rows did not
       name the derivative or 32'hCB1D_0200.
     - minor
     - Both rows give the derivative, with the metal fix's AUTO_SWITCH rules.
     - bench, register reads of ID and CONTROL (r22)
   * - 55
     - Derivative: the roll-up loads the PN compare only in the capture state
       and compares with a plain relation, so an enable stands on the path
       from the SA memory where the ECO kept a ripple compare loaded in every
       cycle.
     - moderate
     - Kept, as ordinary RTL with the same behaviour; the path was the worst
       after the tree (+12.6 ps) and the repair after global routing mended it.
     - trial t1 by stage (r21), sign-off slack (r22)
