// Constants and helpers shared by the Ethernet unit.
package eth_pkg;

  // FRAME CONSTANTS
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;
  localparam logic [7:0] IP_PROTOCOL_UDP = 8'd17;
  localparam logic [31:0] FCS_RESIDUE = 32'hDEBB20E3;
  localparam int MAX_FRAME_BYTES = 1536;

  // TRANSPORT CONSTANTS
  localparam logic [15:0] MAGIC = 16'h5450;
  localparam logic [7:0] TYPE_RECORDS = 8'h01;
  localparam logic [7:0] TYPE_ACK = 8'h02;
  localparam logic [7:0] TYPE_OPEN = 8'h03;
  localparam logic [7:0] TYPE_REQUEST = 8'h10;
  localparam logic [7:0] TYPE_REPLY = 8'h11;
  localparam int DATAGRAM_MAX_WORDS = 364;     // 1,456 bytes of blocks
  localparam int REQUEST_MAX_OPS = 32;

  // REGISTER DEFAULTS
  localparam logic [47:0] DEFAULT_MAC = 48'h02_00_00_54_50_43;
  localparam logic [31:0] DEFAULT_IP = {8'd192, 8'd168, 8'd1, 8'd20};
  localparam logic [15:0] DEFAULT_RECORD_PORT = 16'd31000;
  localparam logic [15:0] DEFAULT_REGISTER_PORT = 16'd31001;
  localparam logic [15:0] DEFAULT_RESEND_US = 16'd2000;
  localparam logic [23:0] DEFAULT_WINDOW = 24'd262144;

  // Reflected CRC-32 (IEEE 802.3), one byte per call.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++) c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

endpackage
