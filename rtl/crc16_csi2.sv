module crc16_csi2 (
  input  logic [15:0] crc_in,
  input  logic [63:0] data,
  input  logic [7:0] keep,
  output logic [15:0] crc_out
);

  // reflected x^16 + x^12 + x^5 + 1, data bit 0 first
  localparam logic [15:0] POLYNOMIAL = 16'h8408;

  // dependence of each state bit on {data, crc_in} after 64 serial steps
  function automatic logic [15:0][79:0] build_matrix();
    logic [15:0][79:0] state;
    logic [79:0] feedback;
    for (int i = 0; i < 16; i++) begin
      state[i] = 80'd1 << i;
    end
    for (int j = 0; j < 64; j++) begin
      feedback = state[0] ^ (80'd1 << (16 + j));
      for (int i = 0; i < 15; i++) begin
        state[i] = state[i + 1];
      end
      state[15] = 80'd0;
      for (int i = 0; i < 16; i++) begin
        if (POLYNOMIAL[i]) begin
          state[i] = state[i] ^ feedback;
        end
      end
    end
    return state;
  endfunction

  localparam logic [15:0][79:0] MATRIX = build_matrix();

  // lanes without keep enter as zero bytes
  logic [63:0] masked_data;
  logic [79:0] terms;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      masked_data[8 * k +: 8] = data[8 * k +: 8] & {8{keep[k]}};
    end
  end

  assign terms = {masked_data, crc_in};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      crc_out[i] = ^(MATRIX[i] & terms);
    end
  end

endmodule
