`timescale 1ns/1ps

module model_tb;
  import camera_bridge_model::*;

  `include "tests/cases/aes128_vectors.svh"
  `include "tests/cases/gcm_vectors.svh"
  `include "tests/cases/macsec_vectors.svh"
  `include "tests/cases/crc_vectors.svh"

  int errors;

  localparam int SHORT_LENGTH_PAYLOADS [4] = '{1, 17, 18, 1440};
  localparam logic [7:0] SHORT_LENGTH_VALUES [4] = '{8'h1f, 8'h2f, 8'h00, 8'h00};

  function automatic void check128(string name, logic [127:0] seen, logic [127:0] expected);
    if (seen !== expected) begin
      errors++;
      $error("%s: %h, expected %h", name, seen, expected);
    end else begin
      $display("ok   %s", name);
    end
  endfunction

  function automatic void check_lengths(int line_bytes, int payload_size, int_queue_t expected);
    int_queue_t seen;
    seen = cut_line(line_bytes, payload_size);
    if (seen != expected) begin
      errors++;
      $error("cut of %0d bytes at %0d: %p, expected %p", line_bytes, payload_size, seen, expected);
    end else begin
      $display("ok   cut of %0d bytes at %0d: %p", line_bytes, payload_size, seen);
    end
  endfunction

  initial begin
    byte_queue_t empty;
    byte_queue_t data;
    logic [15:0] crc;
    int total;

    errors = 0;

    // block cipher
    check128("FIPS-197 cipher example", aes128_encrypt(AES_CIPHER_KEY, AES_CIPHER_INPUT), AES_CIPHER_OUTPUT);
    check128("FIPS-197 AES-128 example", aes128_encrypt(AES_128_KEY, AES_128_INPUT), AES_128_OUTPUT);

    // gcm
    check128("GCM 1 H", hash_key_of(GCM_1_KEY), GCM_1_H);
    check128("GCM 1 tag", gmac_tag(GCM_1_KEY, hash_key_of(GCM_1_KEY), GCM_1_IV, empty), GCM_1_TAG);
    for (int k = 15; k >= 0; k--) data.push_back(GCM_2_CIPHERTEXT[8 * k +: 8]);
    check128("GCM 2 GHASH", ghash_full(hash_key_of(GCM_2_KEY), empty, data), GCM_2_GHASH);
    check128("GCM 2 tag", ghash_full(hash_key_of(GCM_2_KEY), empty, data)
             ^ aes128_encrypt(GCM_2_KEY, {96'd0, 32'd1}), GCM_2_TAG);
    check128("GCM 2 GHASH, no ciphertext path", ghash(hash_key_of(GCM_2_KEY), data)
             ^ gf128_multiply({64'd128, 64'd0}, hash_key_of(GCM_2_KEY))
             ^ gf128_multiply({64'd0, 64'd128}, hash_key_of(GCM_2_KEY)), GCM_2_GHASH);

    // macsec integrity-only frame
    data.delete();
    for (int k = MACSEC_54_BYTES - 1; k >= 0; k--) data.push_back(MACSEC_54_FRAME[8 * k +: 8]);
    check128("802.1AE 54-byte example ICV", gmac_tag(MACSEC_54_KEY, hash_key_of(MACSEC_54_KEY),
             {MACSEC_54_SCI, MACSEC_54_PN}, data), MACSEC_54_ICV);

    // sectag short length: the example's SL against its 42 octets of secure data, and the frame's byte 15
    if (short_length(MACSEC_54_BYTES - 28) !== MACSEC_54_FRAME[8 * (MACSEC_54_BYTES - 16) +: 8]) begin
      errors++;
      $error("802.1AE 54-byte example SL: %h, expected %h", short_length(MACSEC_54_BYTES - 28),
             MACSEC_54_FRAME[8 * (MACSEC_54_BYTES - 16) +: 8]);
    end else begin
      $display("ok   802.1AE 54-byte example SL");
    end
    foreach (SHORT_LENGTH_PAYLOADS[i]) begin
      fragment item;
      byte_queue_t header;
      item = new;
      item.capture = new;
      repeat (SHORT_LENGTH_PAYLOADS[i]) item.payload.push_back(8'h00);
      header = build_header('0, 2'd0, 32'd1, 64'd0, item);
      if (header[15] !== SHORT_LENGTH_VALUES[i]) begin
        errors++;
        $error("SL of a frame of %0d payload bytes: %h, expected %h", SHORT_LENGTH_PAYLOADS[i], header[15],
               SHORT_LENGTH_VALUES[i]);
      end else begin
        $display("ok   SL %h with %0d payload bytes", header[15], SHORT_LENGTH_PAYLOADS[i]);
      end
    end

    // csi-2 crc
    data.delete();
    for (int k = 0; k < CRC_CHECK_TEXT.len(); k++) data.push_back(CRC_CHECK_TEXT[k]);
    crc = csi2_crc16(data);
    if (crc !== CRC_CHECK_VALUE) begin
      errors++;
      $error("CRC-16 check value: %h, expected %h", crc, CRC_CHECK_VALUE);
    end else begin
      $display("ok   CRC-16 check value %h", crc);
    end

    // fragment cutting and the payload clamp
    check_lengths(2400, 960, '{960, 960, 480});
    check_lengths(2880, 1440, '{1440, 1440});
    check_lengths(1500, 1440, '{752, 748});
    check_lengths(1528, 1440, '{1440, 88});
    check_lengths(1527, 1440, '{768, 759});
    check_lengths(88, 88, '{88});
    check_lengths(200, 88, '{88, 56, 56});
    check_lengths(177, 184, '{177});
    check_lengths(185, 184, '{96, 89});
    check_lengths(40, 1440, '{40});
    if (clamp_payload_size(50) != 88 || clamp_payload_size(2047) != 1440 || clamp_payload_size(1005) != 1000
        || clamp_payload_size(95) != 88) begin
      errors++;
      $error("payload size clamp");
    end

    // every line splits without loss; from a payload size of 184 on, no fragment of a cut line is below 88
    total = 0;
    for (int size = 88; size <= 1440; size += 8) begin
      for (int line_bytes = 1; line_bytes < 4000; line_bytes += 37) begin
        int_queue_t lengths;
        int sum;
        lengths = cut_line(line_bytes, size);
        sum = 0;
        foreach (lengths[i]) begin
          sum += lengths[i];
          if (lengths[i] > size || (i < lengths.size() - 1 && lengths[i] % 8 != 0)
              || (lengths.size() > 1 && size >= 184 && lengths[i] < 88)) begin
            errors++;
            $error("cut of %0d bytes at %0d: %p", line_bytes, size, lengths);
          end
        end
        if (sum != line_bytes) begin
          errors++;
          $error("cut of %0d bytes at %0d loses bytes: %p", line_bytes, size, lengths);
        end
        total++;
      end
    end
    $display("ok   %0d cuts", total);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
