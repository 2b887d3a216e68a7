===================================
camera_bridge: interface
===================================

camera_bridge is seen from outside through four CSI-2 input ports, one egress
port to the MAC, the gPTP time input and an AXI4-Lite register bus. This
document gives everything that can be observed at those ports and registers.
The way lines are cut into frames, the frame format on the egress port and the
integrity computation are given in the camera_bridge specification (sections
Streams and fragments, Frame format and Integrity computation).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - axi_clk
     - in
     - 1
     -
     - register-bus clock, clk divided by 2, rising edges aligned
   * - rst_n
     - in
     - 1
     - clk
     - core reset, active low, synchronous
   * - axi_rst_n
     - in
     - 1
     - axi_clk
     - register reset, active low, synchronous
   * - csi0_data .. csi3_data
     - in
     - 64
     - clk
     - byte k in bits [8k+7:8k], byte 0 first
   * - csiN_keep
     - in
     - 8
     - clk
     - byte enables, contiguous from bit 0, partial only on the last word of a
       packet
   * - csiN_last
     - in
     - 1
     - clk
     - last word of a CSI-2 packet
   * - csiN_valid
     - in
     - 1
     - clk
     - word valid
   * - csiN_ready
     - out
     - 1
     - clk
     - registered ready
   * - eg_data
     - out
     - 64
     - clk
     - Ethernet byte k of the beat in bits [8k+7:8k], byte 0 first on the wire
   * - eg_keep
     - out
     - 8
     - clk
     - contiguous from bit 0, partial only on the last beat
   * - eg_last
     - out
     - 1
     - clk
     - last beat of a frame
   * - eg_error
     - out
     - 1
     - clk
     - with eg_last, the MAC must discard the frame
   * - eg_valid
     - out
     - 1
     - clk
     - beat valid, high until the beat is taken
   * - eg_ready
     - in
     - 1
     - clk
     - beat taken when high with eg_valid
   * - ptp_time
     - in
     - 64
     - clk
     - gPTP time in ns
   * - s_axil_awaddr
     - in
     - 16
     - axi_clk
     - write address, byte address
   * - s_axil_awvalid, s_axil_awready
     - in, out
     - 1
     - axi_clk
     -
   * - s_axil_wdata
     - in
     - 32
     - axi_clk
     -
   * - s_axil_wstrb
     - in
     - 4
     - axi_clk
     - byte strobes
   * - s_axil_wvalid, s_axil_wready
     - in, out
     - 1
     - axi_clk
     -
   * - s_axil_bresp
     - out
     - 2
     - axi_clk
     - always OKAY
   * - s_axil_bvalid, s_axil_bready
     - out, in
     - 1
     - axi_clk
     -
   * - s_axil_araddr
     - in
     - 16
     - axi_clk
     - read address, byte address
   * - s_axil_arvalid, s_axil_arready
     - in, out
     - 1
     - axi_clk
     -
   * - s_axil_rdata
     - out
     - 32
     - axi_clk
     -
   * - s_axil_rresp
     - out
     - 2
     - axi_clk
     - always OKAY
   * - s_axil_rvalid, s_axil_rready
     - out, in
     - 1
     - axi_clk
     -
   * - irq
     - out
     - 1
     - axi_clk
     - level interrupt, active high
   * - scan_en
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - scan_in
     - in
     - 16
     -
     - scan chain inputs
   * - scan_out
     - out
     - 16
     -
     - scan chain outputs

Every input goes straight into a flop and every output comes straight from a
flop. The exceptions are eg_ready, s_axil_bready and s_axil_rready, which drive
the hold enable of their channel's output registers directly, so a beat or
response presented while ready is low stays unchanged, and the next one can be
presented in the cycle after it is taken. The receiving channels (csiN, AW, W,
AR) have a registered ready and a two-entry skid buffer. A transfer happens
when valid and ready are both high at a rising edge. No port accepts a transfer
while the logic behind it is in reset. While scan_en is high the memory enables
are held low, so a command that writes a memory in that time, such as a
DESC_WRITE, leaves the memory unchanged.

CSI-2 input
===========

Packets
-------

A packet starts with the first word after reset resynchronisation (below) or
with the word after a word with csiN_last. Bytes 0 to 3 of its first word are the
packet header.

.. list-table::
   :header-rows: 1

   * - header byte
     - content
   * - 0
     - data identifier, virtual channel in bits [7:6], data type in bits [5:0]
   * - 1
     - word count WC[7:0]
   * - 2
     - word count WC[15:8]
   * - 3
     - ECC, not checked (the receive controller has corrected the header)

