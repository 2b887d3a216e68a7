// Catalogue of parametrised CRC algorithms, CRC-16/MCRF4XX (the CSI-2 packet footer CRC:
// polynomial 0x1021 reflected, initial value 0xffff, no final xor), check value over ASCII "123456789"
localparam string CRC_CHECK_TEXT = "123456789";
localparam logic [15:0] CRC_CHECK_VALUE = 16'h6f91;
