module egress_scheduler (
  input  logic clk,
  input  logic reset,
  input  logic [3:0] offer_valid,
  input  logic [3:0] offer_priority,
  input  logic queue_has_room,
  output logic grant_valid,
  output logic [1:0] grant_port
);

  // last granted port of each class, index 1 high priority
  logic [1:0] last_port [2];
  logic [3:0] high_offers;
  logic [3:0] candidates;
  logic high_class;
  logic [1:0] pointer;
  logic [1:0] winner;
  logic found;

  assign high_offers = offer_valid & offer_priority;
  assign high_class = high_offers != 4'd0;
  assign candidates = high_class ? high_offers : offer_valid;
  assign pointer = last_port[high_class];

  // first candidate after the pointer
  always_comb begin
    found = 1'b0;
    winner = pointer;
    for (int step = 1; step <= 4; step++) begin
      if (!found && candidates[2'(pointer + 2'(step))]) begin
        found = 1'b1;
        winner = 2'(pointer + 2'(step));
      end
    end
  end

  // a grant reaches the offers and the queue count one cycle later, so a cycle is left free after it
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid <= 1'b0;
      grant_port <= 2'd0;
      last_port[0] <= 2'd3;
      last_port[1] <= 2'd3;
    end else begin
      grant_valid <= 1'b0;
      if (!grant_valid && queue_has_room && found) begin
        grant_valid <= 1'b1;
        grant_port <= winner;
        last_port[high_class] <= winner;
      end
    end
  end

endmodule
