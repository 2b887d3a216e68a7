`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // functional outputs are left open
  camera_bridge dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .csi0_data(64'd0),
    .csi0_keep(8'd0),
    .csi0_last(1'b0),
    .csi0_valid(1'b0),
    .csi0_ready(),
    .csi1_data(64'd0),
    .csi1_keep(8'd0),
    .csi1_last(1'b0),
    .csi1_valid(1'b0),
    .csi1_ready(),
    .csi2_data(64'd0),
    .csi2_keep(8'd0),
    .csi2_last(1'b0),
    .csi2_valid(1'b0),
    .csi2_ready(),
    .csi3_data(64'd0),
    .csi3_keep(8'd0),
    .csi3_last(1'b0),
    .csi3_valid(1'b0),
    .csi3_ready(),
    .eg_data(),
    .eg_keep(),
    .eg_last(),
    .eg_error(),
    .eg_valid(),
    .eg_ready(1'b0),
    .ptp_time(64'd0),
    .s_axil_awaddr(16'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_araddr(16'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .irq(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clock of 100 MHz on both clock ports, in phase
  always #5 clk = !clk;
  always #5 axi_clk = !axi_clk;

  // every scan flop's output, by chain and position
  `include "scan_taps.svh"

  // chain list
  int length [CHAINS];
  bit chain_parity [CHAINS];
  bit flop_parity [CHAINS][TAP_LENGTH];
  string flop_name [CHAINS][TAP_LENGTH];
  string clock_name [CHAINS];

  task automatic read_chains(input string path);
    int file;
    string line;
    string kind;
    string name;
    int chain;
    int position;
    int count;
    int inversions;
    int flops = 0;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    foreach (length[index]) begin
      length[index] = -1;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", kind) != 1) begin
        continue;
      end
      if (kind == "chain") begin
        if ($sscanf(line, "chain %d %s %d %d", chain, name, count, inversions) != 4 || chain < 0 || chain >= CHAINS) begin
          $fatal(1, "bad line in %s: %s", path, line);
        end
        if (count < 1 || count > TAP_LENGTH) begin
          $fatal(1, "chain %0d has %0d flops, the taps allow 1 to %0d", chain, count, TAP_LENGTH);
        end
        length[chain] = count;
        chain_parity[chain] = inversions[0];
        clock_name[chain] = name;
      end else if (kind == "flop") begin
        if ($sscanf(line, "flop %d %d %d %s", chain, position, inversions, name) != 4 || chain < 0 || chain >= CHAINS
            || length[chain] < 0 || position < 0 || position >= length[chain]) begin
          $fatal(1, "bad line in %s: %s", path, line);
        end
        flop_parity[chain][position] = inversions[0];
        flop_name[chain][position] = name;
        flops++;
      end else begin
        $fatal(1, "bad line in %s: %s", path, line);
      end
    end
    $fclose(file);

    foreach (length[index]) begin
      if (length[index] < 0) begin
        $fatal(1, "chain %0d is missing from %s", index, path);
      end
      flops -= length[index];
    end
    if (flops != 0) begin
      $fatal(1, "%s lists %0d flops more than its chain lengths", path, flops);
    end
  endtask

  // shift data
  // Each chain gets its own pseudo-random stream, so that a short between chains or two flops out of order
  // are found as well as a break.
  int longest;
  int cycles;
  bit stream [CHAINS][];

  task automatic make_streams();
    logic [31:0] state;

    longest = 0;
    foreach (length[index]) begin
      longest = (length[index] > longest) ? length[index] : longest;
    end
    cycles = 2 * longest;
    foreach (stream[chain]) begin
      stream[chain] = new[cycles];
      state = 32'h1 + 32'h9E37_79B9 * (chain + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  endtask

  // checks
  int report_limit = 10;
  longint output_checks = 0;
  longint output_errors = 0;
  longint tap_checks = 0;
  longint tap_errors = 0;

  function automatic void check_outputs(int cycle);
    bit expected;

    foreach (length[chain]) begin
      if (cycle < length[chain] - 1) begin
        continue;
      end
      expected = stream[chain][cycle - length[chain] + 1] ^ chain_parity[chain];
      output_checks++;
      if (scan_out[chain] !== expected) begin
        output_errors++;
        if (output_errors <= report_limit) begin
          $error("scan_out[%0d] is %b after shift %0d, expected %b (bit %0d of its stream)", chain,
                 scan_out[chain], cycle, expected, cycle - length[chain] + 1);
        end
      end
    end
  endfunction

  function automatic void check_taps(int cycle);
    bit expected;

    foreach (length[chain]) begin
      for (int position = 0; position < length[chain] && position <= cycle; position++) begin
        expected = stream[chain][cycle - position] ^ flop_parity[chain][position];
        tap_checks++;
        if (tap[chain][position] !== expected) begin
          tap_errors++;
          if (tap_errors <= report_limit) begin
            $error("chain %0d position %0d (%s) is %b after shift %0d, expected %b", chain, position,
                   flop_name[chain][position], tap[chain][position], cycle, expected);
          end
        end
      end
    end
  endfunction

  // load and unload
  string chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no chain list given (+chains=FILE)");
    end
    read_chains(chain_file);
    make_streams();
    foreach (length[chain]) begin
      $display("chain %0d on %s: %0d flops, %s", chain, clock_name[chain], length[chain],
               chain_parity[chain] ? "inverting" : "not inverting");
    end

    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      @(negedge clk);
      check_outputs(cycle);
      check_taps(cycle);
    end

    $display("scan_out: %0d bits checked, %0d wrong", output_checks, output_errors);
    $display("flops: %0d values checked, %0d wrong", tap_checks, tap_errors);
    if (output_errors != 0 || tap_errors != 0 || output_checks == 0) begin
      $fatal(1, "scan shift failed");
    end
    $display("scan shift passed");
    $finish;
  end

endmodule
