module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic reset,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  // two entries, so the registered in_ready can lag one cycle behind out_ready
  logic [WIDTH-1:0] entry_data [2];
  logic [1:0] count;
  logic read_pointer;
  logic write_pointer;

  logic push;
  logic pop;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign out_valid = (count != 2'd0);
  assign out_data = entry_data[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      in_ready <= (count + {1'b0, push} - {1'b0, pop}) != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= in_data;
    end
  end

endmodule
