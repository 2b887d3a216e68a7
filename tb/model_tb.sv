`timescale 1ns/1ps

module model_tb;
  import camera_bridge_model::*;

  `include "tests/cases/aes128_vectors.svh"
  `include "tests/cases/gcm_vectors.svh"
  `include "tests/cases/macsec_vectors.svh"
  `include "tests/cases/crc_vectors.svh"

  int errors;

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
    check128("FIPS-197 B", aes128_encrypt(AES_B_KEY, AES_B_INPUT), AES_B_OUTPUT);
    check128("FIPS-197 C.1", aes128_encrypt(AES_C1_KEY, AES_C1_INPUT), AES_C1_OUTPUT);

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
    for (int k = MACSEC_C11_BYTES - 1; k >= 0; k--) data.push_back(MACSEC_C11_FRAME[8 * k +: 8]);
    check128("802.1AE C.1.1 ICV", gmac_tag(MACSEC_C11_KEY, hash_key_of(MACSEC_C11_KEY),
             {MACSEC_C11_SCI, MACSEC_C11_PN}, data), MACSEC_C11_ICV);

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
