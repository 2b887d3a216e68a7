module `WRAPPER (
  input clock_enable,
  input reset,
  input clear,
  input record_write_valid,
  output record_write_ready,
  input [7:0] record_write_address,
  input [63:0] record_write_data,
  input record_done_valid,
  output record_done_ready,
  input [21:0] record_done,
  output egress_buffer_enable,
  output egress_buffer_write_enable,
  output [7:0] egress_buffer_address,
  output [63:0] egress_buffer_write_data,
  input [63:0] egress_buffer_read_data,
  output tx_read_enable,
  output [2:0] tx_read_buffer,
  output [7:0] tx_read_address,
  input [255:0] tx_read_data,
  output release_valid,
  output [2:0] release_buffer,
  output [15:0] frame_sent_toggle,
  output [63:0] eg_data,
  output [7:0] eg_keep,
  output eg_last,
  output eg_error,
  output eg_valid,
  input eg_ready,
  output busy
);

  // the free clock rises every second step, and the gate opens and closes as clock_enable says
  reg free_clk;
  always @($global_clock) free_clk <= !free_clk;

  wire clk;
  wire check_enable = 1'b0;

  clock_gate u_gate (
    .clk(free_clk),
    .enable(clock_enable),
    .test_enable(1'b0),
    .gated_clk(clk)
  );

  `PORT u_port (.*);

endmodule
