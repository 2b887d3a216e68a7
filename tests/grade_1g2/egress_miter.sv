module egress_miter
  import camera_bridge_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic clear,
  input  logic record_write_valid,
  input  logic [7:0] record_write_address,
  input  logic [63:0] record_write_data,
  input  logic record_done_valid,
  input  record_t record_done,
  input  logic [63:0] egress_buffer_read_data,
  input  logic [3:0][63:0] tx_read_data,
  input  logic eg_ready,
  output logic differ
);

  localparam int PORT_BITS = 1 + 1 + 1 + 1 + 8 + 64 + 1 + 3 + 8 + 1 + 3 + 16 + 64 + 8 + 1 + 1 + 1 + 1;

  logic [PORT_BITS-1:0] base_ports;
  logic [PORT_BITS-1:0] grade_ports;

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

  egress_port_base u_base (
    .clk(clk),
    .free_clk(clk),
    .reset(reset),
    .clear(clear),
    .check_enable(1'b0),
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
    .free_clk(clk),
    .reset(reset),
    .clear(clear),
    .check_enable(1'b0),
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

  // every output, compared in every cycle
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
  assign differ = base_ports != grade_ports;

endmodule
