module csi2_ingress
  import camera_bridge_pkg::*;
(
  input  logic clk,
  input  logic free_clk,
  input  logic early_reset,
  input  logic reset,
  input  logic check_enable,
  input  logic port_enable,
  input  logic core_ready,
  input  logic [63:0] ptp_time,
  input  logic [10:0] payload_size [4],

  input  logic [63:0] csi_data,
  input  logic [7:0] csi_keep,
  input  logic csi_last,
  input  logic csi_valid,
  output logic csi_ready,

  output logic write_enable,
  output logic write_select,
  output logic [7:0] write_address,
  output logic [63:0] write_data,

  input  logic [1:0] buffer_free,
  output logic open_valid,
  output logic open_select,
  output fragment_meta_t open_meta,
  output logic close_valid,
  output logic close_select,
  output logic [10:0] close_length,
  output logic close_last,
  output logic close_error,

  output logic crc_error_toggle,
  output logic busy
);

  localparam int SKID_WIDTH = 64 + 1 + 8 + 64;
  localparam logic [7:0] MIN_WORDS = 8'(MIN_PAYLOAD / 8);
  localparam int SETTLE_CYCLES = 3;

  typedef enum logic [1:0] {
    CUT_IDLE,
    CUT_COMPARE,
    CUT_SELECT,
    CUT_UPDATE
  } cut_step_t;

  function automatic logic [7:0] lanes_through(input logic [2:0] last_lane);
    return 8'hFF >> (3'd7 - last_lane);
  endfunction

  // pin registers and configuration, on the free clock
  logic [63:0] time_register;
  logic core_ready_register;
  logic port_enabled;
  logic [1:0] free_register;
  logic [7:0] size_words [4];
  logic [7:0] size_limit_words [4];

  always_ff @(posedge free_clk) begin
    time_register <= ptp_time;
    for (int c = 0; c < 4; c++) begin
      size_words[c] <= payload_size[c][10:3];
      size_limit_words[c] <= size_words[c] + MIN_WORDS;
    end
  end

  always_ff @(posedge free_clk) begin
    if (reset) begin
      core_ready_register <= 1'b0;
      port_enabled <= 1'b0;
      free_register <= 2'b00;
    end else begin
      core_ready_register <= core_ready;
      port_enabled <= port_enable;
      free_register <= buffer_free;
    end
  end

  // input skid buffer, held in reset until the core is ready
  logic skid_reset;
  logic skid_valid;
  logic skid_ready;
  logic [SKID_WIDTH-1:0] skid_data;

  // the skid enters reset one edge ahead of the ingress, so its registered ready is already low at the edge
  // that clears the ingress and no word is taken there
  assign skid_reset = early_reset || reset || !core_ready_register;

  skid_buffer #(
    .WIDTH(SKID_WIDTH)
  ) u_skid (
    .clk(free_clk),
    .reset(skid_reset),
    .in_valid(csi_valid),
    .in_ready(csi_ready),
    .in_data({time_register, csi_last, csi_keep, csi_data}),
    .out_valid(skid_valid),
    .out_ready(skid_ready),
    .out_data(skid_data)
  );

  // word register with predecoded header fields
  logic word_valid;
  logic [63:0] word_data;
  logic [7:0] word_keep;
  logic word_last;
  logic [63:0] word_time;
  logic word_first;
  logic word_long;
  logic word_frame_start;
  logic word_frame_end;
  logic word_empty;
  logic word_empty_good;
  logic [1:0] word_channel;
  logic next_first;
  logic word_take;

  assign skid_ready = !word_valid || word_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      next_first <= 1'b0;
    end else if (skid_ready) begin
      word_valid <= skid_valid;
      if (skid_valid) begin
        next_first <= skid_data[72];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_ready && skid_valid) begin
      word_data <= skid_data[63:0];
      word_keep <= skid_data[71:64];
      word_last <= skid_data[72];
      word_time <= skid_data[136:73];
      word_first <= next_first;
      word_long <= skid_data[5] || skid_data[4];
      word_frame_start <= skid_data[5:0] == DT_FRAME_START;
      word_frame_end <= skid_data[5:0] == DT_FRAME_END;
      word_empty <= skid_data[23:8] == 16'd0;
      word_empty_good <= skid_data[72] && skid_data[71:64] == 8'h3F && skid_data[47:32] == 16'hFFFF;
      word_channel <= skid_data[7:6];
    end
  end

  // per channel frame state
  logic [3:0] in_frame;
  logic [15:0] frame_number [4];
  logic [63:0] capture_time [4];
  logic [15:0] line_number [4];

  // line and fragment state
  logic synced;
  logic line_active;
  logic flush_pending;
  logic first_stream_word;
  logic [31:0] carry;
  logic [13:0] stream_index;
  logic [13:0] input_index;
  logic [13:0] payload_last_index;
  logic [13:0] crc_last_index;
  logic [13:0] input_last_index;
  logic [7:0] payload_last_lanes;
  logic [3:0] payload_last_count;
  logic [7:0] crc_last_lanes;
  logic [7:0] input_last_lanes;
  logic payload_beyond;
  logic crc_beyond;
  logic [13:0] end_index;
  logic [7:0] end_keep;
  logic fragment_select;
  logic need_open;
  logic [7:0] fragment_address;
  logic [7:0] tail_address;
  logic [3:0] tail_count;
  logic [1:0] claimed;

  // fragment cutter
  cut_step_t cut_step;
  logic [15:0] remaining;
  logic [7:0] line_size_words;
  logic [7:0] line_limit_words;
  logic fits_rest;
  logic fits_full;
  logic [10:0] half_length;
  logic [10:0] cut_length;
  logic [7:0] cut_address;
  logic cut_last;
  logic cut_valid;

  // buffer choice and stall
  logic [1:0] usable;
  logic available;
  logic chosen;
  logic header_in_frame;
  logic header_needs_buffer;
  logic header_empty_error;
  logic word_needs_buffer;
  logic hold;
  logic [1:0] error_pending;

  // an opened buffer still reads as free for a few cycles, so it is held back until the manager shows it taken
  assign usable = free_register & ~claimed;
  assign available = usable[0] || usable[1];
  assign chosen = !usable[0];
  assign header_in_frame = word_first && port_enabled && word_long && in_frame[word_channel];
  assign header_needs_buffer = header_in_frame && !word_empty;
  // a long packet with WC = 0 opens no buffer and is checked here, good only as one word of six bytes ending in FF FF
  assign header_empty_error = header_in_frame && word_empty && !word_empty_good;
  assign word_needs_buffer = !word_first && line_active && need_open;
  // an empty packet's error waits while two events are pending, because the events leave at most one every two cycles
  assign hold = synced && (((header_needs_buffer || word_needs_buffer) && !available)
                        || (header_empty_error && error_pending[1]));
  assign word_take = word_valid && !hold;

  // stream word of the realigned line
  logic header_take;
  logic from_word;
  logic emit;
  logic [63:0] stream_word;
  logic at_payload_last;
  logic at_crc_last;
  logic [7:0] payload_lanes;
  logic [3:0] payload_count;
  logic [7:0] crc_lanes;
  logic [63:0] payload_mask;
  logic write_now;
  logic open_now;
  logic cut_now;
  logic accept_line;

  assign header_take = word_take && synced && word_first;
  assign accept_line = header_take && header_needs_buffer;
  assign from_word = word_take && synced && !word_first && line_active;
  // the cycle after a line's last word flushes the held upper half
  assign emit = from_word || flush_pending;
  assign stream_word = flush_pending ? {32'd0, carry} : {word_data[31:0], carry};
  assign at_payload_last = stream_index == payload_last_index;
  assign at_crc_last = stream_index == crc_last_index;
  assign payload_lanes = payload_beyond ? 8'h00 : (at_payload_last ? payload_last_lanes : 8'hFF);
  assign payload_count = payload_beyond ? 4'd0 : (at_payload_last ? payload_last_count : 4'd8);
  assign crc_lanes = crc_beyond ? 8'h00 : (at_crc_last ? crc_last_lanes : 8'hFF);
  assign write_now = emit && !payload_beyond && !(flush_pending && need_open);
  assign open_now = write_now && need_open;
  // no cut on a packet's last word, so a line that ends early still has an open fragment to close
  assign cut_now = from_word && write_now && !need_open && !word_last && cut_valid && !cut_last && fragment_address == cut_address;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      payload_mask[8 * k +: 8] = {8{payload_lanes[k]}};
    end
  end

  // header arithmetic
  logic [15:0] word_count_field;
  logic [15:0] count_minus_one;
  logic [16:0] count_plus_one;
  logic [16:0] count_plus_five;

  assign word_count_field = word_data[23:8];
  assign count_minus_one = word_count_field - 16'd1;
  assign count_plus_one = {1'b0, word_count_field} + 17'd1;
  assign count_plus_five = {1'b0, word_count_field} + 17'd5;

  // crc and line end pipeline
  logic crc_valid;
  logic crc_first;
  logic [63:0] crc_data;
  logic [7:0] crc_keep;
  logic [15:0] crc_state;
  logic [15:0] crc_next;
  logic line_end;
  logic end_closes;
  logic end_select;
  logic [7:0] end_tail_address;
  logic [3:0] end_tail_count;
  logic end_length_ok;
  logic check_valid;
  logic check_closes;
  logic check_select;
  logic [7:0] check_tail_address;
  logic [3:0] check_tail_count;
  logic check_length_ok;
  logic check_error;
  logic empty_error;
  logic cut_close;
  logic error_recent;
  logic error_emit;

  crc16_csi2 u_crc (
    .crc_in(crc_first ? 16'hFFFF : crc_state),
    .data(crc_data),
    .keep(crc_keep),
    .crc_out(crc_next)
  );

  // the received crc bytes run through the crc as well, so a good line leaves zero
  assign check_error = (crc_state != 16'd0) || !check_length_ok;
  assign empty_error = header_take && header_empty_error;
  assign error_emit = (error_pending != 2'd0) && !error_recent;

  // parse, realign, cut
  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      line_active <= 1'b0;
      flush_pending <= 1'b0;
      in_frame <= 4'b0000;
      need_open <= 1'b0;
      claimed <= 2'b00;
      write_enable <= 1'b0;
      open_valid <= 1'b0;
      cut_close <= 1'b0;
      crc_valid <= 1'b0;
      line_end <= 1'b0;
      cut_step <= CUT_IDLE;
      cut_valid <= 1'b0;
    end else begin
      write_enable <= write_now;
      open_valid <= accept_line || open_now;
      cut_close <= cut_now;
      crc_valid <= emit;
      line_end <= flush_pending;
      flush_pending <= 1'b0;

      for (int b = 0; b < 2; b++) begin
        if (!free_register[b]) begin
          claimed[b] <= 1'b0;
        end
      end

      if (!port_enabled) begin
        in_frame <= 4'b0000;
      end

      // stream word
      if (emit) begin
        stream_index <= stream_index + 14'd1;
        first_stream_word <= 1'b0;
        if (at_payload_last) begin
          payload_beyond <= 1'b1;
        end
        if (at_crc_last) begin
          crc_beyond <= 1'b1;
        end
      end
      if (from_word) begin
        carry <= word_data[63:32];
        input_index <= input_index + 14'd1;
      end
      if (write_now) begin
        fragment_address <= fragment_address + 8'd1;
        tail_address <= fragment_address;
        tail_count <= payload_count;
      end
      if (open_now) begin
        fragment_select <= chosen;
        claimed[chosen] <= 1'b1;
        need_open <= 1'b0;
      end
      if (cut_now) begin
        fragment_address <= 8'd0;
        need_open <= 1'b1;
        cut_valid <= 1'b0;
        cut_step <= CUT_COMPARE;
      end

      // packet end
      if (word_take && synced && word_last) begin
        line_active <= 1'b0;
        flush_pending <= line_active || accept_line;
        end_index <= word_first ? 14'd0 : input_index;
        end_keep <= word_keep;
      end

      // synchronisation and headers
      if (!port_enabled && !line_active) begin
        synced <= 1'b0;
      end
      if (word_take && !synced) begin
        synced <= word_last && port_enabled;
      end else if (header_take) begin
        if (!port_enabled) begin
          synced <= 1'b0;
        end else if (!word_long) begin
          if (word_frame_start) begin
            in_frame[word_channel] <= 1'b1;
            frame_number[word_channel] <= word_count_field;
            capture_time[word_channel] <= word_time;
            line_number[word_channel] <= 16'd0;
          end
          if (word_frame_end) begin
            in_frame[word_channel] <= 1'b0;
          end
        end else if (in_frame[word_channel]) begin
          line_number[word_channel] <= line_number[word_channel] + 16'd1;
        end
      end

      // line start
      if (accept_line) begin
        line_active <= !word_last;
        first_stream_word <= 1'b1;
        carry <= word_data[63:32];
        stream_index <= 14'd0;
        input_index <= 14'd1;
        payload_last_index <= {1'b0, count_minus_one[15:3]};
        crc_last_index <= count_plus_one[16:3];
        input_last_index <= count_plus_five[16:3];
        payload_last_lanes <= lanes_through(count_minus_one[2:0]);
        payload_last_count <= {1'b0, count_minus_one[2:0]} + 4'd1;
        crc_last_lanes <= lanes_through(count_plus_one[2:0]);
        input_last_lanes <= lanes_through(count_plus_five[2:0]);
        payload_beyond <= 1'b0;
        crc_beyond <= 1'b0;
        fragment_select <= chosen;
        claimed[chosen] <= 1'b1;
        need_open <= 1'b0;
        fragment_address <= 8'd0;
        tail_address <= 8'd0;
        tail_count <= 4'd0;
        line_size_words <= size_words[word_channel];
        line_limit_words <= size_limit_words[word_channel];
        cut_valid <= 1'b0;
        cut_step <= CUT_COMPARE;
      end

      // cutter steps
      case (cut_step)
        CUT_COMPARE: begin
          if (!accept_line) begin
            cut_step <= CUT_SELECT;
          end
        end
        CUT_SELECT: begin
          if (!accept_line) begin
            cut_step <= CUT_UPDATE;
          end
        end
        CUT_UPDATE: begin
          if (!accept_line) begin
            cut_valid <= 1'b1;
            cut_step <= CUT_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // cutter datapath
  always_ff @(posedge clk) begin
    case (cut_step)
      CUT_COMPARE: begin
        fits_rest <= remaining <= {5'd0, line_size_words, 3'd0};
        fits_full <= remaining >= {5'd0, line_limit_words, 3'd0};
        half_length <= {1'b0, remaining[10:4] + 7'(remaining[3:0] != 4'd0), 3'd0};
      end
      CUT_SELECT: begin
        cut_last <= fits_rest;
        if (fits_rest) begin
          cut_length <= remaining[10:0];
        end else if (fits_full) begin
          cut_length <= {line_size_words, 3'd0};
        end else begin
          cut_length <= half_length;
        end
      end
      CUT_UPDATE: begin
        cut_address <= cut_length[10:3] - 8'd1;
        remaining <= remaining - {5'd0, cut_length};
      end
      default: begin
      end
    endcase
    if (accept_line) begin
      remaining <= word_count_field;
    end
  end

  // buffer write and crc words
  always_ff @(posedge clk) begin
    write_select <= open_now ? chosen : fragment_select;
    write_address <= fragment_address;
    write_data <= stream_word & payload_mask;
    crc_first <= first_stream_word;
    crc_data <= stream_word;
    crc_keep <= crc_lanes;
    end_closes <= !need_open;
    end_select <= fragment_select;
    end_tail_address <= write_now ? fragment_address : tail_address;
    end_tail_count <= write_now ? payload_count : tail_count;
    end_length_ok <= end_index == input_last_index && end_keep == input_last_lanes;
  end

  // fragment meta
  always_ff @(posedge clk) begin
    if (accept_line) begin
      open_select <= chosen;
      open_meta.vc <= word_channel;
      open_meta.data_type <= word_data[5:0];
      open_meta.capture_time <= capture_time[word_channel];
      open_meta.line_number <= line_number[word_channel];
      open_meta.fragment_index <= 8'd0;
      open_meta.frame_number <= frame_number[word_channel];
    end else if (open_now) begin
      open_select <= chosen;
      open_meta.fragment_index <= open_meta.fragment_index + 8'd1;
    end
  end

  // crc check
  always_ff @(posedge clk) begin
    if (crc_valid) begin
      crc_state <= crc_next;
    end
    check_closes <= end_closes;
    check_select <= end_select;
    check_tail_address <= end_tail_address;
    check_tail_count <= end_tail_count;
    check_length_ok <= end_length_ok;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= crc_valid && line_end;
    end
  end

  // fragment close: the line's last fragment waits for the crc check
  always_ff @(posedge clk) begin
    if (reset) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= (check_valid && check_closes) || cut_close;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      close_select <= check_select;
      close_length <= {check_tail_address, 3'd0} + {7'd0, check_tail_count};
      close_last <= 1'b1;
      close_error <= check_error;
    end else begin
      close_select <= write_select;
      close_length <= cut_length;
      close_last <= 1'b0;
      close_error <= 1'b0;
    end
  end

  // crc error events, at most one toggle every two cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      error_pending <= 2'd0;
      error_recent <= 1'b0;
      crc_error_toggle <= 1'b0;
    end else begin
      error_pending <= error_pending + 2'(check_valid && check_error) + 2'(empty_error) - 2'(error_emit);
      error_recent <= error_emit;
      if (error_emit) begin
        crc_error_toggle <= !crc_error_toggle;
      end
    end
  end

  // clock request
  // the registers that load every cycle settle within two cycles of the last change,
  // so the request is held a few cycles after the activity ends
  logic activity;
  logic [1:0] settle_count;

  assign activity = reset
                 || skid_valid
                 || word_valid
                 || flush_pending
                 || write_enable
                 || open_valid
                 || cut_close
                 || crc_valid
                 || line_end
                 || check_valid
                 || close_valid
                 || (cut_step != CUT_IDLE)
                 || (error_pending != 2'd0)
                 || error_recent
                 || (!port_enabled && (synced || (in_frame != 4'b0000)))
                 || ((claimed & ~free_register) != 2'b00);

  always_ff @(posedge clk) begin
    if (activity) begin
      settle_count <= 2'(SETTLE_CYCLES);
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign busy = activity || (settle_count != 2'd0);

  always @(posedge clk) begin
    if (check_enable) begin
      assert (!(check_valid && check_closes && cut_close))
        else $error("fragment cut and line end closed in one cycle");
      assert (3'(error_pending) + 3'(check_valid && check_error) + 3'(empty_error) - 3'(error_emit) <= 3'd3)
        else $error("crc error events lost");
    end
  end

endmodule
