// FIPS-197, Advanced Encryption Standard (AES), the cipher example
localparam logic [127:0] AES_CIPHER_KEY = 128'h2b7e151628aed2a6abf7158809cf4f3c;
localparam logic [127:0] AES_CIPHER_INPUT = 128'h3243f6a8885a308d313198a2e0370734;
localparam logic [127:0] AES_CIPHER_OUTPUT = 128'h3925841d02dc09fbdc118597196a0b32;

// FIPS-197, Advanced Encryption Standard (AES), the AES-128 example vector
localparam logic [127:0] AES_128_KEY = 128'h000102030405060708090a0b0c0d0e0f;
localparam logic [127:0] AES_128_INPUT = 128'h00112233445566778899aabbccddeeff;
localparam logic [127:0] AES_128_OUTPUT = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;
