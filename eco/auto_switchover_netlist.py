"""Recipe of the automatic SA switchover for the base's synthesized netlist (flow/eco_netlist.py).

The module auto_switchover_logic holds the new logic. This recipe joins its inputs to nets of the base and its
outputs to the pins whose signal the revision changes, as the patch auto_switchover.patch changes the RTL:

* lookup_final takes the place of (lookup_state == LOOKUP_EVALUATE) where the patch puts it: the EXHAUSTED set, the
  load of lookup_drop and the write-back of the state word. The command port's grant and the load of the state
  word keep the state decode.
* candidate_an takes the place of stream_an[stream] in the lookup's issue, the read addresses and lookup_an, and
  exhausted_now keeps the stream's active AN.
* The SWITCH command's decode of stream_an and EXHAUSTED takes an_write, an_write_stream and an_write_value in
  place of the command term and cmd_argument, in the logic of those registers alone.
* lookup_state[2] is cleared where a lookup reads again, the irq, IRQ_STATUS[3] and ID_VALUE[0] take the new flag
  and value.

Each named net is checked against what it must compute, as a function of the base's registers, before the edit
is written; the nets of the register file's write strobes and read decodes are named by the gates that use them
and are covered by the equivalence check of the result against the patched RTL.
"""

STREAM_LSB = 132  # lookup_frame.stream in the frame_t packing
STATE_PN_LSB = 64
STATE_VALID_BIT = 96


def patterns(base):
    """Register values that the random patterns rarely give: read addresses of ID and IRQ_STATUS."""
    chosen = []
    for word in (0x0, 0x3):
        for pointer in (0, 1):
            for _ in range(256):
                pattern = {"u_regs.u_ar_skid.read_pointer": pointer}
                for entry in (0, 1):
                    for bit in range(14):
                        pattern["u_regs.u_ar_skid.entry_data[%d][%d]" % (entry, bit)] = (word >> bit) & 1
                chosen.append(pattern)
    # packet numbers at and next to the last one
    for low in (0, 1, 2):
        for _ in range(256):
            pattern = {"u_sa.state_read[%d]" % (STATE_PN_LSB + bit): 1 for bit in range(32)}
            pattern["u_sa.state_read[%d]" % (STATE_PN_LSB + low)] = 0
            chosen.append(pattern)
    for _ in range(256):
        chosen.append({"u_sa.state_read[%d]" % (STATE_PN_LSB + bit): 1 for bit in range(32)})
    return chosen


