module encapsulator
  import camera_bridge_pkg::*;
#(
  parameter int GHASH_DIGIT = 32
) (
  input  logic clk,
  input  logic reset,
  input  logic check_enable,

  input  logic ctx_valid,
  output logic ctx_ready,
  input  context_t ctx,

  output logic hashing_valid,
  output logic [5:0] hashing_sa,

  output logic desc_enable,
  output logic desc_write_enable,
  output logic [6:0] desc_address,
  output logic [63:0] desc_write_data,
  input  logic [63:0] desc_read_data,

  input  logic sa_desc_write_enable,
  input  logic [6:0] sa_desc_write_address,
  input  logic [63:0] sa_desc_write_data,
  output logic sa_desc_write_ready,

  output logic int_read_enable,
  output logic [2:0] int_read_buffer,
  output logic [7:0] int_read_address,
  input  logic [3:0][63:0] int_read_data,

  output logic ghash_key_valid,
  output logic [127:0] ghash_key,
  output logic ghash_block_valid,
  input  logic ghash_block_ready,
  output logic [127:0] ghash_block,
  output logic ghash_block_first,
  output logic ghash_block_last,
  input  logic ghash_hash_valid,
  input  logic [127:0] ghash_hash,

  output logic record_write_valid,
  input  logic record_write_ready,
  output logic [7:0] record_write_address,
  output logic [63:0] record_write_data,

  output logic record_done_valid,
  input  logic record_done_ready,
  output record_t record_done,

  output logic drop_release_valid,
  output logic [2:0] drop_release_buffer,

  output logic [15:0] sa_drop_toggle
);

  // block pacing
  // each block is issued just in time for its ghash slot, because a last data block
  // that waited in front of ghash would push the icv past its 16-cycle bound
  localparam int BLOCK_CYCLES = 128 / GHASH_DIGIT;
  localparam int GAP = (BLOCK_CYCLES > 2) ? BLOCK_CYCLES - 2 : 0;
  localparam int CREDITS = (BLOCK_CYCLES >= 4) ? 2 : 3;
  localparam int SKID = CREDITS - 1;
  localparam int ICV_LIMIT = 16;

  typedef enum logic [2:0] {
    KIND_HEADER,
    KIND_FIRST_PAYLOAD,
    KIND_PAYLOAD,
    KIND_TAIL,
    KIND_PAD,
    KIND_LENGTH
  } token_kind_t;

  typedef struct packed {
    logic valid;
    token_kind_t kind;
    logic odd;
    logic first;
    logic read;
    logic [2:0] word;
    logic [3:0] bytes;
  } token_t;

  typedef struct packed {
    logic [2:0] buffer;
    logic [3:0] record;
    logic [10:0] length;
    logic [5:0] sa;
  } frame_info_t;

  typedef struct packed {
    logic [127:0] data;
    logic first;
    logic last;
  } block_t;

  logic context_accept;
  logic frame_accept;
  assign context_accept = ctx_valid && ctx_ready;
  assign frame_accept = context_accept && !ctx.drop;

  // frame slots: prepare, issue, finish
  logic prepare_valid;
  logic prepare_ready;
  frame_info_t prepare_info;
  logic issue_valid;
  frame_info_t issue_info;
  logic finish_valid;
  frame_info_t finish_info;

  logic [3:0] next_record;
  logic [127:0] mask_entry [2];
  logic mask_write_pointer;
  logic mask_read_pointer;

  logic header_busy;
  logic header_written;
  logic header_realigned;
  logic [3:0] header_write_index;
  logic key_pending;

  logic [7:0] header_byte [58];
  logic [31:0] presentation_offset;
  logic timestamp_pending;
  logic [2:0] desc_read_index;

  logic issue_now;
  logic issue_last_token;
  logic move_to_finish;
  logic move_to_issue;
  logic block_transfer;
  logic finish_release;

  // key prefetch
  // the key goes from the context register straight into the ghash prefetch register
  // in the accept cycle, which saves a 128-bit copy here
  assign ghash_key_valid = frame_accept;
  assign ghash_key = ctx.hash_key;

  // context accept
  logic prepare_valid_next;
  logic issue_valid_next;
  logic finish_valid_next;
  logic header_busy_next;
  logic key_pending_next;
  logic [1:0] frames_next;

  assign frames_next = 2'(prepare_valid_next) + 2'(issue_valid_next) + 2'(finish_valid_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_ready <= 1'b0;
      drop_release_valid <= 1'b0;
      drop_release_buffer <= 3'd0;
      sa_drop_toggle <= 16'd0;
      next_record <= 4'd0;
    end else begin
      ctx_ready <= !context_accept && !prepare_valid_next && frames_next < 2'd2
                   && !header_busy_next && !key_pending_next;
      drop_release_valid <= context_accept && ctx.drop;
      if (context_accept && ctx.drop) begin
        drop_release_buffer <= ctx.frame.buffer;
        sa_drop_toggle[ctx.frame.stream] <= !sa_drop_toggle[ctx.frame.stream];
      end
      if (frame_accept) begin
        next_record <= next_record + 4'd1;
      end
    end
  end

  // slot state
  assign prepare_valid_next = frame_accept || (prepare_valid && !move_to_issue);
  assign issue_valid_next = move_to_issue || (issue_valid && !move_to_finish);
  assign finish_valid_next = move_to_finish || (finish_valid && !finish_release);
  assign header_busy_next = frame_accept
                            || (header_busy && !(header_written && header_realigned));
  assign key_pending_next = frame_accept
                            || (key_pending && !(block_transfer && ghash_block_first));

  always_ff @(posedge clk) begin
    if (reset) begin
      prepare_valid <= 1'b0;
      issue_valid <= 1'b0;
      finish_valid <= 1'b0;
      header_busy <= 1'b0;
      key_pending <= 1'b0;
      mask_write_pointer <= 1'b0;
      mask_read_pointer <= 1'b0;
      hashing_valid <= 1'b0;
      hashing_sa <= 6'd0;
    end else begin
      prepare_valid <= prepare_valid_next;
      issue_valid <= issue_valid_next;
      finish_valid <= finish_valid_next;
      header_busy <= header_busy_next;
      key_pending <= key_pending_next;
      if (frame_accept) begin
        mask_write_pointer <= !mask_write_pointer;
      end
      if (finish_release) begin
        mask_read_pointer <= !mask_read_pointer;
      end

      // oldest frame whose icv is not yet written
      hashing_valid <= prepare_valid_next || issue_valid_next || finish_valid_next;
      if (finish_valid_next) begin
        hashing_sa <= move_to_finish ? issue_info.sa : finish_info.sa;
      end else if (issue_valid_next) begin
        hashing_sa <= move_to_issue ? prepare_info.sa : issue_info.sa;
      end else if (frame_accept) begin
        hashing_sa <= {ctx.frame.stream, ctx.an};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_accept) begin
      prepare_info.buffer <= ctx.frame.buffer;
      prepare_info.record <= next_record;
      prepare_info.length <= ctx.frame.length;
      prepare_info.sa <= {ctx.frame.stream, ctx.an};
    end
    if (move_to_issue) begin
      issue_info <= prepare_info;
    end
    if (move_to_finish) begin
      finish_info <= issue_info;
    end
  end

  // header registers
  logic [7:0] header_register [58];
  logic desc_read_request;
  logic sa_write_taken;
  logic desc_tag1_valid;
  logic [1:0] desc_tag1_word;
  logic desc_tag2_valid;
  logic [1:0] desc_tag2_word;

  always_ff @(posedge clk) begin
    if (frame_accept) begin
      header_register[14] <= {6'b001000, ctx.an};
      // short length: secure data is the 30 header bytes from byte 28 plus the payload, given only below 48
      header_register[15] <= (ctx.frame.length < 11'd18) ? {2'b00, 6'd30 + {1'b0, ctx.frame.length[4:0]}} : 8'h00;
      for (int i = 0; i < 4; i++) begin
        header_register[16 + i] <= ctx.pn[31 - 8*i -: 8];
        header_register[46 + i] <= ctx.frame.meta.capture_time[31 - 8*i -: 8];
      end
      for (int i = 0; i < 8; i++) begin
        header_register[20 + i] <= ctx.sci[63 - 8*i -: 8];
      end
      header_register[36] <= ctx.frame.sequence_number;
      header_register[50] <= ctx.frame.meta.line_number[15:8];
      header_register[51] <= ctx.frame.meta.line_number[7:0];
      header_register[52] <= ctx.frame.meta.fragment_index;
      header_register[53] <= {7'd0, ctx.frame.last_of_line};
      header_register[54] <= {5'd0, ctx.frame.length[10:8]};
      header_register[55] <= ctx.frame.length[7:0];
      header_register[56] <= {2'b00, ctx.frame.meta.data_type};
      header_register[57] <= ctx.frame.meta.frame_number[7:0];
    end
    if (timestamp_pending) begin
      {header_register[46], header_register[47], header_register[48], header_register[49]} <=
        {header_register[46], header_register[47], header_register[48], header_register[49]}
        + presentation_offset;
    end
    if (desc_tag2_valid) begin
      case (desc_tag2_word)
        2'd0: begin
          for (int i = 0; i < 6; i++) header_register[i] <= desc_read_data[8*i +: 8];
        end
        2'd1: begin
          for (int i = 0; i < 6; i++) header_register[6 + i] <= desc_read_data[8*i +: 8];
          header_register[30] <= desc_read_data[63:56];
          header_register[31] <= desc_read_data[55:48];
        end
        2'd2: begin
          for (int i = 0; i < 8; i++) header_register[38 + i] <= desc_read_data[63 - 8*i -: 8];
        end
        default: begin
          header_register[34] <= desc_read_data[7:0];
          presentation_offset <= desc_read_data[63:32];
        end
      endcase
    end
  end

  // fixed header bytes
  always_comb begin
    for (int i = 0; i < 58; i++) begin
      header_byte[i] = header_register[i];
    end
    header_byte[12] = 8'h88;
    header_byte[13] = 8'hE5;
    header_byte[28] = 8'h81;
    header_byte[29] = 8'h00;
    header_byte[32] = 8'h22;
    header_byte[33] = 8'hF0;
    header_byte[35] = 8'h81;
    header_byte[37] = 8'h00;
  end

  logic [63:0] header_word [8];
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      for (int b = 0; b < 8; b++) begin
        header_word[w][8*b +: 8] = (8*w + b < 58) ? header_byte[(8*w + b) % 58] : 8'h00;
      end
    end
  end

  // descriptor port

  assign sa_write_taken = sa_desc_write_enable && sa_desc_write_ready;
  assign desc_read_request = prepare_valid && !desc_read_index[2] && !sa_write_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      sa_desc_write_ready <= 1'b0;
      desc_enable <= 1'b0;
      desc_write_enable <= 1'b0;
      desc_address <= 7'd0;
      desc_write_data <= 64'd0;
      desc_tag1_valid <= 1'b0;
      desc_tag2_valid <= 1'b0;
      desc_read_index <= 3'd4;
      timestamp_pending <= 1'b0;
      prepare_ready <= 1'b0;
    end else begin
      sa_desc_write_ready <= 1'b1;
      desc_enable <= sa_write_taken || desc_read_request;
      desc_write_enable <= sa_write_taken;
      if (sa_write_taken) begin
        desc_address <= sa_desc_write_address;
        desc_write_data <= sa_desc_write_data;
      end else if (desc_read_request) begin
        desc_address <= {prepare_info.sa[5:2], 1'b0, desc_read_index[1:0]};
      end
      desc_tag1_valid <= desc_read_request;
      desc_tag1_word <= desc_read_index[1:0];
      desc_tag2_valid <= desc_tag1_valid;
      desc_tag2_word <= desc_tag1_word;

      if (frame_accept) begin
        desc_read_index <= 3'd0;
      end else if (desc_read_request) begin
        desc_read_index <= desc_read_index + 3'd1;
      end
      timestamp_pending <= desc_tag2_valid && desc_tag2_word == 2'd3;
      if (frame_accept || move_to_issue) begin
        prepare_ready <= 1'b0;
      end else if (timestamp_pending) begin
        prepare_ready <= 1'b1;
      end
    end
  end

  // token issue
  token_t token;
  token_t token_s1;
  token_t token_s2;
  token_t token_s3;
  token_t token_s4;
  logic [1:0] pair_s2;
  logic [1:0] pair_s3;

  logic [7:0] token_index;
  logic [7:0] issue_payload_end;
  logic [7:0] issue_block_words;
  logic [10:0] issue_remaining;
  logic [3:0] pace_wait;
  logic [1:0] blocks_outstanding;
  logic issue_header_written;
  logic [7:0] read_word;
  logic [10:0] frame_bytes;
  logic [13:0] length_bits;

  logic even_allowed;
  logic length_token;

  assign length_token = token_index == issue_block_words || token_index == issue_block_words + 8'd1;
  assign even_allowed = issue_valid && pace_wait == 4'd0 && blocks_outstanding < 2'(CREDITS)
                        && !(token_index == issue_block_words
                             && (finish_valid || !issue_header_written));
  assign issue_now = token_index[0] ? issue_valid : even_allowed;
  assign issue_last_token = issue_now && token_index == issue_block_words + 8'd1;
  assign move_to_finish = issue_last_token;
  assign move_to_issue = prepare_valid && prepare_ready && (!issue_valid || move_to_finish);
  assign block_transfer = ghash_block_valid && ghash_block_ready;

  always_comb begin
    token = '0;
    token.valid = issue_now;
    token.odd = token_index[0];
    token.first = token_index == 8'd0;
    token.word = token_index[2:0];
    token.bytes = (issue_remaining > 11'd8) ? 4'd8 : issue_remaining[3:0];
    read_word = token_index - 8'd7;
    if (length_token) begin
      token.kind = KIND_LENGTH;
      token.bytes = 4'd0;
    end else if (token_index < 8'd7) begin
      token.kind = KIND_HEADER;
    end else if (token_index == 8'd7) begin
      token.kind = KIND_FIRST_PAYLOAD;
      token.read = issue_payload_end != 8'd7;
    end else if (token_index < issue_payload_end) begin
      token.kind = KIND_PAYLOAD;
      token.read = 1'b1;
    end else if (issue_remaining != 11'd0) begin
      // read the last word again, which keeps the last buffer read in the final block
      token.kind = KIND_TAIL;
      token.read = 1'b1;
      read_word = token_index - 8'd8;
    end else begin
      token.kind = KIND_PAD;
    end
  end

  assign frame_bytes = prepare_info.length + 11'(HEADER_BYTES);

  always_ff @(posedge clk) begin
    if (reset) begin
      token_index <= 8'd0;
      pace_wait <= 4'd0;
      blocks_outstanding <= 2'd0;
      issue_header_written <= 1'b0;
      token_s1 <= '0;
      token_s2 <= '0;
      token_s3 <= '0;
      token_s4 <= '0;
      int_read_enable <= 1'b0;
      int_read_buffer <= 3'd0;
      int_read_address <= 8'd0;
    end else begin
      if (move_to_issue) begin
        token_index <= 8'd0;
      end else if (issue_now) begin
        token_index <= token_index + 8'd1;
      end
      if (issue_now && token_index[0]) begin
        pace_wait <= 4'(GAP);
      end else if (pace_wait != 4'd0) begin
        pace_wait <= pace_wait - 4'd1;
      end
      blocks_outstanding <= blocks_outstanding + 2'(issue_now && !token_index[0])
                            - 2'(block_transfer);

      if (move_to_issue) begin
        issue_header_written <= header_written;
      end else if (header_written) begin
        issue_header_written <= 1'b1;
      end

      token_s1 <= token;
      token_s2 <= token_s1;
      token_s3 <= token_s2;
      token_s4 <= token_s3;
      int_read_enable <= token.valid && token.read;
      if (token.valid && token.read) begin
        int_read_buffer <= issue_info.buffer;
        int_read_address <= read_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_s2 <= int_read_buffer[2:1];
    pair_s3 <= pair_s2;
    if (move_to_issue) begin
      issue_payload_end <= 8'd7 + 8'((prepare_info.length + 11'd7) >> 3);
      issue_block_words <= 8'(((frame_bytes + 11'd15) >> 4) << 1);
      issue_remaining <= frame_bytes;
    end else if (issue_now) begin
      issue_remaining <= issue_remaining - 11'(token.bytes);
    end
    if (issue_now && length_token && !token_index[0]) begin
      length_bits <= {issue_info.length + 11'(HEADER_BYTES), 3'b000};
    end
  end

  // integrity read select
  logic [63:0] selected;

  read_select u_select (
    .clk(clk),
    .enable(token_s3.valid && token_s3.read),
    .select(pair_s3),
    .read_data(int_read_data),
    .selected(selected)
  );

  // realign by two bytes
  logic [63:0] frame_word;
  logic [15:0] previous_upper;
  logic [63:0] half_word;
  logic half_first;

  always_comb begin
    case (token_s4.kind)
      KIND_HEADER: frame_word = header_word[token_s4.word];
      KIND_FIRST_PAYLOAD: frame_word = {selected[47:0], header_byte[57], header_byte[56]};
      KIND_PAYLOAD: frame_word = {selected[47:0], previous_upper};
      KIND_TAIL: frame_word = {48'd0, selected[63:48]};
      default: frame_word = 64'd0;
    endcase
    for (int b = 0; b < 8; b++) begin
      if (4'(b) >= token_s4.bytes) begin
        frame_word[8*b +: 8] = 8'h00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (token_s4.valid && token_s4.read) begin
      previous_upper <= selected[63:48];
    end
    if (token_s4.valid && !token_s4.odd) begin
      half_word <= frame_word;
      half_first <= token_s4.first;
    end
  end

  // block assembly
  block_t new_block;
  logic new_block_valid;

  assign new_block_valid = token_s4.valid && token_s4.odd;

  always_comb begin
    new_block.first = half_first;
    new_block.last = token_s4.kind == KIND_LENGTH;
    if (token_s4.kind == KIND_LENGTH) begin
      new_block.data = {50'd0, length_bits, 64'd0};
    end else begin
      for (int b = 0; b < 8; b++) begin
        new_block.data[127 - 8*b -: 8] = half_word[8*b +: 8];
        new_block.data[63 - 8*b -: 8] = frame_word[8*b +: 8];
      end
    end
  end

  // skid behind the block register
  block_t skid_entry [SKID];
  logic [1:0] skid_count;
  logic block_load;
  logic skid_push;
  logic skid_pop;

  assign block_load = !ghash_block_valid || block_transfer;
  assign skid_pop = block_load && skid_count != 2'd0;
  assign skid_push = new_block_valid && (!block_load || skid_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      ghash_block_valid <= 1'b0;
      ghash_block_first <= 1'b0;
      ghash_block_last <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      if (block_load) begin
        ghash_block_valid <= skid_count != 2'd0 || new_block_valid;
        ghash_block_first <= (skid_count != 2'd0) ? skid_entry[0].first
                                                   : new_block_valid && new_block.first;
        ghash_block_last <= (skid_count != 2'd0) ? skid_entry[0].last
                                                  : new_block_valid && new_block.last;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (block_load) begin
      ghash_block <= (skid_count != 2'd0) ? skid_entry[0].data : new_block.data;
    end
    for (int i = 0; i < SKID; i++) begin
      if (skid_push && i == int'(skid_count) - int'(skid_pop)) begin
        skid_entry[i] <= new_block;
      end else if (skid_pop && i < SKID - 1) begin
        skid_entry[i] <= skid_entry[i + 1];
      end
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(skid_push && int'(skid_count) - int'(skid_pop) >= SKID))
        else $error("block skid overflow");
    end
  end

  // header realign done
  always_ff @(posedge clk) begin
    if (reset || frame_accept) begin
      header_realigned <= 1'b0;
    end else if (token_s4.valid && token_s4.kind == KIND_FIRST_PAYLOAD) begin
      header_realigned <= 1'b1;
    end
  end

  // record writes
  logic write_free;
  logic icv_word8_pending;
  logic icv_word9_pending;
  logic icv_word9_loaded;
  logic [127:0] icv;
  logic header_write_request;
  logic header_owner_ready;
  logic [3:0] header_record;
  logic icv_written;

  assign write_free = !record_write_valid || record_write_ready;
  assign icv = ghash_hash ^ mask_entry[mask_read_pointer];
  assign header_owner_ready = prepare_valid ? prepare_ready : issue_valid;
  assign header_record = prepare_valid ? prepare_info.record : issue_info.record;
  assign header_write_request = header_busy && header_owner_ready && !header_written;
  assign header_written = header_write_index[3];
  assign icv_written = icv_word9_loaded && record_write_ready;

  function automatic logic [63:0] icv_lanes(input logic [63:0] tag_half);
    logic [63:0] lanes;
    for (int b = 0; b < 8; b++) begin
      lanes[8*b +: 8] = tag_half[63 - 8*b -: 8];
    end
    return lanes;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      record_write_valid <= 1'b0;
      record_write_address <= 8'd0;
      icv_word8_pending <= 1'b0;
      icv_word9_pending <= 1'b0;
      icv_word9_loaded <= 1'b0;
      header_write_index <= 4'd8;
    end else begin
      if (frame_accept) begin
        header_write_index <= 4'd0;
      end
      if (write_free) begin
        record_write_valid <= 1'b0;
        icv_word9_loaded <= 1'b0;
        if (ghash_hash_valid) begin
          record_write_valid <= 1'b1;
          record_write_address <= {finish_info.record, 4'd8};
          icv_word9_pending <= 1'b1;
        end else if (icv_word8_pending) begin
          record_write_valid <= 1'b1;
          record_write_address <= {finish_info.record, 4'd8};
          icv_word8_pending <= 1'b0;
          icv_word9_pending <= 1'b1;
        end else if (icv_word9_pending) begin
          record_write_valid <= 1'b1;
          record_write_address <= {finish_info.record, 4'd9};
          icv_word9_pending <= 1'b0;
          icv_word9_loaded <= 1'b1;
        end else if (header_write_request) begin
          record_write_valid <= 1'b1;
          record_write_address <= {header_record, 1'b0, header_write_index[2:0]};
          header_write_index <= header_write_index + 4'd1;
        end
      end else if (ghash_hash_valid) begin
        icv_word8_pending <= 1'b1;
      end
    end
  end

  // masks, replaced by the icv once the hash is in
  always_ff @(posedge clk) begin
    if (frame_accept) begin
      mask_entry[mask_write_pointer] <= ctx.mask;
    end
    if (ghash_hash_valid) begin
      mask_entry[mask_read_pointer] <= icv;
    end
  end

  always_ff @(posedge clk) begin
    if (write_free) begin
      if (ghash_hash_valid) begin
        record_write_data <= icv_lanes(icv[127:64]);
      end else if (icv_word8_pending) begin
        record_write_data <= icv_lanes(mask_entry[mask_read_pointer][127:64]);
      end else if (icv_word9_pending) begin
        record_write_data <= icv_lanes(mask_entry[mask_read_pointer][63:0]);
      end else if (header_write_request) begin
        record_write_data <= header_word[header_write_index[2:0]];
      end
    end
  end

  // record done
  always_ff @(posedge clk) begin
    if (reset) begin
      record_done_valid <= 1'b0;
    end else if (icv_written) begin
      record_done_valid <= 1'b1;
      record_done.buffer <= finish_info.buffer;
      record_done.record <= finish_info.record;
      record_done.length <= finish_info.length;
      record_done.stream <= finish_info.sa[5:2];
    end else if (record_done_ready) begin
      record_done_valid <= 1'b0;
    end
  end

  assign finish_release = record_done_valid && record_done_ready;

  // icv latency check
  logic [4:0] issue_age;
  logic issue_has_read;
  logic [4:0] finish_age;
  logic finish_has_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_has_read <= 1'b0;
      finish_has_read <= 1'b0;
      issue_age <= 5'd0;
      finish_age <= 5'd0;
    end else begin
      if (int_read_enable) begin
        issue_age <= 5'd1;
      end else if (issue_age != 5'd31) begin
        issue_age <= issue_age + 5'd1;
      end
      if (move_to_issue) begin
        issue_has_read <= 1'b0;
      end else if (token.valid && token.read) begin
        issue_has_read <= 1'b1;
      end
      if (move_to_finish) begin
        finish_has_read <= issue_has_read;
        finish_age <= issue_age + 5'd1;
      end else if (finish_age != 5'd31) begin
        finish_age <= finish_age + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (check_enable && icv_written && finish_has_read) begin
      assert (finish_age <= 5'(ICV_LIMIT))
        else $error("ICV of record %0d written %0d cycles after the last buffer read",
                    finish_info.record, finish_age);
    end
  end

endmodule
