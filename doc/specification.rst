=======================================
camera_bridge: specification
=======================================

Design
======

camera_bridge takes four CSI-2 camera ports and sends their video lines to one
25 Gb/s Ethernet MAC as IEEE 1722 (AVTP) stream frames protected by MACsec
GCM-AES-128 in integrity-only mode. Each line is cut into Ethernet-sized
fragments, and every fragment becomes one frame on the wire. The block is one
flat hardened level in ASAP7, clocked at 1.0 GHz at the SS corner (0.63 V,
100 C), with a 500 MHz AXI4-Lite register bus. Two instances serve one zonal
aggregation chip, one for each uplink.

The ports and registers are specified in the camera_bridge interface
specification, and the clocking, timing budgets and bring-up in the
camera_bridge integration notes. Sizes marked as estimates stand until the first
synthesis.

Data flow
=========

A camera's packets enter an ingress unit, which parses each long packet, checks
its CRC-16, and writes the payload bytes into one of the port's two reassembly
buffers. A buffer holds exactly one fragment: part of one CSI-2 long packet (one
line) of one stream. When a fragment is complete the buffer is closed, and the
reassembly manager offers the port's oldest closed buffer to the scheduler.

The scheduler grants one port at a time. The granted buffer becomes a frame
record in the frame queue, and the SA context unit assigns it the stream's
active security association, reads its packet number (PN), and has the AES
compute the frame's tag mask. The frame then passes twice over its buffer.

* Integrity pass. The encapsulator reads the stream descriptor, builds the
  58-byte header and streams header and payload once through GHASH. It writes
  the header words and, once the hash is in, the ICV into the egress elastic
  buffer as the frame's record.
* Transmit pass. When the record is complete, the egress port sends the header
  from the record, the payload from the reassembly buffer realigned by two
  bytes, and the ICV right behind the last payload byte in the same beat or the
  next. It then releases the buffer to the reassembly manager.

The integrity pass of frame n+1 runs while frame n is sent, on another macro, so
hashing never waits for the MAC and no macro is accessed twice in one cycle.
Because a buffer is held until its frame is sent, each port has about one frame
time of slack against the MAC.

Units
=====

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - function
     - cells (estimate)
   * - g_port[0..3].u_ingress
     - csi2_ingress
     - packet parse, CRC-16 over 8 bytes a cycle, 4-byte realign, frame start
       and end tracking, gPTP capture, fragment cutting, buffer writes
     - 4 x 3,000
   * - g_port[0..3].u_pair
     - buffer_pair
     - the port's two reassembly buffers with one write register and two read
       registers
     - counted with the ingress
   * - u_reasm
     - reassembly_manager
     - buffer ownership, age order per port, AVTP sequence numbers, frame queue
     - 4,000
   * - u_sched
     - egress_scheduler
     - strict priority between two classes, round robin among the ports of one
       class
     - 1,500
   * - u_sa
     - sa_context
     - SA commands, active AN per stream, PN read, use and write-back,
       exhaustion, mask requests, context FIFO
     - 2,500
   * - u_aes
     - aes128_column
     - AES-128 encryption, one 32-bit column a cycle
     - 5,000
   * - u_ghash
     - ghash_digit
     - GF(2^128) multiply by H, 32 operand bits a cycle, hash key prefetch
     - 9,000
   * - u_encap
     - encapsulator
     - header build, integrity-pass read path, block assembly, ICV
     - 5,000
   * - u_egress
     - egress_port
     - record queue, transmit-pass read path, ICV merge, MAC interface
     - 3,000
   * - u_regs
     - axil_regs
     - AXI4-Lite slave and register file on axi_clk, command and event
       crossing
     - 5,000
   * - u_core_reset_sync, u_axi_reset_sync, clock gates
     - reset_sync, clock_gate
     - reset pipelines, unit clock gates
     - 500

The total is about 48,000 instances. The GHASH digit width (GHASH_DIGIT, 32 or
64) moves the size most. It is planned at 32 and set after the first synthesis
to the value whose count comes nearest 50,000. At 64 a block takes two cycles
and the throughput margin doubles.

Memories
========

Every memory is a single-port macro with registered read data and no write mask,
behind a wrapper that holds its enable low while scan_en is high. Every macro
output goes straight into a register, and a partial update is a
read-modify-write.

.. list-table::
   :header-rows: 1

   * - instance
     - wrapper
     - macro
     - size (um)
     - contents
   * - g_port[p].u_pair.u_buf_even, u_buf_odd
     - sram_256x64
     - fakeram_256x64
     - 16.72 x 42.0
     - reassembly buffers 2p and 2p+1, payload byte i at word i/8, byte lane
       i mod 8
   * - u_egress_buf
     - sram_256x64
     - fakeram_256x64
     - 16.72 x 42.0
     - 16 records of 16 words at {record, word}: words 0 to 7 hold frame bytes
       0 to 63 (bytes 58 to 63 zero), words 8 and 9 the ICV
   * - u_sa_key
     - sram_64x256
     - fakeram7_64x256
     - 33.25 x 46.8
     - per SA: key in bits [127:0], H in bits [255:128]
   * - u_sa_state
     - sram_64x256
     - fakeram7_64x256
     - 33.25 x 46.8
     - per SA: SCI in bits [63:0], next_pn in [95:64], valid in [96], in_use in
       [97] (reserved, written 0), others 0
   * - u_desc
     - sram_128x64
     - fakeram7_128x64
     - 16.72 x 21.6
     - 16 streams of 8 words at {stream, word}

The SA address is {stream[3:0], AN[1:0]}. The macro Liberty is typical only, so
the timing of the macros is derated by 10% and every figure that rests on it is
an estimate.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - clk
     - 1.000 ns
     - everything except the register file
   * - axi_clk
     - 2.000 ns, divided by 2 from clk outside the block, rising edges aligned
     - u_regs

The two clocks are synchronous. Every path between them is timed with 1 ns in
both directions, and there is no synchronizer between them. Register-file
outputs to the core are quasi-static configuration, commands cross by a 4-phase
handshake whose payload is held stable, and core events cross as toggles or
levels, never as single-cycle pulses, because axi_clk samples every other clk
edge.

In the metal-fix revision one register of u_regs, CONTROL.AUTO_SWITCH, is
clocked by clk (section Revision with software control of the automatic
switch).

Both resets are active low and synchronous. Each passes through its own
three-flop pipeline (reset_sync) in its own domain and reaches the units three
cycles later, for as long as the pin was low, as an active-high synchronous
input, because the ASAP7 scan flops have no asynchronous reset. No port accepts
a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - reason for the length
   * - rst_n
     - 16 clk cycles
     - Every core control register clears in the first cycle of core_reset.
       The register file must see core_in_reset on two axi_clk edges to drop
       a pending request and stop counting events, and 16 cycles give it eight.
   * - axi_rst_n
     - 8 axi_clk cycles (16 clk)
     - The register file, its skid buffers and output registers clear in the
       first cycle of axi_reset. Eight cycles are the same 16 clk cycles as
       rst_n, so both resets can be held together for one length.

A core reset alone (rst_n) does the following.

* csiN_ready is already low at the clk edge at which core_reset first acts
  (the third clk edge after rst_n is first sampled low), and stays low until
  the SA-state sweep has finished. A word presented in that time is taken after
  the sweep.
* A frame cut on the egress port is ended by one error beat, and a beat already
  presented is held until taken (interface specification, section Egress
  output).
* The core drops cmd_ack. The register file sees core_in_reset, drops cmd_req,
  marks the command aborted (COMMAND bit 17) and accepts no new command until
  the core is out of reset and core_ready.
* The register file ignores event toggles during the reset and for one axi_clk
  cycle after it, and then reloads its reference copies, so the reset is never
  counted as an event. Counters, IRQ state and configuration keep their values.
* After the reset the SA context unit writes all 64 u_sa_state words to zero
  (64 cycles) and then raises core_ready. Software must install the SAs again.
* The AVTP sequence numbers restart at 0, the active AN of every stream is 0,
  and every ingress resynchronises to the next packet and frame start
  (interface specification, sections Packets and Errors and
  resynchronisation).

A register-file reset alone (axi_rst_n) does the following.