A data type of 0x00 to 0x0F is a short packet of one word, whose WC field is its
data field. Frame start (0x00, WC is the frame number) and frame end (0x01) are
used, and other short packets are accepted and ignored. A data type of 0x10 to
0x3F is a long packet. Bytes 4 to 7 of its first word are its first payload
bytes, WC payload bytes follow the header, and the 2-byte CRC follows the
payload, CRC[7:0] first.

The CRC is the CSI-2 CRC-16 (MIPI CSI-2): polynomial
x^16 + x^12 + x^5 + 1, reflected (LSB first), seed 0xFFFF, no final XOR, over the
WC payload bytes only. The check value for the ASCII bytes "123456789" is
0x6F91.

Each virtual channel keeps its frame number, its capture time and a line number
that is 0 for the first long packet after frame start and rises by one for each
long packet. The capture time is the value on ptp_time two clk cycles before the
cycle in which the frame start word is accepted. A frame end closes its virtual
channel's frame, and that channel's long packets are then accepted and discarded
until its next frame start. The same holds for every virtual channel after a
core reset, and for a port's channels when the port is enabled.

Errors and resynchronisation
----------------------------

* A long packet with a CRC error is counted in CRC_ERRORS of its port. Its
  fragments already closed are sent, and its last fragment, which is closed only
  after the CRC check, is dropped, counted in the stream's FRAMES_DROPPED, and
  still consumes its AVTP sequence number. A discarded long packet is not
  checked, so it is never counted in CRC_ERRORS.
* A packet whose csiN_last comes earlier or later than WC + 2 bytes ends at
  csiN_last and is treated as a CRC error. Bytes after WC + 2 are ignored.
* After a core reset, and when a port is enabled again, the ingress discards
  input up to and including the first accepted word with csiN_last, and takes
  the next word as a packet header.
* When a port is disabled (port_enable[p] = 0), a packet that already has a
  buffer is completed. Everything after it is discarded without a count or a
  sequence number, including a packet still waiting for a buffer. After that
  packet, a disabled port keeps csiN_ready high from core_ready on.

csiN_ready is low at every clk edge from the one at which a core reset first
acts until core_ready (specification, section Clocks and resets), while the
ingress needs a buffer and neither of its port's two buffers is free, and while
the header of a failed long packet with WC = 0 waits for two CRC error events of
its port to be counted. A word every cycle is accepted at full rate while a
buffer is free.

Egress output
=============

A frame is sent as consecutive beats, byte 0 of the frame in byte lane 0 of the
first beat. eg_keep is all ones on every beat but the last. Once eg_valid is
raised for a beat, it stays high until eg_ready takes the beat, the beat stays
unchanged but for the error beat of both resets below, and the frame has no
idle cycle between its beats. The egress starts a frame only when its ICV is already computed. The ICV
follows the last payload byte in the same beat or the next.

The path from the CSI-2 ports to the egress runs on clk alone, so a frame that
enters an idle bridge (nothing in flight and eg_ready high) leaves after the
same number of cycles whether it enters in an even or an odd clk cycle.

A core reset in the middle of a frame ends it with the error beat: one beat
that carries eg_last, eg_error, eg_keep 8'h01 and zero data, held until taken,
so the MAC discards the frame. A beat already valid when a core reset alone
comes is first held until it is taken, and if it is a frame's last beat, that
frame is not counted in FRAMES_SENT. While both resets are in effect, the beat
on the port is replaced by the error beat, so a frame that they cut also ends
with it, and an empty port presents the error beat alone whenever eg_ready has
been low for six cycles in a row; the MAC discards it too. With eg_ready low
through the power-up resets, that is one error beat before the first frame.
eg_error is never set otherwise.

Registers
=========

