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
      if (address == REG_CONTROL) return 32'h0000_000f;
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
      register_value[REG_CONTROL] = 32'd0;
      register_value[REG_PN_THRESHOLD] = 32'hc000_0000;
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
      if (address == REG_ID) check_register(address, ID_VALUE);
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

    task automatic enable_ports(logic [3:0] ports);
      write_register(REG_CONTROL, {28'd0, ports});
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
      if (vif.irq !== |(status[4:0] & irq_enable & 5'b10111)) begin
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
      check_register(REG_ID, ID_VALUE);
      wait_core_ready();
      check_register(REG_STATUS, 32'h0000_0002);
      check_register(REG_CONTROL, 32'd0);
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
          write_register(address, 32'h0000_000f, 4'($urandom_range(15)) | 4'h1);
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
    task automatic both_resets();
      axil.step();
      vif.rst_n = 1'b0;
      vif.axi_rst_n = 1'b0;
      repeat (8) axil.step();
      vif.rst_n = 1'b1;
      vif.axi_rst_n = 1'b1;
      registers_reset();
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
        if (axi) write_register(REG_CONTROL, 32'h0000_000f, 4'hf, 1'b1);
        else axil.write(REG_COMMAND, {17'd0, 7'h33, 5'd0, OP_SWITCH}, 4'hf, response, 1'b1);
        read_register(REG_ID, id, 1'b1);
      join
      if (id !== ID_VALUE) fail($sformatf("ID reads %h in the first cycle after a reset", id));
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
      check_register(REG_CONTROL, 32'h0000_000f);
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
      write_register(REG_CONTROL, 32'd0);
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
      // AN the frame takes, EXHAUSTED stays clear once the SWITCH is done
      configure_stream(5, 96);
      install_random_sa(5, 1, 32'h0000_1000);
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
            switch_an(5, 1);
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
        write_register(REG_CONTROL, 32'h0000_0007);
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

    task automatic test_corner_cases();
      bring_up();
      protocol_cases();
      register_cases();
      port_and_lookup_cases();
      packet_length_cases();
      scan_shift_descriptor();
    endtask


    task automatic run(string test);
      fork
        axil.monitor();
      join_none
      case (test)
        "workload": test_workload();
        "min_payload": test_min_payload();
        "slow_mac": test_slow_mac();
        "random_ready": test_random_ready();
        "stream_order": test_stream_order();
        "pn_exhaustion": test_pn_exhaustion();
        "resets": test_resets();
        "crc_error": test_crc_error();
        "presentation_time": test_presentation_time();
        "rekey": test_rekey();
        "sa_init": test_sa_init();
        "corner_cases": test_corner_cases();
        default: fail($sformatf("unknown test %s", test));
      endcase
    endtask
  endclass

endpackage
