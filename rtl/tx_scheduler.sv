module tx_scheduler
  import llr_pkg::*;
#(
  parameter int REPLAY_DEPTH = 768
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic [255:0] pcs_tx_data,
  output logic         pcs_tx_valid,
  output logic         pcs_tx_cw_start,
  output logic         slot_start,

  input  logic         link_init,
  input  logic         init_request_pending,
  input  logic         init_answer_pending,
  input  logic         nack_pending,
  input  logic         ack_pending,
  input  logic         pfc_valid,
  input  logic [7:0]   pfc_xoff,
  input  logic [7:0]   pfc_xon,
  output logic         request_sent,
  output logic         answer_sent,
  output logic         nack_sent,
  output logic         ack_sent,

  input  logic [11:0]  head_seq,
  input  logic [15:0]  own_tag,
  input  logic [11:0]  tail_seq,
  input  logic [15:0]  answer_tag,
  input  logic [11:0]  expected_seq,
  input  logic [11:0]  ack_seq,
  input  logic [15:0]  cfg_pause_quanta,

  input  logic [11:0]  written_seq,
  input  logic         redirect,
  input  logic [11:0]  redirect_seq,
  input  logic [9:0]   redirect_address,
  input  logic         replay_start,
  input  logic         replay_ready,
  input  logic         start_hold,
  output logic [11:0]  next_seq,
  output logic         next_step,
  output logic [11:0]  frame_read_seq,
  output logic         line_below_tail,

  output logic         read_enable,
  output logic [9:0]   read_address,
  output logic [3:0]   read_busy,
  output logic [1:0]   data_bank,
  input  logic [255:0] read_data,

  output logic         stat_nack_sent,
  output logic         stat_frames_sent,
  output logic         stat_frames_replayed,
  output logic         stat_beats_replayed
);

  localparam int BANKS = REPLAY_DEPTH / 256;

  function automatic logic phase_valid(input logic [4:0] phase);
    case (phase)
      5'd3, 5'd6, 5'd10, 5'd13, 5'd17, 5'd20, 5'd24, 5'd27: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  // slot phase of the output register
  logic [4:0] phase;
  logic [4:0] read_phase;
  logic load_slot;
  logic read_slot;

  assign read_phase = (phase == 5'd27) ? 5'd0 : phase + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      load_slot <= 1'b1;
      read_slot <= 1'b1;
    end else begin
      phase <= read_phase;
      load_slot <= phase_valid(read_phase);
      read_slot <= phase_valid((read_phase == 5'd27) ? 5'd0 : read_phase + 5'd1);
    end
  end

  assign slot_start = phase == 5'd0;

  // frame beat read in the cycle before
  logic token_valid;
  logic token_first;
  logic token_replayed;

  // ordered sets between frames
  logic pfc_pending;
  logic [7:0] pfc_classes;
  logic [7:0] pfc_pause;
  logic [7:0] pfc_request;
  logic [7:0] classes_merged;
  logic [7:0] pause_merged;
  logic pfc_any;
  logic pfc_due;
  logic nack_due;
  logic ack_due;
  logic set_slot;
  logic send_answer;
  logic send_request;
  logic send_pfc;
  logic send_nack;
  logic send_ack;
  logic sets_left;

  assign pfc_request = pfc_valid ? (pfc_xoff | pfc_xon) : 8'd0;
  assign classes_merged = pfc_classes | pfc_request;
  assign pause_merged = (pfc_pause & ~pfc_request) | (pfc_valid ? pfc_xoff : 8'd0);
  assign pfc_any = pfc_pending || (pfc_request != 8'd0);

  // link initialization sends INIT beats and idle beats only
  assign pfc_due = pfc_any && !link_init;
  assign nack_due = nack_pending && !link_init;
  assign ack_due = ack_pending && !link_init;

  assign set_slot = load_slot && !token_valid;
  assign send_answer = set_slot && init_answer_pending;
  assign send_request = set_slot && !init_answer_pending && init_request_pending;
  assign send_pfc = set_slot && !init_answer_pending && !init_request_pending && pfc_due;
  assign send_nack = set_slot && !init_answer_pending && !init_request_pending && !pfc_due && nack_due;
  assign send_ack = set_slot && !init_answer_pending && !init_request_pending && !pfc_due && !nack_due && ack_due;

  assign sets_left = (init_answer_pending && !send_answer) || (init_request_pending && !send_request) || (pfc_due && !send_pfc) || (nack_due && !send_nack) || (ack_due && !send_ack);

  assign request_sent = send_request;
  assign answer_sent = send_answer;
  assign nack_sent = send_nack;
  assign ack_sent = send_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pfc_pending <= 1'b0;
      pfc_classes <= '0;
      pfc_pause <= '0;
    end else if (send_pfc) begin
      pfc_pending <= 1'b0;
      pfc_classes <= '0;
      pfc_pause <= '0;
    end else begin
      pfc_pending <= pfc_any;
      pfc_classes <= classes_merged;
      pfc_pause <= pause_merged;
    end
  end

  // transmit position
  logic reading;
  logic [9:0] frame_address;
  logic [6:0] read_index;
  logic [6:0] last_index;
  logic length_known;
  logic [11:0] read_seq;
  logic read_replayed;
  logic [9:0] next_address;
  logic next_hold;
  logic [11:0] sent_high;

  logic replay_now;
  logic frame_ready;
  logic [11:0] start_seq;
  logic [9:0] start_address;
  logic start;
  logic start_replayed;
  logic read_last;

  logic next_ready;

  assign replay_now = replay_start && replay_ready && !start_hold;
  assign frame_ready = replay_now || (!start_hold && next_ready);
  assign start_seq = replay_now ? redirect_seq : next_seq;
  assign start_address = replay_now ? redirect_address : next_address;
  assign start = !reading && frame_ready && read_slot && !sets_left;
  assign start_replayed = (start_seq - sent_high) >= 12'd2048;
  assign read_last = reading && read_slot && length_known && (read_index == last_index);

  // the first beat of the next frame is read whenever it could start, so
  // that the read address never waits for the start decision.
  assign read_enable = read_slot && (reading || frame_ready);
  assign read_address = reading ? frame_address : start_address;

  // banks that a read may use, from registers only
  always_comb begin
    read_busy = '0;
    if (read_slot && reading) begin
      read_busy[frame_address[9:8]] = 1'b1;
    end
    if (read_slot && !reading && !start_hold && next_ready) begin
      read_busy[next_address[9:8]] = 1'b1;
    end
    if (read_slot && !reading && !start_hold && replay_start) begin
      read_busy[redirect_address[9:8]] = 1'b1;
    end
  end

`ifndef SYNTHESIS
  // checks wait for a first reset, because a random start can hold any
  // state until the reset has acted.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  read_bank_busy: assert property (@(posedge clk) reset_seen && rst_n |-> (!read_enable || read_busy[read_address[9:8]]));
`endif

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      frame_address <= '0;
      read_index <= '0;
      read_seq <= '0;
      read_replayed <= 1'b0;
      sent_high <= '0;
    end else if (start) begin
      reading <= 1'b1;
      frame_address <= next_beat_address(start_address, BANKS);
      read_index <= 7'd1;
      read_seq <= start_seq;
      read_replayed <= start_replayed;
      if (!start_replayed) begin
        sent_high <= start_seq + 12'd1;
      end
    end else if (reading && read_slot) begin
      frame_address <= next_beat_address(frame_address, BANKS);
      read_index <= read_index + 7'd1;
      if (read_last) begin
        reading <= 1'b0;
      end
    end
  end

  assign frame_read_seq = read_seq;

  // an ACK can release frames that are being replayed. Their space is held
  // while such a frame is read or may start, because a host frame written
  // into it could overtake the read. The start terms are a superset of
  // start, built from registers to keep them off the start path. No frame
  // starts while start_hold waits for the host, and holding the space then
  // would keep the host out for good.
  logic read_below_tail;
  logic redirect_below_tail;
  logic next_below_tail;

  assign read_below_tail = reading && seq_below(read_seq, tail_seq);
  assign redirect_below_tail = replay_start && seq_below(redirect_seq, tail_seq);
  assign next_below_tail = next_ready && !start_hold && seq_below(next_seq, tail_seq);
  assign line_below_tail = read_below_tail || redirect_below_tail || next_below_tail;

  // where the next frame starts
  assign next_step = read_last && !next_hold;

  // a replay that starts in the cycle of its redirect is the frame being
  // read, so it is not held. The skip decisions compare next_seq with the
  // tail, and an old next_seq there would let released frames follow it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
      next_address <= '0;
      next_hold <= 1'b0;
    end else if (redirect) begin
      next_seq <= redirect_seq;
      next_address <= redirect_address;
      next_hold <= reading || (start && !replay_now);
    end else if (read_last) begin
      if (!next_hold) begin
        next_seq <= read_seq + 12'd1;
        next_address <= next_beat_address(frame_address, BANKS);
      end
      next_hold <= 1'b0;
    end else if (start) begin
      next_hold <= 1'b0;
    end
  end

  // whether the next frame is fully written is kept in a register so that
  // the read enable does not wait for a sequence compare. The written count
  // it uses is a cycle old, which can only delay a start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ready <= 1'b0;
    end else if (redirect) begin
      next_ready <= seq_below(redirect_seq, written_seq);
    end else if (next_step) begin
      next_ready <= seq_below(read_seq + 12'd1, written_seq);
    end else begin
      next_ready <= seq_below(next_seq, written_seq);
    end
  end

  // frame length from the first beat as it passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_known <= 1'b0;
      last_index <= '0;
    end else if (token_valid && token_first) begin
      length_known <= 1'b1;
      last_index <= read_data[35:29] - {6'd0, read_data[28:24] == 5'd0};
    end else if (start) begin
      length_known <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_first <= 1'b0;
      token_replayed <= 1'b0;
      data_bank <= '0;
    end else begin
      token_valid <= start || (reading && read_slot);
      token_first <= start;
      token_replayed <= start ? start_replayed : read_replayed;
      data_bank <= read_address[9:8];
    end
  end

  // ordered-set words
  logic [63:0] set_word;
  logic [191:0] set_upper;
  logic [127:0] pause_times;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pause_times[16*p +: 16] = pause_merged[p] ? cfg_pause_quanta : 16'd0;
    end
  end

  always_comb begin
    set_upper = '0;
    if (init_answer_pending) begin
      set_word = ordered_set_word(TYPE_INIT_ANSWER, tail_seq, answer_tag, 8'd0);
      set_upper = {3{INIT_PATTERN}};
    end else if (init_request_pending) begin
      set_word = ordered_set_word(TYPE_INIT_REQUEST, head_seq, own_tag, 8'd0);
      set_upper = {3{INIT_PATTERN}};
    end else if (pfc_due) begin
      set_word = ordered_set_word(TYPE_PFC, 12'd0, 16'd0, classes_merged);
      set_upper = {64'd0, pause_times};
    end else if (nack_due) begin
      set_word = ordered_set_word(TYPE_NACK, expected_seq, 16'd0, 8'd0);
    end else if (ack_due) begin
      set_word = ordered_set_word(TYPE_ACK, ack_seq, 16'd0, 8'd0);
    end else begin
      set_word = {56'd0, CODE_IDLE};
    end
  end

  // output register, loaded only in valid phases
  logic data_clk;

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (load_slot),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pcs_tx_data <= token_valid ? read_data : {set_upper, set_word};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_cw_start <= 1'b0;
      stat_nack_sent <= 1'b0;
      stat_frames_sent <= 1'b0;
      stat_frames_replayed <= 1'b0;
      stat_beats_replayed <= 1'b0;
    end else begin
      pcs_tx_valid <= load_slot;
      pcs_tx_cw_start <= phase == 5'd0;
      stat_nack_sent <= send_nack;
      stat_frames_sent <= token_valid && token_first && !token_replayed;
      stat_frames_replayed <= token_valid && token_first && token_replayed;
      stat_beats_replayed <= token_valid && token_replayed;
    end
  end

endmodule