The registers are 32 bits wide at byte addresses in a 16-bit space, on the
axi_clk domain. Address bits [1:0] are ignored. Reads of unmapped addresses
return 0 with OKAY, and writes to them are ignored with OKAY. Bits without a
field read 0 and ignore writes. A byte lane whose strobe is 0 keeps its old
value, for command and key registers too.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 32'hCB1D_0100, 32'hCB1D_0101 in the ECO revision, 32'hCB1D_0102 in
       the metal-fix revision and 32'hCB1D_0200 in the portrait derivative
   * - 0x0004
     - CONTROL
     - RW
     - [3:0] port_enable, reset 0. [4] AUTO_SWITCH in the metal-fix revision
       and the portrait derivative, reset 1: automatic SA switches are made
       only while it is 1. It reads 0 and ignores writes in the base and ECO
       revisions.
   * - 0x0008
     - STATUS
     - RO
     - [0] core_in_reset, [1] core_ready (SA sweep done), [2] command busy
   * - 0x000C
     - IRQ_STATUS
     - RW1C
     - [0] PN_EXHAUSTED, [1] CRC_ERROR, [2] FRAME_DROPPED, [3] SA_SWITCHED
       (an automatic SA switch in the ECO revision, never set in the base),
       [4] COMMAND_DONE
   * - 0x0010
     - IRQ_ENABLE
     - RW
     - same bits, reset 0
   * - 0x0014
     - PN_THRESHOLD
     - RW
     - [31:0] exhaustion threshold for the ECO revision, reset 32'hC000_0000,
       held but unused in the base
   * - 0x0018
     - EXHAUSTED
     - RO
     - [15:0] per stream, active SA exhausted
   * - 0x001C
     - SWITCHED
     - RO
     - reserved, reads 0 in both revisions
   * - 0x0020
     - ACTIVE_AN
     - RO
     - [2s+1:2s] active AN of stream s
   * - 0x0040 .. 0x004C
     - KEY0 .. KEY3
     - WO, read 0
     - KEY0 = K[127:96], KEY1 = K[95:64], KEY2 = K[63:32], KEY3 = K[31:0]
   * - 0x0050
     - SCI_LO
     - RW
     - SCI[31:0], reset 0
   * - 0x0054
     - SCI_HI
     - RW
     - SCI[63:32], reset 0
   * - 0x0058
     - PN_INIT
     - RW
     - initial next_pn for INSTALL, reset 0
   * - 0x0060
     - DESC_LO
     - RW
     - descriptor word [31:0], reset 0
   * - 0x0064
     - DESC_HI
     - RW
     - descriptor word [63:32], reset 0
   * - 0x0070
     - COMMAND
     - RW
     - write: [2:0] opcode, [14:8] argument. read: [2:0] opcode and [14:8]
       argument of the last command started, [16] busy, [17] last command
       aborted by a core reset
   * - 0x0100 + 4s
     - FRAMES_SENT[s]
     - RO
     - frames of stream s sent (last beat taken without eg_error)
   * - 0x0140 + 4s
     - FRAMES_DROPPED[s]
     - RO
     - frames of stream s dropped for a CRC error, an invalid SA or an
       exhausted SA
   * - 0x0180 + 4p
     - CRC_ERRORS[p]
     - RO
     - long packets with a CRC error on port p
   * - 0x0200 + 4s
     - STREAM_CFG[s]
     - RW
     - [10:0] payload size in bytes, reset 1440, [16] priority, reset 0

The counters are 32 bits, wrap, cannot be written, and are cleared only by
axi_rst_n. STREAM_CFG stores the payload size clamped to 88 .. 1440 with its low
three bits cleared, and a read returns the value in use. IRQ_STATUS bits are set
by events and cleared by writing 1. irq is the OR of IRQ_STATUS and IRQ_ENABLE,
from a flop.

Descriptor words
----------------

Each stream has eight descriptor words at u_desc address {stream, word},
written by DESC_WRITE. Byte k of a word is bits [8k+7:8k].

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - bytes 0 to 5: destination address, first byte on the wire in byte 0
   * - 1
     - bytes 0 to 5: source address, bits [63:48]: VLAN TCI
   * - 2
     - stream_id, bits [63:56] first on the wire
   * - 3
     - bits [7:0]: AVTP subtype, bits [63:32]: presentation offset in ns
   * - 4 to 7
     - reserved, written but not used

Commands
========

A command is started by a write to COMMAND, with the opcode and argument that
the register holds after the write's byte strobes, so a write without strobe 0
repeats the last opcode. The payload registers (KEY0 to KEY3, SCI_LO, SCI_HI,
PN_INIT, DESC_LO, DESC_HI) must be written first.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - argument [14:8]
     - action
   * - 1
     - INSTALL
     - [13:8] SA {stream, an}
     - installs key, SCI and PN_INIT in the SA and computes its hash key
   * - 2
     - SWITCH
     - [11:8] stream, [13:12] an
     - sets the stream's active AN
   * - 3
     - INVALIDATE
     - [13:8] SA {stream, an}
     - clears the SA's valid bit
   * - 4
     - DESC_WRITE
     - [14:8] descriptor address {stream, word}
     - writes DESC_HI and DESC_LO into the descriptor word

A write to COMMAND starts nothing, with bresp OKAY, while a command is busy,
while the core is in reset or not yet core_ready, or when the opcode is not 1 to
4. Writes to the payload registers are ignored while a command is busy, so the
payload stays stable until the core has taken it. The rules of each command, and
the PN rules, are in the specification (section PN rules and SA commands), the
ECO revision's automatic switch in its section Revision with automatic SA
switchover, and its control by AUTO_SWITCH in the section Revision with
software control of the automatic switch. The portrait derivative
(camera_bridge_tall) has the metal-fix revision's registers, automatic switch
and AUTO_SWITCH, and differs from it only in its ID.