* The AXI ready outputs fall, and every register, counter and IRQ flag returns
  to its reset value. CONTROL.port_enable becomes 0, which disables every port
  (interface specification, section Errors and resynchronisation).
* The register file leaves reset with cmd_req low and reports busy until it sees
  cmd_ack low. The core completes a command that it has started, without
  acknowledging it.
* The core, its SA tables and the frames in flight are not affected.

Both resets together (rst_n and axi_rst_n asserted together, as at power-up) do
what each does alone, except that the egress port holds the error beat in place
of its beat and may present it alone (interface specification, section Egress
output).

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - scan_en
   * - func
     - clk 1.0 ns, axi_clk 2.0 ns
     - 0
   * - shift
     - both clock ports driven by the tester at 10 ns
     - 1

Every flop is a scan flop. Sixteen chains are stitched by location after the
first global placement and reordered by clock leaf after the clock tree, so that
neighbours on a chain mostly share a leaf buffer. Each chain stays inside one
clock domain, so no lockup latch is needed, and their lengths are balanced
within 10%. The SRAM enables are held low
and the clock gates are open while scan_en is high.

Streams and fragments
=====================

The stream number is {port[1:0], vc[1:0]}, which gives 16 streams. Packets of
different virtual channels never interleave inside one long packet. Each stream
has a payload size P, a multiple of 8 bytes from 88 to 1,440. A register value
outside that range is clamped, and its low three bits are ignored. A line is cut
with the payload size in use when its header is taken. A frame of 1,440 payload
bytes with its FCS is 1,518 bytes, within the 1,522 allowed for a tagged frame.

A line of WC payload bytes is cut into fragments by this rule, in which
"remaining" is the number of bytes of the line not yet assigned.

#. If remaining is at most P, the fragment is the rest of the line and is the
   last fragment of the line.
#. Otherwise, if remaining is at least P + 88, the fragment is P bytes.
#. Otherwise the fragment is remaining / 2 rounded up to a multiple of 8.

The last two fragments of a line are then nearly equal, and neither is shorter
than 88 bytes when P is at least 184. Below that the split can leave a short
tail (a 177-byte line at P = 176 gives 96 and 81 bytes), which costs only
throughput. Every fragment but the last of a line is a
multiple of 8 bytes. A line shorter than 88 bytes is sent as it is, which costs
only throughput. For example, a 2,900-byte line at P = 1,440 gives fragments of
1,440, 736 and 724 bytes.

A long packet with WC = 0 makes no fragment, no frame and no sequence number,
and counts as a line. Its CRC is checked as for any long packet, so its two CRC
bytes must be FF FF (the seed) and csiN_last must come exactly WC + 2 = 2 bytes
after the header. Otherwise it counts in CRC_ERRORS and sets CRC_ERROR.

Minimum payload
---------------

The AES produces one tag mask per frame, so a frame must take at least as long
to hash as the AES takes for a mask, or the masks fall behind and the ICV comes
late. A frame of P payload bytes has ceil((58 + P) / 16) data blocks and one
length block, and GHASH takes 4 cycles a block. The AES takes 40 cycles from its
start pulse to done (ten rounds of four column steps), and the SA context unit
can start the next mask in the cycle after done, so a mask costs 41 cycles. The
plan allowed 44.

The smallest payload that meets a mask time of up to 44 cycles needs 11 blocks.
With P = 88 the frame has 58 + 88 = 146 bytes, which is 10 data blocks and the
length block, so it hashes in exactly 44 cycles. P = 80 gives 138 bytes, 9 data
blocks and 40 cycles, which is shorter than a mask. The minimum payload is
therefore 88 bytes. If the AES timing changes (a two-stage S-box would cost about
54 cycles), the minimum is derived again by the same rule.

Frame format
============

The frame on the wire, from its first byte, is given below. Byte k of a beat is
eg_data[8k+7:8k]. The MAC adds the FCS. Multi-byte fields are sent most
significant byte first unless stated.

.. list-table::
   :header-rows: 1

   * - offset
     - bytes
     - field
   * - 0
     - 6
     - destination address, descriptor word 0 bytes 0 to 5 (byte k in bits
       [8k+7:8k])
   * - 6
     - 6
     - source address, descriptor word 1 bytes 0 to 5
   * - 12
     - 2
     - 0x88, 0xE5 (MACsec EtherType)
   * - 14
     - 1
     - TCI and AN: 0x20 or AN (SC = 1, E = 0, C = 0)
   * - 15
     - 1
     - short length (SL): 30 + P when P is 1 to 17 (Secure Data of fewer than
       48 octets), else 0x00
   * - 16
     - 4
     - PN
   * - 20
     - 8
     - SCI
   * - 28
     - 2
     - 0x81, 0x00 (802.1Q tag)
   * - 30
     - 2
     - VLAN TCI, descriptor word 1 bits [63:48], bits [63:56] first
   * - 32
     - 2
     - 0x22, 0xF0 (AVTP EtherType)
   * - 34
     - 1
     - AVTP subtype, descriptor word 3 bits [7:0]
   * - 35
     - 1
     - 0x81 (sv = 1, version 0, mr = 0, tv = 1)
   * - 36
     - 1
     - sequence_num, per stream, 0 after a core reset
   * - 37
     - 1
     - 0x00
   * - 38
     - 8
     - stream_id, descriptor word 2, bits [63:56] first
   * - 46
     - 4
     - avtp_timestamp, the low 32 bits of capture time plus presentation
       offset (descriptor word 3 bits [63:32], unsigned ns)
   * - 50
     - 2
     - line number
   * - 52
     - 1
     - fragment index within the line, from 0, modulo 256
   * - 53
     - 1
     - flags, bit 0 set on the last fragment of its line
   * - 54
     - 2
     - stream_data_length, the payload bytes of this fragment
   * - 56
     - 1
     - CSI-2 data type, 6 bits zero extended
   * - 57
     - 1
     - low 8 bits of the frame number from the frame start that opened the
       frame
   * - 58
     - P
     - payload, the fragment's bytes in order
   * - 58 + P
     - 16
     - ICV, tag bits [127:120] first

The header is 58 bytes, so payload byte 0 is byte lane 2 of beat 7. Descriptor
words 4 to 7 are reserved. Every fragment of a stream carries its own sequence
number, assigned when its buffer closes. A fragment dropped for a CRC error
still consumes its number.

The capture time is taken per virtual channel at frame start and copied into
each buffer when its fragment opens, so a fragment that waits while the next
frame starts keeps its own frame's presentation time.

Integrity computation
=====================

The integrity check is GMAC, which is GCM-AES-128 with an empty plaintext, as in
NIST SP 800-38D and in the integrity-only use of IEEE 802.1AE.

* The additional authenticated data A is frame bytes 0 to 57 + P, and the
  ciphertext is empty.
* Block j is frame bytes 16j to 16j + 15, with byte 16j in bits [127:120]. The
  last partial block is zero padded. The last block is the length block, with
  len(A) in bits as a 64-bit number in bits [127:64] and zero below.
* H = AES_K(0^128). GHASH starts from Y0 = 0 and computes
  Yj = (Y(j-1) xor Xj) * H in GF(2^128) with GCM's bit order and the
  polynomial x^128 + x^7 + x^2 + x + 1.
* J0 = SCI[63:0] || PN[31:0] || 32'h00000001.
* The tag is GHASH_H(A) xor AES_K(J0), and the ICV is the whole tag.
* Key byte 0 is K[127:120], as in FIPS-197.

The AES follows the round structure of FIPS-197: ten rounds of SubBytes,
ShiftRows, MixColumns and AddRoundKey, the last without MixColumns. The same
four steps make up each round in section 2.1 of the reference design, "Design
and Implementation of Real-Time Image Acquisition Chip Based on Triple-Hybrid
Encryption System", Electronics 2022. The AES is column serial, with one 32-bit
column and one round step a cycle and the round keys expanded on the fly by a
key schedule with its own four S-boxes. As the AES module of section 4.2 of that
reference serves a second use in its idle time, this one computes H when an SA
is installed and the tag mask AES_K(J0) for every frame. Masks are computed up to two frames ahead of hashing
(a context FIFO of two entries behind the AES), and an install takes the AES
only between two masks.

