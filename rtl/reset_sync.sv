module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic early_reset,
  output logic reset
);

  logic [2:0] stages;

  always_ff @(posedge clk) begin
    stages <= {stages[1:0], !reset_n};
  end

  assign early_reset = stages[1];
  assign reset = stages[2];

endmodule
