// Frame constants, register reset values and the CRC-32 of IEEE 802.3, shared by the units
package lre_pkg;

  // Frame fields
  localparam logic [15:0] ETHERTYPE_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_HSR = 16'h892F;
  localparam logic [15:0] PRP_SUFFIX = 16'h88FB;
  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1528;

  // Reset values of the pair registers, also the configuration that a
  // transfer carries until software commits one
  localparam logic        MODE_RESET        = 1'b1;
  localparam logic [15:0] CLASS_MAP_RESET   = 16'hFA50;
  localparam logic [15:0] AGE_PERIOD_RESET  = 16'd2441;
  localparam logic [4:0]  FORGET_AGE_RESET  = 5'd20;
  localparam logic [15:0] REBOOT_TIME_RESET = 16'd15259;

  // Queue geometry
  localparam int FRAME_PAGES = 12;
  localparam int TX_BUFFER_WORDS = 2;
  localparam int UP_BUFFER_WORDS = 8;

  // CRC-32, reflected: polynomial 0x04C11DB7 read LSB first. The register
  // starts at all ones, the FCS is its complement sent least significant
  // byte first, and a frame with a right FCS leaves CRC_RESIDUE behind.
  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? CRC_POLY : 32'd0);
    end
    return next;
  endfunction

  // Stream word: keep marks bytes contiguous from byte 0, none at all leaves crc
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] data,
                                             input logic [3:0] keep);
    logic [31:0] running;
    logic [31:0] result;
    running = crc;
    result = crc;
    for (int i = 0; i < 4; i++) begin
      running = crc32_byte(running, data[8*i +: 8]);
      if (keep[i]) begin
        result = running;
      end
    end
    return result;
  endfunction

  // Queue word: the first count bytes (0 to 8)
  function automatic logic [31:0] crc32_qword(input logic [31:0] crc, input logic [63:0] data,
                                              input logic [3:0] count);
    logic [31:0] running;
    logic [31:0] result;
    running = crc;
    result = crc;
    for (int i = 0; i < 8; i++) begin
      running = crc32_byte(running, data[8*i +: 8]);
      if (count > 4'(i)) begin
        result = running;
      end
    end
    return result;
  endfunction

  // Bucket of a source address, m[47:40] being its first byte
  function automatic logic [7:0] mac_bucket(input logic [47:0] mac);
    return mac[47:40] ^ mac[39:32] ^ mac[31:24] ^ mac[23:16] ^ mac[15:8] ^ mac[7:0];
  endfunction

  // CRC-32 over the first bytes of a word as one parity mask per result bit, over
  // {data, crc}. The byte-serial form gave a chain of about 20 gates.
  typedef logic [31:0][63:0] crc_matrix_t;

  function automatic crc_matrix_t crc_matrix(input int bytes);
    crc_matrix_t matrix;
    logic [63:0] unit;
    logic [31:0] column;
    for (int j = 0; j < 64; j++) begin
      unit = 64'd1 << j;
      column = unit[31:0];
      for (int b = 0; b < bytes; b++) begin
        column = crc32_byte(column, unit[32 + 8*b +: 8]);
      end
      for (int i = 0; i < 32; i++) begin
        matrix[i][j] = column[i];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0] crc_apply(input crc_matrix_t matrix, input logic [31:0] crc,
                                            input logic [31:0] data);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = ^({data, crc} & matrix[i]);
    end
    return result;
  endfunction

  localparam crc_matrix_t CRC_BYTES_1 = crc_matrix(1);
  localparam crc_matrix_t CRC_BYTES_2 = crc_matrix(2);
  localparam crc_matrix_t CRC_BYTES_3 = crc_matrix(3);
  localparam crc_matrix_t CRC_BYTES_4 = crc_matrix(4);

endpackage
