"""Spare-cell wiring of the metal-fix revision (flow/mfix_netlist.py).

AUTO_SWITCH takes a spare scan flop on clk beside u_sa and holds the bit in its own polarity, so its output QN
carries the complement. Its data comes from axi_clk registers through the register file's CONTROL write decode,
write data bit 4 and the register-file reset, and these paths have 1 ns. The write decode arrives at about 995 ps
at SS, so it passes only a NAND2 and an XOR2 on its way to the flop:

  next = b xor (write and c), with b = bit or reset and c = not reset and (data xor bit),

which the gates build as XOR2(NOR2(bit, reset), NAND2(write, c)).

The bit gates the registered compare (read_at_threshold) where the ECO revision's logic reads it, which keeps the
gates off the lookup's critical path: the decision to read the standby takes the compare and the bit, and so does
the readiness of the standby. The CONTROL read changes in the register file's read data, ahead of both registers
that take it (r_pending_data and s_axil_rdata). For the ID value, the ECO revision's select of the ID address,
which sets bit 0, is held at 0 by a spare NAND2 whose inputs stay on their tie, and bit 1 is set in the read data.

Each gate is an unused spare of the ECO revision, named as it stands. The ECO revision used every spare inverter,
so a NOR2 with one input left on its tie inverts, an AO22 with both inputs of one pair left on the tie is an AND2,
and an AO22 with each pair of inputs tied together is an OR2. Nets are chosen so that none that is routed again
has wires above M5, and where a signal has several nets, the one with the fewest loads is tapped. Nets that the
spares read are named in both netlists and, where this file says what they compute, proved to compute it. The
write decode and the ECO revision's lookup gates are covered by the equivalence of the result with the patched
RTL.
"""


def edit(fix):
    reg = fix.register

    def address_bit(bit):
        return fix.select(reg("u_regs.u_ar_skid.read_pointer"), reg("u_regs.u_ar_skid.entry_data[1][%d]" % bit),
                          reg("u_regs.u_ar_skid.entry_data[0][%d]" % bit))

    read_word = [address_bit(bit) for bit in range(14)]
    write_data4 = fix.select(reg("u_regs.u_w_skid.read_pointer"), reg("u_regs.u_w_skid.entry_data[1][4]"),
                             reg("u_regs.u_w_skid.entry_data[0][4]"))
    regs_reset = reg("u_axi_reset_sync.stages[2]")

    # nets of the ECO revision
    write_enable = fix.net("_055782_", label="control_write")
    data = fix.net("net1497", write_data4, logical="_037952_", label="write_data4")
    reset = fix.net("net2066", regs_reset, logical="!_017757_", label="regs_reset")
    threshold_qn = fix.net("spare_SDFHx1_1_scan", reg("u_sa.read_at_threshold") ^ 1, logical="eco_net_3",
                           label="read_at_threshold_qn")
    block = fix.net("net1822", fix.equals(read_word[4:], 0), logical="!_052643_", label="register_block")
    word = fix.net("net1812", fix.equals(read_word[:4], 1), logical="!_051342_", label="word1")
    id_address_n = fix.net("_054523_", fix.equals(read_word, 0) ^ 1, label="id_address_n")
    read_value4 = fix.net("_057546_", label="read_value4")
    read_value1 = fix.net("_057679_", label="read_value1")

    # AUTO_SWITCH: reset 1, loaded by a CONTROL write with byte 0
    auto_qn = fix.spare_register("spare_SDFHx1_6", like="u_sa.read_at_threshold", label="auto_switch",
                                 logical_name="u_regs.auto_switch$_SDFFE_PP1P_")
    auto = fix.spare_gate("spare_NOR2x1_16", {"A": auto_qn, "B": None}, "auto_switch")
    differs_n = fix.spare_gate("spare_XOR2x1_8", {"A": data, "B": auto_qn}, "auto_switch_differs_n")
    change = fix.spare_gate("spare_NOR2x1_18", {"A": reset, "B": differs_n}, "auto_switch_change")
    written_n = fix.spare_gate("spare_NAND2x1_7", {"A": write_enable, "B": change}, "auto_switch_written_n")
    held_n = fix.spare_gate("spare_NOR2x1_7", {"A": auto, "B": reset}, "auto_switch_held_n")
    auto_data = fix.spare_gate("spare_XOR2x1_7", {"A": held_n, "B": written_n}, "auto_switch_d")
    fix.register_data("spare_SDFHx1_6", auto_data)

    # the lookup: the standby is read, and is ready, only with the bit set
    below = fix.spare_gate("spare_AO22x1_4", {"A1": threshold_qn, "A2": auto, "B1": None, "B2": None},
                           "standby_below")
    at_threshold_n = fix.spare_gate("spare_AO22x1_3", {"A1": threshold_qn, "A2": threshold_qn, "B1": auto_qn,
                                                       "B2": auto_qn}, "active_at_threshold_n")
    fix.replace([("eco_85", "C", "eco_logic_cell_071"), ("eco_172", "C", "eco_copy_eco_logic_cell_071")], below,
                threshold_qn)
    fix.replace([("eco_100", "D", "eco_logic_cell_067")], at_threshold_n, threshold_qn)

    # CONTROL read: bit 4
    control_n = fix.spare_gate("spare_NAND2x1_8", {"A": block, "B": word}, "control_address_n")
    control_bit = fix.spare_gate("spare_NOR2x1_8", {"A": control_n, "B": auto_qn}, "control_bit4")
    value4 = fix.spare_gate("spare_AO22x1_9", {"A1": control_bit, "A2": control_bit, "B1": read_value4,
                                               "B2": read_value4}, "read_value4")
    fix.replace([("u_regs.r_pending_data[4]", "D"), ("_097017_", "A1")], value4, read_value4)

    # ID 32'hCB1D_0102: bit 0 as in the base, bit 1 set
    high = fix.spare_gate("spare_NAND2x1_9", {"A": None, "B": None}, "id_select_off")
    fix.replace([("eco_156", "A", "eco_logic_cell_109")], high, id_address_n)
    value1_n = fix.spare_gate("spare_NOR2x1_9", {"A": read_value1, "B": None}, "read_value1_n")
    value1 = fix.spare_gate("spare_NAND2x1_19", {"A": value1_n, "B": id_address_n}, "read_value1")
    fix.replace([("u_regs.r_pending_data[1]", "D"), ("_097146_", "A1")], value1, read_value1)
