module ghash_digit #(
  parameter int GHASH_DIGIT = 32
) (
  input  logic clk,
  input  logic reset,
  input  logic key_valid,
  input  logic [127:0] key,
  input  logic block_valid,
  output logic block_ready,
  input  logic [127:0] block,
  input  logic block_first,
  input  logic block_last,
  output logic hash_valid,
  output logic [127:0] hash,
  output logic busy
);

  localparam int STEPS = 128 / GHASH_DIGIT;
  localparam int COUNT_BITS = (STEPS > 2) ? $clog2(STEPS) : 1;
  localparam int WIDE = 128 + GHASH_DIGIT;

  // vectors are in the gcm bit order: bit 127 is the coefficient of x^0
  logic [127:0] operand;
  logic [127:0] accumulator;
  logic [127:0] hash_key;
  logic [127:0] key_prefetch;

  logic active;
  logic first_step;
  logic last_block;
  logic [COUNT_BITS-1:0] count;

  logic final_step;
  logic accept;
  logic hold;
  logic [127:0] product;

  // digit multiply, most significant digit first:
  // product = accumulator * x^GHASH_DIGIT + digit * hash_key, reduced
  logic [WIDE-1:0] partial;

  for (genvar k = 0; k < WIDE; k++) begin : g_degree
    logic [GHASH_DIGIT:0] terms;

    if (k >= GHASH_DIGIT) begin : g_feedback
      assign terms[GHASH_DIGIT] = accumulator[127 - k + GHASH_DIGIT] && !first_step;
    end else begin : g_no_feedback
      assign terms[GHASH_DIGIT] = 1'b0;
    end

    for (genvar j = 0; j < GHASH_DIGIT; j++) begin : g_term
      localparam int KEY_DEGREE = k - GHASH_DIGIT + 1 + j;
      if ((KEY_DEGREE >= 0) && (KEY_DEGREE < 128)) begin : g_and
        assign terms[j] = operand[j] && hash_key[127 - KEY_DEGREE];
      end else begin : g_none
        assign terms[j] = 1'b0;
      end
    end

    assign partial[k] = ^terms;
  end

  // reduction by x^128 + x^7 + x^2 + x + 1, one fold since the digit is at most 64
  logic [GHASH_DIGIT-1:0] high;
  logic [GHASH_DIGIT+6:0] high_folded;
  logic [127:0] reduced;

  assign high = partial[WIDE-1:128];
  assign high_folded = {7'd0, high} ^ {6'd0, high, 1'd0} ^ {5'd0, high, 2'd0} ^ {high, 7'd0};
  assign reduced = partial[127:0] ^ {{(121 - GHASH_DIGIT){1'b0}}, high_folded};

  for (genvar k = 0; k < 128; k++) begin : g_order
    assign product[127 - k] = reduced[k];
  end

  // sequencing
  assign final_step = active && (count == COUNT_BITS'(STEPS - 1));
  assign accept = block_valid && block_ready;

  // a block's last step waits for the next block of its frame, so the
  // operand of the next block loads straight from the product
  assign hold = final_step && !last_block && !accept;

  logic active_next;
  logic [COUNT_BITS-1:0] count_next;

  always_comb begin
    active_next = active;
    count_next = count;
    if (accept) begin
      active_next = 1'b1;
      count_next = '0;
    end else if (final_step && last_block) begin
      active_next = 1'b0;
    end else if (active && !final_step) begin
      count_next = count + COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      count <= '0;
      first_step <= 1'b0;
      last_block <= 1'b0;
      block_ready <= 1'b0;
      hash_valid <= 1'b0;
    end else begin
      active <= active_next;
      count <= count_next;
      block_ready <= !active_next || (count_next == COUNT_BITS'(STEPS - 1));
      hash_valid <= final_step && last_block;
      if (accept) begin
        first_step <= 1'b1;
        last_block <= block_last;
      end else if (active && !hold) begin
        first_step <= 1'b0;
      end
    end
  end

  // clock request, also after reset until block_ready is up
  assign busy = reset
             || active
             || key_valid
             || block_valid
             || hash_valid
             || !block_ready;

  // datapath
  always_ff @(posedge clk) begin
    if (active && !hold) begin
      accumulator <= product;
    end

    if (accept) begin
      operand <= (block_first ? 128'd0 : product) ^ block;
    end else if (active && !final_step) begin
      operand <= operand >> GHASH_DIGIT;
    end

    if (key_valid) begin
      key_prefetch <= key;
    end

    if (accept && block_first) begin
      hash_key <= key_valid ? key : key_prefetch;
    end
  end

  // hash holds the result in the hash_valid cycle only. a first block taken in the last
  // step overwrites the accumulator one cycle later.
  assign hash = accumulator;

endmodule
