module rx_checker
  import llr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] beat_data,
  input  logic         beat_valid,
  input  logic         beat_cw_start,
  input  logic         beat_uncorr,

  input  logic [15:0]  own_tag,
  output logic         link_init,

  input  logic         credit_valid,
  input  logic [4:0]   credit_blocks,

  output logic [255:0] rxq_data,
  output logic         rxq_valid,
  output logic         rxq_last,
  output logic         rxq_drop,
  output logic [2:0]   rxq_prio,

  output logic [11:0]  expected_seq,

  output logic         frame_accepted,
  output logic         error_event,
  output logic         out_of_sequence,
  output logic         duplicate,
  output logic         frame_dropped,
  output logic         uncorr_codeword,

  output logic         ack_received,
  output logic         nack_received,
  output logic [11:0]  set_seq,
  output logic [11:0]  set_read_seq,
  output logic         pfc_received,
  output logic [7:0]   pfc_classes,
  output logic [127:0] pfc_times,

  output logic         init_request_received,
  output logic [15:0]  init_request_tag
);

  // control word fields
  logic [63:0] word;
  logic [7:0] code;
  logic [3:0] set_type;
  logic [11:0] frame_seq;
  logic [2:0] frame_prio;
  logic [12:0] frame_length;
  logic [11:0] word_set_seq;
  logic [15:0] word_tag;
  logic [7:0] word_classes;
  logic check_ok;

  assign word = beat_data[63:0];
  assign code = word[CODE_LSB +: 8];
  assign set_type = word[SET_TYPE_LSB +: 4];
  assign frame_seq = word[FRAME_SEQ_LSB +: SEQ_BITS];
  assign frame_prio = word[FRAME_PRIO_LSB +: 3];
  assign frame_length = word[FRAME_LENGTH_LSB +: LENGTH_BITS];
  assign word_set_seq = word[SET_SEQ_LSB +: SEQ_BITS];
  assign word_tag = word[SET_TAG_LSB +: 16];
  assign word_classes = word[SET_CLASS_LSB +: 8];
  assign check_ok = check_byte(word[55:0]) == word[CHECK_LSB +: 8];

  // well-formed beats
  logic flagged;
  logic length_ok;
  logic is_preamble;
  logic is_set;
  logic is_ack;
  logic is_nack;
  logic is_init_request;
  logic is_init_answer;
  logic is_pfc;
  logic is_idle;
  logic pattern_ok;
  logic well_formed;
  logic init_beat;

  assign flagged = beat_uncorr;
  assign length_ok = (frame_length >= FRAME_MIN_BYTES) && (frame_length <= FRAME_MAX_BYTES);
  assign is_preamble = (code == CODE_FRAME) && !word[23] && (word[55:37] == '0) && length_ok && check_ok;
  assign is_set = (code == CODE_ORDERED_SET) && (word[55:48] == '0) && check_ok;
  assign is_ack = is_set && (set_type == TYPE_ACK) && (word[47:24] == '0);
  assign is_nack = is_set && (set_type == TYPE_NACK) && (word[47:24] == '0);
  assign pattern_ok = beat_data[255:64] == {3{INIT_PATTERN}};
  assign is_init_request = is_set && (set_type == TYPE_INIT_REQUEST) && (word_classes == '0) && pattern_ok;
  assign is_init_answer = is_set && (set_type == TYPE_INIT_ANSWER) && (word_classes == '0) && pattern_ok;
  assign is_pfc = is_set && (set_type == TYPE_PFC) && (word[39:12] == '0);
  assign is_idle = (code == CODE_IDLE) && (beat_data[255:8] == '0);
  assign well_formed = !flagged && (is_preamble || is_ack || is_nack || is_init_request || is_init_answer || is_pfc || is_idle);
  assign init_beat = !flagged && (is_init_request || is_init_answer);

  // frame size in beats and blocks
  logic [6:0] last_index;
  logic [4:0] frame_blocks;

  assign last_index = frame_length[11:5] - {6'd0, frame_length[4:0] == 5'd0};
  assign frame_blocks = frame_length[12:8] + {4'd0, frame_length[7:0] != 8'd0};

  // receive state
  logic in_frame;
  logic lost;
  logic frame_pass;
  logic frame_marked;
  logic [2:0] frame_prio_q;
  logic [6:0] beats_left;
  logic [2:0] beat_in_block;
  logic [4:0] blocks_left;
  logic [11:0] expected;
  logic seq_match;
  logic accept_q;
  logic set_expected;
  logic [11:0] set_expected_seq;
  logic [6:0] credit;

  // sequence compare, with the move still in flight
  always_comb begin
    if (accept_q) begin
      seq_match = frame_seq == expected + 12'd1;
    end else if (set_expected) begin
      seq_match = frame_seq == set_expected_seq;
    end else begin
      seq_match = frame_seq == expected;
    end
  end

  // beat classification
  logic control_expected;
  logic start_frame;
  logic admit;
  logic refuse;
  logic cut_frame;
  logic frame_beat;
  logic last_beat;
  logic first_flag;
  logic accept;
  logic drop_admitted;
  logic lose_boundaries;
  logic set_beat;
  logic good_set;
  logic apply_request;
  logic answer_match;

  assign control_expected = beat_valid && !in_frame;
  assign start_frame = control_expected && !flagged && is_preamble;
  assign admit = start_frame && !link_init && seq_match && (credit >= {2'd0, frame_blocks});
  assign refuse = start_frame && !link_init && seq_match && !admit;
  assign cut_frame = beat_valid && in_frame && init_beat;
  assign frame_beat = beat_valid && in_frame && !init_beat;
  assign last_beat = frame_beat && (beats_left == 7'd1);
  assign first_flag = frame_beat && flagged && !frame_marked;
  assign accept = last_beat && frame_pass && !frame_marked && !flagged;
  assign drop_admitted = frame_pass && ((last_beat && (frame_marked || flagged)) || cut_frame);
  assign lose_boundaries = control_expected && !well_formed && !lost;
  assign set_beat = beat_valid && !flagged;
  assign good_set = control_expected && !flagged;
  assign apply_request = set_beat && is_init_request;
  assign answer_match = set_beat && is_init_answer && link_init && (word_tag == own_tag);

  // blocks of an admitted frame that its beats will not use
  logic block_used;
  logic [4:0] refund;

  assign block_used = frame_pass && (frame_beat || cut_frame) && (beat_in_block == 3'd0);
  assign refund = cut_frame && frame_pass ? blocks_left - {4'd0, block_used} : 5'd0;

  // credit in blocks. An admission is charged one cycle later, which is
  // safe because the next preamble is at least two beats away.
  logic [4:0] credit_spent;
  logic [4:0] credit_refund;
  logic [5:0] credit_returned;

  assign credit_returned = (credit_valid ? {1'b0, credit_blocks} : 6'd0) + {1'b0, credit_refund};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 7'(RECEIVE_BLOCKS);
      credit_spent <= '0;
      credit_refund <= '0;
    end else begin
      credit <= credit - {2'd0, credit_spent} + {1'b0, credit_returned};
      credit_spent <= admit ? frame_blocks : 5'd0;
      credit_refund <= refund;
    end
  end

  // delimiting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      lost <= 1'b0;
      frame_pass <= 1'b0;
      frame_marked <= 1'b0;
      frame_prio_q <= '0;
      beats_left <= '0;
      beat_in_block <= '0;
      blocks_left <= '0;
    end else if (beat_valid) begin
      if (in_frame) begin
        if (cut_frame || last_beat) begin
          in_frame <= 1'b0;
          frame_pass <= 1'b0;
        end
        beats_left <= beats_left - 7'd1;
        beat_in_block <= beat_in_block + 3'd1;
        if (block_used) begin
          blocks_left <= blocks_left - 5'd1;
        end
        if (flagged) begin
          frame_marked <= 1'b1;
        end
      end else if (well_formed) begin
        lost <= 1'b0;
        if (is_preamble) begin
          in_frame <= 1'b1;
          frame_pass <= admit;
          frame_marked <= 1'b0;
          frame_prio_q <= frame_prio;
          beats_left <= last_index;
          beat_in_block <= 3'd1;
          blocks_left <= frame_blocks - 5'd1;
        end
      end else begin
        lost <= 1'b1;
      end
    end
  end

  // link initialization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_init <= 1'b1;
    end else if (answer_match) begin
      link_init <= 1'b0;
    end
  end

  // the expected sequence moves one cycle after the beat that moves it, off
  // the check-byte path. A preamble in that cycle is compared with the value
  // that it is about to take.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      set_expected <= 1'b0;
      set_expected_seq <= '0;
      expected <= '0;
    end else begin
      accept_q <= accept;
      set_expected <= apply_request || answer_match;
      set_expected_seq <= word_set_seq;
      if (accept_q) begin
        expected <= expected + 12'd1;
      end else if (set_expected) begin
        expected <= set_expected_seq;
      end
    end
  end

  assign expected_seq = expected;

  // beats to the buffer
  logic rxq_valid_next;
  logic rxq_last_next;

  assign rxq_valid_next = admit || (frame_pass && (frame_beat || cut_frame));
  assign rxq_last_next = frame_pass && (last_beat || cut_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxq_valid <= 1'b0;
      rxq_last <= 1'b0;
      rxq_drop <= 1'b0;
      rxq_prio <= '0;
    end else begin
      rxq_valid <= rxq_valid_next;
      rxq_last <= rxq_last_next;
      rxq_drop <= drop_admitted;
      rxq_prio <= start_frame ? frame_prio : frame_prio_q;
    end
  end

  logic rxq_data_clk;

  // the enable is a cheap superset of rxq_valid_next, which settles too late
  // for the clock gate.
  clock_gate u_rxq_data_gate (
    .clk       (clk),
    .enable    (beat_valid && (in_frame ? frame_pass : (code == CODE_FRAME))),
    .scan_en   (scan_en),
    .gated_clk (rxq_data_clk)
  );

  always_ff @(posedge rxq_data_clk) begin
    rxq_data <= beat_data;
  end

  // events of this beat
  logic preamble_other;
  logic [11:0] preamble_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_accepted <= 1'b0;
      error_event <= 1'b0;
      preamble_other <= 1'b0;
      preamble_seq <= '0;
      uncorr_codeword <= 1'b0;
      ack_received <= 1'b0;
      nack_received <= 1'b0;
      set_seq <= '0;
      set_read_seq <= '0;
      pfc_received <= 1'b0;
      pfc_classes <= '0;
      init_request_received <= 1'b0;
      init_request_tag <= '0;
    end else begin
      frame_accepted <= accept_q;
      error_event <= !link_init && (refuse || lose_boundaries || first_flag);
      preamble_other <= start_frame && !link_init && !seq_match;
      preamble_seq <= frame_seq;
      uncorr_codeword <= beat_valid && beat_cw_start && beat_uncorr;
      ack_received <= good_set && is_ack;
      nack_received <= good_set && is_nack;
      set_seq <= word_set_seq;
      set_read_seq <= word_set_seq + {11'd0, is_ack};
      pfc_received <= good_set && is_pfc;
      pfc_classes <= word_classes;
      init_request_received <= apply_request;
      init_request_tag <= word_tag;
    end
  end

  // pause times, loaded only from beats that may be PFC
  logic pfc_times_clk;

  clock_gate u_pfc_times_gate (
    .clk       (clk),
    .enable    (beat_valid && (code == CODE_ORDERED_SET) && (set_type == TYPE_PFC)),
    .scan_en   (scan_en),
    .gated_clk (pfc_times_clk)
  );

  always_ff @(posedge pfc_times_clk) begin
    pfc_times <= beat_data[191:64];
  end

  // out-of-sequence and duplicate frames are told apart one cycle later,
  // away from the admission path. The expected sequence is steady then,
  // because the beat after a preamble cannot end a frame.
  logic refused_or_cut;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_of_sequence <= 1'b0;
      duplicate <= 1'b0;
      refused_or_cut <= 1'b0;
    end else begin
      out_of_sequence <= preamble_other && seq_below(expected, preamble_seq);
      duplicate <= preamble_other && !seq_below(expected, preamble_seq);
      refused_or_cut <= refuse || drop_admitted;
    end
  end

  assign frame_dropped = refused_or_cut || out_of_sequence || duplicate;

endmodule
