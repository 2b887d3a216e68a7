package camera_bridge_tests_pkg;
  import camera_bridge_model::*;
  import camera_bridge_tb_pkg::*;
  import axil_master_pkg::*;

  class camera_bridge_tests;
    virtual camera_bridge_if vif;
    axil_master axil;
    real period_ns;

    function new(virtual camera_bridge_if bus, real period);
      vif = bus;
      period_ns = period;
      axil = new(bus);
      irq_enable = 5'd0;
    endfunction

    // register model
    logic [31:0] register_value [logic [15:0]];
    logic [31:0] key_register [4];
    logic [4:0] irq_enable;

    function automatic logic [31:0] writable_bits(logic [15:0] address);
      if (address == REG_CONTROL) return mfix_revision ? 32'h0000_001f : 32'h0000_000f;
      if (address == REG_IRQ_ENABLE) return 32'h0000_001f;
      if (address inside {REG_PN_THRESHOLD, REG_SCI_LO, REG_SCI_HI, REG_PN_INIT, REG_DESC_LO, REG_DESC_HI}) return '1;
      if (address >= REG_STREAM_CFG && address < REG_STREAM_CFG + 16'd64 && address[1:0] == 2'd0) return 32'h0001_07ff;
      return '0;
    endfunction

    function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] value, logic [3:0] strobe);
      logic [31:0] result;
      for (int k = 0; k < 4; k++) result[8 * k +: 8] = strobe[k] ? value[8 * k +: 8] : old[8 * k +: 8];
      return result;
    endfunction

    function automatic void registers_reset();
      register_value.delete();
      register_value[REG_CONTROL] = mfix_revision ? 32'h0000_0010 : 32'd0;
      register_value[REG_PN_THRESHOLD] = 32'hc000_0000;
      board.threshold_write(32'hc000_0000);
      board.auto_switch_write(1'b1);
      for (int s = 0; s < 16; s++) register_value[REG_STREAM_CFG + 16'(4 * s)] = 32'd1440;
      for (int k = 0; k < 4; k++) key_register[k] = 'x;
    endfunction

    function automatic bit unmapped(logic [15:0] address);
      if (address <= REG_ACTIVE_AN) return 1'b0;
      if (address >= REG_KEY0 && address <= REG_PN_INIT) return 1'b0;
      if (address inside {REG_DESC_LO, REG_DESC_HI, REG_COMMAND}) return 1'b0;
      if (address >= REG_FRAMES_SENT && address < REG_CRC_ERRORS + 16'd16) return 1'b0;
      if (address >= REG_STREAM_CFG && address < REG_STREAM_CFG + 16'd64) return 1'b0;
      return 1'b1;
    endfunction

    // register access
    task automatic write_register(logic [15:0] address, logic [31:0] value, logic [3:0] strobe = 4'hf, bit now = 1'b0);
      logic [1:0] response;
      logic [31:0] mask;
      axil.write(address, value, strobe, response, now);
      if (response !== 2'b00) fail($sformatf("write of %h returned response %b", address, response));
      mask = writable_bits(address);
      if (mask != 0) begin
        logic [31:0] old;
        old = register_value.exists(address) ? register_value[address] : 'x;
        register_value[address] = merge(old, value, strobe) & mask;
      end
      if (address >= REG_KEY0 && address < REG_KEY0 + 16'd16) begin
        key_register[address[3:2]] = merge(key_register[address[3:2]], value, strobe);
      end
      if (address == REG_IRQ_ENABLE) irq_enable = register_value[address][4:0];
      if (address == REG_PN_THRESHOLD) board.threshold_write(register_value[address]);
      if (address == REG_CONTROL && mfix_revision) board.auto_switch_write(register_value[address][4]);
    endtask

    task automatic read_register(logic [15:0] address, output logic [31:0] value, input bit now = 1'b0);
      logic [1:0] response;
      axil.read(address, value, response, now);
      if (response !== 2'b00) fail($sformatf("read of %h returned response %b", address, response));
    endtask

    task automatic check_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
      logic [31:0] value;
      read_register(address, value);
      if ((value & mask) !== (expected & mask)) begin
        fail($sformatf("register %h%s reads %h, expected %h (mask %h)", address, what, value, expected, mask));
      end
    endtask

    // expected read value of a register whose contents the bench knows
    task automatic check_known_register(logic [15:0] address);
      if (address == REG_ID) check_register(address, id_value());
      else if (address >= REG_KEY0 && address < REG_KEY0 + 16'd16) check_register(address, 32'd0, '1, " (key)");
      else if (address == REG_SWITCHED) check_register(address, 32'd0);
      else if (unmapped(address)) check_register(address, 32'd0, '1, " (unmapped)");
      else if (writable_bits(address) != 0 && register_value.exists(address) && !$isunknown(register_value[address])) begin
        // bit 3 of IRQ_ENABLE belongs to the ECO revision
        check_register(address, register_value[address], address == REG_IRQ_ENABLE ? 32'hffff_fff7 : 32'hffff_ffff);
      end
    endtask

    task automatic wait_cycles(int count);
      repeat (count) @(negedge vif.clk);
    endtask

    task automatic wait_core_ready(int limit = 3000);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_register(REG_STATUS, status);
        polls++;
        if (polls * 8 > limit) begin
          fail($sformatf("STATUS %h: the core did not become ready", status));
          return;
        end
      end while (status[1:0] !== 2'b10);
    endtask

    // command handshake
    task automatic wait_command_idle(int limit = 4000);
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_register(REG_STATUS, status);
        polls++;
        if (polls * 8 > limit) begin
          fail($sformatf("STATUS %h: the command interface stayed busy", status));
          return;
        end
      end while (status[2] !== 1'b0 || status[1] !== 1'b1);
    endtask

    task automatic run_command(logic [2:0] opcode, logic [6:0] argument);
      logic [31:0] value;
      int polls;
      wait_command_idle();
      write_register(REG_COMMAND, {17'd0, argument, 5'd0, opcode});
      polls = 0;
      do begin
        read_register(REG_COMMAND, value);
        polls++;
        if (polls > 500) begin
          fail($sformatf("COMMAND %h: command %0d did not finish", value, opcode));
          return;
        end
      end while (value[16] !== 1'b0);
      if (value[2:0] !== opcode || value[14:8] !== argument || value[17] !== 1'b0) begin
        fail($sformatf("COMMAND reads %h after command %0d with argument %h", value, opcode, argument));
      end
    endtask

    task automatic load_sa_registers(logic [127:0] key, logic [63:0] sci, logic [31:0] first_pn);
      write_register(REG_KEY0, key[127:96]);
      write_register(REG_KEY0 + 16'd4, key[95:64]);
      write_register(REG_KEY0 + 16'd8, key[63:32]);
      write_register(REG_KEY0 + 16'd12, key[31:0]);
      write_register(REG_SCI_LO, sci[31:0]);
      write_register(REG_SCI_HI, sci[63:32]);
      write_register(REG_PN_INIT, first_pn);
    endtask

    task automatic install_sa(int stream, int an, logic [127:0] key, logic [63:0] sci, logic [31:0] first_pn);
      load_sa_registers(key, sci, first_pn);
      board.install(4 * stream + an, key, sci, first_pn);
      run_command(OP_INSTALL, {1'b0, 4'(stream), 2'(an)});
    endtask

    function automatic logic [127:0] key_register_value();
      return {key_register[0], key_register[1], key_register[2], key_register[3]};
    endfunction

    task automatic install_random_sa(int stream, int an, logic [31:0] first_pn);
      install_sa(stream, an, random128(), random64(), first_pn);
    endtask

    task automatic switch_an(int stream, int an);
      board.switch_an(stream, an);
      run_command(OP_SWITCH, {1'b0, 2'(an), 4'(stream)});
    endtask

    task automatic write_descriptor(int stream, int word, logic [63:0] value);
      write_register(REG_DESC_LO, value[31:0]);
      write_register(REG_DESC_HI, value[63:32]);
      run_command(OP_DESC_WRITE, {4'(stream), 3'(word)});
      if (word < 4) board.descriptor[stream][word] = value;
    endtask

    task automatic set_stream(int stream, int payload_size, bit high_priority = 1'b0);
      write_register(REG_STREAM_CFG + 16'(4 * stream), {15'd0, high_priority, 5'd0, 11'(payload_size)});
      board.ingress[stream / 4].payload_size[stream % 4] = clamp_payload_size(payload_size);
    endtask

    // descriptor words 0..3 with a stream_id that names the stream, and random reserved words
    task automatic configure_stream(int stream, int payload_size, bit high_priority = 1'b0, bit reserved_words = 1'b0);
      write_descriptor(stream, 0, random64());
      write_descriptor(stream, 1, random64());
      write_descriptor(stream, 2, {random32(), random32() & 32'hffff_ff00 | 32'(8'ha0 + stream)});
      write_descriptor(stream, 3, random64());
      if (reserved_words) begin
        for (int word = 4; word < 8; word++) write_descriptor(stream, word, random64());
      end
      set_stream(stream, payload_size, high_priority);
    endtask

    // CONTROL with new port enables, and AUTO_SWITCH as it stands
    function automatic logic [31:0] control_value(logic [3:0] ports);
      return {27'd0, mfix_revision && register_value[REG_CONTROL][4], ports};
    endfunction

    task automatic enable_ports(logic [3:0] ports);
      write_register(REG_CONTROL, control_value(ports));
      for (int p = 0; p < 4; p++) begin
        if (ports[p]) begin
          board.ingress[p].resync();
          send_flush(p);
        end
      end
    endtask

    // counter values when the bench last cleared its own counts
    logic [31:0] base_sent [16];
    logic [31:0] base_dropped [16];
    logic [31:0] base_crc [4];

    task automatic rebase_counters();
      for (int s = 0; s < 16; s++) begin
        read_register(REG_FRAMES_SENT + 16'(4 * s), base_sent[s]);
        read_register(REG_FRAMES_DROPPED + 16'(4 * s), base_dropped[s]);
      end
      for (int p = 0; p < 4; p++) read_register(REG_CRC_ERRORS + 16'(4 * p), base_crc[p]);
      board.clear_counts();
    endtask

    // csi-2 packets
    function automatic void push_word(int port, logic [63:0] data, logic [7:0] keep, logic last, capture_record capture = null);
      csi_word word;
      word = new;
      word.data = data;
      word.keep = keep;
      word.last = last;
      word.capture = capture;
      csi_queue[port].push_back(word);
    endfunction

    function automatic void send_short(int port, int vc, logic [5:0] data_type, logic [15:0] value,
                                       capture_record capture = null);
      push_word(port, {random32(), 8'($urandom), value, 2'(vc), data_type}, 8'h0f, 1'b1, capture);
    endfunction

    function automatic void send_flush(int port);
      send_short(port, 0, DT_GENERIC_SHORT, 16'(random32()));
    endfunction

    function automatic void send_frame_start(int port, int vc, logic [15:0] number);
      capture_record capture;
      capture = new;
      capture.known = 1'b0;
      board.ingress[port].frame_start(vc, number, capture);
      send_short(port, vc, DT_FRAME_START, number, capture);
    endfunction

    function automatic void send_frame_end(int port, int vc);
      send_short(port, vc, DT_FRAME_END, board.ingress[port].frame_number[vc]);
    endfunction

    function automatic void push_packet(int port, byte_queue_t packet);
      for (int first = 0; first < packet.size(); first += 8) begin
        logic [63:0] data;
        logic [7:0] keep;
        data = random64();
        keep = 8'h00;
        for (int k = 0; k < 8 && first + k < packet.size(); k++) begin
          data[8 * k +: 8] = packet[first + k];
          keep[k] = 1'b1;
        end
        push_word(port, data, keep, first + 8 >= packet.size());
      end
    endfunction

    // length_change moves csiN_last away from WC + 2 bytes: fewer bytes when negative, extra bytes when positive
    function automatic void send_line(int port, int vc, int line_bytes, bit bad_crc = 1'b0, logic [5:0] data_type = 6'h2a,
                                      int length_change = 0);
      byte_queue_t payload;
      byte_queue_t packet;
      logic [15:0] crc;
      fragment_queue_t fragments;
      bit error;

      for (int k = 0; k < line_bytes; k++) payload.push_back(8'($urandom));
      crc = csi2_crc16(payload);
      if (bad_crc) crc ^= 16'(1 << $urandom_range(15));

      packet.push_back({2'(vc), data_type});
      packet.push_back(line_bytes[7:0]);
      packet.push_back(line_bytes[15:8]);
      packet.push_back(8'($urandom));
      foreach (payload[k]) packet.push_back(payload[k]);
      packet.push_back(crc[7:0]);
      packet.push_back(crc[15:8]);
      if (length_change < 0) repeat (-length_change) void'(packet.pop_back());
      repeat (length_change) packet.push_back(8'($urandom));
      push_packet(port, packet);

      error = bad_crc || length_change != 0;
      fragments = board.ingress[port].long_packet(vc, data_type, payload, error);
      foreach (fragments[i]) board.expect_fragment(fragments[i]);
      if (error && fragments.size() > 0) board.crc_errors[port]++;
    endfunction

    function automatic void send_frame(int port, int vc, int lines, int line_bytes, logic [15:0] number);
      send_frame_start(port, vc, number);
      for (int line = 0; line < lines; line++) send_line(port, vc, line_bytes);
      send_frame_end(port, vc);
    endfunction

    function automatic bit sources_busy();
      for (int p = 0; p < 4; p++) if (csi_busy[p]) return 1'b1;
      return 1'b0;
    endfunction

    // wait until every fragment sent into the block is counted as sent or dropped, then compare
    task automatic drain(int limit = 200000);
      int waited;
      bit done;
      logic [31:0] sent [16];
      logic [31:0] dropped [16];
      logic [31:0] crc;

      waited = 0;
      while (sources_busy() && waited < limit) begin
        wait_cycles(10);
        waited += 10;
      end

      do begin
        done = 1'b1;
        for (int s = 0; s < 16; s++) begin
          if (board.generated[s] > 0) begin
            read_register(REG_FRAMES_SENT + 16'(4 * s), sent[s]);
            read_register(REG_FRAMES_DROPPED + 16'(4 * s), dropped[s]);
            if (int'(sent[s] - base_sent[s]) + int'(dropped[s] - base_dropped[s]) < board.generated[s]) done = 1'b0;
          end
        end
        if (!done) begin
          wait_cycles(200);
          waited += 300;
        end
      end while (!done && waited < limit);
      if (!done) begin
        for (int s = 0; s < 16; s++) begin
          if (board.generated[s] > 0) begin
            $display("stream %0d: %0d fragments in, block counts %0d sent and %0d dropped, bench saw %0d frames", s,
                     board.generated[s], sent[s] - base_sent[s], dropped[s] - base_dropped[s], board.sent[s]);
          end
        end
        fail("time-out: fragments are still in the block");
        return;
      end

      wait_cycles(50);
      board.settle();
      for (int s = 0; s < 16; s++) begin
        if (board.generated[s] > 0) begin
          if (int'(sent[s] - base_sent[s]) != board.sent[s]) begin
            fail($sformatf("FRAMES_SENT[%0d] counted %0d, the MAC took %0d", s, sent[s] - base_sent[s], board.sent[s]));
          end
          if (int'(dropped[s] - base_dropped[s]) != board.dropped[s]) begin
            fail($sformatf("FRAMES_DROPPED[%0d] counted %0d, expected %0d", s, dropped[s] - base_dropped[s], board.dropped[s]));
          end
        end
      end
      for (int p = 0; p < 4; p++) begin
        read_register(REG_CRC_ERRORS + 16'(4 * p), crc);
        if (int'(crc - base_crc[p]) != board.crc_errors[p]) begin
          fail($sformatf("CRC_ERRORS[%0d] counted %0d, expected %0d", p, crc - base_crc[p], board.crc_errors[p]));
        end
      end
    endtask

    task automatic check_irq_pin();
      logic [31:0] status;
      read_register(REG_IRQ_STATUS, status);
      axil.step();
      axil.step();
      if (vif.irq !== |(status[4:0] & irq_enable & (eco_revision ? 5'b11111 : 5'b10111))) begin
        fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", vif.irq, status, irq_enable));
      end
    endtask

    // resets
    task automatic core_reset(int cycles = 16);
      @(negedge vif.clk);
      vif.rst_n = 1'b0;
      repeat (cycles) @(negedge vif.clk);
      vif.rst_n = 1'b1;
    endtask

    task automatic axi_reset(int cycles = 8);
      axil.step();
      vif.axi_rst_n = 1'b0;
      repeat (cycles) axil.step();
      vif.axi_rst_n = 1'b1;
      registers_reset();
    endtask

    // words already waiting at the ports are dropped, except the rest of a packet that has started
    function automatic void flush_sources();
      for (int p = 0; p < 4; p++) begin
        int keep_words;
        keep_words = 0;
        if (csi_mid_packet[p]) begin
          while (keep_words < csi_queue[p].size() && !csi_queue[p][keep_words].last) keep_words++;
          if (keep_words < csi_queue[p].size()) keep_words++;
        end
        while (csi_queue[p].size() > keep_words) void'(csi_queue[p].pop_back());
      end
    endfunction

    // bring-up from a random state, with both resets at their minimum lengths
    task automatic bring_up();
      vif.rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      repeat (16) @(negedge vif.clk);
      vif.rst_n = 1'b1;
      vif.axi_rst_n = 1'b1;
      checking = 1'b1;
      registers_reset();
      irq_enable = 5'd0;
      check_register(REG_ID, id_value());
      wait_core_ready();
      check_register(REG_STATUS, 32'h0000_0002);
      check_register(REG_CONTROL, control_value(4'h0));
      check_register(REG_PN_THRESHOLD, 32'hc000_0000);
      check_register(REG_STREAM_CFG, 32'd1440);
      check_register(REG_EXHAUSTED, 32'd0);
      check_register(REG_ACTIVE_AN, 32'd0);
      write_register(REG_IRQ_ENABLE, 32'd0);
    endtask

    // sustained hashing rate, seen from the mac side
    // with the mac always ready the egress sends a frame in fewer cycles than ghash takes for it, so each
    // last beat follows its frame's length block by the same latency. the window runs from the last beat of
    // the first frame to the last beat of the last frame, and holds the blocks of every frame after the
    // first, ceil((58 + P) / 16) + 1 each.
    function automatic real hashed_gbps(int first, int last, output longint unsigned window, output longint blocks,
                                        output longint unsigned shortest, output longint unsigned longest);
      blocks = 0;
      shortest = '1;
      longest = 0;
      for (int i = first + 1; i <= last; i++) begin
        longint unsigned gap;
        blocks += ghash_blocks(board.frames[i].payload_bytes);
        gap = board.frames[i].last_beat - board.frames[i - 1].last_beat;
        if (gap < shortest) shortest = gap;
        if (gap > longest) longest = gap;
      end
      window = board.frames[last].last_beat - board.frames[first].last_beat;
      return real'(blocks) * 128.0 / (real'(window) * period_ns);
    endfunction

    // tests
    task automatic test_workload();
      longint unsigned window;
      longint blocks;
      longint unsigned shortest;
      longint unsigned longest;
      real gbps;

      bring_up();
      for (int p = 0; p < 4; p++) begin
        configure_stream(4 * p, 1440);
        install_random_sa(4 * p, 0, random32() >> 1);
      end
      enable_ports(4'hf);
      rebase_counters();
      mac_mode = MAC_ALWAYS;

      for (int p = 0; p < 4; p++) send_frame(p, 0, 3, 2880, 16'(p + 1));
      drain();

      if (board.frames.size() != 24) begin
        fail($sformatf("the workload sent %0d frames, not 24", board.frames.size()));
        return;
      end
      gbps = hashed_gbps(0, board.frames.size() - 1, window, blocks, shortest, longest);
      $display("workload: %0d blocks in %0d cycles between the first and the last frame's last beat", blocks, window);
      $display("workload: %0d to %0d cycles from one frame's last beat to the next", shortest, longest);
      $display("FIGURE hashed_gbps %.3f", gbps);
      if (gbps < 32.0) fail($sformatf("%.3f Gb/s hashed, below the 32 Gb/s of the requirements", gbps));
    endtask

    task automatic test_min_payload();
      longint unsigned window;
      longint blocks;
      longint unsigned shortest;
      longint unsigned longest;
      real gbps;
      int switched;

      bring_up();
      for (int p = 0; p < 4; p++) begin
        configure_stream(4 * p + 1, 88);
        install_random_sa(4 * p + 1, 0, random32());
      end
      enable_ports(4'hf);
      rebase_counters();

      for (int p = 0; p < 4; p++) begin
        send_frame_start(p, 1, 16'h00fe);
        for (int line = 0; line < 16; line++) send_line(p, 1, 88);
        send_frame_end(p, 1);
      end

      // an install and a switch while minimum-size frames pass at full rate
      while (board.frames.size() < 16) wait_cycles(4);
      install_random_sa(1, 1, 32'h0000_1000);
      switch_an(1, 1);
      switched = board.frames.size();
      drain();

      // a mask takes less time than a minimum frame hashes, so hashing stays at full rate
      gbps = hashed_gbps(2, 15, window, blocks, shortest, longest);
      $display("min_payload: %.3f Gb/s hashed from frame 2 to frame 15, %0d to %0d cycles between frames", gbps,
               shortest, longest);
      if (gbps < 32.0) fail($sformatf("%.3f Gb/s hashed at the minimum payload, below 32", gbps));
      gbps = hashed_gbps(15, board.frames.size() - 1, window, blocks, shortest, longest);
      $display("min_payload: %.3f Gb/s hashed from frame 15 on, across the install and switch (frames 16 to %0d)",
               gbps, switched);
    endtask

    task automatic test_slow_mac();
      bring_up();
      for (int p = 0; p < 2; p++) begin
        configure_stream(4 * p + 2, 1440);
        install_random_sa(4 * p + 2, 0, random32());
      end
      enable_ports(4'h3);
      rebase_counters();
      mac_mode = MAC_ONE_IN_THREE;
      for (int p = 0; p < 2; p++) begin
        send_frame_start(p, 2, 16'h1234);
        send_line(p, 2, 1440);
        send_line(p, 2, 1445);
        send_line(p, 2, 1441);
        send_line(p, 2, 1000);
        send_frame_end(p, 2);
      end
      drain();
    endtask

    // Secure Data runs from frame byte 28 to the end of the payload, 30 + P octets, and SL carries its length
    // only below 48
    function automatic logic [7:0] sectag_short_length(int payload_bytes);
      return (30 + payload_bytes < 48) ? 8'(30 + payload_bytes) : 8'h00;
    endfunction

    task automatic test_short_length();
      logic [127:0] key [2];
      logic [63:0] sci [2];
      int expected_sizes [2][$];
      int seen_sizes [2][$];

      bring_up();
      configure_stream(0, 1440);
      configure_stream(1, 88);
      for (int s = 0; s < 2; s++) begin
        key[s] = random128();
        sci[s] = random64();
        install_sa(s, 0, key[s], sci[s], random32() >> 1);
      end
      enable_ports(4'h1);
      rebase_counters();

      // short lines go out whole
      expected_sizes[0] = '{1, 17, 18, 1440};
      send_frame_start(0, 0, 16'h0c01);
      foreach (expected_sizes[0][i]) send_line(0, 0, expected_sizes[0][i]);
      send_frame_end(0, 0);

      // 89 bytes at P = 88 leave the shortest last fragment that a cut line can have
      expected_sizes[1] = '{41, 48};
      send_frame_start(0, 1, 16'h0c01);
      send_line(0, 1, 89);
      send_frame_end(0, 1);
      drain();

      foreach (board.taken[i]) begin
        byte_queue_t bytes;
        byte_queue_t authenticated;
        int payload_bytes;
        int stream;
        logic [31:0] pn;
        logic [127:0] tag;
        logic [127:0] icv;

        bytes = board.taken[i];
        payload_bytes = bytes.size() - HEADER_BYTES - ICV_BYTES;
        stream = board.stream_of(bytes);
        if (stream < 0 || stream > 1 || payload_bytes < 1) continue;
        seen_sizes[stream].push_back(payload_bytes);

        if (bytes[15] != sectag_short_length(payload_bytes)) begin
          fail($sformatf("stream %0d: SL (byte 15) is %h with %0d payload bytes, expected %h", stream, bytes[15],
                         payload_bytes, sectag_short_length(payload_bytes)));
        end
        if ({bytes[54], bytes[55]} != 16'(payload_bytes)) begin
          fail($sformatf("stream %0d: stream_data_length %0d in a frame of %0d payload bytes", stream,
                         {bytes[54], bytes[55]}, payload_bytes));
        end

        // icv over the frame as taken
        for (int k = 0; k < HEADER_BYTES + payload_bytes; k++) authenticated.push_back(bytes[k]);
        pn = {bytes[16], bytes[17], bytes[18], bytes[19]};
        tag = gmac_tag(key[stream], hash_key_of(key[stream]), {sci[stream], pn}, authenticated);
        for (int k = 0; k < ICV_BYTES; k++) icv[127 - 8 * k -: 8] = bytes[HEADER_BYTES + payload_bytes + k];
        if (icv != tag) begin
          fail($sformatf("stream %0d: ICV %h over %0d payload bytes, the frame as sent gives %h", stream, icv,
                         payload_bytes, tag));
        end
      end

      for (int s = 0; s < 2; s++) begin
        seen_sizes[s].sort();
        if (seen_sizes[s] != expected_sizes[s]) begin
          fail($sformatf("stream %0d: payloads of %p bytes left, expected %p", s, seen_sizes[s], expected_sizes[s]));
        end
      end
    endtask

    // four cameras at 5.5 Gb/s into the 25 Gb/s line, csiN_ready stalls measured at each port
    localparam real CAMERA_GBPS = 5.5;
    localparam real LINE_GBPS = 25.0;
    localparam int LINE_OVERHEAD_BYTES = 24;
    localparam int CAMERA_LINE_BYTES = 2880;
    localparam int CAMERA_PAYLOAD_BYTES = 1440;
    localparam int CAMERA_FRAME_LINES = 4;
    localparam int CAMERA_WINDOW = 100000;
    localparam int RECEIVE_BUFFER_BYTES = 2400;

    csi_word paced [4][$];
    int camera_frames [4];
    int camera_lines [4];
    bit line_paced;

    // the words that the packet functions put on a port, held back for the camera's own pace
    function automatic void hold_new_words(int port, int mark);
      for (int k = mark; k < csi_queue[port].size(); k++) paced[port].push_back(csi_queue[port][k]);
      while (csi_queue[port].size() > mark) void'(csi_queue[port].pop_back());
    endfunction

    // frames of four lines, each frame on the port's next virtual channel
    function automatic void camera_line(int port);
      int mark;
      int vc;
      mark = csi_queue[port].size();
      vc = camera_frames[port] % 4;
      if (camera_lines[port] == 0) send_frame_start(port, vc, 16'(camera_frames[port] + 1));
      send_line(port, vc, CAMERA_LINE_BYTES);
      camera_lines[port]++;
      if (camera_lines[port] == CAMERA_FRAME_LINES) begin
        send_frame_end(port, vc);
        camera_frames[port]++;
        camera_lines[port] = 0;
      end
      hold_new_words(port, mark);
    endfunction

    function automatic void camera_stop(int port);
      int mark;
      mark = csi_queue[port].size();
      if (camera_lines[port] != 0) send_frame_end(port, camera_frames[port] % 4);
      camera_lines[port] = 0;
      hold_new_words(port, mark);
    endfunction

    // the mac takes beats at the line's rate while at most 8 bytes wait for the line, and a frame costs its own
    // bytes and 24 more for FCS, preamble and gap. the egress never idles inside a frame, so every ready cycle
    // there takes a beat.
    task automatic pace_mac();
      real waiting_bytes;
      real bytes_per_cycle;
      bit ready;
      bit was_in_frame;
      int frames_seen;
      int beats;

      bytes_per_cycle = LINE_GBPS * period_ns / 8.0;
      waiting_bytes = 0.0;
      ready = 1'b1;
      mac_mode = MAC_ALWAYS;
      was_in_frame = mac_in_frame;
      frames_seen = board.frames.size();
      beats = 0;
      while (line_paced) begin
        @(posedge vif.clk);
        if (ready && (was_in_frame || mac_in_frame || board.frames.size() != frames_seen)) begin
          beats++;
          waiting_bytes += 8.0;
        end
        if (board.frames.size() != frames_seen) begin
          frames_seen = board.frames.size();
          waiting_bytes += real'(HEADER_BYTES + board.frames[frames_seen - 1].payload_bytes + ICV_BYTES
                                 + LINE_OVERHEAD_BYTES - 8 * beats);
          beats = 0;
        end
        waiting_bytes = waiting_bytes > bytes_per_cycle ? waiting_bytes - bytes_per_cycle : 0.0;
        ready = waiting_bytes <= 8.0;
        mac_mode = ready ? MAC_ALWAYS : MAC_STOPPED;
        was_in_frame = mac_in_frame;
      end
      mac_mode = MAC_ALWAYS;
    endtask

    // the cameras start 3 cycles apart, or at random points of a line with +phases=random
    task automatic test_cameras_in_step();
      string phases;
      real bits_per_cycle;
      real credit [4];
      int start [4];
      int line_cycles;
      int stall_limit;
      int low_cycles [4];
      int stall_cycles [4];
      int stalls [4];
      int longest [4];
      int stall_run [4];
      int peak_words [4];
      int frames_at_end;
      int drain_limit;
      longint unsigned drain_cycles;
      longint unsigned window_end;
      bit sending;

      bring_up();
      for (int s = 0; s < 16; s++) begin
        configure_stream(s, CAMERA_PAYLOAD_BYTES);
        install_random_sa(s, 0, random32() >> 1);
      end
      enable_ports(4'hf);
      rebase_counters();
      while (sources_busy()) wait_cycles(10);

      // rates and the receive controller's 2.4 KB in clk cycles
      bits_per_cycle = CAMERA_GBPS * period_ns;
      line_cycles = int'((CAMERA_LINE_BYTES + 13) / 8 * 64.0 / bits_per_cycle);
      stall_limit = int'($floor(RECEIVE_BUFFER_BYTES * 8.0 / bits_per_cycle));

      // after the window, the line in progress and then the eight buffers' frames on the line
      drain_limit = line_cycles + int'(8 * (HEADER_BYTES + CAMERA_PAYLOAD_BYTES + ICV_BYTES + LINE_OVERHEAD_BYTES) * 8.0
                                       / (LINE_GBPS * period_ns));
      if (!$value$plusargs("phases=%s", phases)) phases = "step";
      for (int p = 0; p < 4; p++) begin
        start[p] = phases == "random" ? $urandom_range(line_cycles - 1) : 3 * p;
        credit[p] = 64.0 - bits_per_cycle;
        camera_frames[p] = 0;
        camera_lines[p] = 0;
        low_cycles[p] = 0;
        stall_cycles[p] = 0;
        stalls[p] = 0;
        longest[p] = 0;
        stall_run[p] = 0;
        peak_words[p] = 0;
      end
      $display("cameras_in_step: cameras start at cycles %0d %0d %0d %0d, a line every %0d cycles", start[0], start[1],
               start[2], start[3], line_cycles);

      line_paced = 1'b1;
      fork
        pace_mac();
      join_none

      // words leave each camera at its rate, one every 11.64 cycles at 1 GHz
      sending = 1'b1;
      for (int step = 0; sending; step++) begin
        @(posedge vif.clk);
        sending = step < CAMERA_WINDOW;
        for (int p = 0; p < 4; p++) begin
          if (step < CAMERA_WINDOW) begin
            if (csi_ready_level[p] !== 1'b1) low_cycles[p]++;
            if (csi_busy[p] && csi_ready_level[p] !== 1'b1) begin
              stall_cycles[p]++;
              stall_run[p]++;
              if (stall_run[p] == 1) stalls[p]++;
              if (stall_run[p] > longest[p]) longest[p] = stall_run[p];
            end else begin
              stall_run[p] = 0;
            end
            if (csi_queue[p].size() + csi_busy[p] > peak_words[p]) peak_words[p] = csi_queue[p].size() + csi_busy[p];
          end
          if (step == CAMERA_WINDOW) camera_stop(p);

          if (step >= start[p]) begin
            credit[p] += bits_per_cycle;
            if (credit[p] >= 64.0) begin
              if (paced[p].size() == 0 && step < CAMERA_WINDOW) camera_line(p);
              if (paced[p].size() > 0) begin
                csi_queue[p].push_back(paced[p].pop_front());
                credit[p] -= 64.0;
              end
            end
          end
          if (paced[p].size() > 0) sending = 1'b1;
        end
        if (step == CAMERA_WINDOW) begin
          window_end = cycle;
          frames_at_end = board.frames.size();
        end
      end

      // what the buffers hold at the end must leave at the line's rate
      drain(20000);
      line_paced = 1'b0;
      wait_cycles(2);
      if (board.frames.size() == 0) begin
        fail("no frame left the block");
        return;
      end
      drain_cycles = board.frames[board.frames.size() - 1].last_beat - window_end;
      $display("cameras_in_step: %0d frames in the window, %0d after it, the last beat %0d cycles after the window",
               frames_at_end, board.frames.size() - frames_at_end, drain_cycles);
      if (drain_cycles > drain_limit) begin
        fail($sformatf("the last frame left %0d cycles after the window, more than the %0d of a line and eight frames",
                       drain_cycles, drain_limit));
      end
      for (int s = 0; s < 16; s++) begin
        if (board.dropped[s] != 0 || board.sent[s] != board.generated[s]) begin
          fail($sformatf("stream %0d: %0d fragments in, %0d frames sent, %0d dropped", s, board.generated[s],
                         board.sent[s], board.dropped[s]));
        end
      end

      for (int p = 0; p < 4; p++) begin
        $display("cameras_in_step: csi%0d_ready low in %0d of %0d cycles, %0d of them with a word waiting", p,
                 low_cycles[p], CAMERA_WINDOW, stall_cycles[p]);
        $display("cameras_in_step: csi%0d %0d stalls of up to %0d cycles, at most %0d bytes waiting", p, stalls[p],
                 longest[p], 8 * peak_words[p]);
        $display("FIGURE csi%0d_stall_cycles %0d", p, stall_cycles[p]);
        $display("FIGURE csi%0d_longest_stall %0d", p, longest[p]);
        if (longest[p] > stall_limit) begin
          fail($sformatf("csi%0d_ready stalled a word for %0d cycles, more than the %0d in which a camera fills %0d bytes",
                         p, longest[p], stall_limit, RECEIVE_BUFFER_BYTES));
        end
        if (8 * peak_words[p] > RECEIVE_BUFFER_BYTES) begin
          fail($sformatf("%0d bytes waited at port %0d, more than the receive controller's %0d", 8 * peak_words[p], p,
                         RECEIVE_BUFFER_BYTES));
        end
      end
    endtask

    // register traffic beside the data path
    task automatic exercise_registers(int count);
      logic [15:0] addresses [$];
      addresses = '{REG_ID, REG_CONTROL, REG_IRQ_ENABLE, REG_PN_THRESHOLD, REG_SWITCHED, REG_KEY0, REG_KEY0 + 16'd4,
                    REG_KEY0 + 16'd8, REG_KEY0 + 16'd12, REG_SCI_LO, REG_SCI_HI, REG_PN_INIT, REG_DESC_LO, REG_DESC_HI,
                    16'h0024, 16'h003c, 16'h005c, 16'h0068, 16'h0074, 16'h00fc, 16'h0190, 16'h01fc, 16'h0240, 16'h0400,
                    16'h1000, 16'h8000, 16'hfffc};
      for (int i = 0; i < count; i++) begin
        logic [15:0] address;
        address = addresses[$urandom_range(addresses.size() - 1)];
        if (chance(50) && address != REG_CONTROL && !(address >= REG_KEY0 && address < REG_KEY0 + 16'd16)) begin
          write_register(address, random32(), 4'($urandom_range(15)));
        end else if (address == REG_CONTROL) begin
          write_register(address, control_value(4'hf), 4'($urandom_range(15)) | 4'h1);
        end
        check_known_register(address);
      end
    endtask

    task automatic test_random_ready();
      int streams [$];
      int sizes [$];
      sizes = '{88, 96, 200, 480, 512, 1000, 1005, 1440, 2000, 50, 176, 184, 1432};

      bring_up();
      axil.gap_percent = 30;
      axil.ready_percent = 60;
      for (int p = 0; p < 4; p++) begin
        int other;
        other = 1 + $urandom_range(2);
        streams.push_back(4 * p);
        streams.push_back(4 * p + other);
      end
      foreach (streams[i]) begin
        configure_stream(streams[i], sizes[$urandom_range(sizes.size() - 1)], 1'($urandom_range(1)), i < 2);
      end

      // one key written through partial strobes
      write_register(REG_KEY0, random32());
      write_register(REG_KEY0 + 16'd4, random32());
      write_register(REG_KEY0 + 16'd8, random32());
      write_register(REG_KEY0 + 16'd12, random32());
      for (int k = 0; k < 4; k++) write_register(REG_KEY0 + 16'(4 * k), random32(), 4'($urandom_range(15)));
      write_register(REG_SCI_LO, random32());
      write_register(REG_SCI_HI, random32());
      write_register(REG_SCI_LO, random32(), 4'b0101);
      write_register(REG_SCI_HI, random32(), 4'b1010);
      write_register(REG_PN_INIT, random32());
      board.install(4 * streams[0], {key_register[0], key_register[1], key_register[2], key_register[3]},
                    {register_value[REG_SCI_HI], register_value[REG_SCI_LO]}, register_value[REG_PN_INIT]);
      run_command(OP_INSTALL, {1'b0, 4'(streams[0]), 2'd0});
      for (int i = 1; i < streams.size(); i++) install_random_sa(streams[i], 0, random32());

      write_register(REG_IRQ_ENABLE, 32'h0000_0017);
      enable_ports(4'hf);
      rebase_counters();

      mac_mode = MAC_RANDOM;
      mac_ready_percent = 30 + $urandom_range(60);
      for (int p = 0; p < 4; p++) csi_gap_percent[p] = $urandom_range(40);

      for (int round = 0; round < 2; round++) begin
        foreach (streams[i]) send_frame_start(streams[i] / 4, streams[i] % 4, 16'(random32()));
        for (int line = 0; line < 3; line++) begin
          foreach (streams[i]) begin
            if (chance(70)) send_line(streams[i] / 4, streams[i] % 4, 1 + $urandom_range(2999), 1'b0, 6'(16 + $urandom_range(47)));
            if (chance(20)) send_short(streams[i] / 4, streams[i] % 4, 6'(2 + $urandom_range(13)), 16'(random32()));
          end
        end
        foreach (streams[i]) send_frame_end(streams[i] / 4, streams[i] % 4);
      end

      fork
        exercise_registers(60);
        while (sources_busy()) begin
          wait_cycles(50);
          if (chance(20)) mac_ready_percent = 10 + $urandom_range(90);
        end
      join
      drain();
      check_irq_pin();
    endtask

    task automatic test_stream_order();
      bring_up();
      configure_stream(0, 960);
      configure_stream(1, 960);
      configure_stream(4, 960, 1'b1);
      configure_stream(5, 1000);
      install_random_sa(0, 0, random32());
      install_random_sa(1, 0, random32());
      install_random_sa(4, 0, random32());
      install_random_sa(5, 0, random32());
      enable_ports(4'h3);
      rebase_counters();

      // both buffers of each port close while the MAC waits
      mac_mode = MAC_STOPPED;
      for (int p = 0; p < 2; p++) begin
        send_frame_start(p, 0, 16'h0007);
        send_frame_start(p, 1, 16'h0107);
        for (int line = 0; line < 3; line++) begin
          send_line(p, 0, 2400);
          send_line(p, 1, 2400 - 8 * line);
        end
        send_frame_end(p, 0);
        send_frame_end(p, 1);
      end
      wait_cycles(3000);
      mac_mode = MAC_RANDOM;
      mac_ready_percent = 50;
      drain();
    endtask

    task automatic test_pn_exhaustion();
      bring_up();
      configure_stream(0, 88);
      configure_stream(5, 96);
      install_random_sa(0, 0, 32'hffff_fff8);
      install_random_sa(5, 0, 32'hffff_ffff);
      write_register(REG_IRQ_ENABLE, 32'h0000_0005);
      enable_ports(4'h3);
      rebase_counters();

      send_frame_start(0, 0, 16'd1);
      for (int line = 0; line < 12; line++) send_line(0, 0, 88);
      send_frame_end(0, 0);
      send_frame_start(1, 1, 16'd1);
      for (int line = 0; line < 3; line++) send_line(1, 1, 96);
      send_frame_end(1, 1);
      drain();
      if (board.sent[0] != 7 || board.dropped[0] != 5 || board.sent[5] != 0 || board.dropped[5] != 3) begin
        fail($sformatf("exhaustion: stream 0 sent %0d and dropped %0d, stream 5 sent %0d and dropped %0d",
                       board.sent[0], board.dropped[0], board.sent[5], board.dropped[5]));
      end
      check_register(REG_EXHAUSTED, 32'h0000_0021);
      check_register(REG_IRQ_STATUS, 32'h0000_0015, 32'h0000_0017);
      check_irq_pin();
      if (vif.irq !== 1'b1) fail("irq is low with PN_EXHAUSTED enabled and set");

      // a switch to a fresh SA, and a new install on the other stream
      install_random_sa(0, 1, 32'h0000_0100);
      switch_an(0, 1);
      install_random_sa(5, 0, 32'h0000_0005);
      rebase_counters();
      send_frame_start(0, 0, 16'd2);
      for (int line = 0; line < 3; line++) send_line(0, 0, 88);
      send_frame_end(0, 0);
      send_frame_start(1, 1, 16'd2);
      for (int line = 0; line < 2; line++) send_line(1, 1, 96);
      send_frame_end(1, 1);
      drain();
      if (board.sent[0] != 3 || board.sent[5] != 2) fail("frames were not sent after the switch and the new install");
      check_register(REG_EXHAUSTED, 32'h0000_0000);
      check_register(REG_ACTIVE_AN, 32'h0000_0001);

      write_register(REG_IRQ_STATUS, 32'h0000_001f);
      wait_cycles(8);
      check_register(REG_IRQ_STATUS, 32'h0000_0000, 32'h0000_0017);
      check_irq_pin();
      if (vif.irq !== 1'b0) fail("irq stays high after IRQ_STATUS was cleared");
    endtask

    // resets in traffic and in command handshakes
    // the window covers the error beat of both resets in the egress output stage, which ends with core_reset
    task automatic both_resets();
      axil.step();
      mac_clear_window = 1'b1;
      vif.rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      repeat (8) axil.step();
      vif.rst_n = 1'b1;
      vif.axi_rst_n = 1'b1;
      registers_reset();
      fork
        begin
          wait_cycles(6);
          mac_clear_window = 1'b0;
        end
      join_none
    endtask

    // a reset, then two accesses in the first cycle after it. after a core reset the SWITCH must be ignored,
    // and after a register-file reset the port enables are written again
    task automatic reset_in_traffic(bit core, bit axi);
      logic [31:0] id;
      logic [1:0] response;
      if (core && axi) both_resets();
      else if (core) core_reset();
      else axi_reset();
      fork
        if (axi) write_register(REG_CONTROL, control_value(4'hf), 4'hf, 1'b1);
        else axil.write(REG_COMMAND, {17'd0, 7'h33, 5'd0, OP_SWITCH}, 4'hf, response, 1'b1);
        read_register(REG_ID, id, 1'b1);
      join
      if (id !== id_value()) fail($sformatf("ID reads %h in the first cycle after a reset", id));
    endtask

    task automatic resend_traffic(int lines, int line_bytes);
      for (int p = 0; p < 4; p++) send_frame(p, 0, lines, line_bytes, 16'(random32()));
    endtask

    task automatic reinstall_streams();
      for (int p = 0; p < 4; p++) install_random_sa(4 * p, 0, random32() >> 1);
    endtask

    task automatic wait_for_word_accepted();
      longint accepted;
      accepted = axil.data_accepted;
      while (axil.data_accepted == accepted) @(negedge vif.clk);
    endtask

    // a reset while the MAC port is inside a frame, then recovery and fresh traffic
    task automatic reset_mid_frame(bit axi);
      int cut;
      cut = board.error_frames;
      resend_traffic(4, 1024);
      while (board.frames.size() < 2 || !mac_in_frame) wait_cycles(1);
      board.reset_window = 1'b1;
      fork
        reset_in_traffic(1'b1, axi);
        begin
          wait_cycles(5);
          flush_sources();
          for (int p = 0; p < 4; p++) send_flush(p);
        end
      join
      wait_core_ready();
      board.core_reset();
      board.reset_window = 1'b0;
      if (mac_in_frame) fail("the MAC port is still inside a frame after the core reset");
      if (board.error_frames == cut) fail("the frame on the MAC port at the core reset did not end with eg_error");
      check_register(REG_ACTIVE_AN, 32'd0);
      check_register(REG_CONTROL, control_value(4'hf));
      if (axi) begin
        for (int p = 0; p < 4; p++) set_stream(4 * p, 512);
        write_register(REG_IRQ_ENABLE, 32'h0000_0010);
      end
      reinstall_streams();
      rebase_counters();
      resend_traffic(2, 700);
      drain();
    endtask

    task automatic test_resets();
      logic [31:0] value;
      logic [31:0] command;
      logic [1:0] response;

      bring_up();
      for (int p = 0; p < 4; p++) configure_stream(4 * p, 512);
      reinstall_streams();
      write_register(REG_IRQ_ENABLE, 32'h0000_0010);
      enable_ports(4'hf);
      rebase_counters();
      mac_mode = MAC_RANDOM;
      mac_ready_percent = 70;

      // core reset alone, then both together, with a frame half sent
      reset_mid_frame(1'b0);
      reset_mid_frame(1'b1);

      // register-file reset alone, in each cycle of a SWITCH handshake
      for (int offset = 0; offset < 16; offset++) begin
        logic [31:0] previous;
        int an;
        an = 1 + offset % 3;
        read_register(REG_ACTIVE_AN, previous);
        wait_command_idle();
        fork
          axil.write(REG_COMMAND, {17'd0, 7'(16 * an + 3), 5'd0, OP_SWITCH}, 4'hf, response);
          begin
            wait_for_word_accepted();
            repeat (offset) axil.step();
            reset_in_traffic(1'b0, 1'b1);
          end
        join
        wait_command_idle();
        read_register(REG_ACTIVE_AN, value);
        if (value[7:6] != previous[7:6] && value[7:6] != 2'(an)) begin
          fail($sformatf("ACTIVE_AN %h after a register-file reset in a SWITCH handshake", value));
        end
        if (value[5:0] != 6'd0 || value[31:8] != 24'd0) fail($sformatf("ACTIVE_AN %h: other streams moved", value));
        board.switch_an(3, value[7:6]);
        switch_an(3, (value[7:6] + 1) % 4);
        check_register(REG_ACTIVE_AN, {24'd0, 2'((value[7:6] + 1) % 4), 6'd0});
      end

      // register-file reset during an INSTALL, which is then issued again
      for (int offset = 0; offset < 40; offset += 8) begin
        logic [127:0] key;
        logic [63:0] sci;
        key = random128();
        sci = random64();
        wait_command_idle();
        write_register(REG_KEY0, key[127:96]);
        write_register(REG_KEY0 + 16'd4, key[95:64]);
        write_register(REG_KEY0 + 16'd8, key[63:32]);
        write_register(REG_KEY0 + 16'd12, key[31:0]);
        write_register(REG_SCI_LO, sci[31:0]);
        write_register(REG_SCI_HI, sci[63:32]);
        write_register(REG_PN_INIT, 32'h10 * offset);
        fork
          axil.write(REG_COMMAND, {17'd0, 7'd1, 5'd0, OP_INSTALL}, 4'hf, response);
          begin
            wait_for_word_accepted();
            repeat (offset) axil.step();
            reset_in_traffic(1'b0, 1'b1);
          end
        join
        wait_command_idle();
        install_sa(0, 1, key, sci, 32'h10 * offset);
      end
      for (int p = 0; p < 4; p++) begin
        set_stream(4 * p, 512);
        send_flush(p);
      end
      write_register(REG_IRQ_ENABLE, 32'h0000_0010);
      switch_an(0, 1);
      rebase_counters();
      resend_traffic(2, 600);
      drain();

      // core reset alone, in each cycle of a SWITCH handshake
      for (int offset = 0; offset < 32; offset++) begin
        wait_command_idle();
        fork
          axil.write(REG_COMMAND, {17'd0, 7'h2b, 5'd0, OP_SWITCH}, 4'hf, response);
          begin
            wait_for_word_accepted();
            repeat (offset) @(negedge vif.clk);
            core_reset();
          end
        join
        wait_core_ready();
        wait_command_idle();
        check_register(REG_ACTIVE_AN, 32'd0, '1, " (after a core reset)");
        read_register(REG_COMMAND, command);
        if (command[16] !== 1'b0) fail($sformatf("COMMAND %h is busy after a core reset", command));
        run_command(OP_SWITCH, 7'h17);
        check_register(REG_ACTIVE_AN, 32'h0000_4000);
      end

      // core reset while an INSTALL computes its hash key: the command is aborted and the SA stays invalid
      for (int offset = 10; offset <= 30; offset += 10) begin
        logic [127:0] key;
        logic [63:0] sci;
        key = random128();
        sci = random64();
        wait_command_idle();
        load_sa_registers(key, sci, 32'd1);
        fork
          write_register(REG_COMMAND, {17'd0, 7'(4 * 3 + 1), 5'd0, OP_INSTALL});
          begin
            wait_for_word_accepted();
            repeat (offset) @(negedge vif.clk);
            core_reset();
          end
        join
        wait_core_ready();
        wait_command_idle();
        check_register(REG_COMMAND, {14'd0, 1'b1, 2'd0, 7'(4 * 3 + 1), 5'd0, OP_INSTALL}, 32'h0003_7f07,
                       " (after a core reset in an INSTALL)");
      end
      board.core_reset();
      switch_an(3, 1);
      for (int p = 0; p < 4; p++) send_flush(p);
      rebase_counters();
      send_frame(0, 3, 1, 200, 16'd1);
      drain();
      if (board.sent[3] != 0) fail("a frame was sent under an SA whose INSTALL a core reset aborted");

      // both resets together, in each cycle of a SWITCH handshake
      for (int offset = 0; offset < 16; offset++) begin
        wait_command_idle();
        fork
          axil.write(REG_COMMAND, {17'd0, 7'h2b, 5'd0, OP_SWITCH}, 4'hf, response);
          begin
            wait_for_word_accepted();
            repeat (offset) axil.step();
            reset_in_traffic(1'b1, 1'b1);
          end
        join
        wait_core_ready();
        wait_command_idle();
        check_register(REG_ACTIVE_AN, 32'd0, '1, " (after both resets)");
        run_command(OP_SWITCH, 7'h25);
        check_register(REG_ACTIVE_AN, 32'h0000_0800);
      end

      // traffic again after the last of them
      board.core_reset();
      for (int p = 0; p < 4; p++) begin
        set_stream(4 * p, 512);
        send_flush(p);
      end
      write_register(REG_IRQ_ENABLE, 32'h0000_0010);
      reinstall_streams();
      rebase_counters();
      resend_traffic(1, 900);
      drain();
    endtask

    // a last beat that the MAC holds through a core reset and takes after it. the held frame's stream
    // counts it at most once, and every frame after the reset counts on its own stream
    task automatic held_last_beat(int held_stream, int next_stream);
      logic [31:0] sent_before [16];
      logic [31:0] sent_after [16];
      int waited;

      install_random_sa(held_stream, 0, random32() >> 1);
      for (int s = 0; s < 16; s++) read_register(REG_FRAMES_SENT + 16'(4 * s), sent_before[s]);
      mac_mode = MAC_STOP_AT_LAST;
      send_frame(held_stream / 4, held_stream % 4, 1, 200, 16'(random32()));
      waited = 0;
      while (!(eg_valid_level === 1'b1 && eg_last_level === 1'b1) && waited < 5000) begin
        wait_cycles(1);
        waited++;
      end
      if (waited == 5000) begin
        fail($sformatf("stream %0d: no last beat reached the port", held_stream));
        return;
      end
      wait_cycles(10);

      board.reset_window = 1'b1;
      core_reset();
      wait_cycles(5);
      mac_mode = MAC_ALWAYS;
      wait_core_ready();
      board.core_reset();
      board.reset_window = 1'b0;
      if (board.sent[held_stream] != 1) fail($sformatf("stream %0d: the held last beat was not taken", held_stream));

      for (int p = 0; p < 4; p++) send_flush(p);
      install_random_sa(next_stream, 0, random32() >> 1);
      rebase_counters();
      send_frame(next_stream / 4, next_stream % 4, 4, 200, 16'(random32()));
      drain();

      for (int s = 0; s < 16; s++) begin
        read_register(REG_FRAMES_SENT + 16'(4 * s), sent_after[s]);
        if (s == next_stream && sent_after[s] - sent_before[s] != 32'd4) begin
          fail($sformatf("FRAMES_SENT[%0d] rose by %0d over four frames after the reset", s, sent_after[s] - sent_before[s]));
        end
        if (s == held_stream && sent_after[s] - sent_before[s] > 32'd1) begin
          fail($sformatf("FRAMES_SENT[%0d] rose by %0d for its one held frame", s, sent_after[s] - sent_before[s]));
        end
        if (s != next_stream && s != held_stream && sent_after[s] != sent_before[s]) begin
          fail($sformatf("FRAMES_SENT[%0d] rose by %0d, with no frame of its own", s, sent_after[s] - sent_before[s]));
        end
      end
    endtask

    task automatic test_held_last_reset();
      int streams [4] = '{4, 5, 11, 15};
      bring_up();
      foreach (streams[i]) configure_stream(streams[i], 512);
      enable_ports(4'hf);
      held_last_beat(5, 4);
      held_last_beat(11, 15);
    endtask

    // power-up with eg_ready low through both resets and for 100 cycles after them, and the CSI ports
    // idle: until a frame is built the port is empty or presents the error beat of both resets, and the
    // MAC takes at most that one error beat
    task automatic test_power_up_ready_low();
      bit watched;
      watched = 1'b0;
      mac_link_training = 1'b1;
      mac_mode = MAC_STOPPED;
      mac_clear_window = 1'b1;
      vif.rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      repeat (16) @(negedge vif.clk);
      vif.rst_n = 1'b1;
      vif.axi_rst_n = 1'b1;
      fork
        begin
          repeat (100) begin
            @(negedge vif.clk);
            if ({eg_valid_level, eg_last_level, eg_error_level, eg_keep_level} !== '0
                && {eg_valid_level, eg_last_level, eg_error_level, eg_keep_level} !== {3'b111, 8'h01}) begin
              fail($sformatf("eg_valid %b eg_last %b eg_error %b eg_keep %b after the power-up resets, with no frame built",
                             eg_valid_level, eg_last_level, eg_error_level, eg_keep_level));
            end
          end
          mac_clear_window = 1'b0;
          mac_mode = MAC_ALWAYS;
          mac_link_training = 1'b0;
          watched = 1'b1;
        end
      join_none
      checking = 1'b1;
      registers_reset();
      irq_enable = 5'd0;
      wait_core_ready();
      wait (watched);

      for (int cycles = 0; cycles < 200; cycles++) begin
        @(negedge vif.clk);
        if (cycles > 2 && eg_valid_level !== 1'b0) fail("a beat on the port after the power-up resets, with no frame built");
      end
      if (board.lone_error_beats > 1) fail($sformatf("the MAC took %0d error beats after the power-up resets", board.lone_error_beats));
      configure_stream(6, 512);
      install_random_sa(6, 0, random32() >> 1);
      enable_ports(4'h2);
      rebase_counters();
      send_frame(1, 2, 2, 300, 16'(random32()));
      drain();
      if (board.sent[6] != 2) fail($sformatf("stream 6: the MAC took %0d frames, expected 2", board.sent[6]));
    endtask

    // both resets while the MAC stalls inside a frame: the MAC has taken ten beats of a frame and holds eg_ready
    // low, so that the next beat is held on the port through the resets. eg_valid stays high (mac_sink), and the
    // frame ends with one error beat (eg_last, eg_error, eg_keep 8'h01, zero data) once eg_ready rises
    task automatic test_both_resets_held();
      int cut;
      bring_up();
      configure_stream(0, 512);
      install_random_sa(0, 0, random32() >> 1);
      enable_ports(4'h1);
      rebase_counters();
      cut = board.error_frames;
      mac_stop_beats = 10;
      mac_mode = MAC_STOP_IN_FRAME;
      send_frame(0, 0, 1, 1000, 16'(random32()));
      while (!mac_in_frame) wait_cycles(1);
      wait_cycles(40);
      if (eg_valid_level !== 1'b1) fail("no beat is held on the port before the resets");
      board.reset_window = 1'b1;
      both_resets();
      flush_sources();
      send_flush(0);
      wait_cycles(12);
      mac_mode = MAC_ALWAYS;
      wait_core_ready();
      wait_cycles(20);
      board.core_reset();
      board.reset_window = 1'b0;
      if (mac_in_frame) fail("the MAC port is still inside a frame after both resets");
      if (board.error_frames != cut + 1) fail($sformatf("%0d frames ended with eg_error, expected 1", board.error_frames - cut));
      if ({mac_last_data, mac_last_keep, mac_last_last, mac_last_error} !== {64'd0, 8'h01, 2'b11}) begin
        fail($sformatf("the frame ended with data %h keep %h last %b error %b", mac_last_data, mac_last_keep,
                       mac_last_last, mac_last_error));
      end

      // traffic again
      configure_stream(0, 512);
      install_random_sa(0, 0, random32() >> 1);
      enable_ports(4'h1);
      rebase_counters();
      send_frame(0, 0, 2, 400, 16'(random32()));
      drain();
      if (board.sent[0] != 2) fail($sformatf("stream 0: the MAC took %0d frames after both resets, expected 2", board.sent[0]));
    endtask

    // a core reset inside a long packet. the source is not reset, so it holds the word that it presents when csiN_ready
    // falls and sends the rest of the packet afterwards. those words look like a frame start on VC 0 and a long
    // packet header on header_vc, and must start nothing
    function automatic logic [63:0] frame_start_pattern();
      return {random32(), 32'd0};
    endfunction

    function automatic logic [63:0] header_pattern(int vc);
      return {random32(), 8'($urandom), 16'd64, 2'(vc), 6'h2a};
    endfunction

    task automatic check_counter(logic [15:0] address, logic [31:0] expected, string name);
      logic [31:0] value;
      read_register(address, value);
      if (value !== expected) begin
        fail($sformatf("%s moved from %0d to %0d on the rest of a packet cut by a core reset", name, expected, value));
      end
    endtask

    task automatic reset_inside_packet(int port, int packet_vc, int header_vc, int reset_cycles, bit hold_frame_start);
      int total;
      int held_index;
      int waited;

      // every channel of the port inside a frame
      for (int vc = 0; vc < 4; vc++) install_random_sa(4 * port + vc, 0, random32() >> 1);
      for (int vc = 0; vc < 4; vc++) begin
        send_frame_start(port, vc, 16'(random32()));
        send_line(port, vc, 120);
      end
      drain();
      rebase_counters();

      // cut packet
      total = 29;
      push_word(port, {random32(), 8'($urandom), 16'd1000, 2'(packet_vc), 6'h2a}, 8'hff, 1'b0);
      for (int k = 1; k < total - 1; k++) begin
        if (k < 4) push_word(port, random64(), 8'hff, 1'b0);
        else if (hold_frame_start) push_word(port, frame_start_pattern(), 8'hff, 1'b0);
        else push_word(port, header_pattern(header_vc), 8'hff, 1'b0);
      end
      push_word(port, random64(), 8'h3f, 1'b1);
      while (total - csi_queue[port].size() < 6) wait_cycles(1);

      // the word on the port when csiN_ready falls is held, and the words behind it alternate
      held_index = -1;
      fork
        core_reset(reset_cycles);
        begin
          waited = 0;
          while (csi_ready_level[port] !== 1'b0 && waited <= reset_cycles) begin
            wait_cycles(1);
            waited++;
          end
          wait_cycles(1);
          held_index = total - csi_queue[port].size() - 1;
          foreach (csi_queue[port][k]) begin
            if (csi_queue[port][k].last) continue;
            if ((k % 2 == 0) == hold_frame_start) csi_queue[port][k].data = header_pattern(header_vc);
            else csi_queue[port][k].data = frame_start_pattern();
          end
        end
      join
      if (held_index < 4 || held_index >= total - 2 || !csi_mid_packet[port]) begin
        fail($sformatf("csi%0d: word %0d of %0d was on the port when csi%0d_ready fell", port, held_index, total, port));
      end
      board.core_reset();
      for (int p = 0; p < 4; p++) if (p != port) send_flush(p);
      wait_core_ready();
      for (int vc = 0; vc < 4; vc++) install_random_sa(4 * port + vc, 0, random32() >> 1);

      // counters unchanged by the rest of the packet
      while (csi_busy[port]) wait_cycles(1);
      wait_cycles(100);
      for (int vc = 0; vc < 4; vc++) begin
        int stream;
        stream = 4 * port + vc;
        check_counter(REG_FRAMES_SENT + 16'(4 * stream), base_sent[stream], $sformatf("FRAMES_SENT[%0d]", stream));
        check_counter(REG_FRAMES_DROPPED + 16'(4 * stream), base_dropped[stream], $sformatf("FRAMES_DROPPED[%0d]", stream));
      end
      check_counter(REG_CRC_ERRORS + 16'(4 * port), base_crc[port], $sformatf("CRC_ERRORS[%0d]", port));

      // a line before each FS is discarded, and each frame after it starts at sequence number 0
      for (int vc = 0; vc < 4; vc++) send_line(port, vc, 120);
      for (int vc = 0; vc < 4; vc++) send_frame(port, vc, 2, 120, 16'(random32()));
      drain();
      for (int vc = 0; vc < 4; vc++) begin
        if (board.sent[4 * port + vc] != 2) begin
          fail($sformatf("stream %0d sent %0d frames after a core reset inside a packet, not 2", 4 * port + vc,
                         board.sent[4 * port + vc]));
        end
      end
    endtask

    task automatic test_crc_error();
      bring_up();
      configure_stream(0, 480);
      configure_stream(4, 1440);
      install_random_sa(0, 0, 32'd1);
      install_random_sa(4, 0, 32'd1);
      write_register(REG_IRQ_ENABLE, 32'h0000_0006);
      enable_ports(4'h3);
      rebase_counters();

      // the last fragment of a cut line, and a line of one fragment
      send_frame_start(0, 0, 16'd9);
      send_line(0, 0, 1200);
      send_line(0, 0, 1200, 1'b1);
      send_line(0, 0, 1200);
      send_frame_end(0, 0);
      send_frame_start(1, 0, 16'd9);
      send_line(1, 0, 600, 1'b1);
      send_line(1, 0, 600);
      send_frame_end(1, 0);
      drain();
      if (board.dropped[0] != 1 || board.dropped[4] != 1 || board.sent[0] != 8 || board.sent[4] != 1) begin
        fail($sformatf("CRC errors: stream 0 sent %0d and dropped %0d, stream 4 sent %0d and dropped %0d",
                       board.sent[0], board.dropped[0], board.sent[4], board.dropped[4]));
      end
      check_register(REG_IRQ_STATUS, 32'h0000_0006, 32'h0000_0007);
      check_irq_pin();
      write_register(REG_IRQ_STATUS, 32'h0000_0006);
      check_register(REG_IRQ_STATUS, 32'h0000_0000, 32'h0000_0007);
      check_irq_pin();

      // a core reset, then the tail of a packet that looks like a frame start and a line
      core_reset();
      wait_core_ready();
      board.core_reset();
      install_random_sa(0, 0, 32'd100);
      install_random_sa(4, 0, 32'd100);
      rebase_counters();
      begin
        byte_queue_t payload;
        logic [15:0] crc;
        for (int k = 0; k < 8; k++) payload.push_back(8'($urandom));
        crc = csi2_crc16(payload);
        push_word(0, {random32(), 8'h00, 16'h0003, 2'd0, DT_FRAME_START}, 8'hff, 1'b0);
        push_word(0, {payload[3], payload[2], payload[1], payload[0], 8'h00, 16'd8, 8'h2a}, 8'hff, 1'b0);
        push_word(0, {16'h0000, crc, payload[7], payload[6], payload[5], payload[4]}, 8'h3f, 1'b1);
      end
      send_flush(1);
      send_line(1, 0, 400);
      send_frame(0, 0, 2, 300, 16'd4);
      send_frame(1, 0, 2, 300, 16'd4);
      drain();
      if (board.sent[0] != 2 || board.sent[4] != 2) fail("frames after the resync were lost");

      // a disable forgets open frames, so after the enable each channel waits for its next FS
      for (int s = 0; s < 16; s++) begin
        if (s != 0 && s != 4) configure_stream(s, 256);
        install_random_sa(s, 0, 32'd1);
      end
      enable_ports(4'hf);
      rebase_counters();
      for (int s = 0; s < 16; s++) begin
        send_frame_start(s / 4, s % 4, 16'(s));
        send_line(s / 4, s % 4, 100);
      end
      drain();
      write_register(REG_CONTROL, control_value(4'h0));
      enable_ports(4'hf);
      for (int s = 0; s < 16; s++) send_line(s / 4, s % 4, 100);
      for (int s = 0; s < 16; s++) send_frame(s / 4, s % 4, 1, 100, 16'(s + 16));
      drain();
      for (int s = 0; s < 16; s++) begin
        if (board.sent[s] != 2) fail($sformatf("stream %0d sent %0d frames around a disable, not 2", s, board.sent[s]));
      end

      // core reset alone inside a long packet, held longer than its minimum and at its minimum
      reset_inside_packet(0, 0, 1, 40, 1'b1);
      reset_inside_packet(2, 3, 2, 16, 1'b0);
    endtask

    task automatic test_presentation_time();
      capture_record first;
      capture_record second;
      longint unsigned second_start;
      longint unsigned last_first;

      bring_up();
      for (int p = 0; p < 4; p++) begin
        configure_stream(4 * p, 1440);
        install_random_sa(4 * p, 0, random32());
      end
      enable_ports(4'hf);
      rebase_counters();

      // other ports keep GHASH busy, so the fragments of port 0 wait for their turn
      for (int p = 1; p < 4; p++) send_frame(p, 0, 3, 2880, 16'h0100);
      wait_cycles(600);

      send_frame_start(0, 0, 16'h0010);
      first = board.ingress[0].capture[0];
      send_line(0, 0, 1440);
      send_line(0, 0, 1440);
      send_frame_end(0, 0);
      send_frame_start(0, 0, 16'h0011);
      second = board.ingress[0].capture[0];
      send_line(0, 0, 1440);
      send_line(0, 0, 1440);
      send_frame_end(0, 0);

      while (!second.known) wait_cycles(1);
      second_start = cycle;
      drain();
      if (first.time_ns == second.time_ns) fail("both frames started in one cycle");

      // the last fragment of the first frame must have entered GHASH after the second FS was taken
      last_first = 0;
      foreach (board.frames[i]) begin
        if (board.frames[i].capture == first) last_first = board.frames[i].first_beat;
      end
      $display("presentation_time: the last fragment of the first frame left %0d cycles after the second FS",
               longint'(last_first) - longint'(second_start));
      if (last_first < second_start + ghash_blocks(1440) * 4) begin
        fail("the first frame was hashed before the second FS arrived, so the run shows nothing");
      end
    endtask

    task automatic test_rekey();
      logic [127:0] key;
      logic [63:0] sci;
      longint unsigned installed;
      int late;

      bring_up();
      for (int p = 0; p < 4; p++) begin
        configure_stream(4 * p, p == 0 ? 88 : 1440);
        install_random_sa(4 * p, 0, p == 0 ? 32'h0000_0010 : random32());
      end
      install_random_sa(0, 1, 32'h0000_0200);
      enable_ports(4'hf);
      rebase_counters();
      mac_mode = MAC_RANDOM;
      mac_ready_percent = 80;

      // long frames on the other ports keep GHASH busy, so frames of stream 0 queue for their context
      for (int p = 1; p < 4; p++) send_frame(p, 0, 4, 2880, 16'h0200);
      send_frame(0, 0, 60, 88, 16'h0001);
      while (board.sent[0] < 2) wait_cycles(4);

      // AN 0 gets a new key right after the switch, while its last frames are still queued
      key = random128();
      sci = random64();
      load_sa_registers(key, sci, 32'h0000_0300);
      switch_an(0, 1);
      board.install(0, key, sci, 32'h0000_0300);
      installed = cycle;
      run_command(OP_INSTALL, 7'd0);
      wait_cycles($urandom_range(200));
      switch_an(0, 0);

      // the active SA installed again, at random moments
      for (int round = 0; round < 6; round++) begin
        wait_cycles($urandom_range(150));
        install_random_sa(0, board.active_an(0), 32'h0001_0000 * (round + 1));
      end
      drain();

      late = 0;
      foreach (board.frames[i]) begin
        if (board.frames[i].stream == 0 && board.frames[i].an == 0 && board.frames[i].first_beat > installed
            && board.frames[i].pn < 32'h0000_0300) late++;
      end
      $display("rekey: frames under the old AN 0 key that left after the new install was written: %0d", late);
    endtask

    task automatic test_sa_init();
      bring_up();
      for (int s = 0; s < 5; s++) configure_stream(s, 128);
      enable_ports(4'h3);
      rebase_counters();

      // nothing installed since reset
      for (int s = 0; s < 5; s++) send_frame(s / 4, s % 4, 2, 128, 16'd5);
      drain();
      for (int s = 0; s < 5; s++) if (board.sent[s] != 0) fail($sformatf("stream %0d sent a frame with no SA installed", s));
      check_register(REG_IRQ_STATUS, 32'h0000_0004, 32'h0000_0004);

      install_random_sa(0, 0, 32'd7);
      send_frame(0, 0, 2, 128, 16'd6);
      drain();

      // a core reset clears the SA state, so the old install must not be used
      core_reset();
      wait_core_ready();
      board.core_reset();
      for (int p = 0; p < 2; p++) send_flush(p);
      rebase_counters();
      send_frame(0, 0, 2, 128, 16'd7);
      drain();
      if (board.sent[0] != 0) fail("a frame was sent under an SA installed before the core reset");
      install_random_sa(0, 0, 32'd9);
      rebase_counters();
      send_frame(0, 0, 2, 128, 16'd8);
      drain();
      if (board.sent[0] != 2) fail("frames were not sent after the SA was installed again");

      // an invalidated SA drops again
      board.invalidate(0);
      run_command(OP_INVALIDATE, 7'd0);
      rebase_counters();
      send_frame(0, 0, 2, 128, 16'd9);
      drain();
      if (board.sent[0] != 0) fail("a frame was sent under an invalidated SA");

      // a command written while another runs is ignored
      begin
        logic [127:0] key;
        logic [63:0] sci;
        key = random128();
        sci = random64();
        load_sa_registers(key, sci, 32'd1);
        board.install(4, key, sci, 32'd1);
        wait_command_idle();
        write_register(REG_COMMAND, {17'd0, 7'd4, 5'd0, OP_INSTALL});
        write_register(REG_COMMAND, {17'd0, 7'h21, 5'd0, OP_SWITCH});
        wait_command_idle();
        check_register(REG_COMMAND, {17'd0, 7'd4, 5'd0, OP_INSTALL}, 32'h0003_7f07, " (after a command written while busy)");
        check_register(REG_ACTIVE_AN, 32'd0);
        rebase_counters();
        send_frame(0, 1, 2, 128, 16'd10);
        drain();
        if (board.sent[1] != 2) fail("frames were not sent under an SA installed while a command was ignored");
      end
    endtask


    // corner cases

    // with the MAC always ready, a frame that the encapsulator has taken leaves within the hash of one
    // 1,440-byte frame ahead of it (380 cycles), the sending of that frame (190) and its own. a frame
    // still in the SA context unit would wait two hashes more.
    localparam int LEAVE_CYCLES = 800;

    sa_record replaced [$];
    longint unsigned replaced_done [$];

    // an INSTALL or INVALIDATE that must wait for the SA's frames in flight
    task automatic timed_command(logic [2:0] opcode, int stream, int an, logic [31:0] first_pn = 32'd0);
      sa_record previous;
      previous = board.current_sa(4 * stream + an);
      if (opcode == OP_INSTALL) begin
        install_random_sa(stream, an, first_pn);
      end else begin
        board.invalidate(4 * stream + an);
        run_command(OP_INVALIDATE, {1'b0, 4'(stream), 2'(an)});
      end
      replaced.push_back(previous);
      replaced_done.push_back(cycle);
    endtask

    // frames under a replaced SA state must have been hashed before their command completed
    function automatic void check_replaced();
      longint latest;
      latest = -100000;
      foreach (board.frames[i]) begin
        foreach (replaced[j]) begin
          if (board.frames[i].used == replaced[j]) begin
            longint late;
            late = longint'(board.frames[i].last_beat) - longint'(replaced_done[j]);
            if (late > latest) latest = late;
            if (late > LEAVE_CYCLES) begin
              fail($sformatf("stream %0d: a frame under SA state replaced at cycle %0d left %0d cycles after the command completed",
                             board.frames[i].stream, replaced_done[j], late));
            end
          end
        end
      end
      $display("corner_cases: a frame under a replaced SA state left at most %0d cycles after its command", latest);
    endfunction

    task automatic protocol_cases();
      logic [31:0] previous_pn;
      bit pn_seen;
      int short_lines [$];
      int under_old;
      int under_new;
      int new_an;

      short_lines = '{1, 7, 8, 9, 17, 24, 40, 56};
      for (int p = 0; p < 4; p++) begin
        configure_stream(4 * p, 88);
        install_random_sa(4 * p, 0, random32() >> 1);
      end
      enable_ports(4'hf);
      rebase_counters();
      for (int p = 0; p < 4; p++) send_frame_start(p, 0, 16'(8'h30 + p));

      // one closed buffer and room in the frame queue give exactly one frame
      for (int p = 0; p < 3; p++) begin
        int frames_before;
        frames_before = board.frames.size();
        send_line(p, 0, 80);
        drain();
        if (board.frames.size() != frames_before + 1) begin
          fail($sformatf("a port with one closed buffer sent %0d frames", board.frames.size() - frames_before));
        end
      end

      // frames of one SA accepted back to back take consecutive PNs
      send_line(3, 0, 880);
      send_line(3, 0, 704);
      drain();
      pn_seen = 1'b0;
      foreach (board.frames[i]) begin
        if (board.frames[i].stream == 12) begin
          if (pn_seen && board.frames[i].pn != previous_pn + 32'd1) begin
            fail($sformatf("stream 12: PN %h after %h", board.frames[i].pn, previous_pn));
          end
          previous_pn = board.frames[i].pn;
          pn_seen = 1'b1;
        end
      end

      // at the minimum payload: INSTALL of active SAs whose frames wait for masks, INVALIDATE of a
      // standby SA and of an active one, all beside other SAs' frames
      rebase_counters();
      for (int line = 0; line < 6; line++) begin
        for (int p = 0; p < 4; p++) send_line(p, 0, 528);
      end
      wait_cycles(200);
      install_random_sa(0, 0, 32'h0100_0000);
      wait_cycles($urandom_range(100));
      install_random_sa(8, 0, 32'h0200_0000);
      board.invalidate(4 * 4 + 1);
      run_command(OP_INVALIDATE, 7'(4 * 4 + 1));
      wait_cycles($urandom_range(100));
      board.invalidate(4 * 12);
      run_command(OP_INVALIDATE, 7'(4 * 12));
      install_random_sa(0, 0, 32'h0300_0000);
      drain();
      if (board.dropped[0] != 0 || board.dropped[4] != 0 || board.dropped[8] != 0) begin
        fail($sformatf("frames of valid SAs were dropped (%0d, %0d, %0d)", board.dropped[0], board.dropped[4],
                       board.dropped[8]));
      end
      if (board.sent[12] == 0 || board.dropped[12] == 0) begin
        fail($sformatf("stream 12 sent %0d and dropped %0d around its INVALIDATE", board.sent[12], board.dropped[12]));
      end

      // the same commands with frames of 1,440 bytes around the SA's own, one at a time
      install_random_sa(12, 0, 32'h0000_0010);
      for (int p = 1; p < 4; p++) set_stream(4 * p, 1440);
      rebase_counters();
      replaced.delete();
      replaced_done.delete();
      for (int line = 0; line < 7; line++) begin
        for (int p = 1; p < 4; p++) send_line(p, 0, 2880);
      end
      wait_cycles(800);
      for (int trial = 0; trial < 8; trial++) begin
        send_line(0, 0, 88);
        wait_cycles(50 + 120 * trial + $urandom_range(100));
        timed_command(trial == 3 ? OP_INVALIDATE : OP_INSTALL, 0, 0, 32'h0100_0000 * (trial + 4));
      end
      drain();
      check_replaced();

      // lines shorter than the minimum payload right behind long fragments, and headers two and three
      // cycles apart while a line is cut
      rebase_counters();
      foreach (short_lines[i]) begin
        send_line(1, 0, 1440);
        send_line(2, 0, short_lines[i]);
      end
      drain();
      send_line(2, 0, 5);
      send_line(2, 0, 1);
      drain();
      send_line(2, 0, 12);
      send_line(2, 0, 1);
      drain();

      // both buffers of a port closed at once: an INSTALL waits for a frame of its SA being hashed and
      // holds the next one, the frame queue fills from ports 0 and 3, and port 1 then closes both
      // buffers, which must leave oldest first
      set_stream(4, 200);
      rebase_counters();
      load_sa_registers(random128(), random64(), 32'h0001_0000);
      board.install(4 * 8, key_register_value(), {register_value[REG_SCI_HI], register_value[REG_SCI_LO]},
                    register_value[REG_PN_INIT]);
      send_line(2, 0, 2880);
      wait_cycles(250);
      fork
        begin
          write_register(REG_COMMAND, {17'd0, 7'(4 * 8), 5'd0, OP_INSTALL});
          wait_command_idle();
        end
        begin
          wait_cycles(130);
          send_line(0, 0, 80);
          send_line(3, 0, 80);
          wait_cycles(20);
          send_line(1, 0, 600);
        end
      join
      drain();

      // a SWITCH while a frame of the old AN, at its SA's last PN, is in the SA context unit: whichever
      // AN the frame takes, EXHAUSTED stays clear once the SWITCH is done. with the automatic switch the
      // new AN is 2, so the standby of AN 0 is never installed and no automatic switch takes part in the race
      new_an = eco_revision ? 2 : 1;
      configure_stream(5, 96);
      install_random_sa(5, new_an, 32'h0000_1000);
      send_frame_start(1, 1, 16'h0055);
      rebase_counters();
      under_old = 0;
      under_new = 0;
      for (int offset = 0; offset < 64; offset++) begin
        int frames_before;
        logic [31:0] exhausted;
        install_random_sa(5, 0, 32'hffff_fffe);
        switch_an(5, 0);
        board.forget_old_an(5);
        frames_before = board.frames.size();
        fork
          begin
            repeat (offset) @(negedge vif.clk);
            send_line(1, 1, 96);
          end
          begin
            wait_cycles(24);
            switch_an(5, new_an);
          end
        join
        for (int waited = 0; board.frames.size() == frames_before && waited < 2000; waited += 10) wait_cycles(10);
        if (board.frames.size() != frames_before + 1) begin
          fail("the frame sent around a SWITCH did not leave");
        end else if (board.frames[frames_before].an == 0) begin
          under_old++;
        end else begin
          under_new++;
        end
        read_register(REG_EXHAUSTED, exhausted);
        if (exhausted[5] !== 1'b0) fail($sformatf("EXHAUSTED %h after a SWITCH away from an SA at its last PN", exhausted));
        board.forget_old_an(5);
        board.forget_old_sa(4 * 5);
      end
      $display("corner_cases: frames around the SWITCH went out under the old AN %0d times, under the new one %0d times",
               under_old, under_new);
      if (under_old == 0 || under_new == 0) fail("the SWITCH never met a frame in the SA context unit");
      drain();
    endtask

    // requests that meet on the register bus
    task automatic register_cases();
      logic [15:0] addresses [$];
      int ended_set;
      int ended_clear;
      bit previous_set;

      // a write and a read of one address accepted in one cycle: the read returns the new value
      addresses = '{REG_SCI_LO, REG_SCI_HI, REG_PN_INIT, REG_PN_THRESHOLD, REG_DESC_HI, REG_STREAM_CFG + 16'd60,
                    REG_IRQ_STATUS};
      foreach (addresses[i]) begin
        logic [31:0] value;
        logic [31:0] expected;
        logic [31:0] seen;
        value = random32();
        if (addresses[i] == REG_STREAM_CFG + 16'd60) begin
          value = {15'd0, 1'b1, 5'd0, 11'd520};
          expected = value;
        end else if (addresses[i] == REG_IRQ_STATUS) begin
          // COMMAND_DONE is set, and the write clears it
          run_command(OP_SWITCH, 7'h0f);
          value = 32'h0000_0010;
          expected = 32'h0000_0000;
        end else begin
          expected = value;
        end
        fork
          write_register(addresses[i], value, 4'hf, 1'b1);
          read_register(addresses[i], seen, 1'b1);
        join
        if (axil.address_cycle != axil.read_cycle) begin
          fail($sformatf("the write and the read of %h were not accepted in one cycle", addresses[i]));
        end
        if (addresses[i] == REG_IRQ_STATUS) seen &= 32'h0000_0010;
        if (seen !== expected) begin
          fail($sformatf("a read of %h in the cycle of its write returned %h, expected %h", addresses[i], seen, expected));
        end
      end

      // a W1C of IRQ_STATUS and a CRC error event around the same cycle: the event is never lost,
      // so irq rises in every trial and stays up when the event came with or after the write
      configure_stream(11, 256);
      install_random_sa(11, 0, 32'd1);
      rebase_counters();
      send_frame_start(2, 3, 16'h00b0);
      write_register(REG_IRQ_ENABLE, 32'h0000_0002);
      ended_set = 0;
      ended_clear = 0;
      previous_set = 1'b0;
      for (int offset = 0; offset < 48; offset++) begin
        bit seen_high;
        logic [31:0] status;
        drain();
        write_register(REG_IRQ_STATUS, 32'h0000_001f);
        check_irq_pin();
        seen_high = 1'b0;
        fork
          begin
            repeat (offset) @(negedge vif.clk);
            send_line(2, 3, 16, 1'b1);
          end
          begin
            wait_cycles(30);
            write_register(REG_IRQ_STATUS, 32'h0000_0002, 4'hf, 1'b1);
          end
          begin
            repeat (80) begin
              axil.step();
              if (vif.irq === 1'b1) seen_high = 1'b1;
            end
          end
        join
        read_register(REG_IRQ_STATUS, status);
        if (!seen_high) fail($sformatf("a CRC error event met a W1C of IRQ_STATUS and never showed on irq (offset %0d)", offset));
        if (status[1]) ended_set++;
        else ended_clear++;
        if (previous_set && !status[1]) fail("a later CRC error event was cleared by the W1C, an earlier one was kept");
        previous_set = status[1];
        check_irq_pin();
      end
      $display("corner_cases: CRC error events before the W1C %0d, with or after it %0d", ended_clear, ended_set);
      if (ended_set == 0 || ended_clear == 0) fail("the CRC error events never crossed the W1C");
      write_register(REG_IRQ_ENABLE, 32'd0);
      drain();
    endtask

    // an INSTALL that writes its SA while a frame of another SA is in its state lookup, and a port
    // disabled while packet headers arrive
    task automatic port_and_lookup_cases();
      configure_stream(14, 1440);
      install_random_sa(14, 0, 32'h0000_0100);
      rebase_counters();
      send_frame_start(3, 2, 16'h00e0);
      for (int offset = 0; offset < 64; offset++) begin
        load_sa_registers(random128(), random64(), 32'(offset));
        board.install(4 * 9 + 1, key_register_value(), {register_value[REG_SCI_HI], register_value[REG_SCI_LO]},
                      register_value[REG_PN_INIT]);
        fork
          run_command(OP_INSTALL, 7'(4 * 9 + 1));
          begin
            repeat (offset) @(negedge vif.clk);
            send_line(3, 2, 100);
          end
        join
        board.forget_old_sa(4 * 9 + 1);
      end
      drain();

      // only short packets arrive, so nothing is lost whichever header meets the disable
      for (int offset = 0; offset < 12; offset++) begin
        for (int k = 0; k < 40; k++) send_short(3, 0, DT_GENERIC_SHORT, 16'(random32()));
        wait_cycles(4 + offset);
        write_register(REG_CONTROL, control_value(4'h7));
        wait_cycles(60);
        if (csi_ready_level[3] !== 1'b1) fail("csi3_ready is low while port 3 is disabled");
        enable_ports(4'hf);
      end
      send_frame_start(3, 2, 16'h00e1);
      send_line(3, 2, 300);
      drain();
    endtask

    // csiN_last earlier or later than WC + 2 bytes is a CRC error
    task automatic packet_length_cases();
      configure_stream(6, 1440);
      install_random_sa(6, 0, 32'd1);
      rebase_counters();
      send_frame_start(1, 2, 16'h0066);
      send_line(1, 2, 600, 1'b0, 6'h2a, -100);
      send_line(1, 2, 600, 1'b0, 6'h2a, -1);
      send_line(1, 2, 600, 1'b0, 6'h2a, 1);
      send_line(1, 2, 600, 1'b0, 6'h2a, 8);
      send_line(1, 2, 600);
      send_line(1, 2, 2000, 1'b0, 6'h2a, -300);
      send_line(1, 2, 2000, 1'b0, 6'h2a, 5);
      send_line(1, 2, 2000);
      drain();
      if (board.crc_errors[1] != 6 || board.sent[6] != 5 || board.dropped[6] != 6) begin
        fail($sformatf("packet length errors: %0d CRC errors, stream 6 sent %0d and dropped %0d", board.crc_errors[1],
                       board.sent[6], board.dropped[6]));
      end
    endtask

    // the core is synchronous to clk alone, so a frame sent into an idle bridge leaves after the same
    // number of cycles whether it starts in an even or an odd cycle
    task automatic latency_cases();
      longint unsigned latency [4];
      longint unsigned start;
      int index;
      int waited;

      configure_stream(9, 88);
      install_random_sa(9, 0, 32'd1);
      rebase_counters();
      for (int round = 0; round < 4; round++) begin
        wait_cycles(400);
        while (cycle % 2 != round % 2) wait_cycles(1);
        index = board.frames.size();
        start = cycle;
        send_frame(2, 1, 1, 88, 16'(16'h0900 + round));
        waited = 0;
        while (board.frames.size() == index && waited < 2000) begin
          wait_cycles(1);
          waited++;
        end
        if (board.frames.size() == index) begin
          fail($sformatf("latency: frame %0d did not leave within 2000 cycles", round));
          return;
        end
        latency[round] = board.frames[index].first_beat - start;
      end
      drain();
      $display("latency: %0d, %0d, %0d and %0d cycles from the frame start to the first beat", latency[0], latency[1],
               latency[2], latency[3]);
      for (int round = 1; round < 4; round++) begin
        if (latency[round] != latency[0]) begin
          fail($sformatf("latency: frame %0d took %0d cycles from idle, frame 0 took %0d", round, latency[round],
                         latency[0]));
        end
      end
    endtask

    // scan_en high holds the memory enables low, so a DESC_WRITE then leaves u_desc as it was.
    // in a netlist with scan chains the flops shift as well, so both domains are reset after it
    // and nothing is judged until then
    task automatic scan_shift_descriptor();
      logic [1:0] response;
      logic [63:0] unused_value;

      configure_stream(13, 512);
      install_random_sa(13, 0, 32'd1);
      rebase_counters();
      send_frame(3, 1, 1, 200, 16'h0d01);
      drain();

      unused_value = ~board.descriptor[13][0];
      write_register(REG_DESC_LO, unused_value[31:0]);
      write_register(REG_DESC_HI, unused_value[63:32]);
      wait_command_idle();
      fork
        axil.write(REG_COMMAND, {17'd0, 7'(8 * 13), 5'd0, OP_DESC_WRITE}, 4'hf, response);
        begin
          wait_for_word_accepted();
          checking = 1'b0;
          vif.scan_en = 1'b1;
          wait_cycles(40);
          vif.scan_en = 1'b0;
          both_resets();
        end
      join
      checking = 1'b1;
      wait_core_ready();
      board.core_reset();
      enable_ports(4'hf);
      set_stream(13, 512);
      install_random_sa(13, 0, 32'd1);
      rebase_counters();
      send_frame(3, 1, 1, 200, 16'h0d02);
      drain();
      if (board.sent[13] != 1) fail("the frame after the DESC_WRITE in scan shift did not leave");
    endtask

    // every port takes a second fragment into its other buffer at full rate while the first waits for the MAC
    task automatic buffer_pair_cases();
      int stalls [4];
      int frames;

      for (int p = 0; p < 4; p++) begin
        configure_stream(4 * p + 3, 960);
        install_random_sa(4 * p + 3, 0, random32());
      end
      enable_ports(4'hf);
      rebase_counters();
      frames = board.frames.size();
      while (sources_busy()) wait_cycles(1);

      mac_mode = MAC_STOPPED;
      for (int p = 0; p < 4; p++) begin
        stalls[p] = 0;
        send_frame_start(p, 3, 16'(16'h0b00 + p));
        send_line(p, 3, 960);
        send_line(p, 3, 960);
      end
      // the sources show their queues from the next falling edge
      repeat (2) @(negedge vif.clk);
      for (int waited = 0; waited < 2000 && sources_busy(); waited++) begin
        @(negedge vif.clk);
        for (int p = 0; p < 4; p++) if (csi_busy[p] && csi_ready_level[p] !== 1'b1) stalls[p]++;
      end
      for (int p = 0; p < 4; p++) begin
        if (csi_busy[p]) fail($sformatf("port %0d did not take its second fragment while the MAC waited", p));
        else if (stalls[p] != 0) fail($sformatf("csi%0d_ready was low for %0d cycles with a buffer free", p, stalls[p]));
      end

      mac_mode = MAC_ALWAYS;
      for (int p = 0; p < 4; p++) send_frame_end(p, 3);
      drain();
      if (board.frames.size() != frames + 8) fail($sformatf("%0d frames left, not 8", board.frames.size() - frames));
    endtask

    task automatic test_corner_cases();
      bring_up();
      protocol_cases();
      register_cases();
      port_and_lookup_cases();
      packet_length_cases();
      latency_cases();
      scan_shift_descriptor();
      buffer_pair_cases();
    endtask


    // automatic switch of the ECO revision

    localparam logic [31:0] SWITCH_THRESHOLD = 32'h0000_1000;

    int expected_an [$];
    logic [31:0] expected_pn [$];

    function automatic void expect_frames(int an, logic [31:0] first_pn, int count);
      for (int k = 0; k < count; k++) begin
        expected_an.push_back(an);
        expected_pn.push_back(first_pn + 32'(k));
      end
    endfunction

    // the frames of one stream that left since mark, against the expected ANs and PNs
    function automatic void check_stream_frames(int stream, int mark, string part);
      int seen;
      seen = 0;
      for (int i = mark; i < board.frames.size(); i++) begin
        if (board.frames[i].stream != stream) continue;
        if (seen < expected_an.size()
            && (board.frames[i].an != expected_an[seen] || board.frames[i].pn != expected_pn[seen])) begin
          fail($sformatf("%s: frame %0d of stream %0d under AN %0d with PN %h, expected AN %0d with PN %h", part, seen,
                         stream, board.frames[i].an, board.frames[i].pn, expected_an[seen], expected_pn[seen]));
        end
        seen++;
      end
      if (seen != expected_an.size()) begin
        fail($sformatf("%s: stream %0d sent %0d frames, expected %0d", part, stream, seen, expected_an.size()));
      end
      expected_an.delete();
      expected_pn.delete();
    endfunction

    // only while no lookup is in progress, so that no frame can see the old value
    task automatic set_threshold(logic [31:0] value);
      write_register(REG_PN_THRESHOLD, value);
      board.forget_old_thresholds();
    endtask

    task automatic check_switched(bit expected, string part);
      logic [31:0] status;
      read_register(REG_IRQ_STATUS, status);
      if (status[3] !== expected) fail($sformatf("%s: SA_SWITCHED is %b, expected %b", part, status[3], expected));
    endtask

    function automatic void send_lines(int stream, int count);
      for (int k = 0; k < count; k++) send_line(stream / 4, stream % 4, 88);
    endfunction

    // the active SA reaches the threshold with its standby ready
    task automatic switch_with_ready_standby();
      int mark;

      set_threshold(SWITCH_THRESHOLD);
      configure_stream(1, 88);
      install_random_sa(1, 0, SWITCH_THRESHOLD - 32'd8);
      install_random_sa(1, 1, 32'h0000_0020);
      write_register(REG_IRQ_ENABLE, 32'h0000_0008);
      rebase_counters();
      send_frame_start(0, 1, 16'h0a01);
      mark = board.frames.size();
      send_lines(1, 12);
      drain();
      expect_frames(0, SWITCH_THRESHOLD - 32'd8, 8);
      expect_frames(1, 32'h0000_0020, 4);
      check_stream_frames(1, mark, "ready standby");
      check_register(REG_ACTIVE_AN, 32'h0000_0004, 32'h0000_000c);
      check_register(REG_EXHAUSTED, 32'd0);
      check_switched(1'b1, "ready standby");
      check_irq_pin();
      if (vif.irq !== 1'b1) fail("irq is low with SA_SWITCHED set and enabled");
      write_register(REG_IRQ_STATUS, 32'h0000_0008);
      check_switched(1'b0, "after its W1C");
      check_irq_pin();
      if (vif.irq !== 1'b0) fail("irq stays high after SA_SWITCHED was cleared");

      // the old SA keeps its next_pn, so with the threshold raised a SWITCH back uses it from there
      set_threshold(32'h0000_2000);
      switch_an(1, 0);
      mark = board.frames.size();
      send_lines(1, 2);
      drain();
      expect_frames(0, SWITCH_THRESHOLD, 2);
      check_stream_frames(1, mark, "old SA after a SWITCH back");
      check_switched(1'b0, "old SA below a raised threshold");

      // with the threshold back, the next frame switches again
      set_threshold(SWITCH_THRESHOLD);
      mark = board.frames.size();
      send_lines(1, 2);
      drain();
      expect_frames(1, 32'h0000_0024, 2);
      check_stream_frames(1, mark, "second switch");
      check_switched(1'b1, "second switch");
      write_register(REG_IRQ_STATUS, 32'h0000_0008);
      write_register(REG_IRQ_ENABLE, 32'h0000_0000);
    endtask

    // standbys that are not ready (never installed, invalidated, at the threshold), and an exhausted SA left
    // once its standby is installed
    task automatic standby_not_ready();
      int mark;

      configure_stream(2, 88);
      install_random_sa(2, 0, SWITCH_THRESHOLD - 32'd2);
      rebase_counters();
      send_frame_start(0, 2, 16'h0b01);
      mark = board.frames.size();
      send_lines(2, 5);
      drain();
      expect_frames(0, SWITCH_THRESHOLD - 32'd2, 5);
      check_stream_frames(2, mark, "standby never installed");

      install_random_sa(2, 1, 32'h0000_0030);
      board.invalidate(4 * 2 + 1);
      run_command(OP_INVALIDATE, 7'(4 * 2 + 1));
      mark = board.frames.size();
      send_lines(2, 2);
      drain();
      expect_frames(0, SWITCH_THRESHOLD + 32'd3, 2);
      check_stream_frames(2, mark, "standby invalidated");

      install_random_sa(2, 1, SWITCH_THRESHOLD);
      mark = board.frames.size();
      send_lines(2, 2);
      drain();
      expect_frames(0, SWITCH_THRESHOLD + 32'd5, 2);
      check_stream_frames(2, mark, "standby at the threshold");

      check_switched(1'b0, "standby not ready");

      // a ready standby takes the stream at the next frame
      install_random_sa(2, 1, 32'h0000_0040);
      mark = board.frames.size();
      send_lines(2, 2);
      drain();
      expect_frames(1, 32'h0000_0040, 2);
      check_stream_frames(2, mark, "standby installed below the threshold");
      check_register(REG_ACTIVE_AN, 32'h0000_0010, 32'h0000_0030);
      check_switched(1'b1, "standby installed below the threshold");
      write_register(REG_IRQ_STATUS, 32'h0000_001f);

      // an SA exhausted for want of a standby is left once one is installed
      configure_stream(3, 88);
      install_random_sa(3, 0, 32'hffff_fffc);
      rebase_counters();
      send_frame_start(0, 3, 16'h0b02);
      mark = board.frames.size();
      send_lines(3, 5);
      drain();
      expect_frames(0, 32'hffff_fffc, 3);
      check_stream_frames(3, mark, "no standby to exhaustion");
      if (board.dropped[3] != 2) fail($sformatf("no standby to exhaustion: %0d frames dropped, not 2", board.dropped[3]));
      check_register(REG_EXHAUSTED, 32'h0000_0008);
      check_register(REG_IRQ_STATUS, 32'h0000_0001, 32'h0000_0009);
      install_random_sa(3, 1, 32'h0000_0050);
      mark = board.frames.size();
      send_lines(3, 2);
      drain();
      expect_frames(1, 32'h0000_0050, 2);
      check_stream_frames(3, mark, "standby installed after exhaustion");
      check_register(REG_EXHAUSTED, 32'h0000_0000);
      check_register(REG_ACTIVE_AN, 32'h0000_0040, 32'h0000_00c0);
      check_switched(1'b1, "standby installed after exhaustion");
      write_register(REG_IRQ_STATUS, 32'h0000_001f);
    endtask

    // thresholds of 0 (three reads a frame, at full rate) and of all ones (the switch at exhaustion)
    task automatic threshold_extremes();
      int mark;
      longint unsigned window;
      longint blocks;
      longint unsigned shortest;
      longint unsigned longest;
      real gbps;

      set_threshold(32'h0000_0000);
      for (int p = 0; p < 4; p++) begin
        configure_stream(4 * p + 1, 88);
        install_random_sa(4 * p + 1, 0, 32'h0000_0100);
        install_random_sa(4 * p + 1, 1, 32'h0000_0010);
        switch_an(4 * p + 1, 0);
        if (p > 0) send_frame_start(p, 1, 16'h0c01);
      end
      rebase_counters();
      mark = board.frames.size();
      for (int p = 0; p < 4; p++) send_lines(4 * p + 1, 16);
      drain();
      for (int p = 0; p < 4; p++) begin
        expect_frames(0, 32'h0000_0100, 16);
        check_stream_frames(4 * p + 1, mark, "threshold 0");
      end
      gbps = hashed_gbps(mark + 2, board.frames.size() - 1, window, blocks, shortest, longest);
      $display("auto_switch: %.3f Gb/s hashed at threshold 0 with three reads a frame, %0d to %0d cycles between frames",
               gbps, shortest, longest);
      if (gbps < 32.0) fail($sformatf("%.3f Gb/s hashed at threshold 0, below 32", gbps));
      check_switched(1'b0, "threshold 0");

      set_threshold(32'hffff_ffff);
      install_random_sa(1, 0, 32'hffff_fffc);
      install_random_sa(1, 1, 32'hffff_fffe);
      rebase_counters();
      mark = board.frames.size();
      send_lines(1, 4);
      drain();
      expect_frames(0, 32'hffff_fffc, 3);
      check_stream_frames(1, mark, "threshold all ones");
      if (board.dropped[1] != 1) fail($sformatf("threshold all ones: %0d frames dropped, not 1", board.dropped[1]));
      check_register(REG_EXHAUSTED, 32'h0000_0002);
      check_switched(1'b0, "threshold all ones, standby at its last PN");
      install_random_sa(1, 1, 32'h0000_0060);
      mark = board.frames.size();
      send_lines(1, 2);
      drain();
      expect_frames(1, 32'h0000_0060, 2);
      check_stream_frames(1, mark, "threshold all ones, standby installed");
      check_register(REG_EXHAUSTED, 32'h0000_0000);
      check_switched(1'b1, "threshold all ones, standby installed");
      write_register(REG_IRQ_STATUS, 32'h0000_001f);
    endtask

    // four streams switching within a few frames of each other, back to back at the minimum payload
    task automatic switch_at_full_rate();
      int mark;
      longint unsigned window;
      longint blocks;
      longint unsigned shortest;
      longint unsigned longest;
      real gbps;
      int switches_before [4];

      set_threshold(SWITCH_THRESHOLD);
      for (int p = 0; p < 4; p++) begin
        switches_before[p] = board.switches[4 * p + 1];
        install_random_sa(4 * p + 1, 0, SWITCH_THRESHOLD - 32'(3 + 2 * p));
        install_random_sa(4 * p + 1, 1, 32'h0000_0020);
        switch_an(4 * p + 1, 0);
      end
      rebase_counters();
      mark = board.frames.size();
      for (int p = 0; p < 4; p++) send_lines(4 * p + 1, 16);
      drain();
      for (int p = 0; p < 4; p++) begin
        expect_frames(0, SWITCH_THRESHOLD - 32'(3 + 2 * p), 3 + 2 * p);
        expect_frames(1, 32'h0000_0020, 13 - 2 * p);
        check_stream_frames(4 * p + 1, mark, "switch at full rate");
        if (board.switches[4 * p + 1] != switches_before[p] + 1) begin
          fail($sformatf("switch at full rate: stream %0d switched %0d times", 4 * p + 1,
                         board.switches[4 * p + 1] - switches_before[p]));
        end
      end
      gbps = hashed_gbps(mark + 2, board.frames.size() - 1, window, blocks, shortest, longest);
      $display("auto_switch: %0d to %0d cycles between frames across four switches", shortest, longest);
      $display("FIGURE hashed_gbps %.3f", gbps);
      if (gbps < 32.0) fail($sformatf("%.3f Gb/s hashed across the switches, below 32", gbps));
      check_register(REG_ACTIVE_AN, 32'h0404_0404, 32'h0c0c_0c0c);
      check_switched(1'b1, "switch at full rate");
      write_register(REG_IRQ_STATUS, 32'h0000_0008);
    endtask

    // requests that meet a switching frame of stream 1
    localparam int MEET_SWITCH_STANDBY = 0;
    localparam int MEET_SWITCH_SAME = 1;
    localparam int MEET_SWITCH_THIRD = 2;
    localparam int MEET_SWITCH_OTHER_STREAM = 3;
    localparam int MEET_INSTALL_ACTIVE = 4;
    localparam int MEET_INSTALL_STANDBY = 5;
    localparam int MEET_INVALIDATE_ACTIVE = 6;
    localparam int MEET_INVALIDATE_STANDBY = 7;
    localparam int MEET_THRESHOLD_RAISE = 8;
    localparam int MEET_THRESHOLD_ALL_ONES = 9;
    localparam int MEET_CLEAR = 10;
    localparam int MEETINGS = 11;
    localparam int MEET_OFFSETS = 16;

    // outcomes: the frame under AN 0, 1 or 2, or dropped
    localparam int OUTCOME_DROPPED = 3;

    function automatic string meeting_name(int kind);
      case (kind)
        MEET_SWITCH_STANDBY: return "SWITCH to the standby";
        MEET_SWITCH_SAME: return "SWITCH to the active AN";
        MEET_SWITCH_THIRD: return "SWITCH to AN 2";
        MEET_SWITCH_OTHER_STREAM: return "SWITCH of another stream";
        MEET_INSTALL_ACTIVE: return "INSTALL of the active SA";
        MEET_INSTALL_STANDBY: return "INSTALL of the standby";
        MEET_INVALIDATE_ACTIVE: return "INVALIDATE of the active SA";
        MEET_INVALIDATE_STANDBY: return "INVALIDATE of the standby";
        MEET_THRESHOLD_RAISE: return "PN_THRESHOLD raised";
        MEET_THRESHOLD_ALL_ONES: return "PN_THRESHOLD to all ones";
        default: return "W1C of SA_SWITCHED";
      endcase
    endfunction

    function automatic string outcome_name(int outcome);
      return outcome == OUTCOME_DROPPED ? "dropped" : $sformatf("AN %0d", outcome);
    endfunction

    // at the first offset the frame is sent this many cycles before the request starts (after it, when
    // negative). the offsets then take the request from before the frame's first read to after its switch event.
    function automatic int meeting_first(int kind);
      case (kind)
        MEET_INSTALL_ACTIVE: return 0;
        MEET_INSTALL_STANDBY: return 8;
        MEET_INVALIDATE_ACTIVE, MEET_INVALIDATE_STANDBY: return 4;
        MEET_THRESHOLD_RAISE, MEET_THRESHOLD_ALL_ONES: return 12;
        MEET_CLEAR: return 20;
        default: return 6;
      endcase
    endfunction

    // outcomes that the sweep must show, by bit 2 * outcome + SA_SWITCHED
    function automatic logic [7:0] meeting_outcomes(int kind);
      case (kind)
        MEET_SWITCH_STANDBY: return 8'h0d;
        MEET_SWITCH_THIRD: return 8'h19;
        MEET_INSTALL_STANDBY: return 8'h08;
        MEET_INVALIDATE_ACTIVE: return 8'h48;
        MEET_THRESHOLD_ALL_ONES: return 8'h01;
        MEET_CLEAR: return 8'h0c;
        default: return 8'h09;
      endcase
    endfunction

    task automatic start_request(int kind, int offset);
      case (kind)
        MEET_SWITCH_STANDBY: switch_an(1, 1);
        MEET_SWITCH_SAME: switch_an(1, 0);
        MEET_SWITCH_THIRD: switch_an(1, 2);
        MEET_SWITCH_OTHER_STREAM: switch_an(6, offset % 2);
        MEET_INSTALL_ACTIVE, MEET_INSTALL_STANDBY: run_command(OP_INSTALL, 7'(4 + int'(kind == MEET_INSTALL_STANDBY)));
        MEET_INVALIDATE_ACTIVE, MEET_INVALIDATE_STANDBY: begin
          board.invalidate(4 + int'(kind == MEET_INVALIDATE_STANDBY));
          run_command(OP_INVALIDATE, 7'(4 + int'(kind == MEET_INVALIDATE_STANDBY)));
        end
        MEET_THRESHOLD_RAISE: write_register(REG_PN_THRESHOLD, 32'h8000_0000);
        MEET_THRESHOLD_ALL_ONES: write_register(REG_PN_THRESHOLD, 32'hffff_ffff);
        default: write_register(REG_IRQ_STATUS, 32'h0000_0008);
      endcase
    endtask

    // stream 1: AN 0 at the threshold, AN 1 ready (at its last PN for the all-ones write), active AN 0
    task automatic arm_switch(int kind, bit renew_active, bit renew_standby);
      set_threshold(SWITCH_THRESHOLD);
      if (renew_active) install_random_sa(1, 0, SWITCH_THRESHOLD + 32'h0000_0100);
      if (renew_standby) install_random_sa(1, 1, kind == MEET_THRESHOLD_ALL_ONES ? 32'hffff_fffe : 32'h0000_0200);
      switch_an(1, 0);
      write_register(REG_IRQ_STATUS, 32'h0000_0008);
      board.forget_old_an(1);
      board.forget_old_sa(4);
      board.forget_old_sa(5);
    endtask

    task automatic requests_meet_switch();
      int seen [MEETINGS][4][2];
      int standby_renewed;
      bit renew_active;
      bit renew_standby;

      install_random_sa(1, 2, 32'h0000_0300);
      write_register(REG_IRQ_ENABLE, 32'h0000_0008);
      rebase_counters();
      renew_active = 1'b1;
      renew_standby = 1'b1;
      standby_renewed = 0;
      foreach (seen[kind, outcome, flag]) seen[kind][outcome][flag] = 0;

      for (int kind = 0; kind < MEETINGS; kind++) begin
        for (int offset = 0; offset < MEET_OFFSETS; offset++) begin
          int mark;
          int early;
          int outcome;
          logic [31:0] pn;
          logic [31:0] status;
          logic [31:0] active;
          logic [31:0] exhausted;
          string where;

          arm_switch(kind, renew_active, renew_standby);
          if (kind == MEET_INSTALL_ACTIVE || kind == MEET_INSTALL_STANDBY) begin
            load_sa_registers(random128(), random64(), 32'h0000_0400 + 32'(16 * offset));
            board.install(kind == MEET_INSTALL_ACTIVE ? 4 : 5, key_register_value(),
                          {register_value[REG_SCI_HI], register_value[REG_SCI_LO]}, register_value[REG_PN_INIT]);
          end
          mark = board.frames.size();
          early = meeting_first(kind) + offset;
          fork
            begin
              repeat (early) @(negedge vif.clk);
              start_request(kind, offset);
            end
            begin
              repeat (-early) @(negedge vif.clk);
              send_line(0, 1, 88);
            end
          join
          drain();

          outcome = OUTCOME_DROPPED;
          pn = '0;
          for (int i = mark; i < board.frames.size(); i++) begin
            if (board.frames[i].stream == 1) begin
              outcome = board.frames[i].an;
              pn = board.frames[i].pn;
            end
          end
          read_register(REG_IRQ_STATUS, status);
          read_register(REG_ACTIVE_AN, active);
          read_register(REG_EXHAUSTED, exhausted);
          check_irq_pin();
          seen[kind][outcome][status[3]]++;
          if (kind == MEET_INSTALL_STANDBY && pn == 32'h0000_0400 + 32'(16 * offset)) standby_renewed++;
          where = $sformatf("%s %0d cycles after the frame: frame %s, SA_SWITCHED %b, ACTIVE_AN %h", meeting_name(kind),
                            early, outcome_name(outcome), status[3], active);

          // a switch and its event go together, except where the W1C meets the event. after a SWITCH to
          // the standby a frame can take AN 1 without a switch
          if (kind != MEET_CLEAR && (status[3] ? outcome != 1 : outcome == 1 && kind != MEET_SWITCH_STANDBY)) fail(where);
          if (exhausted[1] !== 1'b0) fail({where, $sformatf(", EXHAUSTED %h", exhausted)});
          case (kind)
            MEET_SWITCH_STANDBY: if (active[3:2] != 2'd1) fail(where);
            MEET_SWITCH_SAME: if (outcome != 1 && active[3:2] != 2'd0) fail(where);
            MEET_SWITCH_THIRD: if (active[3:2] != 2'd2) fail(where);
            MEET_THRESHOLD_ALL_ONES: if (outcome != 0) fail(where);
            MEET_CLEAR, MEET_INSTALL_STANDBY: if (outcome != 1) fail(where);
            default: if (active[3:2] != 2'(outcome == 1)) fail(where);
          endcase
          renew_active = kind == MEET_INSTALL_ACTIVE || kind == MEET_INVALIDATE_ACTIVE;
          renew_standby = kind == MEET_INVALIDATE_STANDBY
                       || (offset == MEET_OFFSETS - 1 && (kind == MEET_THRESHOLD_ALL_ONES || kind + 1 == MEET_THRESHOLD_ALL_ONES));
        end
      end

      // every request must have met the frame on each side of the switch
      for (int kind = 0; kind < MEETINGS; kind++) begin
        string line;
        logic [7:0] required;
        required = meeting_outcomes(kind);
        line = $sformatf("auto_switch: %s:", meeting_name(kind));
        foreach (seen[kind][outcome]) begin
          if (seen[kind][outcome][0] + seen[kind][outcome][1] > 0) begin
            line = {line, $sformatf(" %s %0d/%0d", outcome_name(outcome), seen[kind][outcome][0], seen[kind][outcome][1])};
          end
          for (int flag = 0; flag < 2; flag++) begin
            if (required[2 * outcome + flag] && seen[kind][outcome][flag] == 0) begin
              fail($sformatf("%s never left the frame %s with SA_SWITCHED %0d", meeting_name(kind), outcome_name(outcome), flag));
            end
          end
        end
        $display("%s (SA_SWITCHED clear/set)", line);
      end
      $display("auto_switch: the frame took the renewed standby %0d times of %0d", standby_renewed, MEET_OFFSETS);
      if (standby_renewed == 0 || standby_renewed == MEET_OFFSETS) fail("the INSTALL of the standby never met the frame");
      write_register(REG_IRQ_ENABLE, 32'h0000_0000);
    endtask

    // resets at minimum length, started in each cycle of a switching lookup and its event, and of a lookup
    // of three reads. the threshold is written, and AN 0 stands above its reset value too.
    localparam int RESET_OFFSETS = 32;

    task automatic resets_meet_switch();
      int switched [3][2];

      foreach (switched[kind, flag]) switched[kind][flag] = 0;
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 2 * RESET_OFFSETS; offset++) begin
          bit core;
          bit axi;
          bit three_reads;
          logic [31:0] value;
          logic [31:0] status;

          core = kind != 1;
          axi = kind != 0;
          three_reads = offset >= RESET_OFFSETS;
          set_threshold(SWITCH_THRESHOLD);
          install_random_sa(1, 0, 32'hc000_1000);
          if (three_reads) begin
            board.invalidate(5);
            run_command(OP_INVALIDATE, 7'd5);
          end else begin
            install_random_sa(1, 1, 32'h0000_0080);
          end
          switch_an(1, 0);
          write_register(REG_IRQ_ENABLE, 32'h0000_0008);
          write_register(REG_IRQ_STATUS, 32'h0000_0008);
          board.forget_old_an(1);

          send_line(0, 1, 88);
          while (csi_busy[0]) wait_cycles(1);
          board.reset_window = 1'b1;
          repeat (offset % RESET_OFFSETS) @(negedge vif.clk);
          reset_in_traffic(core, axi);
          if (core) wait_core_ready();
          wait_cycles(400);
          board.reset_window = 1'b0;

          read_register(REG_IRQ_STATUS, status);
          read_register(REG_ACTIVE_AN, value);
          switched[kind][status[3]]++;
          if (core && value !== 32'd0) fail($sformatf("ACTIVE_AN %h after a core reset", value));
          if (!core && status[3] && value[3:2] != 2'd1) fail($sformatf("SA_SWITCHED set with ACTIVE_AN %h", value));
          if (three_reads && status[3]) fail("SA_SWITCHED set with no standby ready");
          if (axi && core && status[3]) fail("SA_SWITCHED set after both resets");
          check_register(REG_PN_THRESHOLD, axi ? 32'hc000_0000 : SWITCH_THRESHOLD);

          // back to traffic
          if (core) begin
            board.core_reset();
            send_flush(0);
          end
          if (axi) begin
            set_stream(1, 88);
            enable_ports(4'hf);
          end
          send_frame_start(0, 1, 16'(offset));
          board.settle();
        end
      end
      $display("auto_switch: SA_SWITCHED clear/set after a core reset %0d/%0d, a register-file reset %0d/%0d, both %0d/%0d",
               switched[0][0], switched[0][1], switched[1][0], switched[1][1], switched[2][0], switched[2][1]);
      if (switched[0][0] == 0 || switched[0][1] == 0 || switched[1][0] == 0 || switched[1][1] == 0) begin
        fail("the resets never met the switch event on both sides");
      end
      rebase_counters();
    endtask

    // a core reset that reaches the SA context unit before the clk edge at which the register file samples the
    // switch event leaves SA_SWITCHED clear, and one that reaches it at or after that edge sets it, because the
    // event clears in the first cycle of the reset. the edge is found by a run without the reset, in which irq
    // rises two clk cycles after it. rst_n reaches the units three clk edges after the first edge that sees it
    // low. the frame is sent in both axi_clk phases.
    localparam int EVENT_SWEEP = 4;

    task automatic arm_reset_switch();
      set_threshold(SWITCH_THRESHOLD);
      install_random_sa(1, 0, 32'hc000_1000);
      install_random_sa(1, 1, 32'h0000_0080);
      switch_an(1, 0);
      write_register(REG_IRQ_ENABLE, 32'h0000_0008);
      write_register(REG_IRQ_STATUS, 32'h0000_0008);
      board.forget_old_an(1);
      board.forget_old_sa(4);
      board.forget_old_sa(5);
    endtask

    task automatic send_switching_line(int phase, output longint unsigned sent);
      @(posedge vif.axi_clk);
      repeat (1 + phase) @(negedge vif.clk);
      send_line(0, 1, 88);
      while (csi_busy[0]) @(negedge vif.clk);
      sent = cycle;
    endtask

    task automatic core_reset_meets_switch_event();
      for (int phase = 0; phase < 2; phase++) begin
        longint unsigned sent;
        int irq_after;
        int first_set;
        string line;

        rebase_counters();
        arm_reset_switch();
        send_switching_line(phase, sent);
        irq_after = 0;
        while (vif.irq !== 1'b1 && irq_after < 2000) begin
          @(negedge vif.clk);
          irq_after++;
        end
        drain();
        check_switched(1'b1, "switch without a reset");
        first_set = irq_after - 7;

        line = "";
        for (int offset = first_set - EVENT_SWEEP; offset <= first_set + EVENT_SWEEP; offset++) begin
          logic [31:0] status;
          arm_reset_switch();
          send_switching_line(phase, sent);
          board.reset_window = 1'b1;
          repeat (offset) @(negedge vif.clk);
          core_reset();
          wait_core_ready();
          wait_cycles(400);
          board.reset_window = 1'b0;
          read_register(REG_IRQ_STATUS, status);
          line = {line, $sformatf(" %0d:%0d", offset - first_set, status[3])};
          if (status[3] !== (offset >= first_set)) begin
            fail($sformatf("SA_SWITCHED %b after a core reset sent %0d clk cycles from the frame, %0d from the switch event's edge",
                           status[3], offset, offset - first_set));
          end
          board.core_reset();
          send_flush(0);
          send_frame_start(0, 1, 16'(16'h0c00 + offset));
          board.settle();
        end
        $display("auto_switch: axi_clk phase %0d, irq %0d cycles after the line, SA_SWITCHED by reset offset:%s", phase,
                 irq_after, line);
      end
      rebase_counters();
    endtask

    // EXHAUSTED is set by the frame that takes the last PN of the active SA, under AN 1 as under AN 0, and never
    // by a frame dropped on an invalidated SA, which keeps its PN
    task automatic exhaustion_cases();
      int mark;

      set_threshold(SWITCH_THRESHOLD);
      enable_ports(4'hf);
      configure_stream(6, 88);
      configure_stream(7, 88);
      install_random_sa(6, 0, 32'hffff_fffe);
      install_random_sa(7, 1, 32'hffff_fffe);
      switch_an(6, 0);
      switch_an(7, 1);
      board.forget_old_an(6);
      board.forget_old_an(7);
      write_register(REG_IRQ_STATUS, 32'h0000_001f);
      rebase_counters();
      send_frame_start(1, 2, 16'h0a06);
      send_frame_start(1, 3, 16'h0a07);
      mark = board.frames.size();
      send_lines(6, 1);
      send_lines(7, 1);
      drain();
      expect_frames(0, 32'hffff_fffe, 1);
      check_stream_frames(6, mark, "last PN under AN 0");
      expect_frames(1, 32'hffff_fffe, 1);
      check_stream_frames(7, mark, "last PN under AN 1");
      check_register(REG_EXHAUSTED, 32'h0000_00c0, 32'h0000_00c0);

      install_random_sa(6, 0, 32'hffff_fffe);
      check_register(REG_EXHAUSTED, 32'h0000_0080, 32'h0000_00c0);
      board.invalidate(4 * 6);
      run_command(OP_INVALIDATE, 7'(4 * 6));
      rebase_counters();
      mark = board.frames.size();
      send_lines(6, 2);
      drain();
      check_stream_frames(6, mark, "invalidated SA at its last PN");
      if (board.dropped[6] != 2) fail($sformatf("invalidated SA at its last PN: %0d frames dropped, not 2", board.dropped[6]));
      check_register(REG_EXHAUSTED, 32'h0000_0080, 32'h0000_00c0);
      switch_an(7, 0);
      write_register(REG_IRQ_STATUS, 32'h0000_001f);
    endtask

    // a register-file reset withdraws an INSTALL that waits for the frames in flight on its SA, and the core still
    // completes it. a SWITCH written after the reset is taken only when the core is idle, so ACTIVE_AN keeps its
    // value while the SWITCH waits behind that INSTALL
    task automatic switch_behind_withdrawn_install();
      logic [31:0] status;
      logic [31:0] value;
      int waits;

      configure_stream(6, 1440);
      configure_stream(9, 88);
      install_random_sa(6, 0, 32'h0000_0100);
      install_random_sa(9, 1, 32'h0000_0100);
      rebase_counters();
      send_frame_start(1, 2, 16'h0b06);
      send_lines(6, 2);
      while (csi_busy[1]) wait_cycles(1);
      wait_cycles(100);

      load_sa_registers(random128(), random64(), 32'h0000_0200);
      board.install(4 * 6, key_register_value(), {register_value[REG_SCI_HI], register_value[REG_SCI_LO]},
                    register_value[REG_PN_INIT]);
      write_register(REG_COMMAND, {17'd0, 7'(4 * 6), 5'd0, OP_INSTALL});
      axi_reset();
      write_register(REG_COMMAND, {17'd0, 1'b0, 2'd1, 4'd9, 5'd0, OP_SWITCH});
      board.switch_an(9, 1);
      waits = 0;
      do begin
        read_register(REG_STATUS, status);
        read_register(REG_ACTIVE_AN, value);
        if (status[2] === 1'b1) begin
          waits++;
          if (value[19:18] !== 2'd0) begin
            fail($sformatf("ACTIVE_AN %h while the SWITCH waits behind the withdrawn INSTALL", value));
          end
        end
      end while (status[2] === 1'b1 && waits < 200);
      $display("auto_switch: the SWITCH waited behind the withdrawn INSTALL for %0d reads", waits);
      if (waits < 2) fail("the SWITCH did not wait behind the withdrawn INSTALL");
      wait_command_idle();
      check_register(REG_ACTIVE_AN, 32'h0004_0000, 32'h000c_0000);
      wait_cycles(3000);
      board.settle();
      enable_ports(4'hf);
      rebase_counters();
    endtask

    task automatic test_auto_switch();
      if (!eco_revision) begin
        fail("auto_switch needs the automatic switch (+revision=eco, mfix or tall)");
        return;
      end
      bring_up();
      enable_ports(4'hf);
      board.switch_strict = 1'b1;
      switch_with_ready_standby();
      standby_not_ready();
      threshold_extremes();
      switch_at_full_rate();
      board.switch_strict = 1'b0;
      requests_meet_switch();
      resets_meet_switch();
      core_reset_meets_switch_event();
      exhaustion_cases();
      switch_behind_withdrawn_install();
    endtask


    // software control of the automatic switch, metal-fix revision

    task automatic set_auto_switch(bit value);
      write_register(REG_CONTROL, {27'd0, value, register_value[REG_CONTROL][3:0]});
      board.forget_old_auto_switch();
    endtask

    // stream 1 is armed with AN 0 active, and nothing left of an earlier switch
    task automatic rearm_stream_one();
      switch_an(1, 0);
      write_register(REG_IRQ_STATUS, 32'h0000_0008);
      board.forget_old_an(1);
      board.forget_old_sa(4);
      board.forget_old_sa(5);
    endtask

    // the last frame of stream 1 since mark: its AN, or OUTCOME_DROPPED, and its first beat
    function automatic int stream_one_outcome(int mark, output longint unsigned first_beat);
      int outcome;
      outcome = OUTCOME_DROPPED;
      first_beat = 0;
      for (int i = mark; i < board.frames.size(); i++) begin
        if (board.frames[i].stream == 1) begin
          outcome = board.frames[i].an;
          first_beat = board.frames[i].first_beat;
        end
      end
      return outcome;
    endfunction

    // SA_SWITCHED and ACTIVE_AN agree with the frame: a switch shows in both, and no switch in neither
    task automatic check_switch_outcome(int outcome, bit event_may_be_lost, string where);
      logic [31:0] status;
      logic [31:0] active;
      read_register(REG_IRQ_STATUS, status);
      read_register(REG_ACTIVE_AN, active);
      where = $sformatf("%s: frame %s, SA_SWITCHED %b, ACTIVE_AN %h", where, outcome_name(outcome), status[3], active);
      if (outcome != 0 && outcome != 1) fail(where);
      else if (active[3:2] != 2'(outcome)) fail(where);
      else if (status[3] && outcome != 1) fail(where);
      else if (!status[3] && outcome == 1 && !event_may_be_lost) fail(where);
    endtask

    // the outcomes of a sweep change once, as the request moves from after the lookup to before it
    function automatic void check_one_change(int outcomes [$], string what);
      int changes;
      changes = 0;
      for (int i = 1; i < outcomes.size(); i++) begin
        if (outcomes[i] != outcomes[i - 1]) changes++;
      end
      if (changes != 1) fail($sformatf("%s: the outcome changed %0d times across the sweep, %p", what, changes, outcomes));
    endfunction

    // CONTROL: reset value, both fields, byte strobes, and a read in the cycle of a write
    task automatic control_register();
      logic [31:0] values [$];

      check_register(REG_ID, id_value());
      check_register(REG_CONTROL, 32'h0000_0010, '1, " (reset value)");

      write_register(REG_CONTROL, 32'hffff_ffe5);
      check_known_register(REG_CONTROL);
      write_register(REG_CONTROL, 32'hffff_ff1a, 4'b1110);
      check_register(REG_CONTROL, 32'h0000_0005, '1, " (byte 0 not written)");
      write_register(REG_CONTROL, 32'h0000_0013, 4'b0001);
      check_known_register(REG_CONTROL);
      write_register(REG_CONTROL, 32'hffff_ff0c, 4'b0001);
      check_known_register(REG_CONTROL);
      write_register(REG_CONTROL, 32'h0000_0000, 4'b0000);
      check_register(REG_CONTROL, 32'h0000_000c, '1, " (no byte written)");

      values = '{32'h0000_0010, 32'h0000_001f, 32'h0000_0003, 32'h0000_0019};
      foreach (values[i]) begin
        logic [31:0] seen;
        fork
          write_register(REG_CONTROL, values[i], 4'hf, 1'b1);
          read_register(REG_CONTROL, seen, 1'b1);
        join
        if (axil.address_cycle != axil.read_cycle) fail("the write and the read of CONTROL were not accepted in one cycle");
        if (seen !== values[i]) begin
          fail($sformatf("a read of CONTROL in the cycle of its write returned %h, expected %h", seen, values[i]));
        end
      end

      set_auto_switch(1'b1);
      enable_ports(4'hf);
    endtask

    // AUTO_SWITCH at 0: an SA at the threshold with a ready standby is kept, and runs to exhaustion as in the
    // base revision. set to 1 again, the stream leaves it at the next frame
    task automatic switch_off();
      int mark;

      set_threshold(SWITCH_THRESHOLD);
      set_auto_switch(1'b0);
      configure_stream(1, 88);
      install_random_sa(1, 0, SWITCH_THRESHOLD - 32'd2);
      install_random_sa(1, 1, 32'h0000_0020);
      write_register(REG_IRQ_ENABLE, 32'h0000_0009);
      rebase_counters();
      send_frame_start(0, 1, 16'h0d01);
      mark = board.frames.size();
      send_lines(1, 6);
      drain();
      expect_frames(0, SWITCH_THRESHOLD - 32'd2, 6);
      check_stream_frames(1, mark, "AUTO_SWITCH 0 past the threshold");
      check_register(REG_ACTIVE_AN, 32'd0, 32'h0000_000c);
      check_register(REG_EXHAUSTED, 32'd0);
      check_switched(1'b0, "AUTO_SWITCH 0 past the threshold");

      install_random_sa(1, 0, 32'hffff_fffc);
      rebase_counters();
      mark = board.frames.size();
      send_lines(1, 5);
      drain();
      expect_frames(0, 32'hffff_fffc, 3);
      check_stream_frames(1, mark, "AUTO_SWITCH 0 to exhaustion");
      if (board.dropped[1] != 2) fail($sformatf("AUTO_SWITCH 0 to exhaustion: %0d frames dropped, not 2", board.dropped[1]));
      check_register(REG_EXHAUSTED, 32'h0000_0002);
      check_register(REG_IRQ_STATUS, 32'h0000_0001, 32'h0000_0009);
      check_irq_pin();
      if (vif.irq !== 1'b1) fail("irq is low with PN_EXHAUSTED set and enabled");

      set_auto_switch(1'b1);
      mark = board.frames.size();
      send_lines(1, 2);
      drain();
      expect_frames(1, 32'h0000_0020, 2);
      check_stream_frames(1, mark, "AUTO_SWITCH set on an exhausted SA");
      check_register(REG_ACTIVE_AN, 32'h0000_0004, 32'h0000_000c);
      check_register(REG_EXHAUSTED, 32'd0);
      check_switched(1'b1, "AUTO_SWITCH set on an exhausted SA");
      check_irq_pin();
      write_register(REG_IRQ_STATUS, 32'h0000_001f);
    endtask

    // SWITCH with AUTO_SWITCH at 0 acts as in the base revision, and at 1 as in the ECO revision
    task automatic switch_command();
      int mark;

      set_auto_switch(1'b0);
      install_random_sa(1, 0, SWITCH_THRESHOLD + 32'h0000_0010);
      switch_an(1, 0);
      board.forget_old_an(1);
      mark = board.frames.size();
      send_lines(1, 2);
      drain();
      expect_frames(0, SWITCH_THRESHOLD + 32'h0000_0010, 2);
      check_stream_frames(1, mark, "SWITCH to an SA at the threshold, AUTO_SWITCH 0");
      check_register(REG_ACTIVE_AN, 32'd0, 32'h0000_000c);
      check_switched(1'b0, "SWITCH to an SA at the threshold, AUTO_SWITCH 0");

      switch_an(1, 1);
      board.forget_old_an(1);
      mark = board.frames.size();
      send_lines(1, 2);
      drain();
      expect_frames(1, 32'h0000_0022, 2);
      check_stream_frames(1, mark, "SWITCH to the standby, AUTO_SWITCH 0");
      switch_an(1, 0);
      board.forget_old_an(1);
      mark = board.frames.size();
      send_lines(1, 1);
      drain();
      expect_frames(0, SWITCH_THRESHOLD + 32'h0000_0012, 1);
      check_stream_frames(1, mark, "SWITCH back, AUTO_SWITCH 0");
      check_switched(1'b0, "SWITCH back and forth, AUTO_SWITCH 0");

      // set while the active SA is at the threshold, short of exhaustion
      set_auto_switch(1'b1);
      mark = board.frames.size();
      send_lines(1, 2);
      drain();
      expect_frames(1, 32'h0000_0024, 2);
      check_stream_frames(1, mark, "AUTO_SWITCH set past the threshold");
      check_register(REG_ACTIVE_AN, 32'h0000_0004, 32'h0000_000c);
      check_switched(1'b1, "AUTO_SWITCH set past the threshold");
      write_register(REG_IRQ_STATUS, 32'h0000_0008);

      switch_an(1, 0);
      board.forget_old_an(1);
      mark = board.frames.size();
      send_lines(1, 2);
      drain();
      expect_frames(1, 32'h0000_0026, 2);
      check_stream_frames(1, mark, "SWITCH to an SA at the threshold, AUTO_SWITCH 1");
      check_register(REG_ACTIVE_AN, 32'h0000_0004, 32'h0000_000c);
      check_switched(1'b1, "SWITCH to an SA at the threshold, AUTO_SWITCH 1");
      write_register(REG_IRQ_STATUS, 32'h0000_0008);
    endtask

    // core reset alone, around a lookup: AUTO_SWITCH keeps its value and rules the frames after the reset
    task automatic core_reset_keeps_control();
      for (int trial = 0; trial < 4; trial++) begin
        bit setting;
        int mark;
        logic [31:0] value;

        setting = 1'(trial);
        set_threshold(SWITCH_THRESHOLD);
        set_auto_switch(setting);
        install_random_sa(1, 0, SWITCH_THRESHOLD + 32'h0000_0100);
        install_random_sa(1, 1, 32'h0000_0080);
        rearm_stream_one();
        send_line(0, 1, 88);
        while (csi_busy[0]) wait_cycles(1);
        board.reset_window = 1'b1;
        repeat (4 + 5 * trial) @(negedge vif.clk);
        core_reset();
        read_register(REG_CONTROL, value, 1'b1);
        if (value !== {27'd0, setting, 4'hf}) begin
          fail($sformatf("CONTROL reads %h in the first cycle after a core reset", value));
        end
        wait_core_ready();
        wait_cycles(400);
        board.reset_window = 1'b0;
        board.core_reset();
        send_flush(0);
        send_frame_start(0, 1, 16'(16'h0e00 + trial));
        board.settle();

        install_random_sa(1, 0, SWITCH_THRESHOLD + 32'h0000_0100);
        install_random_sa(1, 1, 32'h0000_0080);
        rebase_counters();
        mark = board.frames.size();
        send_lines(1, 1);
        drain();
        if (setting) expect_frames(1, 32'h0000_0080, 1);
        else expect_frames(0, SWITCH_THRESHOLD + 32'h0000_0100, 1);
        check_stream_frames(1, mark, $sformatf("AUTO_SWITCH %0d after a core reset", setting));
        check_switch_outcome(setting, 1'b0, "after a core reset");
      end
    endtask

    // writes swept across a switching frame's lookup: AUTO_SWITCH cleared, AUTO_SWITCH set, and for
    // comparison PN_THRESHOLD lowered onto the active SA with AUTO_SWITCH at 1. a frame that reads its
    // first SA again takes two reads more than one that does not read the standby, and one more than a
    // switching frame. AUTO_SWITCH takes a write one clk cycle before PN_THRESHOLD does, and the lookup
    // reads it in EVALUATE, one cycle after the compare takes PN_THRESHOLD in CAPTURE, so the set sweep
    // changes its outcome two offsets before the threshold sweep.
    localparam int WRITE_OFFSETS = 24;
    localparam int WRITE_FIRST = 36;
    localparam int SWEEP_CLEAR = 0;
    localparam int SWEEP_SET = 1;
    localparam int SWEEP_THRESHOLD = 2;

    function automatic string sweep_name(int sweep);
      case (sweep)
        SWEEP_CLEAR: return "AUTO_SWITCH cleared in a lookup";
        SWEEP_SET: return "AUTO_SWITCH set in a lookup";
        default: return "PN_THRESHOLD lowered in a lookup";
      endcase
    endfunction

    function automatic int first_change(int outcomes [$]);
      foreach (outcomes[i]) begin
        if (outcomes[i] != outcomes[0]) return i;
      end
      return -1;
    endfunction

    task automatic write_meets_lookup();
      int changes [3];

      for (int sweep = SWEEP_CLEAR; sweep <= SWEEP_THRESHOLD; sweep++) begin
        int outcomes [$];
        longint latencies [$];
        longint shortest_kept;
        longint switched_latency;
        int read_again;
        string what;
        string line;

        what = sweep_name(sweep);
        set_threshold(SWITCH_THRESHOLD);
        install_random_sa(1, 0, SWITCH_THRESHOLD + 32'h0000_0100);
        install_random_sa(1, 1, 32'h0000_0200);
        rebase_counters();
        for (int offset = 0; offset < WRITE_OFFSETS; offset++) begin
          int mark;
          int outcome;
          longint unsigned sent;
          longint unsigned first_beat;

          set_auto_switch(sweep != SWEEP_SET);
          if (sweep == SWEEP_THRESHOLD) set_threshold(32'h8000_0000);
          rearm_stream_one();
          mark = board.frames.size();
          fork
            begin
              repeat (offset) @(negedge vif.clk);
              sent = cycle;
              send_line(0, 1, 88);
            end
            begin
              wait_cycles(WRITE_FIRST);
              if (sweep == SWEEP_THRESHOLD) write_register(REG_PN_THRESHOLD, SWITCH_THRESHOLD, 4'hf, 1'b1);
              else write_register(REG_CONTROL, {27'd0, sweep == SWEEP_SET, 4'hf}, 4'hf, 1'b1);
            end
          join
          drain();
          board.forget_old_auto_switch();
          board.forget_old_thresholds();
          outcome = stream_one_outcome(mark, first_beat);
          check_switch_outcome(outcome, 1'b0, $sformatf("%s, frame sent %0d cycles from the write", what,
                                                          offset - WRITE_FIRST));
          outcomes.push_back(outcome);
          latencies.push_back(longint'(first_beat - sent));
        end

        // latencies: one read for a frame that keeps its SA, two for a switch, three to read the first SA again
        shortest_kept = -1;
        switched_latency = -1;
        foreach (outcomes[i]) begin
          if (outcomes[i] == 0 && (shortest_kept < 0 || latencies[i] < shortest_kept)) shortest_kept = latencies[i];
          if (outcomes[i] == 1) begin
            if (switched_latency >= 0 && latencies[i] != switched_latency) begin
              fail($sformatf("%s: switching frames took %0d and %0d cycles", what, switched_latency, latencies[i]));
            end
            switched_latency = latencies[i];
          end
        end
        read_again = 0;
        foreach (outcomes[i]) begin
          if (outcomes[i] == 0 && latencies[i] != shortest_kept) begin
            read_again++;
            if (sweep != SWEEP_CLEAR || latencies[i] <= switched_latency) begin
              fail($sformatf("%s: a frame kept its SA after %0d cycles, and a switching frame took %0d", what,
                             latencies[i], switched_latency));
            end
          end
        end

        line = "";
        foreach (outcomes[i]) line = {line, $sformatf(" %0d:%0d", outcomes[i], latencies[i])};
        $display("switch_control: %s, AN:cycles to the first beat by offset:%s", what, line);
        if (shortest_kept < 0 || switched_latency < 0) begin
          fail($sformatf("%s: the write never met the frame on both sides of its switch", what));
        end else if (switched_latency <= shortest_kept) begin
          fail($sformatf("%s: a switching frame took %0d cycles, one that kept its SA %0d", what, switched_latency,
                         shortest_kept));
        end
        if (sweep == SWEEP_CLEAR && read_again == 0) fail($sformatf("%s: no frame read its first SA again", what));
        check_one_change(outcomes, what);
        changes[sweep] = first_change(outcomes);
      end

      $display("switch_control: the set sweep changes at offset %0d, the threshold sweep at %0d", changes[SWEEP_SET],
               changes[SWEEP_THRESHOLD]);
      if (changes[SWEEP_THRESHOLD] != changes[SWEEP_SET] + 2) begin
        fail("AUTO_SWITCH did not act two clk cycles before PN_THRESHOLD in a lookup");
      end
      set_threshold(SWITCH_THRESHOLD);
      set_auto_switch(1'b1);
    endtask

    // register-file reset alone, swept across a lookup with AUTO_SWITCH at 0: the bit returns to 1 in the
    // reset, and the frames of the running core switch from then on. PN_THRESHOLD stays at its reset value.
    localparam int RESET_SWEEP = 24;
    localparam int RESET_FIRST = 28;

    task automatic register_reset_restores_control();
      int outcomes [$];
      string line;

      set_threshold(32'hc000_0000);
      install_random_sa(1, 0, 32'hc000_1000);
      install_random_sa(1, 1, 32'h0000_0300);
      write_register(REG_IRQ_ENABLE, 32'h0000_0008);
      for (int offset = 0; offset < RESET_SWEEP; offset++) begin
        int mark;
        int outcome;
        longint unsigned first_beat;
        logic [31:0] value;

        set_auto_switch(1'b0);
        rearm_stream_one();
        mark = board.frames.size();
        fork
          begin
            repeat (offset) @(negedge vif.clk);
            send_line(0, 1, 88);
          end
          begin
            wait_cycles(RESET_FIRST);
            axi_reset();
            read_register(REG_CONTROL, value, 1'b1);
          end
        join
        if (value !== 32'h0000_0010) begin
          fail($sformatf("CONTROL reads %h in the first cycle after a register-file reset", value));
        end
        for (int waited = 0; stream_one_outcome(mark, first_beat) == OUTCOME_DROPPED && waited < 2000; waited += 10) begin
          wait_cycles(10);
        end
        outcome = stream_one_outcome(mark, first_beat);
        board.settle();
        board.forget_old_auto_switch();
        check_switch_outcome(outcome, 1'b1, $sformatf("register-file reset %0d cycles after the frame",
                                                      RESET_FIRST - offset));
        outcomes.push_back(outcome);

        set_stream(1, 88);
        enable_ports(4'hf);
        write_register(REG_IRQ_ENABLE, 32'h0000_0008);
        send_frame_start(0, 1, 16'(16'h0f00 + offset));
      end

      line = "";
      foreach (outcomes[i]) line = {line, $sformatf(" %0d", outcomes[i])};
      $display("switch_control: register-file reset, AN by offset:%s", line);
      check_one_change(outcomes, "register-file reset");
      rebase_counters();
    endtask

    task automatic test_switch_control();
      if (!mfix_revision) begin
        fail("switch_control needs AUTO_SWITCH (+revision=mfix or tall)");
        return;
      end
      bring_up();
      control_register();
      board.switch_strict = 1'b1;
      switch_off();
      switch_command();
      core_reset_keeps_control();
      board.switch_strict = 1'b0;
      write_meets_lookup();
      register_reset_restores_control();
    endtask


    // a core reset while port 0 stalls for a buffer, timed so that a buffer is freed in the first cycles of the reset.
    // the stalled line is short, so the word that waits at the port is a line header (variant 0) or a frame start
    // (variant 1). a pass without the reset measures the edge at which csi0_ready rises after the MAC starts, and the
    // reset then puts that edge at f+2, f being the first edge that samples rst_n low, or one edge either side
    task automatic stall_port(int variant);
      int remaining;
      mac_mode = MAC_STOPPED;
      send_frame_start(0, 0, 16'(random32()));
      send_line(0, 0, 1440);
      send_line(0, 0, 1440);
      send_line(0, 0, 8);
      if (variant == 0) begin
        send_short(0, 0, DT_GENERIC_SHORT, 16'(random32()));
        send_line(0, 0, 200);
        remaining = (4 + 200 + 2 + 7) / 8 - 1;
      end else begin
        send_frame_end(0, 0);
        send_frame_start(0, 0, 16'(random32()));
        remaining = 0;
      end
      wait_cycles(3000);
      if (csi_ready_level[0] !== 1'b0 || csi_queue[0].size() != remaining || !csi_busy[0]) begin
        fail($sformatf("csi0 did not stall with the expected word waiting (%0d words queued)", csi_queue[0].size()));
      end
    endtask

    task automatic measure_free(int variant, output int rise, output int last_beat);
      longint unsigned released;
      int frames;
      stall_port(variant);
      frames = board.frames.size();
      @(posedge vif.clk);
      mac_mode = MAC_ALWAYS;
      released = cycle + 1;
      rise = 0;
      while (csi_ready_level[0] !== 1'b1 && rise < 20000) begin
        @(posedge vif.clk);
        rise++;
      end
      drain(20000);
      last_beat = board.frames.size() > frames ? int'(board.frames[frames].last_beat - released) : -1;
      if (rise < 4 || last_beat < 0) fail($sformatf("csi0_ready rose %0d edges after the MAC started", rise));
    endtask

    task automatic reset_at_free(int variant, int offset, int rise, int last_beat);
      longint unsigned released;
      int frames;
      stall_port(variant);
      frames = board.frames.size();
      board.reset_window = 1'b1;
      @(posedge vif.clk);
      mac_mode = MAC_ALWAYS;
      released = cycle + 1;
      repeat (rise - 4 + offset) @(posedge vif.clk);
      core_reset();

      // the same state as in the measuring pass, so the buffer is freed at the same edge
      if (board.frames.size() == frames) begin
        fail($sformatf("variant %0d: the first stalled frame was not sent before the reset", variant));
      end else if (int'(board.frames[frames].last_beat - released) != last_beat) begin
        fail($sformatf("variant %0d: the first stalled frame ended %0d edges after the MAC started, %0d without the reset",
                       variant, board.frames[frames].last_beat - released, last_beat));
      end
      wait_core_ready();
      board.core_reset();
      board.reset_window = 1'b0;
      install_random_sa(0, 0, random32() >> 1);
      rebase_counters();

      // a frame start taken at f+2 is in flight when the reset reaches the ingress and is lost with it, so the first
      // packet after the reset ends the resynchronisation
      if (variant == 1 && offset == 1) begin
        send_short(0, 0, DT_FRAME_START, 16'(random32()));
        send_line(0, 0, 300);
        drain(20000);
        if (board.sent[0] != 0) fail("a line was sent behind the packet that ended the resynchronisation");
      end
      send_after_reset($sformatf("variant %0d, f at the ready edge plus %0d", variant, offset));
    endtask

    // the resynchronisation has ended, so a frame start sent now is taken
    task automatic send_after_reset(string where);
      send_frame_start(0, 0, 16'(random32()));
      send_line(0, 0, 300);
      send_line(0, 0, 300);
      drain(20000);
      if (board.sent[0] != 2) fail($sformatf("%s: %0d frames sent after the reset, not 2", where, board.sent[0]));
    endtask

    // steady one-word packets with csi0_ready high, and the last of them presented first at edge f+3
    task automatic reset_in_steady_traffic();
      for (int k = 0; k < 200; k++) send_short(0, 0, DT_GENERIC_SHORT, 16'(k));
      while (csi_queue[0].size() > 4) @(posedge vif.clk);
      if (csi_ready_level[0] !== 1'b1) fail("csi0_ready is low in steady traffic");
      core_reset();
      wait_core_ready();
      board.core_reset();
      install_random_sa(0, 0, random32() >> 1);
      rebase_counters();
      send_after_reset("steady traffic");
    endtask

    task automatic test_reset_ready();
      bring_up();
      configure_stream(0, 1440);
      install_random_sa(0, 0, 32'd1);
      enable_ports(4'h1);
      rebase_counters();
      for (int variant = 0; variant < 2; variant++) begin
        int rise;
        int last_beat;
        measure_free(variant, rise, last_beat);
        $display("reset_ready: variant %0d, csi0_ready rises %0d edges and the first frame ends %0d edges after the MAC starts",
                 variant, rise, last_beat);
        for (int offset = -1; offset <= 1; offset++) reset_at_free(variant, offset, rise, last_beat);
      end
      reset_in_steady_traffic();
    endtask

    // long packets with WC = 0 on ports 1 and 2, with a bad CRC, with bytes after the CRC or short of it, or good. each
    // counts as a line and makes no frame, and a 100-byte line follows
    task automatic empty_packet(int port, logic [15:0] crc, int extra_bytes, bit counted);
      byte_queue_t packet;
      byte_queue_t payload;
      fragment_queue_t fragments;
      packet.push_back({2'd0, 6'h2b});
      packet.push_back(8'h00);
      packet.push_back(8'h00);
      packet.push_back(8'($urandom));
      packet.push_back(crc[7:0]);
      packet.push_back(crc[15:8]);
      if (extra_bytes < 0) repeat (-extra_bytes) void'(packet.pop_back());
      repeat (extra_bytes) packet.push_back(8'($urandom));
      push_packet(port, packet);
      fragments = board.ingress[port].long_packet(0, 6'h2b, payload, counted);
      if (fragments.size() != 0) fail("the model cut fragments from an empty packet");
      if (counted) board.crc_errors[port]++;
      send_line(port, 0, 100);
      drain(20000);
      check_register(REG_IRQ_STATUS, {30'd0, counted, 1'b0}, 32'h0000_0002,
                     $sformatf(" (port %0d, CRC %h, %0d extra bytes)", port, crc, extra_bytes));
      write_register(REG_IRQ_STATUS, 32'h0000_0002);
      if (board.sent[4 * port] != 1) begin
        fail($sformatf("stream %0d sent %0d frames for an empty packet and a line, not 1", 4 * port, board.sent[4 * port]));
      end
      rebase_counters();
    endtask

    task automatic test_empty_packet();
      bring_up();
      configure_stream(4, 1440);
      configure_stream(8, 1440);
      install_random_sa(4, 0, 32'd1);
      install_random_sa(8, 0, 32'd1);
      enable_ports(4'h6);
      rebase_counters();
      send_frame_start(1, 0, 16'd1);
      send_frame_start(2, 0, 16'd2);
      empty_packet(1, 16'h5AA5, 0, 1'b1);
      empty_packet(2, 16'hFFFF, 3, 1'b1);
      empty_packet(1, 16'hFFFF, 0, 1'b0);
      empty_packet(2, 16'hFFFF, 0, 1'b0);
      empty_packet(2, 16'hFFFF, -1, 1'b1);
    endtask

    // the bench state that a test leaves, cleared before the next test of one run
    function automatic void clear_bench();
      board = new;
      mac_mode = MAC_ALWAYS;
      mac_ready_percent = 100;
      for (int p = 0; p < 4; p++) csi_gap_percent[p] = 0;
      axil.gap_percent = 0;
      axil.ready_percent = 100;
    endfunction

    // a run may name several tests, separated by commas, which follow each other
    task automatic run(string tests);
      string test;
      int count;
      fork
        axil.monitor();
      join_none
      test = "";
      count = 0;
      for (int k = 0; k <= tests.len(); k++) begin
        if (k < tests.len() && tests[k] != ",") begin
          test = {test, tests[k]};
        end else begin
          if (count > 0) clear_bench();
          run_one(test);
          test = "";
          count++;
        end
      end
    endtask

    task automatic run_one(string test);
      case (test)
        "workload": test_workload();
        "min_payload": test_min_payload();
        "slow_mac": test_slow_mac();
        "cameras_in_step": test_cameras_in_step();
        "short_length": test_short_length();
        "random_ready": test_random_ready();
        "stream_order": test_stream_order();
        "pn_exhaustion": test_pn_exhaustion();
        "resets": test_resets();
        "held_last_reset": test_held_last_reset();
        "power_up_ready_low": test_power_up_ready_low();
        "both_resets_held": test_both_resets_held();
        "crc_error": test_crc_error();
        "presentation_time": test_presentation_time();
        "rekey": test_rekey();
        "sa_init": test_sa_init();
        "corner_cases": test_corner_cases();
        "auto_switch": test_auto_switch();
        "switch_control": test_switch_control();
        "reset_ready": test_reset_ready();
        "empty_packet": test_empty_packet();
        default: fail($sformatf("unknown test %s", test));
      endcase
    endtask
  endclass

endpackage