Key material never reads back over the register bus, as in section 4.1 of the
same reference. The key registers read as zero, and keys live only in u_sa_key,
the command payload register and the AES datapath.

GHASH absorbs one block every 4 cycles at GHASH_DIGIT = 32. The length block of
frame n and the first block of frame n+1 take consecutive slots, and the hash
key of frame n+1 is loaded into the multiply loop from a prefetch register in
that boundary cycle, so GHASH never idles between back-to-back frames. The ICV
is in the frame's record within 16 cycles of the integrity pass's last buffer
read, which an RTL assertion checks.

PN rules and SA commands
========================

Each SA holds next_pn (32 bits). A frame assigned to an SA uses PN = next_pn,
and next_pn + 1 is written back. The PN of an SA only rises, and no PN is sent
twice under one key.

* A frame whose active SA is not valid is dropped: its buffer is released, it is
  not hashed or sent, and it is counted in the stream's FRAMES_DROPPED.
* An SA whose next_pn is 0xFFFFFFFF is exhausted. Frames of a stream whose active
  SA is exhausted are dropped and counted in the same way.
* The stream's EXHAUSTED bit rises when a frame uses PN 0xFFFFFFFE (the SA's last)
  or finds its active SA exhausted, and the PN_EXHAUSTED interrupt cause is set
  on that rise. The bit stays set until software switches the stream's AN or
  installs its active SA again.

A frame takes its SA from the stream's active AN when the SA context unit
accepts it. The commands act as follows.

* INSTALL(sa) holds any new frame that would use the SA, with the frames
  behind it, and waits for the frames in flight on the SA as the interface
  specification gives (section Where requests meet). It then computes H on the
  AES, writes u_sa_key = {H, K} and u_sa_state = {valid = 1, next_pn =
  PN_INIT, SCI}, and clears the stream's EXHAUSTED bit if the SA is the active
  one.
* INVALIDATE(sa) waits in the same way and then clears the valid bit by a
  read-modify-write.
* SWITCH(stream, an) sets the stream's active AN and clears its EXHAUSTED bit.
  Frames assigned after the command completes use the new AN.
* DESC_WRITE(address) writes the descriptor word into u_desc. The write has
  priority over the encapsulator's reads of u_desc.

After every core reset the 64 u_sa_state words are written to zero before any
command or frame is taken, because the SRAM powers up with random contents and
an SA that was never installed must drop its frames.

Protocol models
===============

Two Murphi models check the protocols that decide ownership and the PN. They
are run by ``make model`` with rumur (outside CI), at the smallest size at which
requests collide.

Buffer ownership
----------------

The first model follows the messages between the ingress units, the reassembly
manager, the scheduler, the SA context unit, the integrity pass, the transmit
pass and the two release paths. A message that its receiver does not expect in
its current state is an error. It has two ports with two buffers each and one
stream per port, a frame queue and a context FIFO of two entries, and two egress
records. It checks the following.

* Every buffer is in exactly one place, and the manager's table agrees with the
  unit that holds it.
* At most one unit accesses a buffer at a time.
* A stream's fragments pass the integrity pass and leave on the wire in the
  order in which their buffers closed.
* From every state all buffers can become free again, so no buffer is lost and
  nothing deadlocks.

It found the following, and the design follows each result.

* The scheduler must leave a cycle after every grant. The reassembly manager's
  offer_valid and queue_has_room reflect a grant one cycle late, so a second
  grant in the next cycle can go to a port whose only closed buffer has been
  taken. The counterexample, found within 703 states, has one closed buffer on
  a port and two grants.
* Each port must offer its oldest closed buffer. Taking the newer one sends a
  stream's fragments out of order.
* The transmit pass must release a buffer only after its last read. An earlier
  release lets the ingress write a buffer that is still being read.