Command handshake
-----------------

The register file drives cmd_req as a level, with cmd_opcode, cmd_argument,
cmd_key, cmd_sci, cmd_pn and cmd_desc held stable while cmd_req is high. The
core latches the payload when it takes the request and raises cmd_ack when the
command is complete. The register file drops cmd_req on cmd_ack, and the core
drops cmd_ack when it sees cmd_req low. STATUS.busy and COMMAND.busy are
cmd_req or cmd_ack. COMMAND_DONE is set when a command completes or is aborted.

* A register-file reset alone: the register file leaves reset with cmd_req low
  and reports busy until it sees cmd_ack low. The core completes a command that
  it has started, without acknowledging it.
* A core reset alone: the core drops cmd_ack. The register file, seeing
  core_in_reset, drops cmd_req, sets COMMAND bit 17 and COMMAND_DONE, and starts
  no command until the core is out of reset and core_ready. The command may have
  taken effect or not, and software repeats it.

Events
======

Core events cross to the register file as toggles, a bit that inverts once per
event, because axi_clk samples every other clk edge. Each toggle bit carries at
most one event every two clk cycles.

.. list-table::
   :header-rows: 1

   * - event
     - toggles
     - counted in
     - IRQ_STATUS bit
   * - frame sent (last beat taken without eg_error)
     - frame_sent_toggle[15:0]
     - FRAMES_SENT[s]
     -
   * - frame dropped for a CRC error
     - crc_drop_toggle[15:0]
     - FRAMES_DROPPED[s]
     - FRAME_DROPPED
   * - frame dropped for an invalid or exhausted SA
     - sa_drop_toggle[15:0]
     - FRAMES_DROPPED[s]
     - FRAME_DROPPED
   * - long packet with a CRC error
     - crc_error_toggle[3:0]
     - CRC_ERRORS[p]
     - CRC_ERROR
   * - EXHAUSTED bit rises
     - exhausted[15:0] (level)
     -
     - PN_EXHAUSTED
   * - automatic SA switch (ECO revision)
     - switch_event (level held for two clk cycles)
     -
     - SA_SWITCHED