def edit(eco, logic):
    reg = eco.register

    def word(name, low, width):
        return [reg("%s[%d]" % (name, low + i)) for i in range(width)]

    # SA context unit
    lookup_state = word("u_sa.lookup_state", 0, 3)
    evaluate = eco.equals(lookup_state, 4)
    stream = word("u_sa.lookup_frame", STREAM_LSB, 4)
    active_an = []
    for bit in range(2):
        active_an.append(eco.disjoin(*[eco.conjoin(eco.equals(stream, s), reg("u_sa.stream_an[%d][%d]" % (s, bit)))
                                       for s in range(16)]))
    command_state = word("u_sa.command_state", 0, 4)
    opcode = word("u_regs.cmd_opcode", 0, 3)
    software_switch = eco.conjoin(eco.equals(command_state, 0), reg("u_sa.core_ready"), reg("u_regs.cmd_req"),
                                  reg("u_sa.cmd_ack") ^ 1, eco.equals(opcode, 2))
    pn = word("u_sa.state_read", STATE_PN_LSB, 32)
    core_reset = reg("u_core_reset_sync.stages[2]")
    axi_reset = reg("u_axi_reset_sync.stages[2]")

    def ar_word_bit(bit):
        return eco.select(reg("u_regs.u_ar_skid.read_pointer"), reg("u_regs.u_ar_skid.entry_data[1][%d]" % bit),
                          reg("u_regs.u_ar_skid.entry_data[0][%d]" % bit))

    read_address_word = [ar_word_bit(b) for b in range(14)]

    evaluate_net = eco.net("_024521_", evaluate)
    evaluate_inverse = eco.net("_024520_", evaluate)
    active_an_nets = [eco.net("_054037_", active_an[0]), eco.net("_054042_", active_an[1])]
    active_an_inverse = [eco.net("_054038_", active_an[0]), eco.net("_054043_", active_an[1])]
    switch_net = eco.net("_047849_", software_switch)
    pn_upper_ones = eco.net("_053911_", eco.conjoin(*pn[1:]))
    frame_accept = eco.net("_019946_", eco.conjoin(reg("u_sa.frame_ready"), reg("u_reasm.frame_valid")))
    core_running = eco.net("_017133_", core_reset ^ 1)
    lookup_state2_data = eco.pin_net("u_sa.lookup_state[2]", "D")

    # register file
    regs_running = eco.net("_020494_", axi_reset ^ 1)
    write_data3 = eco.net(WRITE_DATA3, eco.select(reg("u_regs.u_w_skid.read_pointer"),
                                                  reg("u_regs.u_w_skid.entry_data[1][3]"),
                                                  reg("u_regs.u_w_skid.entry_data[0][3]")))
    count_enable = eco.net("_024527_", eco.conjoin(reg("u_regs.events_armed"), reg("u_regs.core_in_reset_sample") ^ 1))
    irq_status_address = eco.equals(read_address_word, 0x3)
    id_address = eco.net(ID_ADDRESS, eco.equals(read_address_word, 0x0))
    irq_data = eco.pin_net("u_regs.irq", "D")
    read_value0 = eco.pin_net("u_regs.r_pending_data[0]", "D")
    read_value3 = eco.pin_net("u_regs.r_pending_data[3]", "D")

    # new registers, on the clock of their neighbours
    lookup_read = [eco.new_register("u_sa.lookup_read[%d]$_DFFE_PP_" % b, like="u_sa.lookup_state[0]") for b in range(2)]
    read_at_threshold = eco.new_register("u_sa.read_at_threshold$_DFF_P_", like="u_sa.lookup_state[0]")
    switch_pulse = [eco.new_register("u_sa.switch_pulse[%d]$_SDFF_PP0_" % b, like="u_sa.lookup_state[0]")
                    for b in range(2)]
    switched_flag = eco.new_register("u_regs.switched_flag$_SDFF_PP0_", like="u_regs.irq")

    inputs = {
        "evaluate": evaluate_net,
        "read_valid_n": ~eco.register_output("u_sa.state_read[%d]" % STATE_VALID_BIT),
        "state_pn_upper_ones": pn_upper_ones,
        "state_pn0_qn": ~eco.register_output("u_sa.state_read[%d]" % STATE_PN_LSB),
        "software_switch": switch_net,
        "frame_accept_n": ~frame_accept,
        "core_reset_n": core_running,
        "lookup_state2_d_base": lookup_state2_data,
        "read_at_threshold_qn": ~read_at_threshold,
        "regs_reset_n": regs_running,
        "irq_write_select": eco.net("_054337_"),
        "irq_write_strobe": eco.net("_024569_"),
        "write_data3": write_data3,
        "count_enable": count_enable,
        "irq_enable3_qn": ~eco.register_output("u_regs.irq_enable[3]"),
        "irq_d_base": irq_data,
        "id_address_n": ~id_address,
        "read_value0_base": read_value0,
        "read_value3_base": read_value3,
        "switched_flag_qn": ~switched_flag,
    }
    for bit in range(2):
        inputs["active_an[%d]" % bit] = active_an_nets[bit]
        inputs["lookup_an_qn[%d]" % bit] = ~eco.register_output("u_sa.lookup_an[%d]" % bit)
        inputs["lookup_read_qn[%d]" % bit] = ~lookup_read[bit]
        inputs["switch_pulse_qn[%d]" % bit] = ~switch_pulse[bit]
    for bit in range(4):
        inputs["lookup_stream_qn[%d]" % bit] = ~eco.register_output("u_sa.lookup_frame[%d]" % (STREAM_LSB + bit))
    for bit in range(6):
        inputs["cmd_argument_qn[%d]" % bit] = ~eco.register_output("u_regs.cmd_argument[%d]" % bit)
    for bit in range(32):
        inputs["read_pn[%d]" % bit] = eco.pin_net("u_sa_state.u_macro", "rd_out[%d]" % (STATE_PN_LSB + bit))
        inputs["threshold_qn[%d]" % bit] = ~eco.register_output("u_regs.pn_threshold[%d]" % bit)
    # IRQ_STATUS is read where both of these nets are low, as the read of irq_flags[2] has it
    irq_address_nets = [eco.net("_053126_"), eco.net("_047745_")]
    eco.check(eco.conjoin(eco.function(irq_address_nets[0]) ^ 1, eco.function(irq_address_nets[1]) ^ 1),
              irq_status_address, "IRQ_STATUS read decode")
    for bit in range(2):
        inputs["irq_status_address_n[%d]" % bit] = irq_address_nets[bit]

    out = eco.module(logic, inputs, "eco_logic")
    eco.complement(out["lookup_final"], out["lookup_final_n"])
    for bit in range(4):
        eco.complement(out["an_write_stream[%d]" % bit], out["an_write_stream_n[%d]" % bit])
    for bit in range(2):
        eco.complement(out["an_write_value[%d]" % bit], out["an_write_value_n[%d]" % bit])

    for bit in range(2):
        eco.register_data("u_sa.lookup_read[%d]$_DFFE_PP_" % bit, out["lookup_read_d[%d]" % bit])
        eco.register_data("u_sa.switch_pulse[%d]$_SDFF_PP0_" % bit, out["switch_pulse_d[%d]" % bit])
    eco.register_data("u_sa.read_at_threshold$_DFF_P_", out["read_at_threshold_d"])
    eco.register_data("u_regs.switched_flag$_SDFF_PP0_", out["switched_flag_d"])

    # lookup_final where the patch puts it
    eco.replace_pins([("_094175_", "A2"), ("_094175_", "A3")], out["lookup_final"], old=evaluate_net)
    eco.replace_pins([("_093723_", "C"), ("_094175_", "B2"), ("_094171_", "B")], out["lookup_final"],
                     old=evaluate_inverse)
    # the candidate AN of the lookup's reads
    eco.replace_pins([("_093721_", "B2"), ("_096439_", "B1"), ("_096446_", "C2")],
                     out["candidate_an[0]"], old=active_an_nets[0])
    eco.replace_pins([("_093721_", "A2"), ("_093721_", "A3"), ("_096438_", "B")], out["candidate_an[0]"],
                     old=active_an_inverse[0])
    eco.replace_pins([("_093996_", "B1"), ("_096440_", "B1"), ("_096447_", "B2"), ("_096447_", "B3"),
                      ("_096463_", "B1")], out["candidate_an[1]"], old=active_an_nets[1])
    eco.replace_pins([("_093996_", "A1")], out["candidate_an[1]"], old=active_an_inverse[1])
    eco.replace_pins([("u_sa.lookup_state[2]", "D")], out["lookup_state2_d"], old=lookup_state2_data)
    # the active AN write, in the logic of stream_an and EXHAUSTED
    replacements = [(switch_net, out["an_write"])]
    for bit in range(4):
        replacements.append((eco.register_output("u_regs.cmd_argument[%d]" % bit), out["an_write_stream[%d]" % bit]))
    for bit in range(2):
        replacements.append((eco.register_output("u_regs.cmd_argument[%d]" % (4 + bit)),
                             out["an_write_value[%d]" % bit]))
    eco.replace_in_cone(replacements, [r"u_sa\.stream_an\[", r"u_sa\.exhausted\["])
    # register file
    eco.replace_pins([("u_regs.irq", "D")], out["irq_d"], old=irq_data)
    eco.replace_pins([("u_regs.r_pending_data[0]", "D"), ("_097489_", "A1")], out["read_value0"], old=read_value0)
    eco.replace_pins([("u_regs.r_pending_data[3]", "D"), ("_096333_", "A1")], out["read_value3"], old=read_value3)


WRITE_DATA3 = "_024577_"
ID_ADDRESS = "_054517_"