The model leaves out the exact timing of open, close and buffer_free, which it
treats as seen by the manager in the cycle they are sent. This holds because
buffer_free falls in the cycle after open_valid and a fragment lasts longer. It
also leaves out core reset, the data in the buffers, frames of several streams
on one port (the port's age order covers them) and the full 16 records.

SA pipeline
-----------

The second model follows the SA context pipeline cycle by cycle, with both
tables, for one stream with two ANs, PNs from 0 to 2 (2 stands for 0xFFFFFFFF)
and an AES run of two cycles. A frame is read from u_sa_state and u_sa_key,
its data is registered, and in the use stage its PN is taken and next_pn + 1 is
written back. It then waits for or runs in the AES (two frames at most from read
to AES), enters the context FIFO of two, and is hashed. A frame can be read one
cycle after the previous one. The only write that can fall between a frame's
read and its use is the previous frame's write-back, so the use stage takes the
word from that write-back when it was to the same SA (stream and AN). INSTALL,
SWITCH and INVALIDATE arrive at any cycle. It checks the following.

* No PN is used twice under one key. The use stage must see exactly the latest
  next_pn of its SA, which only rises.
* A frame's mask and hash key come from one key, installed together with the
  state word that gave its PN.
* u_sa_state and u_sa_key have at most one access per cycle.
* An INVALIDATE's read-modify-write sees no other write to its SA.
* EXHAUSTED is set only while the active SA is exhausted.
* From every state, with no new frame or command and the integrity pass ready,
  the pipeline drains and every command finishes.

It found the following, and the design follows each result.

* Without the bypass, two back-to-back frames of one SA use the same PN. The
  counterexample is found within 588 states.
* A frame assigned before a SWITCH can exhaust its old SA after the switch. If
  that sets EXHAUSTED, the stream reports a new SA that is not exhausted, so the
  bit is set only for a frame whose AN is still the stream's active AN, and a
  SWITCH in the same cycle wins.
* An install that reserved the AES from the start of its wait deadlocks, because
  the frames that it waits for need the AES for their masks. The install takes
  the AES only after its wait.
* A frame is taken only in a cycle without another access to u_sa_state. The
  use stage's write-back and then the command accesses have the port.

The SA context unit as built reads the next frame's state only after the
previous write-back has reached the macro, so it needs no bypass. That is the
model with frames spaced by at least three cycles. The model leaves out the
SA-state sweep, DESC_WRITE, the register-file side of the handshake, core reset,
the ECO's automatic switch, and the 41-cycle AES run, which it shortens to two
cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time (4 threads)
     - result
   * - buffer_ownership
     - 4,340,544
     - 15,234,048
     - 78 s
     - no error
   * - sa_pipeline
     - 1,790,256
     - 44,756,179
     - 43 s
     - no error

Throughput
==========

The integrity engine hashes 32 bits a cycle, 32 Gb/s at 1.0 GHz, sustained
across back-to-back frames. The figure is 128 bits for every block that GHASH
absorbs, length blocks included, over the window from the cycle in which the
first block enters GHASH to the cycle in which the last block leaves it, with
the MAC always ready. It must be at least 32. The testbench measures this window
from events at the ports.

The line is slower than GHASH. A frame of P payload bytes takes
P + 58 + 16 + 4 (FCS) + 20 (preamble and inter-frame gap) bytes on the line.

.. list-table::
   :header-rows: 1

   * - payload (bytes)
     - blocks
     - GHASH time (ns)
     - line time at 25 Gb/s (ns)
     - payload rate on the line (Gb/s)
   * - 88
     - 11
     - 44
     - 59.5
     - 11.8
   * - 720
     - 50
     - 200
     - 261.8
     - 22.0
   * - 1,440
     - 95
     - 380
     - 492.2
     - 23.4

The ports' total payload rate must stay below the line's payload rate at the
configured payload sizes, or the buffers fill faster than the line empties
them. Four cameras of 5.5 Gb/s (22 Gb/s) therefore need payloads of at least
720 bytes, and 1,440 bytes leave 6% of margin.

Below that rate csiN_ready can still fall when the ports close their buffers
together, because a port's buffer is held while the frames that go ahead of it
in the round are hashed and sent. With four 5.5 Gb/s cameras in step, sending
2,880-byte lines at P = 1,440 to a 25 Gb/s MAC, the last port in the round
waits for 11,916 of 100,000 cycles, in stalls of up to 269 cycles once a
fragment, and the other ports do not stall (test cameras_in_step). Such stalls
lie within the receive controller's buffer given in the integration notes.

Timing plan
===========

.. list-table::
   :header-rows: 1

   * - budget item (ps)
     - register to register
     - macro read to register
   * - period
     - 1,000
     - 1,000
   * - setup uncertainty
     - 30
     - 30
   * - clock skew
     - 30
     - 30
   * - on-chip variation, 5% of the path
     - 40
     - 30
   * - launch (flop clock to output, or macro clock to output with 10% derate)
     - 70
     - 240
   * - capture flop setup
     - 30
     - 30
   * - left for logic and wire
     - about 800
     - about 640

Between clk and axi_clk the setup uncertainty is 50 ps and the hold uncertainty
28 ps, which is 30 and 8 ps plus the 20 ps allowed between the two clock pins.
The hard paths are planned as follows.

* The GHASH digit loop holds the 128-bit accumulator, a 128 x 32 AND array from
  the digit and H registers, the XOR tree, the reduction and the frame-boundary
  reload mux. It is about 11 gate levels (about 700 ps at SS) and is placed as
  one compact cluster.
* The AES column does SubBytes of one column, MixColumns and AddRoundKey in one
  cycle. If it cannot close, the S-box takes two stages and the minimum payload
  rises by the rule above.
* The CRC-16 over 64 bits with a keep mask is one XOR tree of about six levels.
* The reassembly buffers feed two read registers beside each pair, then two
  registered 4:1 selects in the centre, one toward GHASH and one toward the
  egress, three cycles from request to data.
* gPTP time is registered at the south pins and again beside each ingress, so
  the capture time is the value on ptp_time two cycles before the frame start
  is accepted.
* eg_ready drives the hold enable of the 75 ``eg_`` output flops through a buffer
  tree within the 350 ps left after its 650 ps budget, so those flops stand at
  the east pins. s_axil_bready and s_axil_rready do the same for the B and R
  output registers.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must be
within 5% of the period (WNS of at least -50 ps) before RTL changes stop being
cheap.

After routing, hold is repaired on the sign-off extraction, and every register
whose pins keep 100 ps of setup slack at SS takes the regular threshold voltage,
which adds up to about 30 ps to its launch at SS (hold-buffer and clock-tree
recovery, section The change).

First floorplan
===============

Utilization is the synthesized standard-cell area (scan flops and clock gates
in, taps and fill out) plus the macro area, over the core area. It starts at
53%, set by die cost, and the core is a 3:2 rectangle.

The macro area from the LEFs is 9 x 16.72 x 42.0 + 2 x 33.25 x 46.8 +
16.72 x 21.6 = 6,320 + 3,112 + 361 = 9,794 um2. The core area is
(A_cells + 9,794) / 0.53, with A_cells taken from the first synthesis. With the
plan's estimate of 7,400 um2 of cells, the core is 32,440 um2, which is about
220.6 x 147.1 um. The floorplan script computes the core from the synthesized
netlist, and the result is locked as a goal at RTL freeze.

Data flows west to east. Macros stand flush with the north and south core
edges, and none stands in front of another's pin edge (the fakeram pins are on
the macros' left edges, on M4).

* West strip (x 0 to 30 um): the four ingress units, csi0 at the top, each
  beside its pins.
* Reassembly pairs (x 30 to 125 um): each port's two buffers face one common
  channel of about 12 um (MY, channel, R0), which holds the write register and
  the two read registers. The pairs of csi0 and csi1 are flush with the north
  edge and those of csi2 and csi3 with the south edge. The middle band between
  the rows (about 60 um) carries the writes and both read paths east and holds
  u_reasm and u_sched.
* Centre (x 125 to 170 um): u_encap. u_desc is flush with the south edge beside
  the csi3 pair, mirrored so that its pins face east.
* North-east: u_sa_state (x about 140 to 173 um) and u_sa_key (x about 186 to
  219 um), R0 and flush with the north edge, each pin edge facing a channel of
  at least 12 um. u_ghash sits below u_sa_key, between u_encap and the egress.
* South-east: u_egress_buf flush with the south and east edges, R0, with its
  pins facing west into u_egress. The ``eg_`` pins are on the east edge above it,
  between about y 45 and 100 um.
* South edge (x 145 to 200 um): ``s_axil_``, irq, ptp_time, the clocks, resets and
  scan pins, with u_regs behind them. No pins are on the north edge.

Each macro has a 2 um halo and soft blockages over its pin channel, so that the
placer leaves room for pin escape and hold buffers (the fakeram inputs need
about 50 ps of hold). The SRAM clock pins hang on the register tree, each
clocked about 60 ps (slow corner) ahead of the flops that drive its inputs, which
gives those inputs most of their hold and costs only setup slack that the short
write paths have. If the core
comes out narrower than the north row needs (about 220 um), the SA RAMs move
first.

Power grid and IR budget
========================

The rails are on M1 with the platform's M2 overlay. Sparse straps on M5 and M6
run over the standard cells, M7 straps are added where the macro grid needs
them, and a dense mesh on M8 (horizontal) and M9 (vertical) carries only power.
The macros connect from M5 straps to their M4 supply pins. Signals route on M2
to M7.

The block is fed from the chip's flip-chip bumps, taken as 16 um wide on a
50 um pitch for each rail, with VDD and VSS offset by 25 um. Over a core of
about 220 x 147 um that gives about 12 bumps a rail, and no point of the core is
more than about 35 um from a bump of each rail.

The static drop must stay within 3% of 0.63 V (18.9 mV) on each rail. The block
is flat, so the whole budget is the block's. The analysis uses the workload
run's activity plus 3 mW for each of the nine 256x64 macros, 4 mW for each
64x256 and 2 mW for the 128x64, 37 mW of macro power in all. An estimate from
reading (about 2.2 W/mm2) gives a drop of about 2%, which is not a run.

ECO readiness
=============

The ECO revision (section Revision with automatic SA switchover) changes the
SA context unit's read address and adds a compare on u_sa_state read data,
beside the 64x256 macros.

The base revision already holds PN_THRESHOLD, the per-stream active AN
registers, the SA valid flags and the reserved status bits. After global
placement, spare gates and spare scan flops (no dont_touch on the flops) are
placed in the u_sa region, where the local density is held about 10 points
below the core average. The ECO may add at most 150 instances and move at most
500. New flops join the nearest existing clock leaf net and scan chain, and the
macros, pins and clock tree stay frozen. The ECO database is proved equivalent
to the changed RTL and signed off to the same targets.

The 1.2 GHz grade places its spares in groups instead, one beside the register
file and one beside each unit that holds state written from it: the SA context
unit, the four ingress units, the reassembly manager and the encapsulator. A
group is a 12 um square around its unit's median register, kept off the
memories and the other groups, and its local density is held about 10 points
below the core's. Each group holds enough for two changes the size of the metal
fix (one flop, 4 NAND2, 5 NOR2, 2 XOR2 and 3 AO22 each) and the cells that the
metal fix lacked. The library has no two-input multiplexer, so a multiplexer is
an AO22 with an inverter on its select.

.. list-table::
   :header-rows: 1

   * - cells
     - each group
   * - INVx2
     - 6
   * - TIEHIx1, TIELOx1
     - 2 each
   * - AND2x2, OR2x2
     - 2 each
   * - NAND2x1, NOR2x1, XOR2x1, AO22x1
     - 8, 10, 4, 8
   * - SDFHx1 with a reset gate, on clk
     - 2
   * - SDFHx1 on axi_clk, and with a reset gate on axi_clk
     - 4 and 2, register file only

A reset flop takes D from an AND2 of its clock's synchronized active-low reset
and a tied input, so a new register that clears with its domain takes one
re-tied input. Every spare pin is reached by a V1 via and M2. Inputs have their
routed tie nets, and each output gets a net of its own with a V1 via inside its
M1 pin and an M2 stub of 36 nm (18 nm where the track is crowded), written
before detailed routing, which the router keeps and routes around. A metal fix
then changes M2 and the layers above only. make spare_check counts the spares of the routed layout
by group, type and clock and fails on a group short of its plan or a spare pin
without M2 access.

Revision with automatic SA switchover
=====================================

The ECO revision moves a stream from its active SA to its standby SA when the
active SA's next_pn reaches PN_THRESHOLD, without a SWITCH command. It differs
from the base revision only in the SA context unit and the register file, and
only as stated in this section. Its ID register reads 32'hCB1D_0101, so that
software can tell the revisions apart. The registers and events are listed in
the camera_bridge interface specification, together with the outcome of every
command that meets a switch.

Lookup with the threshold
-------------------------

The standby of AN a is AN (a xor 1), so ANs 0 and 1 form a pair, as do ANs 2
and 3. In this section an SA is at the threshold when it is valid and its
next_pn is at least PN_THRESHOLD, so an exhausted SA is always at the
threshold. A standby is ready when it is valid and its next_pn is below both
PN_THRESHOLD and 0xFFFFFFFE, the SA's last PN. A standby at its last PN is never
ready, whatever the threshold, because the switching frame would take that PN
while the stream's active AN still names the old SA, and EXHAUSTED would not be
set. The compare is made on each u_sa_state word as it is read, against the
value that PN_THRESHOLD holds in that cycle.

A frame's lookup reads the state and key of the stream's active SA, with AN a,
as in the base revision, and then goes on as follows.

#. If that SA is at the threshold, the frame takes no PN from it and nothing is
   written back. The lookup reads the standby, AN (a xor 1), from both SA
   memories.
#. If the standby is ready, the stream's active AN is still a, and the core
   takes no SWITCH command in the cycle in which the standby's word is
   evaluated, the stream switches. Its active AN becomes a xor 1 and its
   EXHAUSTED bit clears, as with a SWITCH. The frame is sent on the standby
   with the standby's next_pn, next_pn + 1 is written back to the standby, and
   the switch event sets IRQ_STATUS.SA_SWITCHED.
#. Otherwise the lookup reads AN a again, and the frame is treated exactly as
   in the base revision with the contents of that read, which include any
   command that completed between the reads.

A frame therefore uses either the SA of its first read or, with a switch, that
SA's standby. Each extra read adds 4 cycles to the lookup. A frame takes one
read if the active SA is not at the threshold, two with a switch, and three
while the active SA is at the threshold and its standby is not ready. Three
reads take about 14 cycles from the frame's acceptance, well within the 41
cycles of a mask, so the hashing rate is unchanged.

The compare is at least, not equal to, the threshold. An SA whose next_pn is
already past PN_THRESHOLD, because it was installed with a higher PN_INIT or
because software lowered the threshold, then switches at its next frame, where
an equality compare would let it run to exhaustion. The same compare applied
to the standby stops a stream from switching back to the SA that it has left,
since that SA stays at or above the threshold.

The first frame on the new SA is the first frame of the stream whose lookup
finds the active SA at the threshold while the standby is ready. When the PN
counts up from below PN_THRESHOLD, the old SA's last PN is PN_THRESHOLD - 1,
and the stream's next frame is the first on the new SA. The lookup takes one
frame at a time in the order of the frame queue, so every earlier frame of the
stream keeps the old AN and every later one uses the new AN.

Standby not ready
-----------------

While the active SA is at the threshold and its standby is not ready (never
installed, invalidated, at its last PN, or itself at or past the threshold),
each frame of the stream is sent on the active SA as in the base revision,
after the two extra reads. Every frame checks again, so the stream switches at
the first frame after software makes the standby ready, normally by an INSTALL
with a PN_INIT below the threshold. If that does not happen, the active SA runs
to exhaustion as in the base revision. The frame that uses 0xFFFFFFFE sets
EXHAUSTED and PN_EXHAUSTED, and later frames are dropped and counted in
FRAMES_DROPPED. Each of these frames still reads the standby, so the stream
leaves the exhausted SA at the first frame after its standby becomes ready.
Software can also recover with SWITCH or INSTALL, as in the base revision.

The old SA and EXHAUSTED
------------------------

The switch does not write the old SA. It keeps its key, its valid flag and the
next_pn that its last frame wrote back, which was at least PN_THRESHOLD when
the switch was made (0xFFFFFFFF if the SA was exhausted). As the stream's new
standby it is not ready while the threshold stays at or below that next_pn, so
the stream does not switch back to it. Software normally installs a new key in
it, which makes it a ready standby for the next switch, and may also invalidate
it. A SWITCH back to it is allowed. The next frame then finds it at the
threshold and switches again if the other SA is ready.

A switch clears the stream's EXHAUSTED bit, which is set at that point only if
the stream is leaving an exhausted SA. PN_EXHAUSTED stays set until software
clears it. The switching frame never takes the standby's last PN, because a
ready standby's next_pn is at most 0xFFFFFFFD, so a switch never sets
EXHAUSTED.

Threshold values
----------------

.. list-table::
   :header-rows: 1

   * - PN_THRESHOLD
     - behaviour
   * - 0
     - Every valid active SA is at the threshold, and no standby can be ready.
       Streams never switch, and every frame of a valid SA takes three reads.
       Apart from the longer lookup, the behaviour is that of the base
       revision.
   * - 1 to 0xFFFFFFFE
     - As described above.
   * - 0xFFFFFFFF
     - Only an exhausted SA is at the threshold, so this value asks for a
       switch at exhaustion. The active SA runs to its last PN as in the base
       revision, which sets EXHAUSTED and PN_EXHAUSTED, and the next frame
       switches to the standby if it is ready. Without a ready standby the
       frames are dropped as in the base revision, after three reads each.
   * - 0xC000_0000
     - Reset value, after every register-file reset.

Switch event
------------

A switch sets IRQ_STATUS.SA_SWITCHED. There is no per-stream status. Software
finds the streams that switched by comparing ACTIVE_AN with the value that it
last read. It clears SA_SWITCHED before it reads ACTIVE_AN, so that a switch
after the clear sets the bit again. The SA context unit holds switch_event high
for two clk cycles, so exactly one axi_clk edge samples it. The register file
ignores it, as it ignores the event toggles, while the core is in reset and for
one axi_clk cycle after. A per-stream sticky register was left out because its
16 bits, their crossing and their read path in the register file come to about
70 cells, which the ECO's limit of 150 added instances cannot hold beside the
rest of the change.

Resets
------

A core reset alone does what it does in the base revision. A lookup in
progress is abandoned with its frame, whether or not its switch has been made,
every SA becomes invalid, and every active AN becomes 0, so no stream switches
until software installs SAs again. PN_THRESHOLD, SA_SWITCHED and IRQ_ENABLE
keep their values. SA_SWITCHED is set for every switch made before the reset
reaches the SA context unit, except that a switch in the last clk cycle before
it may leave the bit clear. Either outcome is correct, since the reset undoes
the switch.

A register-file reset alone does not stop the switching. PN_THRESHOLD returns
to 0xC000_0000 in the first cycle of the reset, and every compare from the next
clk cycle on uses that value, so software that runs another threshold writes it
again. SA_SWITCHED and IRQ_ENABLE clear. A switch whose event reaches the
register file during its reset or in the first axi_clk cycle after it leaves
SA_SWITCHED clear, and ACTIVE_AN still shows it. No SWITCH command meets a
switch in that time, since the register file holds cmd_req low.

The minimum reset lengths are those of the base revision. The lookup and the
switch event clear in the first cycle of core_reset.

Verification of the revision
----------------------------

The testbench and the reference model take the revision as an option
(``+revision=eco``), which every run of the revision passes. The base runs must
pass on the revision, apart from the ID value that every run checks and
corner_cases, whose SWITCH sweep around an SA at its last PN switches to AN 2
instead of AN 1. The old SA's standby is then never installed, so the sweep
still tests the base revision's race, after three reads. The revision adds the
run auto_switch. The sign-off command allows twelve runs, so the revision runs
slow_mac and pn_exhaustion one after the other in one simulation.

.. list-table::
   :header-rows: 1

   * - part of auto_switch
     - what it checks
   * - ready standby
     - the last PN on the old SA, the first frame and PN on the new one,
       ACTIVE_AN, SA_SWITCHED and irq, no PN repeated, the old SA left
       unchanged (a SWITCH back makes the next frame switch again)
   * - standby not ready
     - a standby never installed, invalidated, or at the threshold: frames stay
       on the active SA past the threshold, a switch at the first frame after
       the standby is installed, and an SA run to exhaustion (EXHAUSTED and
       PN_EXHAUSTED as in the base) left at the first frame after its standby
       is installed, with EXHAUSTED cleared
   * - threshold 0 and 0xFFFFFFFF
     - At 0, no switch with both SAs installed, frames and PNs as in the base,
       and 32 Gb/s at the minimum payload with three reads a frame. At
       0xFFFFFFFF, drops after the last PN while the standby is at its own last
       PN, and the switch once a ready standby is installed.
   * - commands meeting a switch
     - SWITCH of the stream to the standby, to the active AN and to AN 2, SWITCH
       of another stream, INSTALL and INVALIDATE of either AN, PN_THRESHOLD
       raised and written to 0xFFFFFFFF (with the standby at its last PN), and a
       write of 1 to SA_SWITCHED, each swept cycle by cycle across a switching
       frame's lookup, and each seen on both sides of the switch
   * - resets in mid-switch
     - rst_n, axi_rst_n and both at minimum length in each cycle of a
       three-read lookup and of the switch event, with an access in the first
       cycle after each
   * - switch at full rate
     - back-to-back frames of four streams switching within a few frames of
       each other, at least 32 Gb/s across the switches

The protocol model of the revision, sa_switchover, is added to ``make model``
by the patch. It follows the SA context unit's lookup cycle by cycle for one
stream and one pair of ANs: each read with its WAIT, ACCESS, CAPTURE and
EVALUATE cycles, the compare in the capture cycle, the switch decision, the
command unit with its drain, read-modify-write and port grants, one frame in
flight past the lookup, and the switch event. PNs take the values 0 to 3, of
which 2 stands for 0xFFFFFFFE and 3 for 0xFFFFFFFF. PN_THRESHOLD takes any of
these values and can be written in any cycle, and INSTALL (with any PN_INIT),
INVALIDATE and SWITCH can arrive in any cycle in which the command unit is idle.
It checks the following.

* A frame uses exactly the latest next_pn of its SA and the key installed with
  that state word, so no PN is used twice under one key.
* The SA memories see at most one access a cycle, and neither an INVALIDATE's
  read-modify-write nor the lookup's registers are changed before they are
  used.
* A frame that takes the active SA's last PN leaves EXHAUSTED set, unless a
  SWITCH in the same cycle clears it, and EXHAUSTED is set only while the
  active SA is exhausted.
* A switch never lands the stream on an exhausted SA.
* From every state, with no new frame, command or threshold write, the lookup
  and the commands drain.

It explores 5,098,304 states and fires 34,526,784 rules in 180 s on four
threads, with no error. With the standby's last-PN term taken out of the ready
rule it fails within 187,346 states: PN_THRESHOLD is written to 0xFFFFFFFF
between the reads, a standby at its last PN is taken, and its frame uses that PN
without setting EXHAUSTED. That case is a sweep of auto_switch. The model leaves
out the AES and its sharing with INSTALL, the frames of other streams, the
second pair of ANs (a SWITCH to AN 2 is tested in auto_switch), DESC_WRITE, core
reset and the register file. It loads read_at_threshold only in the capture
cycle, which gives the same value in EVALUATE as the RTL's load in every cycle.

Revision with software control of the automatic switch
======================================================

The metal-fix revision lets software turn the automatic switch of the ECO
revision on and off with CONTROL.AUTO_SWITCH (bit 4). It is the ECO revision
with that bit added, and it differs from it only as stated in this section.
Its ID register reads 32'hCB1D_0102. The change is wired from the ECO
revision's routed database with spare cells, so the register file and the SA
context unit gain one flop and a few gates between them and keep their
structure otherwise. The register is listed in the camera_bridge interface
specification, together with the outcome of every request that meets it.

Function
--------

AUTO_SWITCH resets to 1, and while it is 1 the revision behaves exactly as the
ECO revision. While it is 0 the SA context unit never reads the standby after
the first state read of a lookup, whatever PN_THRESHOLD holds, and never makes
an automatic switch. Every frame then takes one read and follows the PN and
exhaustion rules of the base revision (section PN rules and SA commands). An
active SA runs to its last PN, the frame that uses 0xFFFFFFFE sets EXHAUSTED
and PN_EXHAUSTED, and later frames are dropped and counted in FRAMES_DROPPED.
SA_SWITCHED is never set, and SWITCH, INSTALL and INVALIDATE act as in the base
revision. PN_THRESHOLD is held and read back but not used.

Clearing AUTO_SWITCH undoes no switch that has been made, so every stream keeps
its active AN. Setting it to 1 while the active SA of a stream is at the
threshold, exhausted or not, makes the stream switch at its next frame lookup
if the standby is ready, by the rules of the ECO revision. That switch clears
EXHAUSTED and sets SA_SWITCHED.

Writes during a lookup
----------------------

The SA context unit compares each state read of a lookup with PN_THRESHOLD in
the cycle in which the read is captured, and evaluates the read in the next
cycle with the value that AUTO_SWITCH holds in that cycle. A write of
AUTO_SWITCH that takes effect at the clk edge between the capture and the
evaluation therefore counts for that read, while a write of PN_THRESHOLD at the
same edge would not. The third read of a lookup does not use AUTO_SWITCH. A
frame whose lookup meets a write of AUTO_SWITCH has one of these outcomes.

.. list-table::
   :header-rows: 1

   * - AUTO_SWITCH in the evaluation of the first read
     - of the standby read
     - outcome
   * - 0
     - (no standby read)
     - One read, and the frame is treated as in the base revision.
   * - 1
     - 0
     - The standby is treated as not ready. The frame reads its first SA
       again and is treated as in the base revision, with no switch, and
       SA_SWITCHED is not set. The lookup takes three reads.
   * - 1
     - 1
     - The rules of the ECO revision. A switch that they make sets
       SA_SWITCHED and shows in ACTIVE_AN, even if a write of 0 takes effect
       at the clk edge that ends the evaluation.

AUTO_SWITCH is held in a flop on clk. The register file performs a write in
one axi_clk cycle, and its registers on axi_clk take the value at the axi_clk
edge that ends that cycle. AUTO_SWITCH takes it at the clk edge in the middle
of the cycle, the first clk edge after the axi_clk edge that starts the write
cycle, so one clk cycle before PN_THRESHOLD or port_enable would take the same
write. With the evaluation one cycle after the compare, a write of AUTO_SWITCH
reaches a lookup two clk cycles earlier than a write of PN_THRESHOLD in the
same bus cycle. A read of CONTROL accepted in the same cycle as the write, or
later, returns the new value.

Resets
------

A core reset alone leaves AUTO_SWITCH unchanged, as it leaves every register
of the register file. A lookup in progress is abandoned with its frame, as in
the ECO revision, and once software has installed the SAs again the lookups
follow the value that AUTO_SWITCH holds.

A register-file reset alone sets AUTO_SWITCH to 1 at the first clk edge inside
axi_reset, one clk cycle before the registers on axi_clk clear, and holds it at
1 until the reset ends. The core runs on, so automatic switching resumes from
that edge, in the way that PN_THRESHOLD returns to its reset value in the ECO
revision. A frame already taken by an ingress can therefore switch while the
register file is in reset, and its SA_SWITCHED event may then be lost by the
reset rules of the ECO revision, while ACTIVE_AN shows the switch. Software
that runs with the automatic switch off writes AUTO_SWITCH to 0 again after
the reset, together with the port enables.

The flop that holds AUTO_SWITCH has no reset pin, so the bit is unknown from
power-up until the first clk edge of a register-file reset. axi_rst_n must
therefore be asserted after power-up before the first frame is taken, as
PN_THRESHOLD already requires in the ECO revision.

With both resets together, AUTO_SWITCH returns to 1 as in a register-file
reset, and the rest is as the section Clocks and resets gives for both resets
together. The minimum reset lengths are those of the base revision, since
AUTO_SWITCH takes the reset at its first clk edge.

Timing of the new paths
-----------------------

The AUTO_SWITCH flop is a spare flop beside u_sa, about 70 to 100 um from the
register file. The spare flops there hang on ungated clk leaves and the clock
tree is frozen, so the flop is clocked by clk, although it belongs to the
register file in the RTL.

.. list-table::
   :header-rows: 1

   * - path
     - launch
     - capture
   * - CONTROL write decode, write data bit 4 and the register-file reset to
       AUTO_SWITCH
     - axi_clk (u_regs)
     - clk
   * - AUTO_SWITCH to the CONTROL read data (s_axil_rdata and r_pending_data)
     - clk
     - axi_clk (u_regs)
   * - AUTO_SWITCH to the lookup's decisions (the lookup state, the active
       ANs, EXHAUSTED, the switch event and the state memory's port
       registers)
     - clk
     - clk

