// CRC-16/IBM-3740 (CRC-16/CCITT-FALSE) check of a gap word, as one parallel XOR network.
// The CRC over bits 271 down to 0 (polynomial 0x1021, start 0xffff) is linear in the message, so each of
// its bits is a fixed XOR of message bits plus a constant from the start value. The taps are found at
// elaboration by running the bit-serial register on each message bit alone, and the match is taken
// as the XOR of the computed and the received CRC being zero.
module ttr_packet_crc (
  input  [287:0] packet,
  output         match
);

  localparam MESSAGE_BITS = 272;
  localparam [15:0] POLYNOMIAL = 16'h1021;

  // Serial CRC of a message that is zero but for one bit (none when position is negative).
  function [15:0] serial_crc;
    input integer position;
    input [15:0] start;
    integer index;
    reg feedback;
    begin
      serial_crc = start;
      for (index = MESSAGE_BITS - 1; index >= 0; index = index - 1) begin
        feedback = serial_crc[15] ^ (index == position);
        serial_crc = {serial_crc[14:0], 1'b0} ^ (POLYNOMIAL & {16{feedback}});
      end
    end
  endfunction

  localparam [15:0] START_TERM = serial_crc(-1, 16'hffff);

  wire [16*MESSAGE_BITS-1:0] taps;
  wire [15:0]                syndrome;

  genvar message_bit;
  genvar crc_bit;
  generate
    for (message_bit = 0; message_bit < MESSAGE_BITS; message_bit = message_bit + 1) begin : g_column
      localparam [15:0] COLUMN = serial_crc(message_bit, 16'h0000);
      for (crc_bit = 0; crc_bit < 16; crc_bit = crc_bit + 1) begin : g_tap
        assign taps[MESSAGE_BITS*crc_bit + message_bit] = COLUMN[crc_bit];
      end
    end
    for (crc_bit = 0; crc_bit < 16; crc_bit = crc_bit + 1) begin : g_syndrome
      assign syndrome[crc_bit] = (^(packet[MESSAGE_BITS-1:0] & taps[MESSAGE_BITS*crc_bit +: MESSAGE_BITS]))
                               ^ START_TERM[crc_bit]
                               ^ packet[MESSAGE_BITS+crc_bit];
    end
  endgenerate

  assign match = ~|syndrome;

endmodule
