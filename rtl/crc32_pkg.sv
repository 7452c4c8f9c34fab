package crc32_pkg;

  // reflected CRC-32/IEEE, polynomial 0xEDB88320
  localparam logic [31:0] CRC_POLY    = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT    = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      c = c[0] ? ((c >> 1) ^ CRC_POLY) : (c >> 1);
    return c;
  endfunction

  // zlib.crc32 of four bytes, b[0] first
  function automatic logic [31:0] crc32_word(input logic [3:0][7:0] b);
    logic [31:0] c;
    c = CRC_INIT;
    for (int i = 0; i < 4; i++)
      c = crc32_byte(c, b[i]);
    return ~c;
  endfunction

  // contribution of byte k alone; the four parts xor to crc32_word(b) ^ crc32_word(0)
  function automatic logic [31:0] crc32_part(input int k, input logic [7:0] data);
    logic [3:0][7:0] b;
    b = '0;
    b[k] = data;
    return crc32_word(b) ^ crc32_word('0);
  endfunction

endpackage
