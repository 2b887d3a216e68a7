module aes128_column (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic [127:0] key,
  input  logic [127:0] block,
  output logic ready,
  output logic done,
  output logic [127:0] result
);

  // round state: the old state rotates one column a cycle while the new
  // columns collect in next_columns, so shift rows is fixed wiring
  logic [127:0] state;
  logic [95:0] next_columns;
  logic [127:0] round_keys;
  logic [7:0] round_constant;
  logic [1:0] column;
  logic [3:0] round;
  logic busy;

  logic [31:0] shifted_column;
  logic [31:0] substituted;
  logic [31:0] mixed;
  logic [31:0] schedule_word;
  logic [31:0] rotated_word;
  logic [31:0] substituted_word;
  logic [7:0] schedule_constant;
  logic [31:0] key_word;
  logic [31:0] new_column;
  logic last_round;
  logic last_step;
  logic starting;

  assign starting = start && !busy;

  assign result = state;

  // shift rows
  assign shifted_column = {state[127:120], state[87:80], state[47:40], state[7:0]};

  // sub bytes
  for (genvar i = 0; i < 4; i++) begin : g_data_sbox
    aes_sbox u_sbox (
      .in_byte(shifted_column[8*i +: 8]),
      .out_byte(substituted[8*i +: 8])
    );
  end

  // mix column
  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  logic [7:0] byte0;
  logic [7:0] byte1;
  logic [7:0] byte2;
  logic [7:0] byte3;

  assign byte0 = substituted[31:24];
  assign byte1 = substituted[23:16];
  assign byte2 = substituted[15:8];
  assign byte3 = substituted[7:0];

  assign mixed[31:24] = xtime(byte0 ^ byte1) ^ byte1 ^ byte2 ^ byte3;
  assign mixed[23:16] = xtime(byte1 ^ byte2) ^ byte2 ^ byte3 ^ byte0;
  assign mixed[15:8] = xtime(byte2 ^ byte3) ^ byte3 ^ byte0 ^ byte1;
  assign mixed[7:0] = xtime(byte3 ^ byte0) ^ byte0 ^ byte1 ^ byte2;

  // key expansion, one word ahead of the data column and with its own four
  // s-boxes, so the column only adds a registered word. While idle the
  // s-boxes already work on the key input, which keeps start off this path.
  assign schedule_word = busy ? round_keys[31:0] : key[31:0];
  assign schedule_constant = busy ? round_constant : 8'h01;
  assign rotated_word = {schedule_word[23:0], schedule_word[31:24]};

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    aes_sbox u_sbox (
      .in_byte(rotated_word[8*i +: 8]),
      .out_byte(substituted_word[8*i +: 8])
    );
  end

  always_comb begin
    if (!busy || (column == 2'd3)) begin
      key_word = substituted_word ^ {schedule_constant, 24'd0};
    end else begin
      key_word = round_keys[31:0];
    end
  end

  // add round key
  assign last_round = (round == 4'd10);
  assign new_column = (last_round ? substituted : mixed) ^ round_keys[31:0];
  assign last_step = busy && last_round && (column == 2'd3);

  // datapath, loaded on start alone to keep the guard off the wide select
  always_ff @(posedge clk) begin
    if (start) begin
      state <= block ^ key;
      round_keys <= {key[95:0], key[127:96] ^ key_word};
      round_constant <= 8'h02;
      column <= 2'd0;
      round <= 4'd1;
    end else if (busy) begin
      column <= column + 2'd1;
      round_keys <= {round_keys[95:0], round_keys[127:96] ^ key_word};
      next_columns <= {next_columns[63:0], new_column};
      if (column == 2'd3) begin
        state <= {next_columns, new_column};
        round <= round + 4'd1;
        round_constant <= xtime(round_constant);
      end else begin
        state <= {state[95:0], state[127:96]};
      end
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      ready <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= last_step;
      if (starting) begin
        busy <= 1'b1;
        ready <= 1'b0;
      end else if (last_step) begin
        busy <= 1'b0;
        ready <= 1'b1;
      end else begin
        ready <= !busy;
      end
    end
  end

endmodule
