`timescale 1ns / 1ps

module egress_bench;
  import camera_bridge_pkg::*;

  localparam int RECORDS = 16;
  localparam int RECORD_WORDS = 10;

  int cycles = 40000;
  int seed = 1;

  logic free_clk = 1'b0;
  logic clk;
  logic reset = 1'b1;
  logic clear = 1'b0;

  logic record_write_valid = 1'b0;
  logic [7:0] record_write_address = '0;
  logic [63:0] record_write_data = '0;
  logic record_done_valid = 1'b0;
  record_t record_done = '0;
  logic [63:0] egress_buffer_read_data;
  logic [3:0][63:0] tx_read_data = '0;
  logic eg_ready = 1'b1;

  // ports of the base
  logic base_record_write_ready;
  logic base_record_done_ready;
  logic base_egress_buffer_enable;
  logic base_egress_buffer_write_enable;
  logic [7:0] base_egress_buffer_address;
  logic [63:0] base_egress_buffer_write_data;
  logic base_tx_read_enable;
  logic [2:0] base_tx_read_buffer;
  logic [7:0] base_tx_read_address;
  logic base_release_valid;
  logic [2:0] base_release_buffer;
  logic [15:0] base_frame_sent_toggle;
  logic [63:0] base_eg_data;
  logic [7:0] base_eg_keep;
  logic base_eg_last;
  logic base_eg_error;
  logic base_eg_valid;
  logic base_busy;

  // ports of the grade
  logic grade_record_write_ready;
  logic grade_record_done_ready;
  logic grade_egress_buffer_enable;
  logic grade_egress_buffer_write_enable;
  logic [7:0] grade_egress_buffer_address;
  logic [63:0] grade_egress_buffer_write_data;
  logic grade_tx_read_enable;
  logic [2:0] grade_tx_read_buffer;
  logic [7:0] grade_tx_read_address;
  logic grade_release_valid;
  logic [2:0] grade_release_buffer;
  logic [15:0] grade_frame_sent_toggle;
  logic [63:0] grade_eg_data;
  logic [7:0] grade_eg_keep;
  logic grade_eg_last;
  logic grade_eg_error;
  logic grade_eg_valid;
  logic grade_busy;

  always #0.4167 free_clk = !free_clk;

  // egress clock, requested by busy as in the top level
  clock_gate u_clock_gate (
    .clk(free_clk),
    .enable(base_busy),
    .test_enable(1'b0),
    .gated_clk(clk)
  );

  egress_port_base u_base (
    .clk(clk),
    .free_clk(free_clk),
    .reset(reset),
    .clear(clear),
    .check_enable(1'b1),
    .record_write_valid(record_write_valid),
    .record_write_ready(base_record_write_ready),
    .record_write_address(record_write_address),
    .record_write_data(record_write_data),
    .record_done_valid(record_done_valid),
    .record_done_ready(base_record_done_ready),
    .record_done(record_done),
    .egress_buffer_enable(base_egress_buffer_enable),
    .egress_buffer_write_enable(base_egress_buffer_write_enable),
    .egress_buffer_address(base_egress_buffer_address),
    .egress_buffer_write_data(base_egress_buffer_write_data),
    .egress_buffer_read_data(egress_buffer_read_data),
    .tx_read_enable(base_tx_read_enable),
    .tx_read_buffer(base_tx_read_buffer),
    .tx_read_address(base_tx_read_address),
    .tx_read_data(tx_read_data),
    .release_valid(base_release_valid),
    .release_buffer(base_release_buffer),
    .frame_sent_toggle(base_frame_sent_toggle),
    .eg_data(base_eg_data),
    .eg_keep(base_eg_keep),
    .eg_last(base_eg_last),
    .eg_error(base_eg_error),
    .eg_valid(base_eg_valid),
    .eg_ready(eg_ready),
    .busy(base_busy)
  );

  egress_port u_grade (
    .clk(clk),
    .free_clk(free_clk),
    .reset(reset),
    .clear(clear),
    .check_enable(1'b1),
    .record_write_valid(record_write_valid),
    .record_write_ready(grade_record_write_ready),
    .record_write_address(record_write_address),
    .record_write_data(record_write_data),
    .record_done_valid(record_done_valid),
    .record_done_ready(grade_record_done_ready),
    .record_done(record_done),
    .egress_buffer_enable(grade_egress_buffer_enable),
    .egress_buffer_write_enable(grade_egress_buffer_write_enable),
    .egress_buffer_address(grade_egress_buffer_address),
    .egress_buffer_write_data(grade_egress_buffer_write_data),
    .egress_buffer_read_data(egress_buffer_read_data),
    .tx_read_enable(grade_tx_read_enable),
    .tx_read_buffer(grade_tx_read_buffer),
    .tx_read_address(grade_tx_read_address),
    .tx_read_data(tx_read_data),
    .release_valid(grade_release_valid),
    .release_buffer(grade_release_buffer),
    .frame_sent_toggle(grade_frame_sent_toggle),
    .eg_data(grade_eg_data),
    .eg_keep(grade_eg_keep),
    .eg_last(grade_eg_last),
    .eg_error(grade_eg_error),
    .eg_valid(grade_eg_valid),
    .eg_ready(eg_ready),
    .busy(grade_busy)
  );

  // egress buffer, on the free clock as in the top level
  logic [63:0] egress_buffer [256];

  always_ff @(posedge free_clk) begin
    if (base_egress_buffer_enable) begin
      if (base_egress_buffer_write_enable) begin
        egress_buffer[base_egress_buffer_address] <= base_egress_buffer_write_data;
      end
      egress_buffer_read_data <= egress_buffer[base_egress_buffer_address];
    end
  end

  // record writer
  // records are written word by word and then queued. sixteen records in turn keep a write
  // away from every queued record
  int record_next = 0;
  int word_next = 0;

  function automatic logic [10:0] payload_length();
    case ($urandom_range(3))
      0: return 11'($urandom_range(1, 16));
      1: return 11'($urandom_range(17, 64));
      2: return 11'($urandom_range(65, 400));
      default: return 11'($urandom_range(401, 1500));
    endcase
  endfunction

  task automatic drive_records();
    if (record_done_valid && base_record_done_ready) begin
      record_done_valid = 1'b0;
      record_next = (record_next + 1) % RECORDS;
      word_next = 0;
    end
    if (record_write_valid && base_record_write_ready) begin
      word_next++;
    end
    record_write_valid = 1'b0;
    if (word_next < RECORD_WORDS && $urandom_range(99) < 80) begin
      record_write_valid = 1'b1;
      record_write_address = {4'(record_next), 4'(word_next)};
      record_write_data = {$urandom, $urandom};
    end
    if (word_next == RECORD_WORDS && !record_done_valid && $urandom_range(99) < 60) begin
      record_done_valid = 1'b1;
      record_done.buffer = 3'($urandom_range(7));
      record_done.record = 4'(record_next);
      record_done.length = payload_length();
      record_done.stream = 4'($urandom_range(15));
    end
  endtask

  // the MAC's ready, in phases
  int ready_percent = 100;
  int phase_left = 0;

  task automatic drive_ready();
    if (phase_left == 0) begin
      phase_left = $urandom_range(20, 600);
      case ($urandom_range(4))
        0: ready_percent = 100;
        1: ready_percent = 90;
        2: ready_percent = 50;
        3: ready_percent = 10;
        default: ready_percent = 0;
      endcase
    end
    phase_left--;
    eg_ready = $urandom_range(99) < ready_percent;
  endtask

  // core reset, now and then in the middle of traffic, and in about half of them the register-file
  // reset too. as in the top level, the clear then starts a few cycles into the core reset and ends
  // one cycle after it. most resets with both have the top level's length or more; in those the
  // register-file reset may join late, and eg_ready may stay low through them, stay high for ten
  // cycles and then low, or rise for two cycles after the clear starts, so that the error beat of
  // both resets is seen from an empty port. half of the other resets that start with a held beat keep
  // eg_ready low through them, so that the beat is held across the reset
  int resets = 0;
  int clears = 0;
  int reset_left = 8;
  int reset_gap = 3000;
  int reset_age = 0;
  bit both_resets = 1'b0;
  int reset_wait = 0;
  bit last_wanted = 1'b0;
  int clear_start = 2;
  int ready_plan = 0;

  // half of the resets wait a while for a beat that the MAC holds, half of those for a last beat,
  // so that held beats and frame counts across a reset are compared
  task automatic drive_reset();
    if (reset_left > 0) begin
      reset_left--;
    end else if (reset_gap > 0) begin
      reset_gap--;
    end else if (reset_wait > 0 && !(base_eg_valid && !eg_ready && (base_eg_last || !last_wanted))) begin
      reset_wait--;
    end else begin
      reset_wait = $urandom_range(1) == 1 ? 2000 : 0;
      last_wanted = $urandom_range(1) == 1;
      both_resets = $urandom_range(1) == 1;
      reset_left = $urandom_range(2) != 0 && both_resets ? $urandom_range(16, 24) : $urandom_range(1, 8);
      clear_start = reset_left >= 16 && $urandom_range(1) == 1 ? $urandom_range(3, 10) : 2;
      ready_plan = reset_left >= 16 ? $urandom_range(3) : base_eg_valid && !eg_ready && $urandom_range(1) == 1 ? 2 : 0;
      reset_gap = $urandom_range(200, 4000);
      reset_age = 0;
      clears += int'(both_resets && reset_left >= 3);
      resets++;
    end
    clear = reset && both_resets && reset_age >= clear_start;
    reset_age += int'(reset);
    reset = reset_left > 0;
    if (reset && ready_plan == 1) eg_ready = reset_age < 10;
    if (reset && ready_plan == 2) eg_ready = 1'b0;
    if (reset && ready_plan == 3) eg_ready = reset_age == clear_start + 2 || reset_age == clear_start + 3;
  endtask

  // comparison
  logic [183:0] base_ports;
  logic [183:0] grade_ports;

  assign base_ports = {base_record_write_ready, base_record_done_ready, base_egress_buffer_enable, base_egress_buffer_write_enable,
                       base_egress_buffer_address, base_egress_buffer_write_data, base_tx_read_enable, base_tx_read_buffer,
                       base_tx_read_address, base_release_valid, base_release_buffer, base_frame_sent_toggle,
                       base_eg_data, base_eg_keep, base_eg_last, base_eg_error,
                       base_eg_valid, base_busy};
  assign grade_ports = {grade_record_write_ready, grade_record_done_ready, grade_egress_buffer_enable, grade_egress_buffer_write_enable,
                        grade_egress_buffer_address, grade_egress_buffer_write_data, grade_tx_read_enable, grade_tx_read_buffer,
                        grade_tx_read_address, grade_release_valid, grade_release_buffer, grade_frame_sent_toggle,
                        grade_eg_data, grade_eg_keep, grade_eg_last, grade_eg_error,
                        grade_eg_valid, grade_busy};

  int mismatches = 0;
  int beats = 0;
  int frames = 0;
  int cut_frames = 0;
  int held_cycles = 0;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge free_clk);
      if (base_ports !== grade_ports) begin
        mismatches++;
        if (mismatches <= 5) begin
          $error("cycle %0d: ports differ, base %h grade %h", cycle, base_ports, grade_ports);
        end
      end

      if (base_eg_valid && eg_ready) begin
        beats++;
        frames += int'(base_eg_last && !base_eg_error);
        cut_frames += int'(base_eg_error);
      end
      held_cycles += int'(base_eg_valid && !eg_ready);

      tx_read_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      drive_records();
      drive_ready();
      drive_reset();
    end

    $display("%0d cycles: %0d beats, %0d frames, %0d cut by reset, %0d cycles held, %0d resets, %0d with both",
             cycles, beats, frames, cut_frames, held_cycles, resets, clears);
    if (mismatches != 0) begin
      $error("ports differ in %0d cycles", mismatches);
    end else if (frames < 20 || cut_frames == 0 || held_cycles < 1000 || resets == 0 || clears == 0) begin
      $error("too little traffic to compare");
    end else begin
      $display("egress bench passed");
    end
    $finish;
  end

endmodule
