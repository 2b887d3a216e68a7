"""Spare-cell wiring of the metal-fix revision (flow/mfix_netlist.py).

AUTO_SWITCH takes a spare scan flop on clk beside u_sa and holds the bit in its own polarity, so its output QN
carries the complement. Its data comes from axi_clk registers through the register file's CONTROL write decode,
write data bit 4 and the register-file reset, and these paths have 1 ns. The ECO layout routes the decode, its
inverse and every net of write data bit 4 on M6 or M7, so the gates take the decode's two factors (write_fire and
the CONTROL select with byte strobe 0) and select write data bit 4 again from the write buffer's two entries:

  next = b xor (write_fire and select and c), with b = bit or reset and c = not reset and (data xor bit),

which the gates build as XOR2(NAND2(not bit, not reset), NOR2(not write_fire, NAND2(select, c))). write_fire is the
later factor, at about 1010 ps at SS with the spares' load, so it passes only a NOR2 and an XOR2.

The bit gates the read-valid flag (u_sa.state_read[96]) where the ECO revision's lookup reads it, which keeps the
gates off the lookup's critical path. The decision to read the standby and the readiness of the standby each take
the flag and the registered compare (read_at_threshold) in one product, so a single OR2 of the inverted flag and QN
on the flag's three loads in the lookup gates both. The compare's own net is routed on M7 and is left as it is.
The CONTROL read changes in the register file's read data, ahead of both registers that take it (r_pending_data
and s_axil_rdata). The register-block decode is routed on M7, so the CONTROL address is decoded again from the
decodes of its address bits. For the ID value, the ECO revision's select of the ID address, which sets bit 0, is
held at 0 by a spare NAND2 whose inputs stay on their tie, and bit 1 is set in the read data.

Each gate is an unused spare of the ECO revision, named as it stands. The ECO revision used every spare inverter,
so a NOR2 with one input left on its tie inverts, an AO22 with both inputs of one pair left on the tie is an AND2,
and an AO22 with each pair of inputs tied together is an OR2. Nets are chosen so that none that is routed again
has wires above M5, and where a signal has several nets, the one with the fewest loads is tapped. Two signals are
tapped elsewhere. The write buffer's read pointer is taken off the write decode's path, where its nets with the
fewest loads lie, and the read-valid flag is taken at the flop, because its inverter is one of the loads that
move. Nets that the spares read are named in both netlists and, where this file says what they compute, proved to
compute it. The read data bits and the ECO revision's lookup gates are covered by the equivalence of the result
with the patched RTL.
"""