EXHAUSTED, ACTIVE_AN, STATUS.core_in_reset and STATUS.core_ready are sampled
levels. The register file ignores the toggles while the core is in reset and
for one axi_clk cycle after, then reloads its reference copies, so a core reset
never counts as an event. It ignores switch_event in the same way. Exactly one
axi_clk edge falls inside the two clk cycles of switch_event, so each switch is
seen once.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - AXI write and read accepted in the same cycle on one address
     - The write takes effect first, and the read returns the new value.
       Different addresses are served in the same cycle.
   * - AW and W arriving in different cycles
     - The write is done when both are held, and either may come first.
   * - COMMAND written while busy
     - Ignored, bresp OKAY.
   * - payload register written while a command is busy
     - Ignored, bresp OKAY.
   * - IRQ_STATUS write of 1 and a new event of that bit in the same cycle
     - The event wins, and the bit stays set.
   * - counter read and a count in the same cycle
     - The read returns the value before or after the count. Either is correct.
   * - CRC drop and SA drop of one stream in the same cycle
     - Both are counted (FRAMES_DROPPED rises by 2).
   * - INSTALL or INVALIDATE of an SA with frames in flight on it
     - The command waits until no frame that the SA context unit has accepted
       and not yet handed to the encapsulator uses the SA (waiting for or in the
       AES, or in the context FIFO). A frame's mask and H travel with its
       context from then on, so the memory write cannot reach it, and the
       command may complete before the ICVs of such frames are computed. It may
       also wait for frames of the SA that are being hashed. A frame that would
       use the SA is held, and the frames behind it wait in order.
       Frames in flight finish under the old key, and frames assigned after
       completion use the new one.
   * - SWITCH and a frame being assigned
     - A frame takes its AN when the SA context unit accepts it. Frames accepted
       before the SWITCH completes keep the old AN, and every frame accepted after
       it uses the new AN.
   * - SWITCH and a frame of the old AN exhausting its SA
     - EXHAUSTED is set only while the frame's AN is still the stream's active
       AN, and a SWITCH in the same cycle wins.
   * - ECO revision: SWITCH of a stream to another AN than a (the AN of the
       first read) while one of its frames is between the first state read and
       the evaluation of the standby read, or any SWITCH of the stream taken in
       the cycle of that evaluation
     - The SWITCH wins. No automatic switch is made and SA_SWITCHED is not set.
       The frame reads its first SA again and is treated as in the base
       revision, and the stream keeps the AN that the SWITCH wrote.
   * - ECO revision: SWITCH of a stream that writes a again, taken between the
       frame's first state read and the cycle in which the standby read is
       evaluated
     - The active AN is still a, so the automatic switch goes ahead. The frame
       is sent on the standby, and the stream's active AN becomes a xor 1.
   * - ECO revision: SWITCH of another stream taken by the core in the cycle in
       which a standby read is evaluated
     - The automatic switch waits. The frame reads its first SA again and is
       treated as in the base revision, so it is normally sent with a PN at or
       above PN_THRESHOLD. The stream's next frame makes the switch if the
       standby is still ready.
   * - ECO revision: SWITCH of a stream before a frame's first state read, or
       after the frame's switch
     - As in the base revision. The frame reads the AN that the SWITCH wrote,
       or the SWITCH replaces the AN that the switch wrote.
   * - ECO revision: INSTALL or INVALIDATE of either AN of a stream while a
       frame of the stream is in its lookup
     - Each read of an SA sees it wholly before or wholly after the command. A
       read of the SA waits while the command waits for frames or writes, and
       a command taken while the read is in progress waits for that frame as
       for any frame in flight. Between its reads the frame is not in flight.
       The choice to read the standby rests on the first read, so a switch can
       follow although an INSTALL has since renewed the first SA. A frame that
       reads its first SA again is sent on, or dropped by, what the command
       left there. After a switch the frame is in flight on the standby, and a
       command on the standby waits for it.
   * - ECO revision: PN_THRESHOLD written while a frame is in its lookup
     - Each compare uses the value of its own cycle. A frame whose reads fall on
       both sides of the write can be judged by the old value on its first read
       and by the new value on its standby read, and each combination gives one
       of the outcomes of the specification (section Revision with automatic
       SA switchover). A standby at its last PN is never taken, so a write of
       0xFFFFFFFF between the reads cannot send the frame on that PN.
   * - metal-fix revision and derivative: AUTO_SWITCH written while a frame
       is in its lookup
     - Each state read of the lookup uses the value that AUTO_SWITCH holds in
       the cycle in which the read is evaluated, the clk cycle after its
       capture and its compare with PN_THRESHOLD. A write takes effect one clk
       cycle before a write of PN_THRESHOLD in the same bus cycle would. A
       frame whose standby read sees 0 after a first read that saw 1 reads its
       first SA again and is treated as in the base revision, with no switch
       and SA_SWITCHED not set. Every other frame follows the value that its
       first read saw (specification, section Revision with software control
       of the automatic switch).
   * - metal-fix revision and derivative: SWITCH while AUTO_SWITCH is 0
     - As in the base revision. No automatic switch follows, whatever the
       threshold and the standby.
   * - metal-fix revision and derivative: SWITCH while AUTO_SWITCH is 1
     - As in the ECO revision, by the rows above. A SWITCH to an SA at the
       threshold is followed by a switch at the stream's next frame if the
       standby is ready.
   * - metal-fix revision and derivative: core reset alone
     - AUTO_SWITCH keeps its value. A lookup in progress is abandoned with its
       frame, as in the ECO revision.
   * - metal-fix revision and derivative: register-file reset alone
     - AUTO_SWITCH is 1 from the first clk edge of the reset, so lookups of
       the running core follow the ECO revision from that edge on, and a
       switch made during the reset shows in ACTIVE_AN but may leave
       SA_SWITCHED clear. Software that runs with AUTO_SWITCH at 0 writes it
       again after the reset.
   * - DESC_WRITE and the encapsulator's descriptor reads
     - The write has priority and is taken within a few cycles.
   * - CSI ports and the reassembly buffers
     - No contention. Each port owns two buffers.
   * - ports offering closed buffers to the scheduler
     - The priority of a port is that of the stream of its oldest closed
       buffer. A high-priority port always wins, and ports of one class are
       served round robin, the class's pointer moving past the granted port. A
       grant needs room in the frame queue, and at most one grant is made every
       two cycles.
   * - transmit release and SA-drop release to the reassembly manager in one
       cycle
     - Both buffers are freed.
   * - record writes and transmit reads of the egress elastic buffer
     - The record write takes the port in the cycle it arrives, and the read
       waits for the next free cycle.
   * - integrity reads, transmit reads and ingress writes of one reassembly
       buffer
     - Never at once. A buffer is written, then read by the integrity pass, then
       by the transmit pass, and released only after its last read.
