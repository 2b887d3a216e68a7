// Logic of the automatic SA switchover that the ECO revision adds to the base's synthesized netlist.
//
// The netlist script of the ECO stage connects each input to a net of the base netlist and each output to the pins
// that take the changed signal; the specification's section on the revision with automatic SA switchover gives the
// rules, and the patched RTL gives them as the sa_context and axil_regs modules do. Names ending in _n are low
// active; those ending in _qn are the QN outputs of registers.
module auto_switchover_logic (
  // SA context unit, from the base
  input  logic evaluate,
  input  logic read_valid_n,
  input  logic state_pn_upper_ones,
  input  logic state_pn0_qn,
  input  logic [1:0] active_an,
  input  logic [1:0] lookup_an_qn,
  input  logic [3:0] lookup_stream_qn,
  input  logic software_switch,
  input  logic [5:0] cmd_argument_qn,
  input  logic frame_accept_n,
  input  logic [31:0] read_pn,
  input  logic [31:0] threshold_qn,
  input  logic core_reset_n,
  input  logic lookup_state2_d_base,
  // SA context unit, from the new registers
  input  logic [1:0] lookup_read_qn,
  input  logic read_at_threshold_qn,
  input  logic [1:0] switch_pulse_qn,
  // register file, from the base
  input  logic regs_reset_n,
  input  logic irq_write_select,
  input  logic irq_write_strobe,
  input  logic write_data3,
  input  logic count_enable,
  input  logic irq_enable3_qn,
  input  logic irq_d_base,
  input  logic [1:0] irq_status_address_n,
  input  logic id_address_n,
  input  logic read_value0_base,
  input  logic read_value3_base,
  // register file, from the new register
  input  logic switched_flag_qn,
  // SA context unit, changed signals
  output logic lookup_final,
  output logic lookup_final_n,
  output logic [1:0] candidate_an,
  output logic an_write,
  output logic [3:0] an_write_stream,
  output logic [3:0] an_write_stream_n,
  output logic [1:0] an_write_value,
  output logic [1:0] an_write_value_n,
  output logic lookup_state2_d,
  // SA context unit, data of the new registers
  output logic [1:0] lookup_read_d,
  output logic read_at_threshold_d,
  output logic [1:0] switch_pulse_d,
  // register file, changed signals and the new register's data
  output logic irq_d,
  output logic read_value0,
  output logic read_value3,
  output logic switched_flag_d
);

  logic [1:0] lookup_read;
  logic read_active;
  logic read_standby_done;
  logic read_valid;
  logic read_at_threshold;
  logic read_standby;
  logic standby_ready;
  logic switch_now;
  logic read_again;
  logic [1:0] lookup_an;
  logic [1:0] an_differs;
  logic pn_last;

  assign lookup_read = ~lookup_read_qn;
  assign read_active = (lookup_read == 2'd0);
  assign read_standby_done = (lookup_read == 2'd1);
  assign read_valid = ~read_valid_n;
  assign read_at_threshold = ~read_at_threshold_qn;
  assign lookup_an = ~lookup_an_qn;
  assign an_differs = lookup_an ^ active_an;
  assign pn_last = state_pn_upper_ones && state_pn0_qn;

  // the stream's active AN is lookup_an ^ 1 when only bit 0 differs
  assign read_standby = evaluate && read_active && read_valid && read_at_threshold;
  assign standby_ready = read_valid && !read_at_threshold && !pn_last;
  assign switch_now = evaluate && read_standby_done && standby_ready && an_differs[0] && !an_differs[1]
                   && !software_switch;
  assign read_again = evaluate && read_standby_done && !switch_now;
  assign lookup_final = evaluate && !read_standby && !read_again;
  assign lookup_final_n = !lookup_final;
  assign lookup_state2_d = lookup_state2_d_base && !(read_standby || read_again);

  assign candidate_an = read_active ? active_an : (lookup_an ^ 2'b01);

  assign an_write = software_switch || switch_now;
  assign an_write_stream = switch_now ? ~lookup_stream_qn : ~cmd_argument_qn[3:0];
  assign an_write_stream_n = ~an_write_stream;
  assign an_write_value = switch_now ? lookup_an : ~cmd_argument_qn[5:4];
  assign an_write_value_n = ~an_write_value;

  always_comb begin
    lookup_read_d = lookup_read;
    if (!frame_accept_n) begin
      lookup_read_d = 2'd0;
    end
    if (read_standby) begin
      lookup_read_d = 2'd1;
    end
    if (read_again) begin
      lookup_read_d = 2'd2;
    end
  end

  // the same ripple as the patched RTL, from the low bit
  logic below;
  always_comb begin
    below = 1'b0;
    for (int i = 0; i < 32; i++) begin
      below = (!read_pn[i] && !threshold_qn[i]) || (!(read_pn[i] ^ !threshold_qn[i]) && below);
    end
  end
  assign read_at_threshold_d = !below;

  assign switch_pulse_d = core_reset_n ? {~switch_pulse_qn[0], switch_now} : 2'b00;

  // register file
  logic switched_flag;
  logic switch_event;
  logic switched_clear;

  assign switched_flag = ~switched_flag_qn;
  assign switch_event = ~switch_pulse_qn[0] || ~switch_pulse_qn[1];
  assign switched_clear = irq_write_select && irq_write_strobe && write_data3;
  assign switched_flag_d = regs_reset_n && ((switched_flag && !switched_clear) || (count_enable && switch_event));
  assign irq_d = irq_d_base || (regs_reset_n && switched_flag && !irq_enable3_qn);
  assign read_value3 = read_value3_base || (!irq_status_address_n[0] && !irq_status_address_n[1] && switched_flag);
  assign read_value0 = read_value0_base || !id_address_n;

endmodule