clk and axi_clk are synchronous, with axi_clk divided by 2 from clk outside the
block and rising edges aligned. These paths are therefore timed with 1 ns in
both directions, as every path between the two clocks is, with the setup and
hold uncertainties of the section Timing plan, and they need no false or
multicycle path. The data that axi_clk launches toward AUTO_SWITCH is stable
for the two clk cycles of the axi_clk cycle, so the flop takes the same value
at the middle clk edge and at the edge that ends the cycle. The other inputs
of the register file's read mux are launched by axi_clk and have its whole
period, but AUTO_SWITCH can change at the middle clk edge, so its path to the
read data has 1 ns, with about 70 to 100 um of wire. The slack of each path
comes from the layout runs of the revision.

Verification of the revision
----------------------------

The testbench and the reference model take the revision as an option
(``+revision=mfix``), which every run of the revision passes. The runs of the
ECO revision, the base runs among them, pass on it with AUTO_SWITCH at its
reset value, and expect ID 32'hCB1D_0102 and CONTROL 32'h0000_0010 after
reset. Their writes of CONTROL set the port enables and keep AUTO_SWITCH as it
stands. The reference model takes AUTO_SWITCH into the switch rule, and the
scoreboard keeps the values that a lookup may have seen, as it does for
PN_THRESHOLD. The revision adds the run switch_control. The sign-off command
allows twelve runs, so presentation_time and rekey run one after the other in
one simulation, as slow_mac and pn_exhaustion do in the ECO revision.

