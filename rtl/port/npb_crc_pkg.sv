// ============================================================================
// npb_crc_pkg.sv : byte-wide reflected CRC-32 updates
// ============================================================================

package npb_crc_pkg;

  localparam logic [31:0] CRC32_POLY    = 32'hEDB88320;   // 0x04C11DB7 reflected
  localparam logic [31:0] CRC32C_POLY   = 32'h82F63B78;   // 0x1EDC6F41 reflected
  localparam logic [31:0] CRC32_RESIDUE = 32'hDEBB20E3;   // register after a good FCS

  function automatic logic [31:0] crc_byte(input logic [31:0] crc,
                                           input logic [7:0]  data,
                                           input logic [31:0] poly);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value[0] ^ data[i]) ? ((value >> 1) ^ poly) : (value >> 1);
    return value;
  endfunction

endpackage
