`timescale 1ns / 1ps

module four_state_tb;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // idle data stays unknown, so that it shows if it reaches a control output
  logic [63:0] csi_data [4];
  logic [7:0] csi_keep [4];
  logic [3:0] csi_last = 'x;
  logic [3:0] csi_valid = '0;
  logic [3:0] csi_ready;

  logic [63:0] eg_data;
  logic [7:0] eg_keep;
  logic eg_last;
  logic eg_error;
  logic eg_valid;
  logic eg_ready = 1'b0;

  logic [63:0] ptp_time = 'x;

  logic [15:0] s_axil_awaddr = 'x;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [15:0] s_axil_araddr = 'x;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic irq;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  initial begin
    for (int port = 0; port < 4; port++) begin
      csi_data[port] = 'x;
      csi_keep[port] = 'x;
    end
  end

  camera_bridge dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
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
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clk at 1 ns, axi_clk at 2 ns with aligned rising edges
  always #0.5 clk = !clk;

  always @(posedge clk) begin
    axi_clk <= !axi_clk;
  end

  logic [12:0] control;

  assign control = {csi_ready, eg_valid, eg_last, eg_error, irq, s_axil_awready, s_axil_wready,
                    s_axil_bvalid, s_axil_arready, s_axil_rvalid};

  // both resets at their minimum length (16 clk cycles), then idle traffic. eg_ready stays low
  // through the resets and rises some cycles later, as while the MAC's link is training, so that
  // a beat left from power-up is not taken during the resets
  int reset_cycles = 16;
  int idle_cycles = 200;
  int ready_delay = 20;
  int checked = 0;
  int unknown = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    repeat (reset_cycles) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    for (int idle = 0; idle < idle_cycles; idle++) begin
      @(negedge clk);
      if (idle == ready_delay) begin
        eg_ready = 1'b1;
      end
      checked++;
      if ($isunknown(control)) begin
        unknown++;
        $error("control outputs unknown at %0t: csi_ready %b eg_valid %b eg_last %b eg_error %b irq %b awready %b wready %b bvalid %b arready %b rvalid %b",
               $time, csi_ready, eg_valid, eg_last, eg_error, irq, s_axil_awready, s_axil_wready,
               s_axil_bvalid, s_axil_arready, s_axil_rvalid);
      end
    end
    $display("%0d passed, %0d failed", checked - unknown, unknown);
    $finish;
  end

endmodule