.. list-table::
   :header-rows: 1

   * - part of switch_control
     - what it checks
   * - CONTROL
     - the reset value and the ID value, both fields written through each byte
       strobe (a write without strobe 0 changes neither), bits [31:5] reading
       0, and a read accepted in the cycle of a write returning the new value
   * - AUTO_SWITCH at 0
     - with the active SA past the threshold and a ready standby, every frame
       on the active SA with the base PNs, ACTIVE_AN and SA_SWITCHED
       unchanged. The SA run to exhaustion drops frames and sets EXHAUSTED,
       PN_EXHAUSTED and irq.
   * - AUTO_SWITCH set at the threshold
     - set to 1 with the active SA exhausted, and again with it past the
       threshold short of exhaustion: the next frame on the standby,
       ACTIVE_AN, SA_SWITCHED and EXHAUSTED clear
   * - SWITCH
     - at 0, to an SA past the threshold with a ready standby, to the standby
       and back, all frames as in the base. At 1, to an SA past the threshold,
       with the switch at the next frame.
   * - core reset
     - rst_n at minimum length at four points around a switching lookup, with
       AUTO_SWITCH at 0 and at 1: CONTROL read in the first cycle after the
       reset, and the first frame after the SAs are installed again switching
       only at 1
   * - writes during a lookup
     - AUTO_SWITCH cleared, AUTO_SWITCH set, and for comparison PN_THRESHOLD
       lowered onto the active SA, each written with the frame sent in 24
       successive clk cycles around its lookup. Every frame agrees with
       ACTIVE_AN and SA_SWITCHED, and each sweep changes its outcome exactly
       once. The lookup length is seen at the egress as the time to the
       frame's first beat: one read for a frame that keeps its SA, two for a
       switch, and three for a frame that reads its first SA again after the
       clear, which must occur. The set sweep changes its outcome two cycles
       before the threshold sweep.
   * - register-file reset
     - axi_rst_n at minimum length, with the frame sent in 24 successive clk
       cycles around it and AUTO_SWITCH at 0: CONTROL reading 32'h0000_0010 in
       the first cycle after the reset, the frame kept on its SA when it is
       sent early and switching when it is sent late, with one change across
       the sweep, and SA_SWITCHED set only with a switch

