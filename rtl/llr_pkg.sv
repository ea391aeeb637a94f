package llr_pkg;

  // line codes
  localparam logic [7:0] CODE_FRAME = 8'hFB;
  localparam logic [7:0] CODE_ORDERED_SET = 8'h9C;
  localparam logic [7:0] CODE_IDLE = 8'h07;

  // ordered-set types
  localparam logic [3:0] TYPE_ACK = 4'd1;
  localparam logic [3:0] TYPE_NACK = 4'd2;
  localparam logic [3:0] TYPE_INIT_REQUEST = 4'd3;
  localparam logic [3:0] TYPE_INIT_ANSWER = 4'd4;
  localparam logic [3:0] TYPE_PFC = 4'd5;

  // control word fields
  localparam int CODE_LSB = 0;
  localparam int CHECK_LSB = 56;
  localparam int FRAME_SEQ_LSB = 8;
  localparam int FRAME_PRIO_LSB = 20;
  localparam int FRAME_LENGTH_LSB = 24;
  localparam int SET_TYPE_LSB = 8;
  localparam int SET_SEQ_LSB = 12;
  localparam int SET_TAG_LSB = 24;
  localparam int SET_CLASS_LSB = 40;

  // frame limits
  localparam int SEQ_BITS = 12;
  localparam int LENGTH_BITS = 13;
  localparam logic [12:0] FRAME_MIN_BYTES = 13'd72;
  localparam logic [12:0] FRAME_MAX_BYTES = 13'd4096;
  localparam int FRAME_MAX_BEATS = 128;

  // pattern words of an INIT beat
  localparam logic [63:0] INIT_PATTERN = 64'h9E3779B97F4A7C15;

  // receive buffer slice, in blocks of eight beats
  localparam int RECEIVE_BLOCKS = 64;

  // statistics events
  localparam int STAT_NACK_SENT = 0;
  localparam int STAT_NACK_RECEIVED = 1;
  localparam int STAT_FRAMES_REPLAYED = 2;
  localparam int STAT_BEATS_REPLAYED = 3;
  localparam int STAT_UNCORR_CODEWORDS = 4;
  localparam int STAT_FRAMES_DROPPED = 5;
  localparam int STAT_ACKNACK_IGNORED = 6;
  localparam int STAT_REPLAY_TIMEOUTS = 7;
  localparam int STAT_HOST_LENGTH_ERRORS = 8;
  localparam int STAT_FRAMES_SENT = 9;
  localparam int STAT_EVENTS = 10;

  // replay buffer addresses are {bank, row}. Consecutive beats go to
  // consecutive banks and move to the next row after the last bank.
  function automatic logic [9:0] next_beat_address(input logic [9:0] address, input int banks);
    logic [1:0] bank;
    logic [7:0] row;
    bank = address[9:8];
    row = address[7:0];
    if (bank == 2'(banks - 1)) begin
      return {2'd0, row + 8'd1};
    end
    return {bank + 2'd1, row};
  endfunction

  // descriptor word: start address in bits 9:0 and the frame's start in
  // the running count of reserved beats in bits 20:10.
  localparam int DESC_STAMP_LSB = 10;
  localparam int STAMP_BITS = 11;

  // CRC-8, polynomial 0x07, fed from bit 0 upwards
  function automatic logic [7:0] serial_check_byte(input logic [55:0] word);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 0; i < 56; i++) begin
      feedback = crc[7] ^ word[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  // input bits that each check bit depends on. The check byte is built from
  // these masks as balanced XOR trees, because the serial form maps to a
  // chain far longer than a cycle.
  function automatic logic [447:0] check_masks();
    logic [447:0] masks;
    logic [7:0] crc;
    masks = '0;
    for (int i = 0; i < 56; i++) begin
      crc = serial_check_byte(56'd1 << i);
      for (int j = 0; j < 8; j++) begin
        masks[56*j + i] = crc[j];
      end
    end
    return masks;
  endfunction

  localparam logic [447:0] CHECK_MASKS = check_masks();

  function automatic logic [7:0] check_byte(input logic [55:0] word);
    logic [7:0] crc;
    for (int j = 0; j < 8; j++) begin
      crc[j] = ^(word & CHECK_MASKS[56*j +: 56]);
    end
    return crc;
  endfunction

  function automatic logic [63:0] frame_word(
    input logic [11:0] seq,
    input logic [2:0] prio,
    input logic [12:0] length
  );
    logic [55:0] body;
    body = '0;
    body[CODE_LSB +: 8] = CODE_FRAME;
    body[FRAME_SEQ_LSB +: SEQ_BITS] = seq;
    body[FRAME_PRIO_LSB +: 3] = prio;
    body[FRAME_LENGTH_LSB +: LENGTH_BITS] = length;
    return {check_byte(body), body};
  endfunction

  function automatic logic [63:0] ordered_set_word(
    input logic [3:0] set_type,
    input logic [11:0] seq,
    input logic [15:0] tag,
    input logic [7:0] classes
  );
    logic [55:0] body;
    body = '0;
    body[CODE_LSB +: 8] = CODE_ORDERED_SET;
    body[SET_TYPE_LSB +: 4] = set_type;
    body[SET_SEQ_LSB +: SEQ_BITS] = seq;
    body[SET_TAG_LSB +: 16] = tag;
    body[SET_CLASS_LSB +: 8] = classes;
    return {check_byte(body), body};
  endfunction

  // a below b when (b - a) mod 4096 is 1 to 2048
  function automatic logic seq_below(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] distance;
    distance = b - a;
    return (distance != 12'd0) && (distance <= 12'd2048);
  endfunction

endpackage