def edit(fix):
    reg = fix.register

    def skid_bit(skid, bit):
        return fix.select(reg("u_regs.%s.read_pointer" % skid), reg("u_regs.%s.entry_data[1][%d]" % (skid, bit)),
                          reg("u_regs.%s.entry_data[0][%d]" % (skid, bit)))

    def skid_valid(skid):
        return fix.disjoin(reg("u_regs.%s.count[0]" % skid), reg("u_regs.%s.count[1]" % skid))

    read_word = [skid_bit("u_ar_skid", bit) for bit in range(14)]
    write_word = [skid_bit("u_aw_skid", bit) for bit in range(14)]
    write_strobe0 = skid_bit("u_w_skid", 32)
    same_address = fix.conjoin(*[fix.aig.exclusive(a, b) ^ 1 for a, b in zip(read_word, write_word)])
    write_blocked = fix.conjoin(reg("u_regs.read_first"), skid_valid("u_ar_skid"), same_address,
                                reg("u_regs.r_pending") ^ 1)
    write_fire = fix.conjoin(skid_valid("u_aw_skid"), skid_valid("u_w_skid"), reg("u_regs.b_pending") ^ 1,
                             write_blocked ^ 1)
    write_pointer = reg("u_regs.u_w_skid.read_pointer")
    regs_reset = reg("u_axi_reset_sync.stages[2]")

    # nets of the ECO revision
    write_select = fix.net("_053988_", fix.conjoin(fix.equals(write_word, 1), write_strobe0), label="control_select")
    write_fire_n = fix.net("_047707_", write_fire ^ 1, label="write_fire_n")
    pointer = fix.net("net604", write_pointer, logical="_024017_", label="write_pointer")
    pointer_n = fix.net("net605", write_pointer ^ 1, logical="_006724_", label="write_pointer_n")
    entry1_qn = fix.net("_012533_", reg("u_regs.u_w_skid.entry_data[1][4]") ^ 1, label="write_entry1_bit4_qn")
    entry0_qn = fix.net("_012497_", reg("u_regs.u_w_skid.entry_data[0][4]") ^ 1, label="write_entry0_bit4_qn")
    reset_n = fix.net("net2348", regs_reset ^ 1, logical="_001973_", label="regs_reset_n")
    read_valid_n = fix.net("_011197_", reg("u_sa.state_read[96]") ^ 1, label="read_valid_n")
    high_n = fix.net("_047092_", fix.equals(read_word[8:], 0) ^ 1, label="address_high_n")
    bit4_low = fix.net("_038328_", read_word[4] ^ 1, label="address_bit4_low")
    bit5_low = fix.net("_038310_", read_word[5] ^ 1, label="address_bit5_low")
    bit6 = fix.net("_023425_", read_word[6], label="address_bit6")
    bit7 = fix.net("_038314_", read_word[7], label="address_bit7")
    word_n = fix.net("net1730", fix.equals(read_word[:4], 1) ^ 1, logical="_047744_", label="word1_n")
    id_address_n = fix.net("_054517_", fix.equals(read_word, 0) ^ 1, label="id_address_n")
    read_value4 = fix.net("_054439_", label="read_value4")
    read_value1 = fix.net("_054435_", label="read_value1")

    # AUTO_SWITCH: reset 1, loaded by a CONTROL write with byte 0
    auto_qn = fix.spare_register("spare_SDFHx1_6", like="u_sa.read_at_threshold", label="auto_switch",
                                 logical_name="u_regs.auto_switch$_SDFFE_PP1P_")
    data_n = fix.spare_gate("spare_AO22x1_7", {"A1": pointer, "A2": entry1_qn, "B1": pointer_n, "B2": entry0_qn},
                            "write_data4_n")
    differs = fix.spare_gate("spare_XOR2x1_8", {"A": data_n, "B": auto_qn}, "auto_switch_differs")
    change = fix.spare_gate("spare_AO22x1_6", {"A1": reset_n, "A2": differs, "B1": None, "B2": None},
                            "auto_switch_change")
    selected_n = fix.spare_gate("spare_NAND2x1_7", {"A": write_select, "B": change}, "auto_switch_selected_n")
    written = fix.spare_gate("spare_NOR2x1_7", {"A": write_fire_n, "B": selected_n}, "auto_switch_written")
    held = fix.spare_gate("spare_NAND2x1_17", {"A": auto_qn, "B": reset_n}, "auto_switch_held")
    auto_data = fix.spare_gate("spare_XOR2x1_7", {"A": held, "B": written}, "auto_switch_d")
    fix.register_data("spare_SDFHx1_6", auto_data)

    # the lookup: the standby is read, and is ready, only with the bit set
    valid_n = fix.spare_gate("spare_AO22x1_4", {"A1": read_valid_n, "A2": read_valid_n, "B1": auto_qn,
                                                "B2": auto_qn}, "read_valid_auto_n")
    fix.replace([("spare_INVx2_4", "A", "eco_logic_cell_089"), ("eco_88", "B", "eco_logic_cell_075"),
                 ("eco_175", "B", "eco_copy_eco_logic_cell_075")], valid_n, read_valid_n)

    # CONTROL read: bit 4
    high_bit6 = fix.spare_gate("spare_NOR2x1_18", {"A": high_n, "B": bit6}, "control_high_bit6")
    bit7_word = fix.spare_gate("spare_NOR2x1_19", {"A": bit7, "B": word_n}, "control_bit7_word")
    low_n = fix.spare_gate("spare_NAND2x1_8", {"A": bit4_low, "B": bit5_low}, "control_low_n")
    upper_n = fix.spare_gate("spare_NAND2x1_18", {"A": high_bit6, "B": bit7_word}, "control_upper_n")
    control_n = fix.spare_gate("spare_AO22x1_8", {"A1": low_n, "A2": low_n, "B1": upper_n, "B2": upper_n},
                               "control_address_n")
    control_bit = fix.spare_gate("spare_NOR2x1_8", {"A": control_n, "B": auto_qn}, "control_bit4")
    value4 = fix.spare_gate("spare_AO22x1_9", {"A1": control_bit, "A2": control_bit, "B1": read_value4,
                                               "B2": read_value4}, "read_value4")
    fix.replace([("u_regs.r_pending_data[4]", "D"), ("_094101_", "A1")], value4, read_value4)

    # ID 32'hCB1D_0102: bit 0 as in the base, bit 1 set
    high = fix.spare_gate("spare_NAND2x1_9", {"A": None, "B": None}, "id_select_off")
    fix.replace([("eco_153", "A", "eco_logic_cell_111")], high, id_address_n)
    value1_n = fix.spare_gate("spare_NOR2x1_9", {"A": read_value1, "B": None}, "read_value1_n")
    value1 = fix.spare_gate("spare_NAND2x1_19", {"A": value1_n, "B": id_address_n}, "read_value1")
    fix.replace([("u_regs.r_pending_data[1]", "D"), ("_094097_", "A1")], value1, read_value1)