The windows of the sweeps were found by a wider sweep, and the checks that
every outcome is seen fail the run if the design's timing moves them. In the
sweeps a frame took 153 cycles from its line to its first beat with one read,
157 with two and 161 with three. The protocol model sa_switchover was not
extended with AUTO_SWITCH, so the cases of the table above are checked by the
testbench alone.

The sign-off command was run on the patched tree on design, bench, coverage and
mutants. All twelve runs pass, lines and branches are covered to 99.67% and
99.19% as in the ECO revision, and 29 of 30 mutants are caught over all modules
and 17 of 20 in control logic. No mutant of the draw falls in the changed
lines. Beside the three known survivors of the base, the draw holds one more
survivor: the update of drop_pending in the reassembly manager enabled during
the core reset, which takes its reset out. It was drawn in place of the core
reset of aes_for_command in the SA context unit, which the command set aside by
its rules in this run. It changes no output for a core reset of the minimum
length. drop_recent is held at 0 during the reset, so a nonzero drop_pending
counts down once a cycle while the ingress units, also in reset, close no
buffer, and it reaches 0 within a few cycles. The drop events that it emits are
lost, as in the RTL, because crc_drop_toggle is held in reset. A shorter reset,
which this specification does not allow, is not tested.

The mutants of the lines that the patch changes in the RTL are run by
tests/mutants/changed_lines.py, which applies each one to a copy of the patched
tree's RTL, builds the testbench and runs all twelve runs on it. It fails if a
mutant does not apply, falls outside the lines that the patch adds, survives
without being listed as equivalent with a reason, or is caught while listed so.
The 78 mutants are the reset value of AUTO_SWITCH, its reset taken out, stuck
at 1 and inverted, each term of its write enable inverted or stuck, the
enable's AND made an OR, byte strobe 1 in place of strobe 0, its write data
inverted, stuck or taken from bit 3 or bit 5, the flop clocked by axi_clk in
the register file and at the top, the read bit inverted or stuck, bit 5 of the
CONTROL read set, each of the 32 bits of the ID value inverted, the SA context
unit's input tied to 0 and to 1, and each term of standby_ready and of the
changed line of read_standby inverted or stuck at 0 or 1. A term stuck at 1 is
the term removed. Every one is caught, so none is listed as equivalent.
switch_control catches 74 of them. The four others are stuck-at-1 terms of the
ECO revision's logic on the changed lines (read_valid, read_at_threshold and
pn_last in standby_ready, read_valid in read_standby), which auto_switch
catches. switch_control stops on the auto_switch term of standby_ready stuck at
1 in its clear sweep, where no frame reads its first SA again, and on
AUTO_SWITCH clocked by axi_clk where the set sweep leads the threshold sweep by
one cycle instead of two. With four jobs the script ran in under three minutes.

Portrait derivative
===================

The portrait derivative (camera_bridge_tall) is a new layout of the metal-fix
revision's function, with its ID register at 32'hCB1D_0200. Its RTL is
rtl/ with three modules of rtl/tall in place of theirs: the register file, the
SA context unit and the top. They hold the ECO revision's automatic switch and
the metal fix's AUTO_SWITCH written as ordinary RTL. The threshold compare is a
plain compare loaded in CAPTURE, and SA_SWITCHED is a bit of the interrupt
flags. AUTO_SWITCH stays on clk, so its timing at the ports is the metal fix's.

``make tall_equivalence`` proves the derivative's modules equal to the metal
fix's tree with the ID masked. The top is the same text. The register file and
the SA context unit are proved by matched signals and induction, with the
compare register and standby_ready left unmatched, since the two designs load
or read them differently outside EVALUATE. The proof fails on a compare
written as > in place of >=.

