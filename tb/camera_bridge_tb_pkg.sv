package camera_bridge_tb_pkg;
  import camera_bridge_model::*;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000c;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_PN_THRESHOLD = 16'h0014;
  localparam logic [15:0] REG_EXHAUSTED = 16'h0018;
  localparam logic [15:0] REG_SWITCHED = 16'h001c;
  localparam logic [15:0] REG_ACTIVE_AN = 16'h0020;
  localparam logic [15:0] REG_KEY0 = 16'h0040;
  localparam logic [15:0] REG_SCI_LO = 16'h0050;
  localparam logic [15:0] REG_SCI_HI = 16'h0054;
  localparam logic [15:0] REG_PN_INIT = 16'h0058;
  localparam logic [15:0] REG_DESC_LO = 16'h0060;
  localparam logic [15:0] REG_DESC_HI = 16'h0064;
  localparam logic [15:0] REG_COMMAND = 16'h0070;
  localparam logic [15:0] REG_FRAMES_SENT = 16'h0100;
  localparam logic [15:0] REG_FRAMES_DROPPED = 16'h0140;
  localparam logic [15:0] REG_CRC_ERRORS = 16'h0180;
  localparam logic [15:0] REG_STREAM_CFG = 16'h0200;

  function automatic logic [31:0] id_value();
    if (tall_revision) return 32'hcb1d_0200;
    if (mfix_revision) return 32'hcb1d_0102;
    return eco_revision ? 32'hcb1d_0101 : 32'hcb1d_0100;
  endfunction

  localparam logic [2:0] OP_INSTALL = 3'd1;
  localparam logic [2:0] OP_SWITCH = 3'd2;
  localparam logic [2:0] OP_INVALIDATE = 3'd3;
  localparam logic [2:0] OP_DESC_WRITE = 3'd4;

  localparam logic [5:0] DT_FRAME_START = 6'h00;
  localparam logic [5:0] DT_FRAME_END = 6'h01;
  localparam logic [5:0] DT_GENERIC_SHORT = 6'h08;

  // run state
  int errors;
  longint unsigned cycle;
  logic [63:0] ptp_base;
  bit checking;

  function automatic void fail(string message);
    errors++;
    $display("[cycle %0d] mismatch: %s", cycle, message);
    if (errors == 1) $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  function automatic logic [63:0] ptp_at(longint unsigned edge_number);
    return ptp_base + 64'(edge_number);
  endfunction

  function automatic logic [31:0] random32();
    return $urandom;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic logic [127:0] random128();
    return {random64(), random64()};
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // csi-2 words waiting at each port
  class csi_word;
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    capture_record capture;
  endclass

  csi_word csi_queue [4][$];
  int csi_gap_percent [4];
  bit csi_busy [4];
  bit csi_mid_packet [4];
  logic csi_ready_level [4];

  // mac side
  localparam int MAC_ALWAYS = 0;
  localparam int MAC_ONE_IN_THREE = 1;
  localparam int MAC_RANDOM = 2;
  localparam int MAC_STOPPED = 3;
  localparam int MAC_STOP_AT_LAST = 4;
  localparam int MAC_STOP_IN_FRAME = 5;
  int mac_mode;
  int mac_ready_percent;
  bit mac_in_frame;

  // MAC_STOP_IN_FRAME: eg_ready falls once the MAC has taken this many beats of a frame
  int mac_stop_beats;

  // the last beat that the MAC took
  logic [63:0] mac_last_data;
  logic [7:0] mac_last_keep;
  logic mac_last_last;
  logic mac_last_error;

  // eg_ready follows mac_mode also before checking starts, as while the MAC's link is training
  bit mac_link_training;

  // the eg_ control outputs, for tests that watch the port
  logic eg_valid_level;
  logic eg_last_level;
  logic eg_error_level;
  logic [7:0] eg_keep_level;

  // both resets together: the beat on the port may be replaced by the error beat (eg_last, eg_error,
  // eg_keep 8'h01, zero data), and an empty port may present that error beat alone. such a lone
  // error beat is allowed until the MAC next takes a beat without eg_error
  bit mac_clear_window;

  class frame_record;
    int stream;
    int an;
    logic [31:0] pn;
    capture_record capture;
    int payload_bytes;
    longint unsigned first_beat;
    longint unsigned last_beat;
    sa_record used;
  endclass

  class scoreboard;
    ingress_model ingress [4];
    fragment expected [16][$];
    logic [3:0][63:0] descriptor [16];
    sa_record sa [64][$];
    int an_candidates [16][$];
    bit reset_window;

    // ECO revision: the PN_THRESHOLD values that a lookup may have seen, the automatic switches seen, and
    // whether every frame must switch where the rules say so (no command or reset can meet it)
    logic [31:0] thresholds [$];
    bit auto_switch_settings [$];
    int switches [16];
    bit switch_strict;

    int sent [16];
    int dropped [16];
    int generated [16];
    int crc_errors [4];
    int error_frames;
    int lone_error_beats;
    frame_record frames [$];
    byte_queue_t taken [$];

    function new();
      for (int port = 0; port < 4; port++) ingress[port] = new(port);
      for (int stream = 0; stream < 16; stream++) descriptor[stream] = '0;
      for (int stream = 0; stream < 16; stream++) switches[stream] = 0;
      thresholds.push_back(32'hc000_0000);
      auto_switch_settings.push_back(1'b1);
      switch_strict = 1'b0;
      core_reset();
      clear_counts();
    endfunction

    // a core reset clears fragments in flight, sequence numbers, SA state and active ANs
    function void core_reset();
      for (int port = 0; port < 4; port++) ingress[port].core_reset();
      for (int stream = 0; stream < 16; stream++) begin
        expected[stream].delete();
        an_candidates[stream].delete();
        an_candidates[stream].push_back(0);
      end
      for (int index = 0; index < 64; index++) begin
        sa[index].delete();
        sa[index].push_back(sa_invalid());
      end
    endfunction

    function void clear_counts();
      for (int stream = 0; stream < 16; stream++) begin
        sent[stream] = 0;
        dropped[stream] = 0;
        generated[stream] = 0;
      end
      for (int port = 0; port < 4; port++) crc_errors[port] = 0;
    endfunction

    function void expect_fragment(fragment item);
      expected[item.stream].push_back(item);
      generated[item.stream]++;
    endfunction

    function void install(int index, logic [127:0] key, logic [63:0] sci, logic [31:0] first_pn);
      sa[index].push_back(sa_installed(key, sci, first_pn));
    endfunction

    function void invalidate(int index);
      sa[index].push_back(sa_invalid());
    endfunction

    // in the ECO revision a SWITCH to the active AN still counts, since it can follow an automatic switch
    function void switch_an(int stream, int an);
      if (eco_revision || an_candidates[stream][an_candidates[stream].size() - 1] != an) an_candidates[stream].push_back(an);
    endfunction

    function void threshold_write(logic [31:0] value);
      thresholds.push_back(value);
    endfunction

    function void forget_old_thresholds();
      while (thresholds.size() > 1) void'(thresholds.pop_front());
    endfunction

    // metal-fix revision: the AUTO_SWITCH values that a lookup may have seen
    function void auto_switch_write(bit value);
      if (auto_switch_settings[auto_switch_settings.size() - 1] != value) auto_switch_settings.push_back(value);
    endfunction

    function void forget_old_auto_switch();
      while (auto_switch_settings.size() > 1) void'(auto_switch_settings.pop_front());
    endfunction

    // whether some state of the SA under AN an, of its standby, of PN_THRESHOLD and of AUTO_SWITCH gives
    // the outcome
    function bit may_switch(int stream, int an, bit outcome);
      int active;
      int standby;
      active = 4 * stream + an;
      standby = 4 * stream + (an ^ 1);
      foreach (sa[active][i]) begin
        foreach (sa[standby][j]) begin
          foreach (thresholds[k]) begin
            foreach (auto_switch_settings[m]) begin
              bit switched;
              void'(frame_sa(sa[active][i], sa[standby][j], thresholds[k], auto_switch_settings[m], switched));
              if (switched == outcome) return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction

    function int active_an(int stream);
      return an_candidates[stream][an_candidates[stream].size() - 1];
    endfunction

    // once the frames around a switch have left, only the active AN is allowed
    function void forget_old_an(int stream);
      while (an_candidates[stream].size() > 1) void'(an_candidates[stream].pop_front());
    endfunction

    function sa_record current_sa(int index);
      return sa[index][sa[index].size() - 1];
    endfunction

    function void forget_old_sa(int index);
      while (sa[index].size() > 1) void'(sa[index].pop_front());
    endfunction

    function int stream_of(byte_queue_t bytes);
      logic [63:0] stream_id;
      for (int k = 0; k < 8; k++) stream_id = {stream_id[55:0], bytes[38 + k]};
      for (int stream = 0; stream < 16; stream++) begin
        if (descriptor[stream][2] == stream_id) return stream;
      end
      return -1;
    endfunction

    // a fragment that never left must have been dropped by rule
    function void skip(fragment item);
      bit allowed;
      allowed = item.crc_error;
      foreach (an_candidates[item.stream][i]) begin
        int index;
        bit may_stay;
        index = 4 * item.stream + an_candidates[item.stream][i];
        may_stay = !switch_strict || may_switch(item.stream, an_candidates[item.stream][i], 1'b0);
        foreach (sa[index][j]) allowed |= sa[index][j].drops() && (!sa[index][j].valid || may_stay);
      end
      if (!allowed) begin
        fail($sformatf("stream %0d: fragment with sequence number %0d (line %0d, fragment %0d) was not sent, and no rule drops it",
                       item.stream, item.sequence_number, item.line_number, item.fragment_index));
      end
      dropped[item.stream]++;
    endfunction

    function void check_frame(byte_queue_t bytes, bit error, longint unsigned first_beat, longint unsigned last_beat);
      int stream;
      fragment item;
      int an;
      int candidate;
      logic [31:0] pn;
      int index;
      int matched;
      byte_queue_t reference;

      if (error) begin
        error_frames++;
        if (!reset_window) fail($sformatf("a frame of %0d bytes ended with eg_error outside a core reset", bytes.size()));
        return;
      end
      taken.push_back(bytes);
      if (bytes.size() < HEADER_BYTES + ICV_BYTES + 1) begin
        fail($sformatf("a frame of only %0d bytes", bytes.size()));
        return;
      end
      stream = stream_of(bytes);
      if (stream < 0) begin
        fail($sformatf("a frame whose stream_id %p matches no stream", bytes[38:45]));
        return;
      end

      matched = -1;
      foreach (expected[stream][i]) begin
        if (matched < 0 && expected[stream][i].sequence_number == bytes[36]) matched = i;
      end
      if (matched < 0) begin
        fail($sformatf("stream %0d: frame with sequence number %0d was not expected", stream, bytes[36]));
        return;
      end
      repeat (matched) skip(expected[stream].pop_front());
      item = expected[stream].pop_front();
      if (item.crc_error) begin
        fail($sformatf("stream %0d: fragment with sequence number %0d has a CRC error and was sent", stream, item.sequence_number));
        return;
      end
      if (!item.capture.known) begin
        fail($sformatf("stream %0d: frame sent before its FS was accepted", stream));
        return;
      end

      an = bytes[14][1:0];
      pn = {bytes[16], bytes[17], bytes[18], bytes[19]};
      candidate = -1;
      foreach (an_candidates[stream][i]) begin
        if (candidate < 0 && an_candidates[stream][i] == an) candidate = i;
      end
      if (candidate >= 0 && switch_strict && !may_switch(stream, an, 1'b0)) begin
        fail($sformatf("stream %0d: frame under AN %0d, whose SA was at the threshold with its standby ready", stream, an));
        return;
      end
      if (candidate < 0 && eco_revision) begin
        foreach (an_candidates[stream][i]) begin
          if (candidate < 0 && (an_candidates[stream][i] ^ 1) == an && may_switch(stream, an_candidates[stream][i], 1'b1)) begin
            candidate = i;
          end
        end
        if (candidate >= 0) begin
          an_candidates[stream][candidate] = an;
          switches[stream]++;
        end
      end
      if (candidate < 0) begin
        fail($sformatf("stream %0d: frame under AN %0d, expected AN %0d", stream, an, active_an(stream)));
        return;
      end
      repeat (candidate) void'(an_candidates[stream].pop_front());

      index = 4 * stream + an;
      matched = -1;
      foreach (sa[index][i]) begin
        if (matched < 0 && !sa[index][i].drops() && sa[index][i].next_pn == pn) begin
          reference = build_frame(descriptor[stream], 2'(an), pn, sa[index][i].sci, sa[index][i].key,
                                  sa[index][i].hash_key, item);
          if (reference == bytes) matched = i;
        end
      end
      if (matched < 0) begin
        report_difference(stream, an, pn, item, bytes);
        return;
      end
      repeat (matched) void'(sa[index].pop_front());
      void'(sa[index][0].take_pn());
      sent[stream]++;
      begin
        frame_record record;
        record = new;
        record.stream = stream;
        record.an = an;
        record.pn = pn;
        record.capture = item.capture;
        record.payload_bytes = item.payload.size();
        record.first_beat = first_beat;
        record.last_beat = last_beat;
        record.used = sa[index][0];
        frames.push_back(record);
      end
    endfunction

    function void report_difference(int stream, int an, logic [31:0] pn, fragment item, byte_queue_t bytes);
      byte_queue_t reference;
      sa_record record;
      int index;
      index = 4 * stream + an;
      record = null;
      foreach (sa[index][i]) if (record == null && !sa[index][i].drops()) record = sa[index][i];
      if (record == null) begin
        fail($sformatf("stream %0d: frame sent under SA %0d, which is invalid or exhausted", stream, index));
        return;
      end
      if (record.next_pn != pn) begin
        fail($sformatf("stream %0d: PN %h, expected %h (SA %0d)", stream, pn, record.next_pn, index));
        return;
      end
      reference = build_frame(descriptor[stream], 2'(an), pn, record.sci, record.key, record.hash_key, item);
      if (reference.size() != bytes.size()) begin
        fail($sformatf("stream %0d sequence %0d: frame of %0d bytes, expected %0d", stream, item.sequence_number,
                       bytes.size(), reference.size()));
        return;
      end
      foreach (bytes[k]) begin
        if (bytes[k] != reference[k]) begin
          fail($sformatf("stream %0d sequence %0d: byte %0d of %0d is %h, expected %h (%s)", stream, item.sequence_number,
                         k, bytes.size(), bytes[k], reference[k], field_name(k, bytes.size())));
          return;
        end
      end
    endfunction

    function string field_name(int offset, int size);
      if (offset < 12) return "addresses";
      if (offset < 20) return "SecTAG";
      if (offset < 28) return "SCI";
      if (offset < 34) return "VLAN and EtherType";
      if (offset < 46) return "AVTP stream header";
      if (offset < 50) return "avtp_timestamp";
      if (offset < HEADER_BYTES) return "line, fragment, length, type or frame number";
      if (offset < size - ICV_BYTES) return "payload";
      return "ICV";
    endfunction

    // once the block has drained, whatever is left must have been dropped
    function void settle();
      for (int stream = 0; stream < 16; stream++) begin
        while (expected[stream].size() > 0) skip(expected[stream].pop_front());
      end
    endfunction
  endclass

  scoreboard board;

endpackage
