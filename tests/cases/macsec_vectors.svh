// IEEE 802.1AE, MAC Security, the 54-byte packet authentication example using GCM-AES-128
// (integrity only: DA, SA, SecTAG and user data are all additional data)
localparam logic [127:0] MACSEC_54_KEY = 128'had7a2bd03eac835a6f620fdcb506b345;
localparam logic [63:0] MACSEC_54_SCI = 64'h12153524c0895e81;
localparam logic [31:0] MACSEC_54_PN = 32'hb2c28465;
localparam int MACSEC_54_BYTES = 70;
localparam logic [MACSEC_54_BYTES * 8 - 1:0] MACSEC_54_FRAME = {
  48'hd609b1f05663,
  48'h7a0d46df998d,
  128'h88e5222ab2c2846512153524c0895e81,
  128'h08000f101112131415161718191a1b1c,
  128'h1d1e1f202122232425262728292a2b2c,
  80'h2d2e2f30313233340001
};
localparam logic [127:0] MACSEC_54_ICV = 128'hf09478a9b09007d06f46e9b6a1da25dd;
