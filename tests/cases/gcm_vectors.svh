// The Galois/Counter Mode of Operation (GCM), test case 1
// (all-zero key and IV, empty plaintext and additional data)
localparam logic [127:0] GCM_1_KEY = 128'h00000000000000000000000000000000;
localparam logic [95:0] GCM_1_IV = 96'h000000000000000000000000;
localparam logic [127:0] GCM_1_H = 128'h66e94bd4ef8a2c3b884cfa59ca342b2e;
localparam logic [127:0] GCM_1_TAG = 128'h58e2fccefa7e3061367f1d57a4e7455a;

// The Galois/Counter Mode of Operation (GCM), test case 2
// (one zero plaintext block; its ciphertext enters GHASH)
localparam logic [127:0] GCM_2_KEY = 128'h00000000000000000000000000000000;
localparam logic [127:0] GCM_2_CIPHERTEXT = 128'h0388dace60b6a392f328c2b971b2fe78;
localparam logic [127:0] GCM_2_GHASH = 128'hf38cbb1ad69223dcc3457ae5b6b0f885;
localparam logic [127:0] GCM_2_TAG = 128'hab6e47d42cec13bdf53a67b21257bddf;
