module sa_context
  import camera_bridge_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic cmd_req,
  input  logic [2:0] cmd_opcode,
  input  logic [6:0] cmd_argument,
  input  logic [127:0] cmd_key,
  input  logic [63:0] cmd_sci,
  input  logic [31:0] cmd_pn,
  input  logic [63:0] cmd_desc,
  output logic cmd_ack,

  input  logic frame_valid,
  output logic frame_ready,
  input  frame_t frame,

  output logic ctx_valid,
  input  logic ctx_ready,
  output context_t ctx,

  input  logic hashing_valid,
  input  logic [5:0] hashing_sa,

  output logic aes_start,
  output logic [127:0] aes_key,
  output logic [127:0] aes_block,
  input  logic aes_ready,
  input  logic aes_done,
  input  logic [127:0] aes_result,

  output logic sa_key_enable,
  output logic sa_key_write_enable,
  output logic [5:0] sa_key_address,
  output logic [255:0] sa_key_write_data,
  input  logic [255:0] sa_key_read_data,

  output logic sa_state_enable,
  output logic sa_state_write_enable,
  output logic [5:0] sa_state_address,
  output logic [255:0] sa_state_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] sa_state_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic desc_write_enable,
  output logic [6:0] desc_write_address,
  output logic [63:0] desc_write_data,
  input  logic desc_write_ready,

  input  logic [31:0] pn_threshold,
  input  logic auto_switch,
  output logic [15:0] exhausted,
  output logic switch_event,
  output logic [31:0] active_an,
  output logic core_ready
);

  localparam int STATE_BITS = STATE_IN_USE_BIT + 1;

  typedef enum logic [2:0] {
    LOOKUP_IDLE,
    LOOKUP_WAIT,
    LOOKUP_ACCESS,
    LOOKUP_CAPTURE,
    LOOKUP_EVALUATE,
    LOOKUP_DONE
  } lookup_state_t;

  typedef enum logic [1:0] {
    READ_ACTIVE,
    READ_STANDBY,
    READ_AGAIN
  } read_kind_t;

  typedef enum logic [1:0] {
    JOB_EMPTY,
    JOB_MASK,
    JOB_READY
  } job_state_t;

  typedef enum logic [3:0] {
    COMMAND_IDLE,
    COMMAND_DESC,
    COMMAND_DRAIN,
    COMMAND_AES_WAIT,
    COMMAND_AES_RUN,
    COMMAND_READ,
    COMMAND_READ_ACCESS,
    COMMAND_CAPTURE,
    COMMAND_WRITE,
    COMMAND_ACK
  } command_state_t;

  // initialisation sweep
  logic sweeping;
  logic [5:0] sweep_address;

  // command registers
  command_state_t command_state;
  logic [2:0] command_opcode;
  logic [5:0] command_sa;
  logic [127:0] command_key;
  logic [63:0] command_sci;
  logic [31:0] command_pn;
  logic [63:0] command_desc;
  logic [6:0] command_argument;
  logic command_withdrawn;
  logic command_acknowledge;

  // lookup stage
  lookup_state_t lookup_state;
  lookup_state_t lookup_state_next;
  frame_t lookup_frame;
  logic [1:0] lookup_an;
  read_kind_t lookup_read;
  logic lookup_drop;
  logic read_at_threshold;
  logic [STATE_BITS-1:0] state_read;
  logic [255:0] key_read;

  // job stage, waiting for its mask
  job_state_t job_state;
  frame_t job_frame;
  logic [1:0] job_an;
  logic [63:0] job_sci;
  logic [31:0] job_pn;
  logic job_drop;
  logic [127:0] job_hash_key;
  logic aes_for_command;

  // context queue, two entries with the head as the output register
  logic tail_valid;
  context_t tail;
  logic popped;
  logic [5:0] popped_sa;

  // port registers of the state macro
  logic [STATE_BITS-1:0] state_write_word;

  logic [1:0] stream_an [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_active_an
    assign active_an[2*s +: 2] = stream_an[s];
  end

  // saved state fields
  logic [63:0] read_sci;
  logic [31:0] read_pn;
  logic read_valid;
  logic read_in_use;

  assign read_sci = state_read[STATE_SCI_LSB +: 64];
  assign read_pn = state_read[STATE_PN_LSB +: 32];
  assign read_valid = state_read[STATE_VALID_BIT];
  assign read_in_use = state_read[STATE_IN_USE_BIT];

  // lookup checks
  logic [1:0] candidate_an;
  logic [5:0] candidate_sa;
  logic [5:0] lookup_sa;
  logic pn_exhausted;
  logic pn_last;
  logic drop_now;
  logic exhausted_now;

  logic [1:0] stream_active_an;

  assign stream_active_an = stream_an[lookup_frame.stream];
  assign candidate_an = (lookup_read == READ_ACTIVE) ? stream_active_an : (lookup_an ^ 2'b01);
  assign candidate_sa = {lookup_frame.stream, candidate_an};
  assign lookup_sa = {lookup_frame.stream, lookup_an};
  assign pn_exhausted = (read_pn == 32'hFFFF_FFFF);
  assign pn_last = (read_pn == 32'hFFFF_FFFE);
  assign drop_now = !read_valid || pn_exhausted;
  assign exhausted_now = read_valid && (pn_exhausted || pn_last) && (lookup_an == stream_active_an);

  // automatic switch
  // a lookup reads the active SA, then its standby when the active SA is at the threshold, and the
  // active SA again when the standby is not taken
  logic software_switch;
  logic read_standby;
  logic standby_ready;
  logic read_again;
  logic lookup_final;
  logic switch_now;
  logic [1:0] switch_pulse;

  assign software_switch = (command_state == COMMAND_IDLE) && core_ready && cmd_req && !cmd_ack
                        && (cmd_opcode == CMD_SWITCH);

  // a standby at its last PN is never taken, because its frame would use that PN while the active AN
  // still names the old SA, and EXHAUSTED would not be set. auto_switch is read in EVALUATE, one cycle
  // after the compare took pn_threshold, and a standby read that finds it cleared reads the active SA again.
  assign standby_ready = auto_switch && read_valid && !read_at_threshold && !pn_last;

  assign read_standby = (lookup_state == LOOKUP_EVALUATE) && (lookup_read == READ_ACTIVE)
                     && auto_switch && read_valid && read_at_threshold;
  assign switch_now = (lookup_state == LOOKUP_EVALUATE) && (lookup_read == READ_STANDBY) && standby_ready
                   && (stream_active_an == (lookup_an ^ 2'b01)) && !software_switch;
  assign read_again = (lookup_state == LOOKUP_EVALUATE) && (lookup_read == READ_STANDBY) && !switch_now;
  assign lookup_final = (lookup_state == LOOKUP_EVALUATE) && !read_standby && !read_again;
  assign switch_event = |switch_pulse;

  // frames in flight
  logic command_waiting;
  logic in_flight;

  assign command_waiting = (command_state == COMMAND_DRAIN)
                        || (command_state == COMMAND_AES_WAIT)
                        || (command_state == COMMAND_AES_RUN)
                        || (command_state == COMMAND_READ)
                        || (command_state == COMMAND_READ_ACCESS)
                        || (command_state == COMMAND_CAPTURE)
                        || (command_state == COMMAND_WRITE);

  assign in_flight = ((lookup_state != LOOKUP_IDLE) && (lookup_state != LOOKUP_WAIT) && (lookup_sa == command_sa))
                  || ((job_state != JOB_EMPTY) && ({job_frame.stream, job_an} == command_sa))
                  || (ctx_valid && ({ctx.frame.stream, ctx.an} == command_sa))
                  || (tail_valid && ({tail.frame.stream, tail.an} == command_sa))
                  || (hashing_valid && (hashing_sa == command_sa))
                  || (popped && (popped_sa == command_sa));

  // port and aes arbitration
  logic command_port_busy;
  logic command_port_grant;
  logic command_aes_start;
  logic command_holds_aes;
  logic aes_available;
  logic lookup_issue;
  logic handover;
  logic push;
  logic pop;

  assign command_port_busy = (command_state == COMMAND_READ)
                          || (command_state == COMMAND_READ_ACCESS)
                          || (command_state == COMMAND_CAPTURE)
                          || (command_state == COMMAND_WRITE);

  // the read of an invalidate lands in state_read, so it waits for the lookup to be idle
  assign command_port_grant = (command_state == COMMAND_READ)
                            ? ((lookup_state == LOOKUP_IDLE) || (lookup_state == LOOKUP_WAIT))
                            : (command_state == COMMAND_WRITE) && (lookup_state != LOOKUP_EVALUATE);

  assign command_holds_aes = (command_state == COMMAND_AES_WAIT)
                          || (command_state == COMMAND_AES_RUN)
                          || ((command_state == COMMAND_WRITE) && (command_opcode == CMD_INSTALL));

  assign aes_available = aes_ready && !aes_start;

  // an install starts the aes only once no mask is left in its result register
  assign command_aes_start = (command_state == COMMAND_AES_WAIT)
                          && aes_available
                          && ((job_state == JOB_EMPTY) || ((job_state == JOB_READY) && job_drop));

  assign lookup_issue = (lookup_state == LOOKUP_WAIT)
                     && !command_port_busy
                     && !(command_waiting && (candidate_sa == command_sa));

  assign push = tail_valid == 1'b0
             && ((job_state == JOB_READY) || ((job_state == JOB_MASK) && aes_done && !aes_for_command));

  assign handover = (lookup_state == LOOKUP_DONE)
                 && ((job_state == JOB_EMPTY) || push)
                 && (lookup_drop || (aes_available && !command_holds_aes));

  assign pop = ctx_valid && ctx_ready;

  // lookup sequence
  always_comb begin
    lookup_state_next = lookup_state;
    case (lookup_state)
      LOOKUP_IDLE: begin
        if (frame_valid && frame_ready) begin
          lookup_state_next = LOOKUP_WAIT;
        end
      end
      LOOKUP_WAIT: begin
        if (lookup_issue) begin
          lookup_state_next = LOOKUP_ACCESS;
        end
      end
      LOOKUP_ACCESS: lookup_state_next = LOOKUP_CAPTURE;
      LOOKUP_CAPTURE: lookup_state_next = LOOKUP_EVALUATE;
      LOOKUP_EVALUATE: lookup_state_next = (read_standby || read_again) ? LOOKUP_WAIT : LOOKUP_DONE;
      LOOKUP_DONE: begin
        if (handover) begin
          lookup_state_next = LOOKUP_IDLE;
        end
      end
      default: lookup_state_next = LOOKUP_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_state <= LOOKUP_IDLE;
      frame_ready <= 1'b0;
    end else begin
      lookup_state <= lookup_state_next;
      frame_ready <= core_ready && !sweeping && (lookup_state_next == LOOKUP_IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (frame_valid && frame_ready) begin
      lookup_frame <= frame;
      lookup_read <= READ_ACTIVE;
    end
    if (read_standby) begin
      lookup_read <= READ_STANDBY;
    end
    if (read_again) begin
      lookup_read <= READ_AGAIN;
    end
    if (lookup_issue) begin
      lookup_an <= candidate_an;
    end
    if (lookup_final) begin
      lookup_drop <= drop_now;
    end
    if ((lookup_state == LOOKUP_CAPTURE) || (command_state == COMMAND_CAPTURE)) begin
      state_read <= sa_state_read_data[STATE_BITS-1:0];
    end
    if (lookup_state == LOOKUP_CAPTURE) begin
      key_read <= sa_key_read_data;
      read_at_threshold <= (sa_state_read_data[STATE_PN_LSB +: 32] >= pn_threshold);
    end
  end

  // job stage and aes start
  always_ff @(posedge clk) begin
    if (reset) begin
      job_state <= JOB_EMPTY;
      aes_start <= 1'b0;
      aes_for_command <= 1'b0;
    end else begin
      aes_start <= 1'b0;
      if (handover) begin
        job_state <= lookup_drop ? JOB_READY : JOB_MASK;
        if (!lookup_drop) begin
          aes_start <= 1'b1;
          aes_for_command <= 1'b0;
        end
      end else if (push) begin
        job_state <= JOB_EMPTY;
      end else if ((job_state == JOB_MASK) && aes_done && !aes_for_command) begin
        job_state <= JOB_READY;
      end
      if (command_aes_start) begin
        aes_start <= 1'b1;
        aes_for_command <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover) begin
      job_frame <= lookup_frame;
      job_an <= lookup_an;
      job_sci <= read_sci;
      job_pn <= read_pn;
      job_drop <= lookup_drop;
      job_hash_key <= key_read[255:128];
    end
  end

  // the lookup registers stay untouched for two cycles after a handover,
  // which covers the cycle in which the aes samples its inputs
  assign aes_key = aes_for_command ? command_key : key_read[127:0];
  assign aes_block = aes_for_command ? 128'd0 : {read_sci, read_pn, 32'h0000_0001};

  // context queue
  context_t push_entry;

  always_comb begin
    push_entry.frame = job_frame;
    push_entry.an = job_an;
    push_entry.sci = job_sci;
    push_entry.pn = job_pn;
    push_entry.drop = job_drop;
    push_entry.mask = aes_result;
    push_entry.hash_key = job_hash_key;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ctx_valid <= 1'b0;
      tail_valid <= 1'b0;
      popped <= 1'b0;
    end else begin
      popped <= pop;
      if (pop) begin
        ctx_valid <= tail_valid || push;
        tail_valid <= 1'b0;
      end else if (push) begin
        ctx_valid <= 1'b1;
        tail_valid <= ctx_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      popped_sa <= {ctx.frame.stream, ctx.an};
    end
    if (pop && tail_valid) begin
      ctx <= tail;
    end else if (push && (pop || !ctx_valid)) begin
      ctx <= push_entry;
    end
    if (push && ctx_valid && !pop) begin
      tail <= push_entry;
    end
  end

  // commands
  // cmd_req falls before cmd_ack only in a register-file reset. the command still completes,
  // but without cmd_ack, which the register file would take as the end of its next command.
  assign command_acknowledge = cmd_req && !command_withdrawn;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_state <= COMMAND_IDLE;
      command_opcode <= 3'd0;
      command_argument <= 7'd0;
      command_withdrawn <= 1'b0;
      cmd_ack <= 1'b0;
      desc_write_enable <= 1'b0;
    end else begin
      if (command_state == COMMAND_IDLE) begin
        command_withdrawn <= 1'b0;
      end else if (!cmd_req) begin
        command_withdrawn <= 1'b1;
      end

      case (command_state)
        COMMAND_IDLE: begin
          if (core_ready && cmd_req && !cmd_ack) begin
            command_opcode <= cmd_opcode;
            command_argument <= cmd_argument;
            case (cmd_opcode)
              CMD_INSTALL, CMD_INVALIDATE: command_state <= COMMAND_DRAIN;
              CMD_DESC_WRITE: begin
                command_state <= COMMAND_DESC;
                desc_write_enable <= 1'b1;
              end
              default: begin
                command_state <= COMMAND_ACK;
                cmd_ack <= 1'b1;
              end
            endcase
          end
        end
        COMMAND_DESC: begin
          if (desc_write_ready) begin
            desc_write_enable <= 1'b0;
            command_state <= command_acknowledge ? COMMAND_ACK : COMMAND_IDLE;
            cmd_ack <= command_acknowledge;
          end
        end
        COMMAND_DRAIN: begin
          if (!in_flight) begin
            command_state <= (command_opcode == CMD_INSTALL) ? COMMAND_AES_WAIT : COMMAND_READ;
          end
        end
        COMMAND_AES_WAIT: begin
          if (command_aes_start) begin
            command_state <= COMMAND_AES_RUN;
          end
        end
        COMMAND_AES_RUN: begin
          if (aes_done) begin
            command_state <= COMMAND_WRITE;
          end
        end
        COMMAND_READ: begin
          if (command_port_grant) begin
            command_state <= COMMAND_READ_ACCESS;
          end
        end
        COMMAND_READ_ACCESS: command_state <= COMMAND_CAPTURE;
        COMMAND_CAPTURE: command_state <= COMMAND_WRITE;
        COMMAND_WRITE: begin
          if (command_port_grant) begin
            command_state <= command_acknowledge ? COMMAND_ACK : COMMAND_IDLE;
            cmd_ack <= command_acknowledge;
          end
        end
        COMMAND_ACK: begin
          if (!cmd_req) begin
            command_state <= COMMAND_IDLE;
            cmd_ack <= 1'b0;
          end
        end
        default: command_state <= COMMAND_IDLE;
      endcase
    end
  end

  assign command_sa = command_argument[5:0];

  always_ff @(posedge clk) begin
    if ((command_state == COMMAND_IDLE) && cmd_req && !cmd_ack) begin
      command_key <= cmd_key;
      command_sci <= cmd_sci;
      command_pn <= cmd_pn;
      command_desc <= cmd_desc;
    end
  end

  assign desc_write_address = command_argument;
  assign desc_write_data = command_desc;

  // active an and exhaustion status
  logic [3:0] install_stream;

  assign install_stream = command_sa[5:2];

  // active an writes, by the switch command or the automatic switch
  logic an_write;
  logic [3:0] an_write_stream;
  logic [1:0] an_write_value;

  assign an_write = software_switch || switch_now;
  assign an_write_stream = switch_now ? lookup_frame.stream : cmd_argument[3:0];
  assign an_write_value = switch_now ? lookup_an : cmd_argument[5:4];

  always_ff @(posedge clk) begin
    if (reset) begin
      switch_pulse <= 2'd0;
    end else begin
      switch_pulse <= {switch_pulse[0], switch_now};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      exhausted <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        stream_an[s] <= 2'd0;
      end
    end else begin
      if (lookup_final && exhausted_now) begin
        exhausted[lookup_frame.stream] <= 1'b1;
      end
      if (an_write) begin
        stream_an[an_write_stream] <= an_write_value;
        exhausted[an_write_stream] <= 1'b0;
      end
      if ((command_state == COMMAND_WRITE) && command_port_grant && (command_opcode == CMD_INSTALL)
          && (stream_an[install_stream] == command_sa[1:0])) begin
        exhausted[install_stream] <= 1'b0;
      end
    end
  end

  // sa macro ports
  assign sa_state_write_data = {{(256 - STATE_BITS){1'b0}}, state_write_word};
  assign sa_key_write_data = {aes_result, command_key};

  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_address <= 6'd0;
      core_ready <= 1'b0;
      sa_state_enable <= 1'b0;
      sa_state_write_enable <= 1'b0;
      sa_state_address <= 6'd0;
      sa_key_enable <= 1'b0;
      sa_key_write_enable <= 1'b0;
      sa_key_address <= 6'd0;
    end else begin
      sa_state_enable <= 1'b0;
      sa_state_write_enable <= 1'b0;
      sa_key_enable <= 1'b0;
      sa_key_write_enable <= 1'b0;

      if (sweeping) begin
        sa_state_enable <= 1'b1;
        sa_state_write_enable <= 1'b1;
        sa_state_address <= sweep_address;
        sweep_address <= sweep_address + 6'd1;
        if (sweep_address == 6'd63) begin
          sweeping <= 1'b0;
        end
      end else begin
        core_ready <= 1'b1;
      end

      if (lookup_issue) begin
        sa_state_enable <= 1'b1;
        sa_state_address <= candidate_sa;
        sa_key_enable <= 1'b1;
        sa_key_address <= candidate_sa;
      end

      if (lookup_final && !drop_now) begin
        sa_state_enable <= 1'b1;
        sa_state_write_enable <= 1'b1;
        sa_state_address <= lookup_sa;
      end

      if (command_port_grant) begin
        sa_state_enable <= 1'b1;
        sa_state_address <= command_sa;
        if (command_state == COMMAND_WRITE) begin
          sa_state_write_enable <= 1'b1;
          if (command_opcode == CMD_INSTALL) begin
            sa_key_enable <= 1'b1;
            sa_key_write_enable <= 1'b1;
            sa_key_address <= command_sa;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweeping) begin
      state_write_word <= '0;
    end else if (lookup_state == LOOKUP_EVALUATE) begin
      state_write_word <= {read_in_use, 1'b1, read_pn + 32'd1, read_sci};
    end else if ((command_state == COMMAND_WRITE) && (command_opcode == CMD_INSTALL)) begin
      state_write_word <= {1'b0, 1'b1, command_pn, command_sci};
    end else if (command_state == COMMAND_WRITE) begin
      state_write_word <= {read_in_use, 1'b0, read_pn, read_sci};
    end
  end

endmodule
