module reassembly_manager
  import camera_bridge_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic check_enable,
  input  logic [15:0] stream_priority,

  output logic [1:0] buffer_free [4],
  input  logic open_valid [4],
  input  logic open_select [4],
  input  fragment_meta_t open_meta [4],
  input  logic close_valid [4],
  input  logic close_select [4],
  input  logic [10:0] close_length [4],
  input  logic close_last [4],
  input  logic close_error [4],

  output logic [3:0] offer_valid,
  output logic [3:0] offer_priority,
  input  logic grant_valid,
  input  logic [1:0] grant_port,
  output logic queue_has_room,

  output logic frame_valid,
  input  logic frame_ready,
  output frame_t frame,

  input  logic release_valid,
  input  logic [2:0] release_buffer,
  input  logic drop_release_valid,
  input  logic [2:0] drop_release_buffer,

  output logic [15:0] crc_drop_toggle
);

  typedef enum logic [1:0] {
    FREE,
    FILLING,
    CLOSED,
    QUEUED
  } buffer_state_t;

  // buffer records
  buffer_state_t state [BUFFERS];
  buffer_state_t next_state [BUFFERS];
  fragment_meta_t buffer_meta [BUFFERS];
  logic [10:0] buffer_length [BUFFERS];
  logic buffer_last [BUFFERS];
  logic [7:0] buffer_sequence [BUFFERS];

  // per port age order and offers
  logic oldest [PORTS];
  logic next_oldest [PORTS];
  logic offer_select [PORTS];

  // per stream sequence numbers
  logic [7:0] sequence_number [STREAMS];

  // events of this cycle
  logic [BUFFERS-1:0] open_hit;
  logic [BUFFERS-1:0] close_hit;
  logic [BUFFERS-1:0] grant_hit;
  logic [BUFFERS-1:0] release_hit;
  logic [2:0] granted_buffer;
  logic [3:0] close_stream [PORTS];
  logic [STREAMS-1:0] drop_event;

  assign granted_buffer = {grant_port, offer_select[grant_port]};

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      open_hit[b] = open_valid[b / 2] && open_select[b / 2] == b[0];
      close_hit[b] = close_valid[b / 2] && close_select[b / 2] == b[0];
      grant_hit[b] = grant_valid && granted_buffer == 3'(b);
      release_hit[b] = (release_valid && release_buffer == 3'(b)) || (drop_release_valid && drop_release_buffer == 3'(b));
    end
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      next_state[b] = state[b];
      if (open_hit[b]) begin
        next_state[b] = FILLING;
      end
      if (close_hit[b]) begin
        next_state[b] = close_error[b / 2] ? FREE : CLOSED;
      end
      if (grant_hit[b]) begin
        next_state[b] = QUEUED;
      end
      if (release_hit[b]) begin
        next_state[b] = FREE;
      end
    end
  end

  // a port offers its older closed buffer, so a stream's fragments leave in order
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      next_oldest[p] = oldest[p];
      for (int s = 0; s < 2; s++) begin
        if (close_hit[2 * p + s] && !close_error[p] && state[2 * p + 1 - s] != CLOSED) begin
          next_oldest[p] = s[0];
        end
      end
    end
  end

  logic next_offer_valid [PORTS];
  logic next_offer_select [PORTS];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      next_offer_valid[p] = next_state[2 * p] == CLOSED || next_state[2 * p + 1] == CLOSED;
      if (next_state[2 * p] == CLOSED && next_state[2 * p + 1] == CLOSED) begin
        next_offer_select[p] = next_oldest[p];
      end else begin
        next_offer_select[p] = next_state[2 * p + 1] == CLOSED;
      end
    end
  end

  always_comb begin
    drop_event = '0;
    for (int p = 0; p < PORTS; p++) begin
      close_stream[p] = {2'(p), buffer_meta[2 * p + int'(close_select[p])].vc};
      if (close_valid[p] && close_error[p]) begin
        drop_event[close_stream[p]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < BUFFERS; b++) begin
        state[b] <= FREE;
      end
      for (int p = 0; p < PORTS; p++) begin
        oldest[p] <= 1'b0;
        offer_select[p] <= 1'b0;
        buffer_free[p] <= 2'b11;
      end
      for (int s = 0; s < STREAMS; s++) begin
        sequence_number[s] <= 8'd0;
      end
      offer_valid <= 4'd0;
      offer_priority <= 4'd0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        state[b] <= next_state[b];
      end
      for (int p = 0; p < PORTS; p++) begin
        oldest[p] <= next_oldest[p];
        offer_select[p] <= next_offer_select[p];
        offer_valid[p] <= next_offer_valid[p];
        offer_priority[p] <= stream_priority[{2'(p), buffer_meta[2 * p + int'(next_offer_select[p])].vc}];
        buffer_free[p] <= {next_state[2 * p + 1] == FREE, next_state[2 * p] == FREE};
        if (close_valid[p]) begin
          sequence_number[close_stream[p]] <= sequence_number[close_stream[p]] + 8'd1;
        end
      end
    end
  end

  // buffer contents, written at open and close
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (open_hit[b]) begin
        buffer_meta[b] <= open_meta[b / 2];
      end
      if (close_hit[b]) begin
        buffer_length[b] <= close_length[b / 2];
        buffer_last[b] <= close_last[b / 2];
        buffer_sequence[b] <= sequence_number[close_stream[b / 2]];
      end
    end
  end

  // frame queue: output register and one spare entry
  frame_t granted_frame;
  frame_t spare;
  logic spare_valid;
  logic push;
  logic pop;

  always_comb begin
    granted_frame.buffer = granted_buffer;
    granted_frame.stream = {grant_port, buffer_meta[granted_buffer].vc};
    granted_frame.length = buffer_length[granted_buffer];
    granted_frame.last_of_line = buffer_last[granted_buffer];
    granted_frame.sequence_number = buffer_sequence[granted_buffer];
    granted_frame.meta = buffer_meta[granted_buffer];
  end

  assign push = grant_valid;
  assign pop = frame_valid && frame_ready;

  logic next_frame_valid;
  logic next_spare_valid;

  always_comb begin
    next_frame_valid = frame_valid;
    next_spare_valid = spare_valid;
    if (pop) begin
      next_frame_valid = spare_valid || push;
      next_spare_valid = spare_valid && push;
    end else if (push) begin
      next_frame_valid = 1'b1;
      next_spare_valid = frame_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
      spare_valid <= 1'b0;
      queue_has_room <= 1'b0;
    end else begin
      frame_valid <= next_frame_valid;
      spare_valid <= next_spare_valid;
      queue_has_room <= !(next_frame_valid && next_spare_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      frame <= spare_valid ? spare : granted_frame;
      spare <= granted_frame;
    end else if (push) begin
      if (frame_valid) begin
        spare <= granted_frame;
      end else begin
        frame <= granted_frame;
      end
    end
  end

  // crc drops, at most one toggle every two cycles per stream
  logic [1:0] drop_pending [STREAMS];
  logic [STREAMS-1:0] drop_recent;
  logic [STREAMS-1:0] drop_emit;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      drop_emit[s] = drop_pending[s] != 2'd0 && !drop_recent[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < STREAMS; s++) begin
        drop_pending[s] <= 2'd0;
      end
      drop_recent <= '0;
      crc_drop_toggle <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        drop_pending[s] <= drop_pending[s] + 2'(drop_event[s]) - 2'(drop_emit[s]);
      end
      drop_recent <= drop_emit;
      crc_drop_toggle <= crc_drop_toggle ^ drop_emit;
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      for (int b = 0; b < BUFFERS; b++) begin
        assert (!open_hit[b] || state[b] == FREE)
          else $error("buffer %0d opened while not free", b);
        assert (!close_hit[b] || state[b] == FILLING)
          else $error("buffer %0d closed while not filling", b);
        assert (!release_hit[b] || state[b] == QUEUED)
          else $error("buffer %0d released while not queued", b);
      end
      assert (!grant_valid || (offer_valid[grant_port] && queue_has_room))
        else $error("grant without an offer or room");
      for (int t = 0; t < STREAMS; t++) begin
        assert (!(drop_pending[t] == 2'd3 && drop_event[t] && !drop_emit[t]))
          else $error("drop events of stream %0d lost", t);
      end
    end
  end

endmodule
