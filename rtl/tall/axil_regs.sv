module axil_regs
  import camera_bridge_pkg::*;
(
  input  logic clk,
  input  logic core_clk,
  input  logic reset,

  // register bus
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic irq,

  // configuration
  output logic [3:0] port_enable,
  output logic [10:0] payload_size [16],
  output logic [15:0] stream_priority,
  output logic [31:0] pn_threshold,
  output logic auto_switch,

  // commands
  output logic cmd_req,
  output logic [2:0] cmd_opcode,
  output logic [6:0] cmd_argument,
  output logic [127:0] cmd_key,
  output logic [63:0] cmd_sci,
  output logic [31:0] cmd_pn,
  output logic [63:0] cmd_desc,
  input  logic cmd_ack,

  // core status and events
  input  logic core_in_reset,
  input  logic core_ready,
  input  logic [15:0] exhausted,
  input  logic [31:0] active_an,
  input  logic [15:0] frame_sent_toggle,
  input  logic [15:0] crc_drop_toggle,
  input  logic [15:0] sa_drop_toggle,
  input  logic [3:0] crc_error_toggle,
  input  logic switch_event
);

  // byte addresses
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDRESS_PN_THRESHOLD = 16'h0014;
  localparam logic [15:0] ADDRESS_EXHAUSTED = 16'h0018;
  localparam logic [15:0] ADDRESS_ACTIVE_AN = 16'h0020;
  localparam logic [15:0] ADDRESS_KEY0 = 16'h0040;
  localparam logic [15:0] ADDRESS_KEY1 = 16'h0044;
  localparam logic [15:0] ADDRESS_KEY2 = 16'h0048;
  localparam logic [15:0] ADDRESS_KEY3 = 16'h004C;
  localparam logic [15:0] ADDRESS_SCI_LO = 16'h0050;
  localparam logic [15:0] ADDRESS_SCI_HI = 16'h0054;
  localparam logic [15:0] ADDRESS_PN_INIT = 16'h0058;
  localparam logic [15:0] ADDRESS_DESC_LO = 16'h0060;
  localparam logic [15:0] ADDRESS_DESC_HI = 16'h0064;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0070;

  // register arrays of up to 16 words, selected by address bits [9:6]
  localparam logic [3:0] BLOCK_FRAMES_SENT = 4'h4;
  localparam logic [3:0] BLOCK_FRAMES_DROPPED = 4'h5;
  localparam logic [3:0] BLOCK_CRC_ERRORS = 4'h6;
  localparam logic [3:0] BLOCK_STREAM_CFG = 4'h8;

  localparam logic [31:0] ID_VALUE = 32'hCB1D_0200;
  localparam logic [31:0] PN_THRESHOLD_RESET = 32'hC000_0000;
  localparam logic [10:0] PAYLOAD_MIN = 11'(MIN_PAYLOAD);
  localparam logic [10:0] PAYLOAD_MAX = 11'(MAX_PAYLOAD);

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0] strobe
  );
    for (int lane = 0; lane < 4; lane++) begin
      merge_bytes[8*lane +: 8] = strobe[lane] ? new_value[8*lane +: 8] : old_value[8*lane +: 8];
    end
  endfunction

  // payload size in 8-byte words, clamped to 88..1440 bytes
  function automatic logic [7:0] clamp_payload(input logic [7:0] words);
    if (words < PAYLOAD_MIN[10:3]) begin
      return PAYLOAD_MIN[10:3];
    end else if (words > PAYLOAD_MAX[10:3]) begin
      return PAYLOAD_MAX[10:3];
    end
    return words;
  endfunction

  // input skid buffers
  logic aw_valid;
  logic [13:0] aw_word;
  logic w_valid;
  logic [35:0] w_entry;
  logic ar_valid;
  logic [13:0] ar_word;
  logic write_fire;
  logic read_fire;

  skid_buffer #(.WIDTH(14)) u_aw_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(s_axil_awvalid),
    .in_ready(s_axil_awready),
    .in_data(s_axil_awaddr[15:2]),
    .out_valid(aw_valid),
    .out_ready(write_fire),
    .out_data(aw_word)
  );

  skid_buffer #(.WIDTH(36)) u_w_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(s_axil_wvalid),
    .in_ready(s_axil_wready),
    .in_data({s_axil_wstrb, s_axil_wdata}),
    .out_valid(w_valid),
    .out_ready(write_fire),
    .out_data(w_entry)
  );

  skid_buffer #(.WIDTH(14)) u_ar_skid (
    .clk(clk),
    .reset(reset),
    .in_valid(s_axil_arvalid),
    .in_ready(s_axil_arready),
    .in_data(s_axil_araddr[15:2]),
    .out_valid(ar_valid),
    .out_ready(read_fire),
    .out_data(ar_word)
  );

  logic [15:0] write_address;
  logic [15:0] read_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;

  assign write_address = {aw_word, 2'b00};
  assign read_address = {ar_word, 2'b00};
  assign write_data = w_entry[31:0];
  assign write_strobe = w_entry[35:32];

  // write and read arbitration
  // a write and a read of one address in the same cycle: the write goes first and the
  // read returns the new value. the read then has priority, so it waits for one write at most.
  logic b_pending;
  logic r_pending;
  logic read_first;
  logic same_address;
  logic write_blocked;

  assign same_address = (aw_word == ar_word);
  assign write_blocked = read_first && ar_valid && same_address && !r_pending;
  assign write_fire = aw_valid && w_valid && !b_pending && !write_blocked;
  assign read_fire = ar_valid && !r_pending && !(write_fire && same_address);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_first <= 1'b0;
    end else if (read_fire) begin
      read_first <= 1'b0;
    end else if (ar_valid && !r_pending && write_fire && same_address) begin
      read_first <= 1'b1;
    end
  end

  // write response, one more held behind the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_bvalid <= 1'b0;
      b_pending <= 1'b0;
    end else if (!s_axil_bvalid || s_axil_bready) begin
      s_axil_bvalid <= b_pending || write_fire;
      b_pending <= 1'b0;
    end else begin
      b_pending <= b_pending || write_fire;
    end
  end

  assign s_axil_bresp = 2'b00;

  // core status samples
  logic core_in_reset_sample;
  logic core_ready_sample;
  logic ack_sample;
  logic [15:0] exhausted_sample;
  logic [15:0] exhausted_previous;
  logic [31:0] active_an_sample;
  logic [15:0] sent_sample;
  logic [15:0] sent_previous;
  logic [15:0] crc_drop_sample;
  logic [15:0] crc_drop_previous;
  logic [15:0] sa_drop_sample;
  logic [15:0] sa_drop_previous;
  logic [3:0] crc_error_sample;
  logic [3:0] crc_error_previous;

  always_ff @(posedge clk) begin
    core_in_reset_sample <= core_in_reset;
    core_ready_sample <= core_ready;
    ack_sample <= cmd_ack;
    exhausted_sample <= exhausted;
    exhausted_previous <= exhausted_sample;
    active_an_sample <= active_an;
    sent_sample <= frame_sent_toggle;
    sent_previous <= sent_sample;
    crc_drop_sample <= crc_drop_toggle;
    crc_drop_previous <= crc_drop_sample;
    sa_drop_sample <= sa_drop_toggle;
    sa_drop_previous <= sa_drop_sample;
    crc_error_sample <= crc_error_toggle;
    crc_error_previous <= crc_error_sample;
  end

  // event detection
  // toggles are ignored while the core is in reset and for one cycle after, so the
  // reference copies are reloaded before counting resumes.
  logic events_armed;
  logic count_enable;
  logic [15:0] sent_event;
  logic [15:0] crc_drop_event;
  logic [15:0] sa_drop_event;
  logic [3:0] crc_error_event;
  logic exhausted_event;

  always_ff @(posedge clk) begin
    if (reset) begin
      events_armed <= 1'b0;
    end else begin
      events_armed <= !core_in_reset_sample;
    end
  end

  assign count_enable = events_armed && !core_in_reset_sample;
  assign sent_event = (sent_sample ^ sent_previous) & {16{count_enable}};
  assign crc_drop_event = (crc_drop_sample ^ crc_drop_previous) & {16{count_enable}};
  assign sa_drop_event = (sa_drop_sample ^ sa_drop_previous) & {16{count_enable}};
  assign crc_error_event = (crc_error_sample ^ crc_error_previous) & {4{count_enable}};
  assign exhausted_event = count_enable && |(exhausted_sample & ~exhausted_previous);

  // event counters
  logic [31:0] frames_sent [16];
  logic [31:0] frames_dropped [16];
  logic [31:0] crc_errors [4];

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 16; stream++) begin
      if (reset) begin
        frames_sent[stream] <= 32'd0;
        frames_dropped[stream] <= 32'd0;
      end else begin
        if (sent_event[stream]) begin
          frames_sent[stream] <= frames_sent[stream] + 32'd1;
        end
        if (crc_drop_event[stream] || sa_drop_event[stream]) begin
          frames_dropped[stream] <= frames_dropped[stream] + 32'(crc_drop_event[stream])
              + 32'(sa_drop_event[stream]);
        end
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (reset) begin
        crc_errors[port] <= 32'd0;
      end else if (crc_error_event[port]) begin
        crc_errors[port] <= crc_errors[port] + 32'd1;
      end
    end
  end

  // write decode
  logic write_control;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_pn_threshold;
  logic write_key0;
  logic write_key1;
  logic write_key2;
  logic write_key3;
  logic write_sci_lo;
  logic write_sci_hi;
  logic write_pn_init;
  logic write_desc_lo;
  logic write_desc_hi;
  logic write_command;
  logic write_stream_cfg;

  assign write_control = write_fire && (write_address == ADDRESS_CONTROL);
  assign write_irq_status = write_fire && (write_address == ADDRESS_IRQ_STATUS);
  assign write_irq_enable = write_fire && (write_address == ADDRESS_IRQ_ENABLE);
  assign write_pn_threshold = write_fire && (write_address == ADDRESS_PN_THRESHOLD);
  assign write_key0 = write_fire && (write_address == ADDRESS_KEY0);
  assign write_key1 = write_fire && (write_address == ADDRESS_KEY1);
  assign write_key2 = write_fire && (write_address == ADDRESS_KEY2);
  assign write_key3 = write_fire && (write_address == ADDRESS_KEY3);
  assign write_sci_lo = write_fire && (write_address == ADDRESS_SCI_LO);
  assign write_sci_hi = write_fire && (write_address == ADDRESS_SCI_HI);
  assign write_pn_init = write_fire && (write_address == ADDRESS_PN_INIT);
  assign write_desc_lo = write_fire && (write_address == ADDRESS_DESC_LO);
  assign write_desc_hi = write_fire && (write_address == ADDRESS_DESC_HI);
  assign write_command = write_fire && (write_address == ADDRESS_COMMAND);
  assign write_stream_cfg = write_fire && (write_address[15:10] == 6'd0)
      && (write_address[9:6] == BLOCK_STREAM_CFG);

  // configuration registers
  logic [4:0] irq_enable;
  logic [7:0] payload_words [16];

  always_ff @(posedge clk) begin
    if (reset) begin
      port_enable <= 4'd0;
      irq_enable <= 5'd0;
      pn_threshold <= PN_THRESHOLD_RESET;
    end else begin
      if (write_control && write_strobe[0]) begin
        port_enable <= write_data[3:0];
      end
      if (write_irq_enable && write_strobe[0]) begin
        irq_enable <= write_data[4:0];
      end
      if (write_pn_threshold) begin
        pn_threshold <= merge_bytes(pn_threshold, write_data, write_strobe);
      end
    end
  end

  // automatic switch control
  // AUTO_SWITCH is held on clk, where the lookup reads it. it takes a write one clk cycle before the
  // registers on axi_clk do, and the register-file reset at the first clk edge inside the reset.
  always_ff @(posedge core_clk) begin
    if (reset) begin
      auto_switch <= 1'b1;
    end else if (write_control && write_strobe[0]) begin
      auto_switch <= write_data[4];
    end
  end

  // the stored payload size is the clamped one, so a read returns the value in use
  logic [3:0] write_stream;
  logic [7:0] payload_merged;
  logic priority_merged;

  assign write_stream = write_address[5:2];
  assign payload_merged[7:5] = write_strobe[1] ? write_data[10:8]
      : payload_words[write_stream][7:5];
  assign payload_merged[4:0] = write_strobe[0] ? write_data[7:3]
      : payload_words[write_stream][4:0];
  assign priority_merged = write_strobe[2] ? write_data[16] : stream_priority[write_stream];

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < 16; stream++) begin
      if (reset) begin
        payload_words[stream] <= PAYLOAD_MAX[10:3];
        stream_priority[stream] <= 1'b0;
      end else if (write_stream_cfg && (write_stream == 4'(stream))) begin
        payload_words[stream] <= clamp_payload(payload_merged);
        stream_priority[stream] <= priority_merged;
      end
    end
  end

  always_comb begin
    for (int stream = 0; stream < 16; stream++) begin
      payload_size[stream] = {payload_words[stream], 3'b000};
    end
  end

  // command payload
  // payload writes are ignored while a command is busy, so the payload stays stable for the core
  logic command_busy;
  logic command_aborted;
  logic [2:0] opcode_merged;
  logic [6:0] argument_merged;
  logic command_start;

  assign command_busy = cmd_req || ack_sample;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_key <= 128'd0;
      cmd_sci <= 64'd0;
      cmd_pn <= 32'd0;
      cmd_desc <= 64'd0;
    end else if (!command_busy) begin
      if (write_key0) begin
        cmd_key[127:96] <= merge_bytes(cmd_key[127:96], write_data, write_strobe);
      end
      if (write_key1) begin
        cmd_key[95:64] <= merge_bytes(cmd_key[95:64], write_data, write_strobe);
      end
      if (write_key2) begin
        cmd_key[63:32] <= merge_bytes(cmd_key[63:32], write_data, write_strobe);
      end
      if (write_key3) begin
        cmd_key[31:0] <= merge_bytes(cmd_key[31:0], write_data, write_strobe);
      end
      if (write_sci_lo) begin
        cmd_sci[31:0] <= merge_bytes(cmd_sci[31:0], write_data, write_strobe);
      end
      if (write_sci_hi) begin
        cmd_sci[63:32] <= merge_bytes(cmd_sci[63:32], write_data, write_strobe);
      end
      if (write_pn_init) begin
        cmd_pn <= merge_bytes(cmd_pn, write_data, write_strobe);
      end
      if (write_desc_lo) begin
        cmd_desc[31:0] <= merge_bytes(cmd_desc[31:0], write_data, write_strobe);
      end
      if (write_desc_hi) begin
        cmd_desc[63:32] <= merge_bytes(cmd_desc[63:32], write_data, write_strobe);
      end
    end
  end

  // command handshake
  // opcodes other than install, switch, invalidate and desc_write start nothing
  assign opcode_merged = write_strobe[0] ? write_data[2:0] : cmd_opcode;
  assign argument_merged = write_strobe[1] ? write_data[14:8] : cmd_argument;
  assign command_start = write_command && !command_busy && core_ready_sample
      && !core_in_reset_sample && (opcode_merged >= CMD_INSTALL)
      && (opcode_merged <= CMD_DESC_WRITE);

  logic command_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_req <= 1'b0;
      cmd_opcode <= 3'd0;
      cmd_argument <= 7'd0;
      command_aborted <= 1'b0;
      command_done <= 1'b0;
    end else begin
      command_done <= 1'b0;
      if (cmd_req && ack_sample) begin
        cmd_req <= 1'b0;
        command_done <= 1'b1;
      end else if (cmd_req && core_in_reset_sample) begin
        cmd_req <= 1'b0;
        command_aborted <= 1'b1;
        command_done <= 1'b1;
      end else if (command_start) begin
        cmd_req <= 1'b1;
        cmd_opcode <= opcode_merged;
        cmd_argument <= argument_merged;
        command_aborted <= 1'b0;
      end
    end
  end

  // interrupt flags: command done, sa switched, frame dropped, crc error, pn exhausted
  // switch_event is held for two clk cycles, so exactly one edge of this clock samples it
  logic [4:0] irq_status;
  logic [4:0] irq_set;
  logic [4:0] irq_clear;

  assign irq_set = {command_done, count_enable && switch_event, |(crc_drop_event | sa_drop_event),
      |crc_error_event, exhausted_event};
  assign irq_clear = write_irq_status ? (write_data[4:0] & {5{write_strobe[0]}}) : 5'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // read mux
  logic [31:0] read_value;
  logic [3:0] read_index;

  assign read_index = read_address[5:2];

  always_comb begin
    read_value = 32'd0;
    if (read_address[15:10] == 6'd0) begin
      case (read_address[9:6])
        4'h0, 4'h1: begin
          case (read_address)
            ADDRESS_ID: read_value = ID_VALUE;
            ADDRESS_CONTROL: read_value = {27'd0, auto_switch, port_enable};
            ADDRESS_STATUS: read_value = {29'd0, command_busy, core_ready_sample,
                core_in_reset_sample};
            ADDRESS_IRQ_STATUS: read_value = {27'd0, irq_status};
            ADDRESS_IRQ_ENABLE: read_value = {27'd0, irq_enable};
            ADDRESS_PN_THRESHOLD: read_value = pn_threshold;
            ADDRESS_EXHAUSTED: read_value = {16'd0, exhausted_sample};
            ADDRESS_ACTIVE_AN: read_value = active_an_sample;
            ADDRESS_SCI_LO: read_value = cmd_sci[31:0];
            ADDRESS_SCI_HI: read_value = cmd_sci[63:32];
            ADDRESS_PN_INIT: read_value = cmd_pn;
            ADDRESS_DESC_LO: read_value = cmd_desc[31:0];
            ADDRESS_DESC_HI: read_value = cmd_desc[63:32];
            ADDRESS_COMMAND: read_value = {14'd0, command_aborted, command_busy, 1'b0,
                cmd_argument, 5'd0, cmd_opcode};
            default: read_value = 32'd0;
          endcase
        end
        BLOCK_FRAMES_SENT: read_value = frames_sent[read_index];
        BLOCK_FRAMES_DROPPED: read_value = frames_dropped[read_index];
        BLOCK_CRC_ERRORS: begin
          if (read_index[3:2] == 2'd0) begin
            read_value = crc_errors[read_index[1:0]];
          end
        end
        BLOCK_STREAM_CFG: read_value = {15'd0, stream_priority[read_index], 5'd0,
            payload_size[read_index]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // read data, one more held behind the output register
  logic [31:0] r_pending_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      s_axil_rvalid <= 1'b0;
      r_pending <= 1'b0;
    end else if (!s_axil_rvalid || s_axil_rready) begin
      s_axil_rvalid <= r_pending || read_fire;
      r_pending <= 1'b0;
    end else begin
      r_pending <= r_pending || read_fire;
    end
  end

  always_ff @(posedge clk) begin
    if ((!s_axil_rvalid || s_axil_rready) && (r_pending || read_fire)) begin
      s_axil_rdata <= r_pending ? r_pending_data : read_value;
    end
    if (read_fire) begin
      r_pending_data <= read_value;
    end
  end

  assign s_axil_rresp = 2'b00;

endmodule
