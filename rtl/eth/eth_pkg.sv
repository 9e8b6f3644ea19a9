// Constants and the CRC-32 step shared by the Ethernet transmit and receive paths
package eth_pkg;

  localparam logic [15:0] ETHERTYPE = 16'h88B5;
  localparam int BEAMS = 4;
  localparam int BUFFER_BYTES_LOG2 = 11;
  localparam int MAX_RECORD_BYTES = 1500;
  localparam int MIN_PAYLOAD_BYTES = 46;

  // header tags on the per-beam FIFO words
  localparam logic [1:0] TAG_PAYLOAD = 2'b00;
  localparam logic [1:0] TAG_SLOT = 2'b01;
  localparam logic [1:0] TAG_LAST = 2'b10;
  localparam logic [1:0] TAG_START = 2'b11;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

  // Reflected CRC-32, one byte, least significant bit first
  function automatic logic [31:0] crc32_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLYNOMIAL : 32'h0);
    return value;
  endfunction

endpackage
