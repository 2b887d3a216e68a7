module buffer_pair #(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic check_enable,
  input  logic scan_en,

  input  logic write_enable,
  input  logic write_select,
  input  logic [7:0] write_address,
  input  logic [63:0] write_data,

  input  logic int_read_enable,
  input  logic [2:0] int_read_buffer,
  input  logic [7:0] int_read_address,
  output logic [63:0] int_read_data,

  input  logic tx_read_enable,
  input  logic [2:0] tx_read_buffer,
  input  logic [7:0] tx_read_address,
  output logic [63:0] tx_read_data
);

  localparam logic [1:0] PAIR = 2'(PORT);

  // write register
  logic held_write;
  logic held_select;
  logic [7:0] held_address;
  logic [63:0] held_data;

  always_ff @(posedge clk) begin
    held_write <= write_enable;
    held_select <= write_select;
    held_address <= write_address;
    held_data <= write_data;
  end

  // requests per macro, index 0 even and 1 odd
  logic [1:0] write_hit;
  logic [1:0] int_hit;
  logic [1:0] tx_hit;
  logic [1:0] macro_enable;
  logic [7:0] macro_address [2];
  logic [63:0] macro_read_data [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      write_hit[m] = held_write && held_select == m[0];
      int_hit[m] = int_read_enable && int_read_buffer == {PAIR, m[0]};
      tx_hit[m] = tx_read_enable && tx_read_buffer == {PAIR, m[0]};
      macro_enable[m] = write_hit[m] || int_hit[m] || tx_hit[m];
      macro_address[m] = ({8{write_hit[m]}} & held_address) | ({8{int_hit[m]}} & int_read_address) | ({8{tx_hit[m]}} & tx_read_address);
    end
  end

  sram_256x64 u_buf_even (
    .clk(clk),
    .enable(macro_enable[0]),
    .write_enable(write_hit[0]),
    .address(macro_address[0]),
    .write_data(held_data),
    .read_data(macro_read_data[0]),
    .scan_en(scan_en)
  );

  sram_256x64 u_buf_odd (
    .clk(clk),
    .enable(macro_enable[1]),
    .write_enable(write_hit[1]),
    .address(macro_address[1]),
    .write_data(held_data),
    .read_data(macro_read_data[1]),
    .scan_en(scan_en)
  );

  // read registers, loaded only in the cycle after a read
  logic int_pending;
  logic int_odd;
  logic tx_pending;
  logic tx_odd;

  always_ff @(posedge clk) begin
    int_pending <= int_hit[0] || int_hit[1];
    int_odd <= int_hit[1];
    tx_pending <= tx_hit[0] || tx_hit[1];
    tx_odd <= tx_hit[1];
  end

  always_ff @(posedge clk) begin
    if (int_pending) begin
      int_read_data <= macro_read_data[int_odd];
    end
    if (tx_pending) begin
      tx_read_data <= macro_read_data[tx_odd];
    end
  end

  always @(posedge clk) begin
    if (check_enable) begin
      for (int m = 0; m < 2; m++) begin
        assert (((write_hit[m] && int_hit[m]) || (write_hit[m] && tx_hit[m]) || (int_hit[m] && tx_hit[m])) !== 1'b1)
          else $error("buffer %0d accessed by two requesters in one cycle", 2 * PORT + m);
      end
    end
  end

endmodule
