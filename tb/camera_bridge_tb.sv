`timescale 1ns/1ps

module camera_bridge_tb;
  import camera_bridge_model::*;
  import camera_bridge_tb_pkg::*;
  import camera_bridge_tests_pkg::*;

  logic clk;
  logic axi_clk;

  logic [63:0] csi_data [4];
  logic [7:0] csi_keep [4];
  logic csi_last [4];
  logic csi_valid [4];
  logic csi_ready [4];

  logic [63:0] eg_data;
  logic [7:0] eg_keep;
  logic eg_last;
  logic eg_error;
  logic eg_valid;
  logic eg_ready;

  logic [63:0] ptp_time;

  logic [15:0] scan_in;
  logic [15:0] scan_out;

  camera_bridge_if bus (
    .clk(clk),
    .axi_clk(axi_clk)
  );

  camera_bridge dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(bus.rst_n),
    .axi_rst_n(bus.axi_rst_n),
    .csi0_data(csi_data[0]),
    .csi0_keep(csi_keep[0]),
    .csi0_last(csi_last[0]),
    .csi0_valid(csi_valid[0]),
    .csi0_ready(csi_ready[0]),
    .csi1_data(csi_data[1]),
    .csi1_keep(csi_keep[1]),
    .csi1_last(csi_last[1]),
    .csi1_valid(csi_valid[1]),
    .csi1_ready(csi_ready[1]),
    .csi2_data(csi_data[2]),
    .csi2_keep(csi_keep[2]),
    .csi2_last(csi_last[2]),
    .csi2_valid(csi_valid[2]),
    .csi2_ready(csi_ready[2]),
    .csi3_data(csi_data[3]),
    .csi3_keep(csi_keep[3]),
    .csi3_last(csi_last[3]),
    .csi3_valid(csi_valid[3]),
    .csi3_ready(csi_ready[3]),
    .eg_data(eg_data),
    .eg_keep(eg_keep),
    .eg_last(eg_last),
    .eg_error(eg_error),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .ptp_time(ptp_time),
    .s_axil_awaddr(bus.s_axil_awaddr),
    .s_axil_awvalid(bus.s_axil_awvalid),
    .s_axil_awready(bus.s_axil_awready),
    .s_axil_wdata(bus.s_axil_wdata),
    .s_axil_wstrb(bus.s_axil_wstrb),
    .s_axil_wvalid(bus.s_axil_wvalid),
    .s_axil_wready(bus.s_axil_wready),
    .s_axil_bresp(bus.s_axil_bresp),
    .s_axil_bvalid(bus.s_axil_bvalid),
    .s_axil_bready(bus.s_axil_bready),
    .s_axil_araddr(bus.s_axil_araddr),
    .s_axil_arvalid(bus.s_axil_arvalid),
    .s_axil_arready(bus.s_axil_arready),
    .s_axil_rdata(bus.s_axil_rdata),
    .s_axil_rresp(bus.s_axil_rresp),
    .s_axil_rvalid(bus.s_axil_rvalid),
    .s_axil_rready(bus.s_axil_rready),
    .irq(bus.irq),
    .scan_en(bus.scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar p = 0; p < 4; p++) begin : g_source
    csi2_source #(.PORT(p)) u_source (
      .clk(clk),
      .data(csi_data[p]),
      .keep(csi_keep[p]),
      .last(csi_last[p]),
      .valid(csi_valid[p]),
      .ready(csi_ready[p])
    );
  end

  mac_sink u_sink (
    .clk(clk),
    .data(eg_data),
    .keep(eg_keep),
    .last(eg_last),
    .error(eg_error),
    .valid(eg_valid),
    .ready(eg_ready)
  );

  // axi_clk is clk divided by two, with rising edges aligned
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) ptp_time = ptp_at(cycle + 1);

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) csi_ready_level[p] = csi_ready[p];
  end

  always @(negedge clk) begin
    eg_valid_level = eg_valid;
    eg_last_level = eg_last;
    eg_error_level = eg_error;
    eg_keep_level = eg_keep;
  end

  // csiN_ready is low from edge f+3, f being the first edge that samples rst_n low, until core_ready. after rst_n is
  // seen high, core_reset lasts three more edges and the SA-state sweep 64, and the edge after them raises core_ready
  localparam int READY_LOW_AFTER_RESET = 3 + 64;
  int core_reset_edges;
  int since_core_reset;

  always @(posedge clk) begin
    if (bus.rst_n !== 1'b1) begin
      core_reset_edges++;
      since_core_reset = 0;
    end else begin
      core_reset_edges = 0;
      if (since_core_reset <= READY_LOW_AFTER_RESET) since_core_reset++;
    end
  end

  always @(negedge clk) begin
    if (checking && (core_reset_edges >= 3 || (since_core_reset > 0 && since_core_reset <= READY_LOW_AFTER_RESET))) begin
      for (int p = 0; p < 4; p++) begin
        if (csi_ready[p] !== 1'b0) fail($sformatf("csi%0d_ready is high during a core reset or before core_ready", p));
      end
    end
  end

  // run
  string test;
  camera_bridge_tests tests;

  initial begin
    int seed;
    real period;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    read_revision();
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    ptp_base = {24'h000012, 8'($urandom), 32'hffff_0000 + 32'($urandom_range(4095))};
    mac_mode = MAC_ALWAYS;
    mac_ready_percent = 100;
    mac_in_frame = 1'b0;
    for (int p = 0; p < 4; p++) begin
      csi_gap_percent[p] = 0;
      csi_busy[p] = 1'b0;
      csi_mid_packet[p] = 1'b0;
    end
    bus.rst_n = 1'b0;
    bus.axi_rst_n = 1'b0;
    bus.scan_en = 1'b0;
    scan_in = '0;
    core_reset_edges = 0;
    since_core_reset = 0;
    board = new;
    tests = new(bus, period);

    tests.run(test);

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    repeat (400000) @(posedge clk);
    fail($sformatf("watchdog: test %s did not finish in 400000 cycles", test));
    $finish;
  end

endmodule
