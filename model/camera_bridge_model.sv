package camera_bridge_model;

  typedef byte unsigned byte_queue_t[$];
  typedef int int_queue_t[$];

  localparam int HEADER_BYTES = 58;
  localparam int ICV_BYTES = 16;
  localparam int MIN_PAYLOAD = 88;
  localparam int MAX_PAYLOAD = 1440;

  // aes-128
  function automatic logic [7:0] gf256_multiply(logic [7:0] a, logic [7:0] b);
    /* verilator no_inline_task */
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
    end
    return product;
  endfunction

  function automatic logic [7:0] rotate_left8(logic [7:0] value, int count);
    return (value << count) | (value >> (8 - count));
  endfunction

  // the s-box from its definition, the inverse in GF(2^8) (value^254) followed by the affine map
  function automatic logic [7:0] sbox(logic [7:0] value);
    /* verilator no_inline_task */
    logic [7:0] square;
    logic [7:0] inverse;
    square = value;
    inverse = 8'h01;
    for (int i = 1; i < 8; i++) begin
      square = gf256_multiply(square, square);
      inverse = gf256_multiply(inverse, square);
    end
    return inverse ^ rotate_left8(inverse, 1) ^ rotate_left8(inverse, 2) ^ rotate_left8(inverse, 3)
         ^ rotate_left8(inverse, 4) ^ 8'h63;
  endfunction

  function automatic logic [127:0] aes128_encrypt(logic [127:0] key, logic [127:0] block);
    /* verilator no_inline_task */
    logic [31:0] words [44];
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    logic [7:0] round_constant;
    logic [127:0] result;

    // key expansion
    round_constant = 8'h01;
    for (int i = 0; i < 4; i++) words[i] = key[127 - 32 * i -: 32];
    for (int i = 4; i < 44; i++) begin
      logic [31:0] temp;
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = {temp[23:0], temp[31:24]};
        temp = {sbox(temp[31:24]) ^ round_constant, sbox(temp[23:16]), sbox(temp[15:8]), sbox(temp[7:0])};
        round_constant = gf256_multiply(round_constant, 8'h02);
      end
      words[i] = words[i - 4] ^ temp;
    end

    for (int i = 0; i < 16; i++) state[i] = block[127 - 8 * i -: 8] ^ words[i / 4][31 - 8 * (i % 4) -: 8];

    for (int round = 1; round <= 10; round++) begin
      for (int i = 0; i < 16; i++) state[i] = sbox(state[i]);

      // byte i sits in row i % 4, column i / 4
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          shifted[row + 4 * column] = state[row + 4 * ((column + row) % 4)];
        end
      end

      for (int column = 0; column < 4; column++) begin
        logic [7:0] a0, a1, a2, a3;
        a0 = shifted[4 * column];
        a1 = shifted[4 * column + 1];
        a2 = shifted[4 * column + 2];
        a3 = shifted[4 * column + 3];
        if (round < 10) begin
          state[4 * column] = gf256_multiply(a0, 8'h02) ^ gf256_multiply(a1, 8'h03) ^ a2 ^ a3;
          state[4 * column + 1] = a0 ^ gf256_multiply(a1, 8'h02) ^ gf256_multiply(a2, 8'h03) ^ a3;
          state[4 * column + 2] = a0 ^ a1 ^ gf256_multiply(a2, 8'h02) ^ gf256_multiply(a3, 8'h03);
          state[4 * column + 3] = gf256_multiply(a0, 8'h03) ^ a1 ^ a2 ^ gf256_multiply(a3, 8'h02);
        end else begin
          state[4 * column] = a0;
          state[4 * column + 1] = a1;
          state[4 * column + 2] = a2;
          state[4 * column + 3] = a3;
        end
      end

      for (int i = 0; i < 16; i++) state[i] ^= words[4 * round + i / 4][31 - 8 * (i % 4) -: 8];
    end

    for (int i = 0; i < 16; i++) result[127 - 8 * i -: 8] = state[i];
    return result;
  endfunction

  // ghash, with GCM's reflected bit order
  function automatic logic [127:0] gf128_multiply(logic [127:0] x, logic [127:0] y);
    /* verilator no_inline_task */
    logic [127:0] product;
    logic [127:0] shifted;
    product = '0;
    shifted = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) product ^= shifted;
      shifted = shifted[0] ? ((shifted >> 1) ^ {8'he1, 120'd0}) : (shifted >> 1);
    end
    return product;
  endfunction

  function automatic logic [127:0] bytes_to_block(byte_queue_t data, int first);
    /* verilator no_inline_task */
    logic [127:0] block;
    block = '0;
    for (int i = 0; i < 16; i++) begin
      if (first + i < data.size()) block[127 - 8 * i -: 8] = data[first + i];
    end
    return block;
  endfunction

  // ghash over additional data with an empty ciphertext
  function automatic logic [127:0] ghash(logic [127:0] hash_key, byte_queue_t aad);
    /* verilator no_inline_task */
    logic [127:0] accumulator;
    logic [63:0] aad_bits;
    accumulator = '0;
    for (int first = 0; first < aad.size(); first += 16) begin
      accumulator = gf128_multiply(accumulator ^ bytes_to_block(aad, first), hash_key);
    end
    aad_bits = 64'(aad.size()) * 64'd8;
    accumulator = gf128_multiply(accumulator ^ {aad_bits, 64'd0}, hash_key);
    return accumulator;
  endfunction

  // ghash over additional data and a ciphertext, for published GCM cases
  function automatic logic [127:0] ghash_full(logic [127:0] hash_key, byte_queue_t aad, byte_queue_t ciphertext);
    /* verilator no_inline_task */
    logic [127:0] accumulator;
    accumulator = '0;
    for (int first = 0; first < aad.size(); first += 16) begin
      accumulator = gf128_multiply(accumulator ^ bytes_to_block(aad, first), hash_key);
    end
    for (int first = 0; first < ciphertext.size(); first += 16) begin
      accumulator = gf128_multiply(accumulator ^ bytes_to_block(ciphertext, first), hash_key);
    end
    accumulator = gf128_multiply(accumulator ^ {64'(aad.size()) * 64'd8, 64'(ciphertext.size()) * 64'd8}, hash_key);
    return accumulator;
  endfunction

  function automatic logic [127:0] hash_key_of(logic [127:0] key);
    return aes128_encrypt(key, 128'd0);
  endfunction

  // gmac, GCM-AES-128 with an empty plaintext and a 96-bit IV
  function automatic logic [127:0] gmac_tag(logic [127:0] key, logic [127:0] hash_key, logic [95:0] iv, byte_queue_t aad);
    /* verilator no_inline_task */
    return ghash(hash_key, aad) ^ aes128_encrypt(key, {iv, 32'h0000_0001});
  endfunction

  function automatic int ghash_blocks(int payload_bytes);
    return (HEADER_BYTES + payload_bytes + 15) / 16 + 1;
  endfunction

  // csi-2 payload crc (x^16+x^12+x^5+1, reflected, seed 0xffff, no final xor)
  function automatic logic [15:0] csi2_crc16(byte_queue_t data);
    /* verilator no_inline_task */
    logic [15:0] crc;
    crc = 16'hffff;
    foreach (data[i]) begin
      crc ^= {8'h00, data[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
      end
    end
    return crc;
  endfunction

  // fragment cutting
  function automatic int clamp_payload_size(int size);
    int clamped;
    clamped = size & ~7;
    if (size < MIN_PAYLOAD) clamped = MIN_PAYLOAD;
    if (size > MAX_PAYLOAD) clamped = MAX_PAYLOAD;
    return clamped;
  endfunction

  function automatic int_queue_t cut_line(int line_bytes, int payload_size);
    /* verilator no_inline_task */
    int_queue_t lengths;
    int remaining;
    remaining = line_bytes;
    while (remaining > 0) begin
      int length;
      if (remaining <= payload_size) begin
        length = remaining;
      end else if (remaining >= payload_size + MIN_PAYLOAD) begin
        length = payload_size;
      end else begin
        length = ((remaining + 1) / 2 + 7) & ~7;
      end
      lengths.push_back(length);
      remaining -= length;
    end
    return lengths;
  endfunction

  // capture time of one frame start, known once the FS word is accepted
  class capture_record;
    logic [63:0] time_ns;
    bit known;
  endclass

  class fragment;
    int stream;
    logic [5:0] data_type;
    logic [15:0] frame_number;
    logic [15:0] line_number;
    logic [7:0] fragment_index;
    logic [7:0] sequence_number;
    bit last_of_line;
    bit crc_error;
    byte_queue_t payload;
    capture_record capture;
  endclass

  typedef fragment fragment_queue_t[$];

  // egress frame
  // the secure data runs from the VLAN tag at byte 28 to the end of the payload
  localparam int SECURE_HEADER_BYTES = HEADER_BYTES - 28;

  // SecTAG SL: the secure data's length below 48 octets, else 0
  function automatic logic [7:0] short_length(int secure_bytes);
    return (secure_bytes < 48) ? 8'(secure_bytes) : 8'h00;
  endfunction

  function automatic byte_queue_t build_header(logic [3:0][63:0] descriptor, logic [1:0] an, logic [31:0] pn,
                                               logic [63:0] sci, fragment item);
    /* verilator no_inline_task */
    byte_queue_t header;
    logic [63:0] presentation;
    logic [15:0] length;

    for (int k = 0; k < 6; k++) header.push_back(descriptor[0][8 * k +: 8]);
    for (int k = 0; k < 6; k++) header.push_back(descriptor[1][8 * k +: 8]);
    header.push_back(8'h88);
    header.push_back(8'he5);

    // sectag, integrity only
    header.push_back({6'b001000, an});
    header.push_back(short_length(SECURE_HEADER_BYTES + item.payload.size()));
    for (int k = 3; k >= 0; k--) header.push_back(pn[8 * k +: 8]);
    for (int k = 7; k >= 0; k--) header.push_back(sci[8 * k +: 8]);

    header.push_back(8'h81);
    header.push_back(8'h00);
    header.push_back(descriptor[1][63:56]);
    header.push_back(descriptor[1][55:48]);
    header.push_back(8'h22);
    header.push_back(8'hf0);

    // avtp stream header
    presentation = item.capture.time_ns + {32'd0, descriptor[3][63:32]};
    length = 16'(item.payload.size());
    header.push_back(descriptor[3][7:0]);
    header.push_back(8'h81);
    header.push_back(item.sequence_number);
    header.push_back(8'h00);
    for (int k = 7; k >= 0; k--) header.push_back(descriptor[2][8 * k +: 8]);
    for (int k = 3; k >= 0; k--) header.push_back(presentation[8 * k +: 8]);
    header.push_back(item.line_number[15:8]);
    header.push_back(item.line_number[7:0]);
    header.push_back(item.fragment_index);
    header.push_back({7'd0, item.last_of_line});
    header.push_back(length[15:8]);
    header.push_back(length[7:0]);
    header.push_back({2'b00, item.data_type});
    header.push_back(item.frame_number[7:0]);
    return header;
  endfunction

  function automatic byte_queue_t build_frame(logic [3:0][63:0] descriptor, logic [1:0] an, logic [31:0] pn,
                                              logic [63:0] sci, logic [127:0] key, logic [127:0] hash_key,
                                              fragment item);
    /* verilator no_inline_task */
    byte_queue_t frame;
    logic [127:0] tag;
    frame = build_header(descriptor, an, pn, sci, item);
    foreach (item.payload[i]) frame.push_back(item.payload[i]);
    tag = gmac_tag(key, hash_key, {sci, pn}, frame);
    for (int k = 15; k >= 0; k--) frame.push_back(tag[8 * k +: 8]);
    return frame;
  endfunction

  // secure association: pn and drop rules
  class sa_record;
    bit valid;
    logic [127:0] key;
    logic [127:0] hash_key;
    logic [63:0] sci;
    logic [31:0] next_pn;

    function bit exhausted();
      return next_pn == 32'hffff_ffff;
    endfunction

    function bit drops();
      return !valid || exhausted();
    endfunction

    function logic [31:0] take_pn();
      logic [31:0] pn;
      pn = next_pn;
      next_pn = next_pn + 32'd1;
      return pn;
    endfunction
  endclass

  function automatic sa_record sa_installed(logic [127:0] key, logic [63:0] sci, logic [31:0] first_pn);
    sa_record record;
    record = new;
    record.valid = 1'b1;
    record.key = key;
    record.hash_key = hash_key_of(key);
    record.sci = sci;
    record.next_pn = first_pn;
    return record;
  endfunction

  function automatic sa_record sa_invalid();
    sa_record record;
    record = new;
    record.valid = 1'b0;
    return record;
  endfunction

  // revision under test: the base unless +revision=eco, mfix or tall. the metal-fix revision is the
  // ECO revision with the automatic switch under the control of CONTROL.AUTO_SWITCH, and the portrait
  // derivative (tall) has the metal-fix revision's function with an ID of its own
  bit eco_revision;
  bit mfix_revision;
  bit tall_revision;

  function automatic void read_revision();
    string name;
    if (!$value$plusargs("revision=%s", name)) name = "base";
    if (!(name inside {"base", "eco", "mfix", "tall"})) $fatal(1, "unknown revision %s", name);
    tall_revision = name == "tall";
    mfix_revision = name == "mfix" || tall_revision;
    eco_revision = name == "eco" || mfix_revision;
  endfunction

  // ECO revision: an active SA at or past PN_THRESHOLD hands its stream to a ready standby (AN xor 1).
  // a standby at its last PN is not ready, whatever the threshold.
  function automatic bit sa_at_threshold(sa_record sa, logic [31:0] threshold);
    return sa.valid && sa.next_pn >= threshold;
  endfunction

  function automatic bit standby_ready(sa_record sa, logic [31:0] threshold);
    return sa.valid && sa.next_pn < threshold && sa.next_pn < 32'hffff_fffe;
  endfunction

  // the SA that a frame uses, and whether its stream switches: the frame takes its PN from the
  // standby when it switches, else from the active SA by the base rules. auto_switch is AUTO_SWITCH,
  // which is 1 in the ECO revision
  function automatic sa_record frame_sa(sa_record active, sa_record standby, logic [31:0] threshold,
                                        bit auto_switch, output bit switched);
    switched = eco_revision && auto_switch && sa_at_threshold(active, threshold)
            && standby_ready(standby, threshold);
    return switched ? standby : active;
  endfunction

  // one ingress port, with frame tracking per virtual channel, cutting and sequence numbers
  class ingress_model;
    int port;
    int payload_size [4];
    bit seen_frame_start [4];
    logic [15:0] frame_number [4];
    logic [15:0] line_number [4];
    capture_record capture [4];
    logic [7:0] sequence_number [4];

    function new(int port_number);
      port = port_number;
      for (int vc = 0; vc < 4; vc++) payload_size[vc] = MAX_PAYLOAD;
      core_reset();
    endfunction

    function void core_reset();
      for (int vc = 0; vc < 4; vc++) sequence_number[vc] = 8'd0;
      resync();
    endfunction

    // after a core reset or a disable, each channel waits for its next FS
    function void resync();
      for (int vc = 0; vc < 4; vc++) seen_frame_start[vc] = 1'b0;
    endfunction

    function void frame_start(int vc, logic [15:0] number, capture_record record);
      seen_frame_start[vc] = 1'b1;
      frame_number[vc] = number;
      line_number[vc] = 16'd0;
      capture[vc] = record;
    endfunction

    function fragment_queue_t long_packet(int vc, logic [5:0] data_type, byte_queue_t payload, bit crc_error);
      fragment_queue_t fragments;
      int_queue_t lengths;
      int offset;
      if (!seen_frame_start[vc]) return fragments;

      lengths = cut_line(payload.size(), payload_size[vc]);
      offset = 0;
      foreach (lengths[i]) begin
        fragment item;
        item = new;
        item.stream = 4 * port + vc;
        item.data_type = data_type;
        item.frame_number = frame_number[vc];
        item.line_number = line_number[vc];
        item.fragment_index = 8'(i);
        item.last_of_line = (i == lengths.size() - 1);
        item.crc_error = crc_error && item.last_of_line;
        item.sequence_number = sequence_number[vc];
        item.capture = capture[vc];
        for (int k = 0; k < lengths[i]; k++) item.payload.push_back(payload[offset + k]);
        offset += lengths[i];
        sequence_number[vc] = sequence_number[vc] + 8'd1;
        fragments.push_back(item);
      end
      line_number[vc] = line_number[vc] + 16'd1;
      return fragments;
    endfunction
  endclass

endpackage
