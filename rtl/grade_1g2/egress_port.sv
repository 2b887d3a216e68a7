module egress_port
  import camera_bridge_pkg::*;
(
  input  logic clk,
  input  logic free_clk,
  input  logic reset,
  input  logic clear,
  input  logic check_enable,

  input  logic record_write_valid,
  output logic record_write_ready,
  input  logic [7:0] record_write_address,
  input  logic [63:0] record_write_data,

  input  logic record_done_valid,
  output logic record_done_ready,
  input  record_t record_done,

  output logic egress_buffer_enable,
  output logic egress_buffer_write_enable,
  output logic [7:0] egress_buffer_address,
  output logic [63:0] egress_buffer_write_data,
  input  logic [63:0] egress_buffer_read_data,

  output logic tx_read_enable,
  output logic [2:0] tx_read_buffer,
  output logic [7:0] tx_read_address,
  input  logic [3:0][63:0] tx_read_data,

  output logic release_valid,
  output logic [2:0] release_buffer,

  output logic [15:0] frame_sent_toggle,

  output logic [63:0] eg_data,
  output logic [7:0] eg_keep,
  output logic eg_last,
  output logic eg_error,
  output logic eg_valid,
  input  logic eg_ready,

  output logic busy
);

  localparam int QUEUE_DEPTH = 8;
  localparam int BEAT_DEPTH = 8;
  localparam int ICV_BYTES = 16;
  localparam int SETTLE_CYCLES = 5;

  typedef enum logic [2:0] {
    KIND_HEADER,
    KIND_FIRST_PAYLOAD,
    KIND_PAYLOAD,
    KIND_UPPER,
    KIND_ICV
  } token_kind_t;

  typedef struct packed {
    logic valid;
    token_kind_t kind;
    logic read;
    logic last;
    logic [2:0] word;
    logic [3:0] frame_lanes;
    logic [3:0] keep_count;
    logic [1:0] section;
  } token_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
  } beat_t;

  // egress buffer port
  // record writes take the port in the cycle they arrive and reads wait for a free
  // cycle, because the icv must land within its bound
  logic write_now;
  logic read_valid;
  logic [7:0] read_address;
  logic [3:0] read_word;
  logic read_go;
  logic read_data_valid;
  logic [3:0] read_data_word;

  assign write_now = record_write_valid && record_write_ready;
  assign read_go = read_valid && !write_now;
  assign egress_buffer_enable = write_now || read_go;
  assign egress_buffer_write_enable = write_now;
  assign egress_buffer_address = write_now ? record_write_address : read_address;
  assign egress_buffer_write_data = record_write_data;

  // record queue
  record_t queue_entry [QUEUE_DEPTH];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic [3:0] queue_count;
  logic queue_push;
  logic queue_pop;
  record_t next_frame;

  assign queue_push = record_done_valid && record_done_ready;
  assign next_frame = queue_entry[queue_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      record_write_ready <= 1'b0;
      record_done_ready <= 1'b0;
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      record_write_ready <= 1'b1;
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
      record_done_ready <= queue_count + 4'(queue_push) - 4'(queue_pop) != 4'(QUEUE_DEPTH);
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= record_done;
    end
  end

  // header and icv prefetch
  logic [3:0] prefetch_word;
  logic [3:0] prefetch_count;
  logic header_free;
  logic icv_free;
  logic prefetch_allowed;
  logic [63:0] header_word [7];
  logic [15:0] header_tail;
  logic [63:0] icv_word [2];

  always_comb begin
    if (queue_count == 4'd0 || prefetch_word >= 4'd10) begin
      prefetch_allowed = 1'b0;
    end else if (prefetch_word < 4'd8) begin
      prefetch_allowed = header_free;
    end else begin
      prefetch_allowed = icv_free;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_address <= 8'd0;
      read_word <= 4'd0;
      read_data_valid <= 1'b0;
      read_data_word <= 4'd0;
      prefetch_word <= 4'd0;
      prefetch_count <= 4'd0;
    end else begin
      if (!read_valid || read_go) begin
        read_valid <= prefetch_allowed && !queue_pop;
        if (prefetch_allowed && !queue_pop) begin
          read_address <= {next_frame.record, prefetch_word};
          read_word <= prefetch_word;
        end
      end
      read_data_valid <= read_go;
      read_data_word <= read_word;
      if (queue_pop) begin
        prefetch_word <= 4'd0;
      end else if ((!read_valid || read_go) && prefetch_allowed) begin
        prefetch_word <= prefetch_word + 4'd1;
      end
      if (queue_pop) begin
        prefetch_count <= 4'd0;
      end else if (read_data_valid) begin
        prefetch_count <= prefetch_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      case (read_data_word)
        4'd7: header_tail <= egress_buffer_read_data[15:0];
        4'd8: icv_word[0] <= egress_buffer_read_data;
        4'd9: icv_word[1] <= egress_buffer_read_data;
        default: header_word[read_data_word[2:0]] <= egress_buffer_read_data;
      endcase
    end
  end

  // transmit pass
  logic frame_active;
  logic [2:0] frame_buffer;
  logic [3:0] frame_stream;
  logic [7:0] beat_index;
  logic [7:0] frame_payload_end;
  logic [10:0] frame_remaining;
  logic [10:0] total_remaining;
  logic [1:0] icv_beats;
  logic [2:0] icv_offset;
  logic [3:0] credits_used;
  logic consumed;
  logic issue_now;
  logic [10:0] start_frame_bytes;
  token_t token;
  logic [7:0] token_read_word;

  assign start_frame_bytes = next_frame.length + 11'(HEADER_BYTES);
  assign queue_pop = !frame_active && queue_count != 4'd0 && prefetch_count == 4'd10;
  assign issue_now = frame_active && credits_used != 4'(BEAT_DEPTH);

  always_comb begin
    token = '0;
    token.valid = issue_now;
    token.word = beat_index[2:0];
    token.frame_lanes = (frame_remaining > 11'd8) ? 4'd8 : frame_remaining[3:0];
    token.keep_count = (total_remaining > 11'd8) ? 4'd8 : total_remaining[3:0];
    token.last = total_remaining <= 11'd8;
    token.section = icv_beats;
    token_read_word = beat_index - 8'd7;
    if (beat_index < 8'd7) begin
      token.kind = KIND_HEADER;
    end else if (beat_index == 8'd7) begin
      token.kind = KIND_FIRST_PAYLOAD;
      token.read = frame_payload_end != 8'd7;
    end else if (beat_index < frame_payload_end) begin
      token.kind = KIND_PAYLOAD;
      token.read = 1'b1;
    end else if (frame_remaining != 11'd0) begin
      token.kind = KIND_UPPER;
    end else begin
      token.kind = KIND_ICV;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      beat_index <= 8'd0;
      icv_beats <= 2'd0;
      credits_used <= 4'd0;
    end else begin
      if (queue_pop) begin
        frame_active <= 1'b1;
      end else if (issue_now && token.last) begin
        frame_active <= 1'b0;
      end
      if (queue_pop) begin
        beat_index <= 8'd0;
        icv_beats <= 2'd0;
      end else if (issue_now) begin
        beat_index <= beat_index + 8'd1;
        if (token.frame_lanes != 4'd8) begin
          icv_beats <= icv_beats + 2'd1;
        end
      end
      credits_used <= credits_used + 4'(issue_now) - 4'(consumed);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      frame_buffer <= next_frame.buffer;
      frame_stream <= next_frame.stream;
      frame_payload_end <= 8'd7 + 8'((next_frame.length + 11'd7) >> 3);
      frame_remaining <= start_frame_bytes;
      total_remaining <= start_frame_bytes + 11'(ICV_BYTES);
      icv_offset <= start_frame_bytes[2:0];
    end else if (issue_now) begin
      frame_remaining <= frame_remaining - 11'(token.frame_lanes);
      total_remaining <= total_remaining - 11'(token.keep_count);
    end
  end

  // read pipeline
  token_t token_s1;
  token_t token_s2;
  token_t token_s3;
  token_t token_s4;
  logic [1:0] pair_s2;
  logic [1:0] pair_s3;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_s1 <= '0;
      token_s2 <= '0;
      token_s3 <= '0;
      token_s4 <= '0;
      tx_read_enable <= 1'b0;
      tx_read_buffer <= 3'd0;
      tx_read_address <= 8'd0;
    end else begin
      token_s1 <= token;
      token_s2 <= token_s1;
      token_s3 <= token_s2;
      token_s4 <= token_s3;
      tx_read_enable <= token.valid && token.read;
      if (token.valid && token.read) begin
        tx_read_buffer <= frame_buffer;
        tx_read_address <= token_read_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_s2 <= tx_read_buffer[2:1];
    pair_s3 <= pair_s2;
  end

  logic [63:0] selected;

  read_select u_select (
    .clk(clk),
    .enable(token_s3.valid && token_s3.read),
    .select(pair_s3),
    .read_data(tx_read_data),
    .selected(selected)
  );

  // prefetch gating
  always_ff @(posedge clk) begin
    if (reset) begin
      header_free <= 1'b1;
      icv_free <= 1'b1;
    end else begin
      if (queue_pop) begin
        header_free <= 1'b0;
      end else if (token_s4.valid && token_s4.kind == KIND_FIRST_PAYLOAD) begin
        header_free <= 1'b1;
      end
      if (queue_pop) begin
        icv_free <= 1'b0;
      end else if (token_s4.valid && token_s4.last) begin
        icv_free <= 1'b1;
      end
    end
  end

  // realign by two bytes and merge the icv
  logic [63:0] frame_word;
  logic [15:0] previous_upper;
  logic [7:0] icv_byte [ICV_BYTES];
  logic [7:0] tail_byte [32];
  beat_t new_beat;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      icv_byte[i] = icv_word[0][8*i +: 8];
      icv_byte[8 + i] = icv_word[1][8*i +: 8];
    end
    for (int j = 0; j < 32; j++) begin
      tail_byte[j] = 8'h00;
      for (int o = 0; o < 8; o++) begin
        if (icv_offset == 3'(o) && j >= o && j < o + ICV_BYTES) begin
          tail_byte[j] = icv_byte[(j - o) % ICV_BYTES];
        end
      end
    end

    case (token_s4.kind)
      KIND_HEADER: frame_word = header_word[token_s4.word % 7];
      KIND_FIRST_PAYLOAD: frame_word = {selected[47:0], header_tail};
      KIND_PAYLOAD: frame_word = {selected[47:0], previous_upper};
      KIND_UPPER: frame_word = {48'd0, previous_upper};
      default: frame_word = 64'd0;
    endcase

    for (int b = 0; b < 8; b++) begin
      if (4'(b) < token_s4.frame_lanes) begin
        new_beat.data[8*b +: 8] = frame_word[8*b +: 8];
      end else begin
        new_beat.data[8*b +: 8] = tail_byte[8*int'(token_s4.section) + b];
      end
      new_beat.keep[b] = 4'(b) < token_s4.keep_count;
    end
    new_beat.last = token_s4.last;
  end

  always_ff @(posedge clk) begin
    if (token_s4.valid && token_s4.read) begin
      previous_upper <= selected[63:48];
    end
  end

  // release after the transmit pass
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_buffer <= 3'd0;
    end else begin
      release_valid <= token_s4.valid && token_s4.last;
      if (token_s4.valid && token_s4.last) begin
        release_buffer <= frame_buffer;
      end
    end
  end

  // beat buffer
  // the eg_ registers take a beat in the cycle eg_ready is high and the buffer learns
  // of it a cycle later from flip_seen, so the candidate is picked with that lag
  beat_t beat_entry [BEAT_DEPTH];
  logic [2:0] beat_head;
  logic [2:0] beat_tail;
  logic [3:0] beat_count;
  logic [2:0] candidate_pointer;
  logic candidate_valid;
  beat_t candidate;

  logic flip_seen;
  logic valid_seen;
  logic last_seen;
  logic error_seen;
  logic candidate_seen;
  logic terminating;
  logic terminating_seen;
  logic reset_seen;
  logic clear_seen;
  logic held_reset_seen;

  assign consumed = candidate_seen && flip_seen && !terminating_seen;
  assign candidate_pointer = beat_head + 3'(consumed);
  assign candidate_valid = beat_count != 4'(consumed);
  assign candidate = beat_entry[candidate_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_head <= 3'd0;
      beat_tail <= 3'd0;
      beat_count <= 4'd0;
    end else begin
      if (token_s4.valid) begin
        beat_tail <= beat_tail + 3'd1;
      end
      beat_head <= candidate_pointer;
      beat_count <= beat_count + 4'(token_s4.valid) - 4'(consumed);
    end
  end

  always_ff @(posedge clk) begin
    if (token_s4.valid) begin
      beat_entry[beat_tail] <= new_beat;
    end
  end

  // eg_ output stage, on the free clock
  // a core reset does not withdraw a beat on the port: it is held until taken, and a frame
  // cut short ends with one beat carrying eg_last and eg_error, which is kept pending when
  // the cut beat is held past the end of the reset. while both resets are in effect (clear
  // and reset), the stage holds that error beat instead of the beat on the port, and presents
  // it also from an empty port once eg_ready has been low for READY_LOW_CYCLES cycles in a
  // row. its state is then known whatever the flops powered up with, so a power-up leaves at
  // most that one error beat, and a frame cut by both resets still ends with it
  logic terminate;
  logic terminate_pending;
  logic [63:0] next_data;
  logic [7:0] next_keep;
  logic next_last;
  logic next_error;
  logic next_valid;

  // eg_ready low in each of the last READY_LOW_CYCLES cycles of both resets
  localparam int READY_LOW_CYCLES = 6;
  logic [READY_LOW_CYCLES-1:0] ready_low_history;
  logic ready_low_long;
  logic both_resets;

  assign both_resets = clear && reset;
  assign ready_low_long = &ready_low_history;

  assign terminate = eg_valid && !eg_last;
  assign terminating = reset || terminate_pending;

  always_comb begin
    if (terminating) begin
      next_valid = terminate;
      next_data = 64'd0;
      next_keep = 8'h01;
      next_last = 1'b1;
      next_error = 1'b1;
    end else begin
      next_valid = candidate_valid;
      next_data = candidate.data;
      next_keep = candidate_valid ? candidate.keep : 8'h00;
      next_last = candidate_valid && candidate.last;
      next_error = 1'b0;
    end
  end

  // output slots
  // every eg_ bit is taken from one of two slots. the hidden slot loads the next beat in
  // every cycle and eg_ready only flips the select, so that eg_ready drives a few select
  // flops and not the enables of the 77 output bits
  localparam int SLOT_BITS = 77;
  localparam int SELECT_COPIES = 5;
  localparam int SELECT_FANOUT = 16;

  logic [SLOT_BITS-1:0] next_slot;
  logic [SLOT_BITS-1:0] slot_a;
  logic [SLOT_BITS-1:0] slot_b;
  logic [SLOT_BITS-1:0] shown;
  logic slot_a_shown;
  logic slot_a_shown_before;
  logic [SELECT_COPIES-1:0] hide_a;
  logic [SELECT_COPIES-1:0] hide_b;
  logic flip;
  logic show_a_next;

  assign next_slot = {next_valid, next_error, next_last, next_keep, next_data};

  // select
  // the select toggles on a flip, and in core reset it takes the flip itself: slot a then takes
  // the next beat and slot b the shown one, which puts every select flop in agreement without
  // disturbing a held beat. in both resets slot b takes the error beat instead, and the flip is
  // eg_ready alone, also from an unknown power-up state. the port stage of the layout flow needs
  // each select input in this form, g(eg_ready, s1) xor s2
  assign flip = eg_ready || (!eg_valid && !both_resets);
  assign show_a_next = flip ^ (slot_a_shown && !reset);

  always_ff @(posedge free_clk) begin
    slot_a_shown <= show_a_next;
    slot_a_shown_before <= slot_a_shown;
    hide_a <= {SELECT_COPIES{!show_a_next}};
    hide_b <= {SELECT_COPIES{show_a_next}};
  end

  // last cycle's flip and pending termination, from registers
  // the select takes the flip in core reset and toggles on it otherwise, so the registers that
  // would read eg_ready a cycle late read the select instead, and eg_ready reaches only the select
  assign flip_seen = reset_seen ? slot_a_shown : slot_a_shown ^ slot_a_shown_before;
  assign terminate_pending = terminating_seen && valid_seen && !last_seen && !flip_seen;

  // slots
  // in both resets slot a takes the next beat as in core reset, which is then the error beat
  // with eg_valid only after a taken beat without eg_last, and slot b takes the error beat with
  // eg_valid while a beat is on the port or eg_ready has been low long enough
  always_ff @(posedge free_clk) begin
    if (reset || !slot_a_shown) begin
      slot_a <= next_slot;
    end
  end

  always_ff @(posedge free_clk) begin
    if (both_resets) begin
      slot_b <= {eg_valid || ready_low_long, 1'b1, 1'b1, 8'h01, 64'd0};
    end else if (reset) begin
      slot_b <= shown;
    end else if (slot_a_shown) begin
      slot_b <= next_slot;
    end
  end

  always_comb begin
    for (int i = 0; i < SLOT_BITS; i++) begin
      shown[i] = (!hide_a[i / SELECT_FANOUT] && slot_a[i]) || (!hide_b[i / SELECT_FANOUT] && slot_b[i]);
    end
  end

  assign {eg_valid, eg_error, eg_last, eg_keep, eg_data} = shown;

  always_ff @(posedge free_clk) begin
    valid_seen <= eg_valid;
    last_seen <= eg_last;
    error_seen <= eg_error;
    candidate_seen <= candidate_valid;
    terminating_seen <= terminating;
    reset_seen <= reset;
    clear_seen <= clear;
    ready_low_history <= {ready_low_history[READY_LOW_CYCLES-2:0], clear_seen && reset_seen && !slot_a_shown};
  end

  // beat held across a core reset
  // a last beat that was on the port during a core reset belongs to a frame whose entry the
  // reset removed from sent_stream, so it must not advance sent_head when it is taken later
  always_ff @(posedge free_clk) begin
    held_reset_seen <= reset_seen || (held_reset_seen && !flip_seen);
  end

  // frames sent
  logic [3:0] sent_stream [4];
  logic [1:0] sent_head;
  logic [1:0] sent_tail;
  logic frame_sent;

  assign frame_sent = flip_seen && valid_seen && last_seen && !error_seen && !reset_seen && !held_reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      sent_head <= 2'd0;
      sent_tail <= 2'd0;
      frame_sent_toggle <= 16'd0;
    end else begin
      if (issue_now && token.last) begin
        sent_tail <= sent_tail + 2'd1;
      end
      if (frame_sent) begin
        sent_head <= sent_head + 2'd1;
        frame_sent_toggle[sent_stream[sent_head]] <= !frame_sent_toggle[sent_stream[sent_head]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_now && token.last) begin
      sent_stream[sent_tail] <= frame_stream;
    end
  end

  // clock request
  // the token stages load every cycle and settle four cycles after the last change,
  // so the request is held a few cycles after the activity ends
  logic activity;
  logic [2:0] settle_count;

  assign activity = reset
                 || record_write_valid
                 || record_done_valid
                 || !record_write_ready
                 || (queue_count != 4'd0)
                 || read_valid
                 || read_data_valid
                 || frame_active
                 || (credits_used != 4'd0)
                 || tx_read_enable
                 || token_s1.valid
                 || token_s2.valid
                 || token_s3.valid
                 || token_s4.valid
                 || release_valid
                 || (beat_count != 4'd0)
                 || candidate_seen
                 || eg_valid
                 || valid_seen;

  always_ff @(posedge clk) begin
    if (activity) begin
      settle_count <= 3'(SETTLE_CYCLES);
    end else if (settle_count != 3'd0) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  assign busy = activity || (settle_count != 3'd0);

  // checks
  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(!reset_seen && valid_seen && flip_seen && !last_seen && !eg_valid))
        else $error("idle beat inside a frame");
      assert (!(token_s4.valid && beat_count - 4'(consumed) == 4'(BEAT_DEPTH)))
        else $error("beat buffer overflow");
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        assert (!(write_now && 4'(i) < queue_count
                  && record_write_address[7:4] == queue_entry[3'(queue_head + 3'(i))].record))
          else $error("record write into queued record %0d", record_write_address[7:4]);
      end
    end
  end

endmodule
