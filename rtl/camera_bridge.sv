module camera_bridge
  import camera_bridge_pkg::*;
#(
  parameter int GHASH_DIGIT = 32
) (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  // camera ports
  input  logic [63:0] csi0_data,
  input  logic [7:0] csi0_keep,
  input  logic csi0_last,
  input  logic csi0_valid,
  output logic csi0_ready,
  input  logic [63:0] csi1_data,
  input  logic [7:0] csi1_keep,
  input  logic csi1_last,
  input  logic csi1_valid,
  output logic csi1_ready,
  input  logic [63:0] csi2_data,
  input  logic [7:0] csi2_keep,
  input  logic csi2_last,
  input  logic csi2_valid,
  output logic csi2_ready,
  input  logic [63:0] csi3_data,
  input  logic [7:0] csi3_keep,
  input  logic csi3_last,
  input  logic csi3_valid,
  output logic csi3_ready,

  // egress to the mac
  output logic [63:0] eg_data,
  output logic [7:0] eg_keep,
  output logic eg_last,
  output logic eg_error,
  output logic eg_valid,
  input  logic eg_ready,

  input  logic [63:0] ptp_time,

  // register bus
  input  logic [15:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,

  // scan chains are stitched in layout
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  assign scan_out = 16'd0;

  // resets
  logic core_early_reset;
  logic core_reset;
  logic axi_reset;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .early_reset(core_early_reset),
    .reset(core_reset)
  );

  reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .reset_n(axi_rst_n),
    .early_reset(),
    .reset(axi_reset)
  );

  // assertions wait until the reset pipeline has delivered reset, because every flop starts random
  logic check_enable;

  assign check_enable = rst_n && !core_reset;

  // time pin register
  logic [63:0] ptp_time_pin;

  always_ff @(posedge clk) begin
    ptp_time_pin <= ptp_time;
  end

  // register file outputs
  logic [3:0] port_enable;
  logic [10:0] payload_size [16];
  logic [15:0] stream_priority;
  logic [31:0] pn_threshold;
  logic cmd_req;
  logic [2:0] cmd_opcode;
  logic [6:0] cmd_argument;
  logic [127:0] cmd_key;
  logic [63:0] cmd_sci;
  logic [31:0] cmd_pn;
  logic [63:0] cmd_desc;
  logic cmd_ack;

  // core status and events
  logic core_ready;
  logic [15:0] exhausted;
  logic [31:0] active_an;
  logic [15:0] frame_sent_toggle;
  logic [15:0] crc_drop_toggle;
  logic [15:0] sa_drop_toggle;
  logic [3:0] crc_error_toggle;

  // camera port arrays
  logic [63:0] csi_data [4];
  logic [7:0] csi_keep [4];
  logic [3:0] csi_last;
  logic [3:0] csi_valid;
  logic [3:0] csi_ready;

  assign csi_data[0] = csi0_data;
  assign csi_data[1] = csi1_data;
  assign csi_data[2] = csi2_data;
  assign csi_data[3] = csi3_data;
  assign csi_keep[0] = csi0_keep;
  assign csi_keep[1] = csi1_keep;
  assign csi_keep[2] = csi2_keep;
  assign csi_keep[3] = csi3_keep;
  assign csi_last = {csi3_last, csi2_last, csi1_last, csi0_last};
  assign csi_valid = {csi3_valid, csi2_valid, csi1_valid, csi0_valid};
  assign csi0_ready = csi_ready[0];
  assign csi1_ready = csi_ready[1];
  assign csi2_ready = csi_ready[2];
  assign csi3_ready = csi_ready[3];

  // ingress to reassembly
  logic [1:0] buffer_free [4];
  logic open_valid [4];
  logic open_select [4];
  fragment_meta_t open_meta [4];
  logic close_valid [4];
  logic close_select [4];
  logic [10:0] close_length [4];
  logic close_last [4];
  logic close_error [4];

  // reassembly buffer reads
  logic int_read_enable;
  logic [2:0] int_read_buffer;
  logic [7:0] int_read_address;
  logic [3:0][63:0] int_read_data;
  logic tx_read_enable;
  logic [2:0] tx_read_buffer;
  logic [7:0] tx_read_address;
  logic [3:0][63:0] tx_read_data;

  // ingress ports and buffer pairs
  for (genvar p = 0; p < 4; p++) begin : g_port
    logic ingress_clk;
    logic ingress_busy;
    logic [10:0] port_payload_size [4];
    logic write_enable;
    logic write_select;
    logic [7:0] write_address;
    logic [63:0] write_data;

    for (genvar vc = 0; vc < 4; vc++) begin : g_stream
      assign port_payload_size[vc] = payload_size[4*p + vc];
    end

    // ingress, clocked while busy
    clock_gate u_ingress_clock_gate (
      .clk(clk),
      .enable(ingress_busy),
      .test_enable(scan_en),
      .gated_clk(ingress_clk)
    );

    csi2_ingress u_ingress (
      .clk(ingress_clk),
      .free_clk(clk),
      .early_reset(core_early_reset),
      .reset(core_reset),
      .check_enable(check_enable),
      .port_enable(port_enable[p]),
      .core_ready(core_ready),
      .ptp_time(ptp_time_pin),
      .payload_size(port_payload_size),
      .csi_data(csi_data[p]),
      .csi_keep(csi_keep[p]),
      .csi_last(csi_last[p]),
      .csi_valid(csi_valid[p]),
      .csi_ready(csi_ready[p]),
      .write_enable(write_enable),
      .write_select(write_select),
      .write_address(write_address),
      .write_data(write_data),
      .buffer_free(buffer_free[p]),
      .open_valid(open_valid[p]),
      .open_select(open_select[p]),
      .open_meta(open_meta[p]),
      .close_valid(close_valid[p]),
      .close_select(close_select[p]),
      .close_length(close_length[p]),
      .close_last(close_last[p]),
      .close_error(close_error[p]),
      .crc_error_toggle(crc_error_toggle[p]),
      .busy(ingress_busy)
    );

    buffer_pair #(
      .PORT(p)
    ) u_pair (
      .clk(clk),
      .check_enable(check_enable),
      .scan_en(scan_en),
      .write_enable(write_enable),
      .write_select(write_select),
      .write_address(write_address),
      .write_data(write_data),
      .int_read_enable(int_read_enable),
      .int_read_buffer(int_read_buffer),
      .int_read_address(int_read_address),
      .int_read_data(int_read_data[p]),
      .tx_read_enable(tx_read_enable),
      .tx_read_buffer(tx_read_buffer),
      .tx_read_address(tx_read_address),
      .tx_read_data(tx_read_data[p])
    );
  end

  // reassembly and scheduling
  logic [3:0] offer_valid;
  logic [3:0] offer_priority;
  logic grant_valid;
  logic [1:0] grant_port;
  logic queue_has_room;
  logic frame_valid;
  logic frame_ready;
  frame_t frame;
  logic release_valid;
  logic [2:0] release_buffer;
  logic drop_release_valid;
  logic [2:0] drop_release_buffer;

  reassembly_manager u_reasm (
    .clk(clk),
    .reset(core_reset),
    .check_enable(check_enable),
    .stream_priority(stream_priority),
    .buffer_free(buffer_free),
    .open_valid(open_valid),
    .open_select(open_select),
    .open_meta(open_meta),
    .close_valid(close_valid),
    .close_select(close_select),
    .close_length(close_length),
    .close_last(close_last),
    .close_error(close_error),
    .offer_valid(offer_valid),
    .offer_priority(offer_priority),
    .grant_valid(grant_valid),
    .grant_port(grant_port),
    .queue_has_room(queue_has_room),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame(frame),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .drop_release_valid(drop_release_valid),
    .drop_release_buffer(drop_release_buffer),
    .crc_drop_toggle(crc_drop_toggle)
  );

  egress_scheduler u_sched (
    .clk(clk),
    .reset(core_reset),
    .offer_valid(offer_valid),
    .offer_priority(offer_priority),
    .queue_has_room(queue_has_room),
    .grant_valid(grant_valid),
    .grant_port(grant_port)
  );

  // security association context
  logic ctx_valid;
  logic ctx_ready;
  context_t ctx;
  logic hashing_valid;
  logic [5:0] hashing_sa;
  logic aes_start;
  logic [127:0] aes_key;
  logic [127:0] aes_block;
  logic aes_ready;
  logic aes_done;
  logic [127:0] aes_result;
  logic sa_key_enable;
  logic sa_key_write_enable;
  logic [5:0] sa_key_address;
  logic [255:0] sa_key_write_data;
  logic [255:0] sa_key_read_data;
  logic sa_state_enable;
  logic sa_state_write_enable;
  logic [5:0] sa_state_address;
  logic [255:0] sa_state_write_data;
  logic [255:0] sa_state_read_data;
  logic sa_desc_write_enable;
  logic [6:0] sa_desc_write_address;
  logic [63:0] sa_desc_write_data;
  logic sa_desc_write_ready;

  sa_context u_sa (
    .clk(clk),
    .reset(core_reset),
    .cmd_req(cmd_req),
    .cmd_opcode(cmd_opcode),
    .cmd_argument(cmd_argument),
    .cmd_key(cmd_key),
    .cmd_sci(cmd_sci),
    .cmd_pn(cmd_pn),
    .cmd_desc(cmd_desc),
    .cmd_ack(cmd_ack),
    .frame_valid(frame_valid),
    .frame_ready(frame_ready),
    .frame(frame),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx(ctx),
    .hashing_valid(hashing_valid),
    .hashing_sa(hashing_sa),
    .aes_start(aes_start),
    .aes_key(aes_key),
    .aes_block(aes_block),
    .aes_ready(aes_ready),
    .aes_done(aes_done),
    .aes_result(aes_result),
    .sa_key_enable(sa_key_enable),
    .sa_key_write_enable(sa_key_write_enable),
    .sa_key_address(sa_key_address),
    .sa_key_write_data(sa_key_write_data),
    .sa_key_read_data(sa_key_read_data),
    .sa_state_enable(sa_state_enable),
    .sa_state_write_enable(sa_state_write_enable),
    .sa_state_address(sa_state_address),
    .sa_state_write_data(sa_state_write_data),
    .sa_state_read_data(sa_state_read_data),
    .desc_write_enable(sa_desc_write_enable),
    .desc_write_address(sa_desc_write_address),
    .desc_write_data(sa_desc_write_data),
    .desc_write_ready(sa_desc_write_ready),
    .pn_threshold(pn_threshold),
    .exhausted(exhausted),
    .active_an(active_an),
    .core_ready(core_ready)
  );

  sram_64x256 u_sa_key (
    .clk(clk),
    .enable(sa_key_enable),
    .write_enable(sa_key_write_enable),
    .address(sa_key_address),
    .write_data(sa_key_write_data),
    .read_data(sa_key_read_data),
    .scan_en(scan_en)
  );

  sram_64x256 u_sa_state (
    .clk(clk),
    .enable(sa_state_enable),
    .write_enable(sa_state_write_enable),
    .address(sa_state_address),
    .write_data(sa_state_write_data),
    .read_data(sa_state_read_data),
    .scan_en(scan_en)
  );

  // aes, clocked while it is busy, starting, or clearing done
  logic aes_clk;
  logic aes_clock_enable;

  assign aes_clock_enable = core_reset || aes_start || !aes_ready || aes_done;

  clock_gate u_aes_clock_gate (
    .clk(clk),
    .enable(aes_clock_enable),
    .test_enable(scan_en),
    .gated_clk(aes_clk)
  );

  aes128_column u_aes (
    .clk(aes_clk),
    .reset(core_reset),
    .start(aes_start),
    .key(aes_key),
    .block(aes_block),
    .ready(aes_ready),
    .done(aes_done),
    .result(aes_result)
  );

  // ghash, clocked while busy
  logic ghash_clk;
  logic ghash_busy;
  logic ghash_key_valid;
  logic [127:0] ghash_key;
  logic ghash_block_valid;
  logic ghash_block_ready;
  logic [127:0] ghash_block;
  logic ghash_block_first;
  logic ghash_block_last;
  logic ghash_hash_valid;
  logic [127:0] ghash_hash;

  clock_gate u_ghash_clock_gate (
    .clk(clk),
    .enable(ghash_busy),
    .test_enable(scan_en),
    .gated_clk(ghash_clk)
  );

  ghash_digit #(
    .GHASH_DIGIT(GHASH_DIGIT)
  ) u_ghash (
    .clk(ghash_clk),
    .reset(core_reset),
    .key_valid(ghash_key_valid),
    .key(ghash_key),
    .block_valid(ghash_block_valid),
    .block_ready(ghash_block_ready),
    .block(ghash_block),
    .block_first(ghash_block_first),
    .block_last(ghash_block_last),
    .hash_valid(ghash_hash_valid),
    .hash(ghash_hash),
    .busy(ghash_busy)
  );

  // encapsulator and descriptors
  logic desc_enable;
  logic desc_write_enable;
  logic [6:0] desc_address;
  logic [63:0] desc_write_data;
  logic [63:0] desc_read_data;
  logic record_write_valid;
  logic record_write_ready;
  logic [7:0] record_write_address;
  logic [63:0] record_write_data;
  logic record_done_valid;
  logic record_done_ready;
  record_t record_done;

  encapsulator #(
    .GHASH_DIGIT(GHASH_DIGIT)
  ) u_encap (
    .clk(clk),
    .reset(core_reset),
    .check_enable(check_enable),
    .ctx_valid(ctx_valid),
    .ctx_ready(ctx_ready),
    .ctx(ctx),
    .hashing_valid(hashing_valid),
    .hashing_sa(hashing_sa),
    .desc_enable(desc_enable),
    .desc_write_enable(desc_write_enable),
    .desc_address(desc_address),
    .desc_write_data(desc_write_data),
    .desc_read_data(desc_read_data),
    .sa_desc_write_enable(sa_desc_write_enable),
    .sa_desc_write_address(sa_desc_write_address),
    .sa_desc_write_data(sa_desc_write_data),
    .sa_desc_write_ready(sa_desc_write_ready),
    .int_read_enable(int_read_enable),
    .int_read_buffer(int_read_buffer),
    .int_read_address(int_read_address),
    .int_read_data(int_read_data),
    .ghash_key_valid(ghash_key_valid),
    .ghash_key(ghash_key),
    .ghash_block_valid(ghash_block_valid),
    .ghash_block_ready(ghash_block_ready),
    .ghash_block(ghash_block),
    .ghash_block_first(ghash_block_first),
    .ghash_block_last(ghash_block_last),
    .ghash_hash_valid(ghash_hash_valid),
    .ghash_hash(ghash_hash),
    .record_write_valid(record_write_valid),
    .record_write_ready(record_write_ready),
    .record_write_address(record_write_address),
    .record_write_data(record_write_data),
    .record_done_valid(record_done_valid),
    .record_done_ready(record_done_ready),
    .record_done(record_done),
    .drop_release_valid(drop_release_valid),
    .drop_release_buffer(drop_release_buffer),
    .sa_drop_toggle(sa_drop_toggle)
  );

  sram_128x64 u_desc (
    .clk(clk),
    .enable(desc_enable),
    .write_enable(desc_write_enable),
    .address(desc_address),
    .write_data(desc_write_data),
    .read_data(desc_read_data),
    .scan_en(scan_en)
  );

  // egress, clocked while busy
  logic egress_clk;
  logic egress_busy;
  logic egress_buffer_enable;
  logic egress_buffer_write_enable;
  logic [7:0] egress_buffer_address;
  logic [63:0] egress_buffer_write_data;
  logic [63:0] egress_buffer_read_data;

  clock_gate u_egress_clock_gate (
    .clk(clk),
    .enable(egress_busy),
    .test_enable(scan_en),
    .gated_clk(egress_clk)
  );

  // both resets together, as at power-up
  // the eg_ output stage then holds an error beat in place of its beat (egress_port), where a
  // core reset alone leaves the beat on the port
  logic egress_clear;

  always_ff @(posedge clk) begin
    egress_clear <= core_reset && axi_reset;
  end

  egress_port u_egress (
    .clk(egress_clk),
    .free_clk(clk),
    .reset(core_reset),
    .clear(egress_clear),
    .check_enable(check_enable),
    .record_write_valid(record_write_valid),
    .record_write_ready(record_write_ready),
    .record_write_address(record_write_address),
    .record_write_data(record_write_data),
    .record_done_valid(record_done_valid),
    .record_done_ready(record_done_ready),
    .record_done(record_done),
    .egress_buffer_enable(egress_buffer_enable),
    .egress_buffer_write_enable(egress_buffer_write_enable),
    .egress_buffer_address(egress_buffer_address),
    .egress_buffer_write_data(egress_buffer_write_data),
    .egress_buffer_read_data(egress_buffer_read_data),
    .tx_read_enable(tx_read_enable),
    .tx_read_buffer(tx_read_buffer),
    .tx_read_address(tx_read_address),
    .tx_read_data(tx_read_data),
    .release_valid(release_valid),
    .release_buffer(release_buffer),
    .frame_sent_toggle(frame_sent_toggle),
    .eg_data(eg_data),
    .eg_keep(eg_keep),
    .eg_last(eg_last),
    .eg_error(eg_error),
    .eg_valid(eg_valid),
    .eg_ready(eg_ready),
    .busy(egress_busy)
  );

  sram_256x64 u_egress_buf (
    .clk(clk),
    .enable(egress_buffer_enable),
    .write_enable(egress_buffer_write_enable),
    .address(egress_buffer_address),
    .write_data(egress_buffer_write_data),
    .read_data(egress_buffer_read_data),
    .scan_en(scan_en)
  );

  // register file
  axil_regs u_regs (
    .clk(axi_clk),
    .reset(axi_reset),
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
    .port_enable(port_enable),
    .payload_size(payload_size),
    .stream_priority(stream_priority),
    .pn_threshold(pn_threshold),
    .cmd_req(cmd_req),
    .cmd_opcode(cmd_opcode),
    .cmd_argument(cmd_argument),
    .cmd_key(cmd_key),
    .cmd_sci(cmd_sci),
    .cmd_pn(cmd_pn),
    .cmd_desc(cmd_desc),
    .cmd_ack(cmd_ack),
    .core_in_reset(core_reset),
    .core_ready(core_ready),
    .exhausted(exhausted),
    .active_an(active_an),
    .frame_sent_toggle(frame_sent_toggle),
    .crc_drop_toggle(crc_drop_toggle),
    .sa_drop_toggle(sa_drop_toggle),
    .crc_error_toggle(crc_error_toggle)
  );

endmodule