The testbench serves every level, selected by +revision=base, eco, mfix or
tall, and the derivative runs the metal fix's twelve runs. ``make
tall_mutants`` mutates every statement in which rtl/tall differs from rtl/
(307 mutants, each bit of the ID among them). 304 are caught and three are
listed as equivalent, with their reasons, in tests/tall/equivalent_mutants.txt.
The checks that the first run's survivors asked for are part of auto_switch:
EXHAUSTED at the last PN under AN 1 and on an invalidated SA, a core reset at
each clk edge around the switch event, and a SWITCH behind an INSTALL withdrawn
by a register-file reset.

Verification
============

The self-checking testbench is written from this specification and its
reference model, not from the RTL. It has these runs.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - workload
     - back-to-back frames of four streams at 1,440 bytes with the MAC always
       ready, and the throughput figure
   * - min_payload
     - back-to-back 88-byte frames at full rate with an SA install in the middle
   * - slow_mac
     - the MAC ready one cycle in three, with no idle beat inside a frame
   * - random_ready
     - random ready on ``eg_``, B and R and random valid gaps on the inputs, every
       beat and response checked against the model
   * - stream_order
     - unequal fragments on every port, order of sequence numbers and payload
       per stream (a stopped MAC does not stop hashing, so this run never has
       both buffers of a port closed at once; corner_cases does)
   * - pn_exhaustion
     - an SA installed near 0xFFFFFFFF, drops, counts, EXHAUSTED and irq, no PN
       repeated
   * - resets
     - each reset alone and both together at minimum length from a random state,
       in mid-frame and in each cycle of a command handshake, with an access in
       the first cycle after each reset
   * - crc_error
     - a CRC error on a line's last fragment, a bad packet right after reset,
       and a core reset inside a long packet while the source holds its word
       and then sends the rest of that packet
   * - presentation_time
     - a waiting fragment keeps its own frame's presentation time
   * - rekey
     - SWITCH and INSTALL on a stream with frames queued, every ICV under one key
   * - sa_init
     - an SA never installed drops its frames after reset
   * - corner_cases
     - back-to-back PNs of one SA, a SWITCH swept around a frame at the last
       PN, INSTALL and INVALIDATE with frames in flight, both buffers of a port
       closed at once (oldest first), same-cycle register write and read, W1C
       against an event, early and late csiN_last, the latency of frames sent
       from idle in even and odd cycles, scan_en high during a descriptor
       write, and two fragments on every port taken into its two buffers at
       full rate while the MAC is stopped
   * - cameras_in_step
     - four 5.5 Gb/s cameras in step at P = 1,440 into a 25 Gb/s MAC with 24
       bytes of line overhead a frame: csiN_ready stalls against the receive
       controller's buffer, the bytes waiting at each port and the drain
   * - power_up_ready_low
     - both resets from a random power-up state with eg_ready low through them
       and for 100 cycles after: the port empty or showing the error beat, at
       most that one error beat taken, and no other beat until a frame is built
   * - both_resets_held
     - both resets while the MAC holds eg_ready low after ten beats of a frame:
       eg_valid stays high, and the frame ends with the error beat once
       eg_ready rises
   * - held_last_reset
     - a last beat held through a core reset and taken after it, then frames
       of another stream, counted in FRAMES_SENT on their own stream
   * - empty_packet
     - long packets with WC = 0 on ports 1 and 2, good, with a bad CRC, three
       bytes long and one byte short, each followed by a line
   * - short_length
     - SL against 30 + P for payloads of 1, 17, 18 and 1,440 bytes and the
       41-byte last fragment of an 89-byte line, with the ICV recomputed over
       each frame as sent
   * - reset_ready
     - a core reset placed around the edge at which a waiting line header or
       frame start would be taken, and in steady traffic: no word taken from
       the edge at which the reset acts, and the frame start after the reset
       kept

The sign-off command allows twelve runs, so some runs share one simulation:
stream_order with cameras_in_step, power_up_ready_low with held_last_reset,
crc_error, empty_packet and both_resets_held from a random start, presentation_time with
short_length, and corner_cases with reset_ready.

Known mutant survivors
----------------------

Four mutants of the mutant check's draw survive the testbench and stay known
survivors. The first three change nothing that the ports can show. The fourth
breaks only the ICV latency bound, which the RTL assertion checks and the mutant
check leaves out, and otherwise moves port timing within what this
specification leaves open. The testbench has no run for any of them.

.. list-table::
   :header-rows: 1

   * - mutant
     - why the testbench cannot catch it
   * - rtl/ghash_digit.sv, final_step taken as 0 in the operand shift, so the
       operand shifts once more in the last step of a block
     - The extra shift matters only in a hold cycle, in which GHASH waits in
       the last step of a block for the next block of the same frame. The
       encapsulator issues a frame's blocks one every 4 cycles from buffer reads
       of fixed latency. Its only wait inside a frame is before the length
       block, for the previous frame's ICV record and for the header writes, and
       neither can be held up from outside, because the egress buffer takes a
       record write in every cycle and its record queue has a place for every
       reassembly buffer. The length block of the shortest frame (a 1-byte
       fragment) comes 17 cycles after its issue begins, and in every run it came
       at least 8 cycles after both waits had ended. A monitor on the hold
       condition counted no hold cycle in the twelve runs.
   * - rtl/csi2_ingress.sv, settle_count loaded with 1 instead of 3, so the
       ingress clock stops one cycle after the unit goes idle instead of three
     - In a cycle with no activity term, only the registers that load in every
       cycle can change. The first edge after the last active cycle brings the
       stages that load from held registers (write, CRC and line-end words) to
       their final values. The two edges that the mutant removes only copy the
       line-end words into the check stage (check_closes, check_select,
       check_tail_address, check_tail_count, check_length_ok) and write_select
       into close_select. The check stage is read only while check_valid is
       high and close_select only while close_valid is high. Neither can rise
       while the clock is stopped, and the first edge after the clock restarts
       loads both stages again. With the mutant in all four ingress units, every
       port signal of the twelve runs was the same in every cycle.
   * - rtl/sa_context.sv, the core reset taken out of aes_for_command, so the
       flag keeps its value through a core reset
     - The flag is read only through the AES key and block, which the AES
       samples only in a cycle in which aes_start is high, and in the end of a
       mask job (job_state at JOB_MASK). The core reset clears aes_start and
       job_state, and after it each is set only by an edge that also writes the
       flag: a frame's handover sets it to 0 as it starts the AES and enters
       JOB_MASK, and an install's AES start sets it to 1. The value kept through
       the reset is therefore written again before it is read. Only a scan
       shift after the reset shows it, and the RTL has no scan chain.
   * - rtl/encapsulator.sv, pace_wait never loaded with the gap, so blocks are
       issued as fast as the two credits allow instead of one every 4 cycles
     - GHASH still takes one block every 4 cycles, and for the same contexts it
       takes each block in the same cycle, because an early block waits in the
       block register. Only the buffer reads and token stages move, one or two
       cycles earlier, which stretches the time from the integrity pass's last
       buffer read to the ICV to 17 cycles. With the RTL assertions in, nine of
       the twelve runs stop on the 16-cycle bound, but the mutant check reads
       the RTL without assertions. At the ports, the earlier header realign can
       let the encapsulator take the next context a cycle sooner. In five of the
       twelve runs this moves egress starts, the release of dropped buffers
       (csiN_ready), command completion and the interleaving of streams by a
       few cycles, while every frame and the order within each stream stay as
       specified. This specification leaves those cycles open, so a check on
       them would test the RTL rather than the specification.

Names
=====

The level and top module is camera_bridge. Its clocks are clk and axi_clk, and
its modes func and shift. The workload run prints the throughput figure as
``FIGURE hashed_gbps N``.

References
==========

* "Design and Implementation of Real-Time Image Acquisition Chip Based on
  Triple-Hybrid Encryption System", Electronics 2022, sections 2.1, 4.1 and 4.2.
* FIPS-197, Advanced Encryption Standard.
* NIST SP 800-38D, Recommendation for Block Cipher Modes of Operation:
  Galois/Counter Mode (GCM) and GMAC.
* IEEE 802.1AE, MAC Security.
* IEEE 1722, Transport Protocol for Time-Sensitive Applications in Bridged
  Local Area Networks.
* MIPI CSI-2, Camera Serial Interface 2.

Section numbers are given only for the first reference, the one document that
these citations were checked against.
