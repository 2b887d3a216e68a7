module read_select (
  input  logic clk,
  input  logic enable,
  input  logic [1:0] select,
  input  logic [3:0][63:0] read_data,
  output logic [63:0] selected
);

  always_ff @(posedge clk) begin
    if (enable) begin
      selected <= read_data[select];
    end
  end

endmodule
