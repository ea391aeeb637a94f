module llr_far_end #(
  parameter int CHANNEL = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] line_in_data,
  input  logic         line_in_valid,
  input  logic         line_in_cw_start,
  output logic [255:0] line_out_data,
  output logic         line_out_valid,
  output logic         line_out_cw_start,
  output logic         line_out_uncorr
);
  import llr_tb_pkg::*;

  localparam int STREAM = 5 + CHANNEL;
  localparam int WINDOW_FRAMES = 256;
  localparam int WINDOW_BEATS = 2048;

  // outstanding frames by sequence
  logic [31:0] frame_id [4096];
  logic [2:0] frame_prio [4096];
  logic [12:0] frame_length [4096];
  bit frame_clean [4096];

  // transmitter
  logic [11:0] head = '0;
  logic [11:0] tail = '0;
  int outstanding_beats = 0;
  bit replaying = 0;
  logic [11:0] replay_from = '0;
  logic [11:0] replay_next = '0;
  logic [11:0] replay_end = '0;
  longint replay_timer_start = 0;
  bit tx_in_frame = 0;
  logic [11:0] tx_seq = '0;
  int tx_beat = 0;
  int tx_beats = 0;
  int tx_probe_beat = -1;
  int tx_phase = 0;
  logic [27:0] tx_mask = SLOT_VALID;
  bit codeword_flagged = 0;
  bit codeword_dropped = 0;
  bit codeword_carries_lost = 0;
  bit burst_on = 0;
  int frame_codeword = 0;
  bit link_init = 1;
  logic [15:0] own_tag = '0;
  longint next_request_time = 0;
  bit applied_any = 0;
  logic [15:0] applied_tag = '0;
  bit answer_pending = 0;
  logic [15:0] answer_tag = '0;
  bit pfc_pending = 0;
  bit garbage_sent = 0;
  logic [7:0] pfc_enable = '0;
  logic [127:0] pfc_times = '0;
  longint next_random_pfc = 0;
  int pause_timer [8];

  // block side as seen at its pcs_rx
  bit block_deaf = 1;
  logic [15:0] block_tag = '0;
  bit block_tag_known = 0;
  bit block_in_reset = 1;
  longint block_release_time = 0;
  bit pop_frame_clean = 0;

  // the valid beat after a frame's last beat is next
  bit after_frame_next = 0;

  // the answer that ends link initialization arrives in the next cycle
  bit answer_next = 0;
  // arrival at pcs_rx of the last INIT request sent
  longint request_arrival = -10;

  // receiver
  bit rx_in_frame = 0;
  int rx_beat = 0;
  int rx_beats = 0;
  logic [11:0] rx_seq = '0;
  logic [2:0] rx_prio = '0;
  int rx_length = 0;
  bit rx_marked = 0;
  int rx_class = 0;
  logic [31:0] rx_id = '0;
  bit rx_intact = 1;
  longint rx_first_time = 0;
  bit rx_lost = 0;
  logic [11:0] rx_highest_seq = '0;
  logic [11:0] expected_seq = '0;
  bit error_state = 0;
  longint last_nack_time = 0;
  bit nack_pending = 0;
  bit ack_duplicate = 0;
  logic [11:0] ack_queue_seq [$];
  longint ack_queue_time [$];
  int ack_ready_count = 0;
  logic [11:0] ack_ready_seq = '0;
  longint ack_first_ready = 0;
  bit in_flagged = 0;
  longint first_time_of [4096];
  longint last_time_of [4096];
  logic [11:0] acked_next = '0;
  logic [11:0] unacked_seq [$];
  logic [31:0] unacked_id [$];
  int in_flag_seen = 0;

  // wires: entries written at cycle t are read at t + delay
  logic [255:0] out_data [64];
  bit out_valid [64];
  bit out_cw_start [64];
  bit out_uncorr [64];
  bit out_frame [64];
  logic [11:0] out_seq [64];
  int out_beat [64];
  int out_beats [64];
  bit out_probe [64];
  logic [255:0] in_data [64];
  bit in_valid [64];
  bit in_flag [64];

  initial begin
    line_out_data = '0;
    line_out_valid = 0;
    line_out_cw_start = 0;
    line_out_uncorr = 0;
    for (int i = 0; i < 64; i++) begin
      out_valid[i] = 0;
      out_cw_start[i] = 0;
      out_uncorr[i] = 0;
      out_frame[i] = 0;
      out_probe[i] = 0;
      out_data[i] = '0;
      out_seq[i] = '0;
      out_beat[i] = 0;
      out_beats[i] = 0;
      in_valid[i] = 0;
      in_flag[i] = 0;
      in_data[i] = '0;
    end
    for (int i = 0; i < 8; i++) pause_timer[i] = 0;
    for (int i = 0; i < 4096; i++) begin
      frame_clean[i] = 0;
      frame_id[i] = '0;
      frame_prio[i] = '0;
      frame_length[i] = '0;
    end
    own_tag = 16'h1000 * CHANNEL + 16'h0101;
  end

  function automatic string who();
    return $sformatf("far end %0d", CHANNEL);
  endfunction

  // transmitter side

  function automatic void restart_replay_timer();
    replay_timer_start = now;
  endfunction

  function automatic void start_replay(logic [11:0] from);
    if (from == head) return;
    replaying = 1;
    replay_from = from;
    replay_next = from;
    replay_end = head;
    restart_replay_timer();
  endfunction

  function automatic void release_to(logic [11:0] new_tail, string what);
    while (tail != new_tail) begin
      if (!frame_clean[tail])
        fail($sformatf("%s: %s releases seq %0d, which the block never received whole", who(), what, tail));
      outstanding_beats -= beats_of(int'(frame_length[tail]));
      frame_clean[tail] = 0;
      tail++;
    end
    if (replaying && seq_below(replay_next, tail)) replay_next = tail;
    restart_replay_timer();
  endfunction

  function automatic void block_ack(logic [11:0] s);
    if (link_init) return;
    if (tail != head && seq_within(s, tail, head - 1)) release_to(s + 1, $sformatf("ACK(%0d)", s));
  endfunction

  function automatic void block_nack(logic [11:0] s);
    if (link_init) return;
    if (!seq_within(s, tail, head)) return;
    release_to(s, $sformatf("NACK(%0d)", s));
    if (s == head) return;
    if (replaying && replay_from == s) return;
    start_replay(s);
  endfunction

  // frames accepted here whose acknowledgment has not yet reached the block
  function automatic void block_released_to(logic [11:0] next_tail);
    int index;
    index = -1;
    foreach (unacked_seq[i])
      if (index < 0 && unacked_seq[i] == next_tail) index = i;
    if (index < 0 && unacked_seq.size() > 0 && unacked_seq[$] + 12'd1 == next_tail) index = unacked_seq.size();
    for (int i = 0; i < index; i++) begin
      void'(unacked_seq.pop_front());
      void'(unacked_id.pop_front());
    end
  endfunction

  // an ACK or NACK the block accepts: the new tail lies between the old one and what was sent
  function automatic void tail_seen_moves(logic [11:0] next_tail);
    if (next_tail == tail_seen[CHANNEL] || !seq_within(next_tail, tail_seen[CHANNEL], monitor_next_seq[CHANNEL])) return;
    tail_seen[CHANNEL] = next_tail;
    tail_moves[CHANNEL].push_back(next_tail);
    tail_move_times[CHANNEL].push_back(now);
  endfunction

  function automatic void far_reset_now();
    link_init = 1;
    own_tag = own_tag + 16'h0011;
    next_request_time = now;
    applied_any = 0;
    head = '0;
    tail = '0;
    outstanding_beats = 0;
    replaying = 0;
    tx_in_frame = 0;
    for (int i = 0; i < 4096; i++) frame_clean[i] = 0;
    rx_in_frame = 0;
    rx_lost = 0;
    error_state = 0;
    nack_pending = 0;
    ack_duplicate = 0;
    ack_queue_seq.delete();
    ack_queue_time.delete();
    ack_ready_count = 0;
    answer_pending = 0;
    pfc_pending = 0;
    for (int p = 0; p < 8; p++) pause_timer[p] = 0;
    mark_may_lose(1, CHANNEL);
    allow_redelivery(0, CHANNEL, unacked_id.size() > 0 ? unacked_id[0] : next_id[0][CHANNEL]);
    allow_redelivery(1, CHANNEL, next_id[1][CHANNEL]);
    unacked_seq.delete();
    unacked_id.delete();
  endfunction

  // receiver side

  function automatic void error_event();
    if (link_init) return;
    if (!error_state) begin
      error_state = 1;
      nack_pending = 1;
    end else if (now - last_nack_time >= far_nack_repeat[CHANNEL]) begin
      nack_pending = 1;
    end
  endfunction

  function automatic void control_beat(logic [255:0] data);
    logic [3:0] kind;
    logic [11:0] seq;
    logic [15:0] tag;
    case (classify(data))
      KIND_FRAME: begin
        applied_any = 0;
        rx_in_frame = 1;
        rx_seq = data[19:8];
        rx_prio = data[22:20];
        rx_length = int'(data[36:24]);
        rx_beats = beats_of(rx_length);
        rx_beat = 1;
        rx_marked = 0;
        rx_id = data[95:64];
        rx_first_time = now;
        rx_intact = data[255:96] == payload(0, CHANNEL, rx_id, 0) >> 96;
        if (seq_below(rx_highest_seq, rx_seq)) rx_highest_seq = rx_seq;
        if (link_init) begin
          rx_class = 3;
        end else if (rx_seq == expected_seq) begin
          rx_class = 0;
          if (far_mark_frames[CHANNEL] > 0) begin
            far_mark_frames[CHANNEL]--;
            rx_marked = 1;
            error_event();
          end
        end else if (seq_below(rx_seq, expected_seq)) begin
          rx_class = 1;
          ack_duplicate = 1;
        end else begin
          rx_class = 2;
          if (!error_state) error_event();
        end
      end
      KIND_SET: begin
        kind = data[11:8];
        seq = data[23:12];
        tag = data[39:24];
        if (kind == SET_ACK || kind == SET_NACK || kind == SET_PFC) applied_any = 0;
        case (kind)
          SET_ACK: block_ack(seq);
          SET_NACK: block_nack(seq);
          SET_INIT_REQUEST: begin
            // a waiting answer takes the latest tag
            answer_pending = 1;
            answer_tag = tag;
            block_tag = tag;
            block_tag_known = 1;
            if (!applied_any || tag != applied_tag) begin
              applied_any = 1;
              applied_tag = tag;
              expected_seq = seq;
              acked_next = seq;
              error_state = 0;
              nack_pending = 0;
              ack_queue_seq.delete();
              ack_queue_time.delete();
              ack_ready_count = 0;
              ack_duplicate = 0;
              if (!link_init) start_replay(tail);
            end
          end
          SET_INIT_ANSWER: begin
            if (link_init && tag == own_tag) begin
              link_init = 0;
              expected_seq = seq;
              acked_next = seq;
              error_state = 0;
            end
          end
          SET_PFC: begin
            for (int p = 0; p < 8; p++)
              if (data[40 + p]) pause_timer[p] = int'(data[64 + 16*p +: 16]);
          end
          default: ;
        endcase
      end
      default: ;
    endcase
  endfunction

  function automatic void finish_frame();
    rx_in_frame = 0;
    if (rx_class != 0) return;
    if (rx_marked) return;
    if (!rx_intact) fail($sformatf("%s: frame seq %0d (id %0d) accepted with wrong data", who(), rx_seq, rx_id));
    frame_arrived(0, CHANNEL, 0, rx_id, rx_seq, rx_prio, rx_length, who());
    unacked_seq.push_back(rx_seq);
    unacked_id.push_back(rx_id);
    expected_seq++;
    error_state = 0;
    first_time_of[rx_seq] = rx_first_time;
    last_time_of[rx_seq] = now;
    ack_queue_seq.push_back(rx_seq);

    // a fixed turnaround counts from the last beat at pcs_tx to the ACK at pcs_rx, across both wires
    if (far_ack_turnaround[CHANNEL] >= 0)
      ack_queue_time.push_back(now + far_ack_turnaround[CHANNEL] - 2 * far_wire_delay[CHANNEL]);
    else
      ack_queue_time.push_back(rx_first_time + far_ack_cycles[CHANNEL]);
  endfunction

  function automatic void receive_beat(logic [255:0] data, bit flagged);
    if (rx_in_frame) begin
      if (!flagged && is_init(data)) begin
        rx_in_frame = 0;
        control_beat(data);
        return;
      end
      if (flagged && !rx_marked) begin
        rx_marked = 1;
        error_event();
      end
      if (!flagged && data != payload(0, CHANNEL, rx_id, rx_beat)) rx_intact = 0;
      if (flagged) rx_intact = 0;
      rx_beat++;
      if (rx_beat == rx_beats) finish_frame();
    end else if (rx_lost) begin
      if (!flagged && classify(data) != KIND_BAD) begin
        rx_lost = 0;
        control_beat(data);
      end
    end else if (flagged || classify(data) == KIND_BAD) begin
      rx_lost = 1;
      error_event();
    end else begin
      control_beat(data);
    end
  endfunction

  // frame choice for the far end's own traffic

  function automatic int pick_length();
    int roll;
    case (far_length_mode[CHANNEL])
      0: return far_length_min[CHANNEL];
      1: return random_range(STREAM, far_length_min[CHANNEL], far_length_max[CHANNEL]);
      default: begin
        roll = random_range(STREAM, 0, 99);
        if (roll < 50) return random_range(STREAM, 72, 320);
        if (roll < 80) return random_range(STREAM, 321, 1500);
        return random_range(STREAM, 1501, 4096);
      end
    endcase
  endfunction

  function automatic int pick_prio();
    logic [7:0] allowed;
    int start;
    allowed = far_prio_mask[CHANNEL];
    if (!far_pause_deaf[CHANNEL])
      for (int p = 0; p < 8; p++) if (pause_timer[p] != 0) allowed[p] = 0;
    if (allowed == '0) return -1;
    start = random_range(STREAM, 0, 7);
    for (int i = 0; i < 8; i++)
      if (allowed[(start + i) % 8]) return (start + i) % 8;
    return -1;
  endfunction

  function automatic bit new_frame_ready();
    logic [11:0] count;
    count = head - tail;
    return far_source_enable[CHANNEL] && far_frame_limit[CHANNEL] != 0 && !link_init &&
           int'(count) < WINDOW_FRAMES - 1 && outstanding_beats + 128 <= WINDOW_BEATS;
  endfunction

  function automatic logic [255:0] bad_check_ack();
    logic [255:0] data;
    data = set_beat(SET_ACK, tail - 12'd1, '0, '0, '0);
    data[63:56] = ~data[63:56];
    return data;
  endfunction

  function automatic logic [255:0] frame_beat(logic [11:0] seq, int beat);
    logic [255:0] data;
    data = payload(1, CHANNEL, frame_id[seq], beat);
    if (beat == 0) data[63:0] = preamble(seq, frame_prio[seq], frame_length[seq]);
    return data;
  endfunction

  always @(negedge core_clk) begin
    logic [255:0] data;
    logic [255:0] beat_data;
    bit valid;
    bit cw_start;
    bit frame_beat_sent;
    bit probe;
    int write_index;
    int read_index;
    int prio;
    int length;
    int arrival;
    logic [11:0] count;
    logic [11:0] bad_seq;
    int burst_kind;
    logic [11:0] burst_seq;
    longint loop;

    // block reset seen at the pins
    if (!core_rst_n && !block_in_reset) begin
      block_in_reset = 1;
      block_deaf = 1;
      block_tag_known = 0;
      far_answer_time[CHANNEL] = -1;
      far_first_frame_time[CHANNEL] = -1;
      request_tags[CHANNEL].delete();
      request_times[CHANNEL].delete();
      for (int i = 0; i < 4096; i++) frame_clean[i] = 0;
      mark_may_lose(0, CHANNEL);
      mark_may_lose(1, CHANNEL);
      allow_redelivery(0, CHANNEL, next_id[0][CHANNEL]);
      allow_redelivery(1, CHANNEL, tail != head ? frame_id[tail] : next_id[1][CHANNEL]);
      unacked_seq.delete();
      unacked_id.delete();
      tail_seen[CHANNEL] = '0;
      tail_moves[CHANNEL].delete();
      tail_move_times[CHANNEL].delete();
      nack_in_time[CHANNEL] = -1;
    end
    if (core_rst_n && block_in_reset) begin
      block_in_reset = 0;
      // the bench releases the pin just after a falling edge, which is the one before this
      block_release_time = now - 1;
    end

    if (far_reset[CHANNEL]) begin
      far_reset[CHANNEL] = 0;
      far_reset_now();
    end

    // a reset that cuts the frame on the line before the given beat
    if (far_cut_beat[CHANNEL] >= 0 && tx_in_frame && tx_beat == far_cut_beat[CHANNEL]) begin
      far_cut_beat[CHANNEL] = -1;
      far_reset_now();
    end

    // receive wire
    write_index = int'(now % 64);
    read_index = int'((now - far_wire_delay[CHANNEL] + 64) % 64);
    data = line_in_data;
    if (line_in_valid && line_in_cw_start) begin
      in_flagged = random_range(STREAM, 0, 999) < far_flag_in_permille[CHANNEL];
      if (in_flag_seen > 0) begin
        far_flag_in_count[CHANNEL]--;
        in_flag_seen = 0;
      end
      if (far_flag_in_count[CHANNEL] > 0) in_flagged = 1;
    end
    if (line_in_valid && in_flagged && far_flag_in_count[CHANNEL] > 0 && classify(data) != KIND_BAD) begin
      if ((far_flag_in_kind[CHANNEL] == 0 && data[7:0] == CODE_FRAME) ||
          (far_flag_in_kind[CHANNEL] != 0 && classify(data) == KIND_SET && int'(data[11:8]) == far_flag_in_kind[CHANNEL]))
        in_flag_seen = 1;
    end
    if (line_in_valid && in_flagged && far_scramble[CHANNEL] && random_word(STREAM) % 2 == 0)
      data = data ^ {8{random_word(STREAM)}};
    in_data[write_index] = data;
    in_valid[write_index] = line_in_valid && !block_in_reset;
    in_flag[write_index] = in_flagged;
    if (in_valid[read_index]) receive_beat(in_data[read_index], in_flag[read_index]);

    // the beat that arrives in the next cycle, read one cycle ahead from the wire
    begin
      int peek_index;
      peek_index = int'((now - far_wire_delay[CHANNEL] + 1 + 64) % 64);
      answer_next = far_request_before_answer[CHANNEL] && far_wire_delay[CHANNEL] > 0 && link_init &&
                    in_valid[peek_index] && !in_flag[peek_index] && classify(in_data[peek_index]) == KIND_SET &&
                    int'(in_data[peek_index][11:8]) == SET_INIT_ANSWER && in_data[peek_index][39:24] == own_tag;
    end

    // acknowledgment timing
    while (ack_queue_time.size() > 0 && ack_queue_time[0] <= now) begin
      ack_ready_seq = ack_queue_seq.pop_front();
      void'(ack_queue_time.pop_front());
      if (ack_ready_count == 0) ack_first_ready = now;
      ack_ready_count++;
    end

    // replay timer
    if (tail == head || link_init) restart_replay_timer();
    else if (now - replay_timer_start >= far_replay_timeout[CHANNEL]) start_replay(tail);

    // random pause requests toward the block
    if (far_pfc_random_interval[CHANNEL] > 0 && now >= next_random_pfc && !pfc_pending) begin
      next_random_pfc = now + random_range(STREAM, far_pfc_random_interval[CHANNEL] / 2, far_pfc_random_interval[CHANNEL] * 3 / 2);
      prio = random_range(STREAM, 0, 7);
      pfc_enable = 8'b1 << prio;
      pfc_times = '0;
      pfc_times[16*prio +: 16] = random_range(STREAM, 0, 3) == 0 ? 16'd0 : 16'(random_range(STREAM, 20, 300));
      pfc_pending = 1;
    end
    if (far_pfc_request[CHANNEL]) begin
      far_pfc_request[CHANNEL] = 0;
      pfc_enable = far_pfc_enable[CHANNEL];
      pfc_times = far_pfc_times[CHANNEL];
      pfc_pending = 1;
    end

    // slot position, with gaps to align codeword starts
    valid = 0;
    cw_start = 0;
    if (tx_phase == 0 && far_align_phase[CHANNEL] >= 0 && block_phase_known[CHANNEL]) begin
      arrival = int'((now + far_wire_delay[CHANNEL] - block_phase_zero[CHANNEL]) % 28);
      if (arrival != far_align_phase[CHANNEL]) tx_phase = -1;
    end
    if (tx_phase >= 0) begin
      if (tx_phase == 0) begin
        tx_mask = SLOT_VALID;
        if (far_pattern[CHANNEL] == 2) tx_mask = 28'h00F_FFFF;
        if (far_pattern[CHANNEL] == 3) tx_mask = 28'hFFF_FE01;
        if (far_pattern[CHANNEL] == 1) begin
          tx_mask = '1;
          for (int removed = 0; removed < 8; ) begin
            int position;
            position = random_range(STREAM, 1, 27);
            if (tx_mask[position]) begin
              tx_mask[position] = 0;
              removed++;
            end
          end
        end
        for (int p = 0; p < 8; p++) pause_timer[p] = pause_timer[p] > 10 ? pause_timer[p] - 10 : 0;
      end
      valid = tx_mask[tx_phase];
      cw_start = tx_phase == 0;
      tx_phase = (tx_phase + 1) % 28;
    end else begin
      tx_phase = 0;
    end
    for (int p = 0; p < 8; p++) far_paused[CHANNEL][p] = pause_timer[p] != 0;

    if (cw_start) begin
      codeword_dropped = !tx_in_frame && random_range(STREAM, 0, 999) < far_drop_out_permille[CHANNEL];
      codeword_carries_lost = 0;
      if (far_lose_frame[CHANNEL] && !tx_in_frame && new_frame_ready() && pick_prio() >= 0) begin
        far_lose_frame[CHANNEL] = 0;
        codeword_dropped = 1;
        codeword_carries_lost = 1;
      end
      codeword_flagged = random_range(STREAM, 0, 999) < far_flag_out_permille[CHANNEL];
      if (far_flag_out_count[CHANNEL] > 0) begin
        codeword_flagged = 1;
        far_flag_out_count[CHANNEL]--;
      end
      if (tx_in_frame && frame_codeword > 0) begin
        frame_codeword++;
        if (frame_codeword == far_flag_frame_codeword[CHANNEL]) begin
          codeword_flagged = 1;
          far_flag_frame_codeword[CHANNEL] = 0;
          frame_codeword = 0;
        end
      end
    end

    // content of a valid beat, in the order of the line
    beat_data = idle_beat();
    frame_beat_sent = 0;
    probe = 0;
    if (valid) begin
      if (tx_in_frame) begin
        beat_data = frame_beat(tx_seq, tx_beat);
        frame_beat_sent = 1;
        probe = tx_beat == tx_probe_beat;
        tx_beat++;
        if (tx_beat == tx_beats) begin
          tx_in_frame = 0;
          frame_codeword = 0;
        end
      end else if (after_frame_next && far_after_frame[CHANNEL] == 2) begin
        beat_data = bad_check_ack();
      end else if (far_hold_to_codeword[CHANNEL] && !cw_start && !after_frame_next) begin
        beat_data = idle_beat();
      end else if (far_bad_check_once[CHANNEL] && !link_init) begin
        far_bad_check_once[CHANNEL] = 0;
        far_bad_check_time[CHANNEL] = now + far_wire_delay[CHANNEL];
        beat_data = bad_check_ack();
      end else if (far_bad_ack[CHANNEL] && cw_start && !link_init) begin
        // a corrupted ACK that still reads well formed, in a flagged codeword
        far_bad_ack[CHANNEL] = 0;
        bad_seq = rx_highest_seq;
        beat_data = set_beat(SET_ACK, bad_seq, '0, '0, '0);
        codeword_flagged = 1;
      end else if (link_init && (now >= next_request_time || answer_next)) begin
        beat_data = set_beat(SET_INIT_REQUEST, head, own_tag, '0, '0);
        next_request_time = now + far_init_interval[CHANNEL];
      end else if (answer_pending) begin
        answer_pending = 0;
        beat_data = set_beat(SET_INIT_ANSWER, tail, answer_tag, '0, '0);
      end else if (far_stray_answer[CHANNEL]) begin
        far_stray_answer[CHANNEL] = 0;
        beat_data = set_beat(SET_INIT_ANSWER, tail, 16'(random_word(STREAM)), '0, '0);
      end else if (pfc_pending && !link_init && far_pfc_garbage[CHANNEL] && !garbage_sent) begin
        // a malformed beat just before the PFC beat, which must end the hunt
        garbage_sent = 1;
        beat_data = idle_beat();
        beat_data[200] = 1'b1;
      end else if (pfc_pending && !link_init) begin
        pfc_pending = 0;
        if (garbage_sent) far_pfc_garbage[CHANNEL] = 0;
        garbage_sent = 0;
        beat_data = set_beat(SET_PFC, '0, '0, pfc_enable, pfc_times);
      end else if (far_out_of_range[CHANNEL] && !link_init) begin
        far_out_of_range[CHANNEL] = 0;
        beat_data = set_beat(far_acknacks_out_of_range[CHANNEL] % 2 == 0 ? SET_ACK : SET_NACK, expected_seq + 12'd1000, '0, '0, '0);
        far_acknacks_out_of_range[CHANNEL]++;
      end else if (far_set_once[CHANNEL] && !link_init) begin
        far_set_once[CHANNEL] = 0;
        beat_data = set_beat(far_set_once_kind[CHANNEL], far_set_once_seq[CHANNEL], '0, '0, '0);
      end else if (far_burst_kind[CHANNEL].size() > 0 && !link_init && (burst_on || cw_start)) begin
        burst_on = 1;
        // kind 0 stands for an idle beat within the burst
        burst_kind = far_burst_kind[CHANNEL].pop_front();
        burst_seq = far_burst_seq[CHANNEL].pop_front();
        beat_data = burst_kind == 0 ? idle_beat() : set_beat(burst_kind, burst_seq, '0, '0, '0);
        if (far_burst_kind[CHANNEL].size() == 0) burst_on = 0;
      end else if (nack_pending && !link_init) begin
        nack_pending = 0;
        last_nack_time = now;
        beat_data = set_beat(SET_NACK, expected_seq, '0, '0, '0);
      end else if (!link_init && !far_ack_mute[CHANNEL] && (ack_duplicate || ack_ready_count >= (far_ack_coalesce[CHANNEL] > 0 ? far_ack_coalesce[CHANNEL] : 1) ||
                                  (ack_ready_count > 0 && now - ack_first_ready >= far_ack_delay[CHANNEL]))) begin
        if (ack_duplicate) begin
          beat_data = set_beat(SET_ACK, expected_seq - 1, '0, '0, '0);
          ack_queue_seq.delete();
          ack_queue_time.delete();
          acked_next = expected_seq;
        end else begin
          beat_data = set_beat(SET_ACK, ack_ready_seq, '0, '0, '0);

          // loops at the pins of every frame the ACK covers
          if (12'(ack_ready_seq - acked_next) >= 12'(WINDOW_FRAMES)) acked_next = ack_ready_seq;
          while (acked_next != ack_ready_seq + 12'd1) begin
            if (throughput_window) begin
              loop = now - last_time_of[acked_next] + 2 * far_wire_delay[CHANNEL];
              if (loop > loop_longest[CHANNEL]) loop_longest[CHANNEL] = loop;
              if (loop < loop_shortest[CHANNEL]) loop_shortest[CHANNEL] = loop;
              loop_total[CHANNEL] += loop;
              loop_count[CHANNEL]++;
              loop = now - first_time_of[acked_next] + 2 * far_wire_delay[CHANNEL];
              if (loop > first_loop_longest[CHANNEL]) first_loop_longest[CHANNEL] = loop;
              first_loop_total[CHANNEL] += loop;
            end
            acked_next++;
          end
        end
        ack_duplicate = 0;
        ack_ready_count = 0;
      end else if (!link_init && !codeword_dropped && far_duplicate[CHANNEL] && tail != '0) begin
        far_duplicate[CHANNEL] = 0;
        tx_in_frame = 1;
        tx_seq = tail - 1;
        tx_beat = 0;
        tx_beats = beats_of(int'(frame_length[tx_seq]));
        tx_probe_beat = -1;
      end else if (!link_init && !codeword_dropped && replaying) begin
        tx_in_frame = 1;
        tx_seq = replay_next;
        tx_beat = 0;
        tx_beats = beats_of(int'(frame_length[tx_seq]));
        tx_probe_beat = -1;
        replay_next++;
        if (replay_next == replay_end) replaying = 0;
      end else if ((!codeword_dropped || codeword_carries_lost) && new_frame_ready() && pick_prio() >= 0) begin
        prio = pick_prio();
        if (codeword_carries_lost) far_lost_seq[CHANNEL] = head;
        codeword_carries_lost = 0;
        if (far_prio_sequence[CHANNEL].size() > 0) prio = far_prio_sequence[CHANNEL].pop_front();
        length = pick_length();
        frame_id[head] = next_id[1][CHANNEL];
        frame_prio[head] = prio[2:0];
        frame_length[head] = 13'(length);
        frame_clean[head] = 0;
        next_id[1][CHANNEL]++;
        expect_frame(1, CHANNEL, prio, '{id: frame_id[head], prio: prio[2:0], length: 13'(length), may_lose: 0});
        outstanding_beats += beats_of(length);
        if (far_frame_limit[CHANNEL] > 0) far_frame_limit[CHANNEL]--;
        tx_in_frame = 1;
        tx_seq = head;
        tx_beat = 0;
        tx_beats = beats_of(length);
        tx_probe_beat = far_xoff_probe_beat[CHANNEL];
        far_xoff_probe_beat[CHANNEL] = -1;
        head++;
      end
      if (tx_in_frame && tx_beat == 0) begin
        beat_data = frame_beat(tx_seq, 0);
        frame_beat_sent = 1;
        probe = tx_probe_beat == 0;
        frame_codeword = cw_start && far_flag_frame_codeword[CHANNEL] > 0 && tx_beats == 128 ? 1 : 0;
        tx_beat = 1;
      end
      if (cw_start && far_flag_set_count[CHANNEL] > 0 &&
          ((far_flag_set_kind[CHANNEL] == 0 && frame_beat_sent && tx_beat == 1) ||
           (beat_data[7:0] == CODE_SET && int'(beat_data[11:8]) == far_flag_set_kind[CHANNEL]))) begin
        codeword_flagged = 1;
        far_flag_set_count[CHANNEL]--;
      end
    end
    if (codeword_flagged && valid && far_scramble[CHANNEL] && random_word(STREAM) % 2 == 0)
      beat_data = beat_data ^ {8{random_word(STREAM)}};

    // the beat that follows a frame, and a flag on the next codeword when asked
    if (valid && after_frame_next) begin
      after_frame_next = 0;
      far_after_frame[CHANNEL] = 0;
      far_after_frame_time[CHANNEL] = now + far_wire_delay[CHANNEL];
    end
    if (valid && frame_beat_sent && !tx_in_frame && far_after_frame[CHANNEL] != 0) begin
      after_frame_next = 1;
      far_after_frame_seq[CHANNEL] = tx_seq;
      if (far_after_frame[CHANNEL] == 3) far_flag_out_count[CHANNEL] = 1;
    end

    out_data[write_index] = beat_data;
    out_valid[write_index] = valid && !codeword_dropped;
    out_cw_start[write_index] = cw_start && !codeword_dropped;
    out_uncorr[write_index] = valid && codeword_flagged;
    out_frame[write_index] = frame_beat_sent;
    out_seq[write_index] = tx_seq;
    out_beat[write_index] = tx_beat - 1;
    out_beats[write_index] = tx_beats;
    out_probe[write_index] = probe;

    // what the block receives in this cycle
    line_out_data <= out_data[read_index];
    line_out_valid <= out_valid[read_index];
    line_out_cw_start <= out_cw_start[read_index];
    line_out_uncorr <= out_uncorr[read_index] ? 1'b1 : 1'(random_word(STREAM) % 2 == 0 && !out_valid[read_index]);
    if (out_valid[read_index]) begin
      bit listening;
      bit flagged;
      logic [255:0] beat;
      beat = out_data[read_index];
      flagged = out_uncorr[read_index];
      listening = core_rst_n && (now >= block_release_time + CHANNEL_RELEASE_CYCLES || block_tag_known);
      if (out_cw_start[read_index] && flagged && listening) begin
        far_uncorr_in[CHANNEL]++;
        far_flagged_times[CHANNEL].push_back(now);
      end
      if (out_frame[read_index]) begin
        if (out_beat[read_index] == 0) pop_frame_clean = listening && !block_deaf;
        if (out_beat[read_index] == 0 && listening && !block_deaf && far_first_frame_time[CHANNEL] < 0)
          far_first_frame_time[CHANNEL] = now;
        if (out_beat[read_index] == 0 && listening && now == request_arrival + 1)
          far_frames_after_request[CHANNEL]++;
        if (flagged || !listening) pop_frame_clean = 0;
        if (out_beat[read_index] == out_beats[read_index] - 1 && pop_frame_clean) begin
          frame_clean[out_seq[read_index]] = 1;
          far_frame_end_time[CHANNEL] = now;
          far_frame_end_seq[CHANNEL] = out_seq[read_index];
        end
        if (out_probe[read_index] && !flagged) begin
          xoff_probe_time[CHANNEL] = now;
          xoff_probe_prio[CHANNEL] = int'(frame_prio[out_seq[read_index]]);
        end
      end else if (!flagged && listening && classify(beat) == KIND_SET) begin
        case (int'(beat[11:8]))
          SET_ACK: begin
            far_acknacks_in[CHANNEL]++;
            if (far_set_once_time[CHANNEL] == -2 && beat[23:12] == far_set_once_seq[CHANNEL]) far_set_once_time[CHANNEL] = now;
            if (!block_deaf) begin
              block_released_to(beat[23:12] + 12'd1);
              tail_seen_moves(beat[23:12] + 12'd1);
            end
          end
          SET_PFC: pfc_in_time[CHANNEL] = now;
          SET_NACK: begin
            far_acknacks_in[CHANNEL]++;
            if (far_set_once_time[CHANNEL] == -2 && beat[23:12] == far_set_once_seq[CHANNEL]) far_set_once_time[CHANNEL] = now;
            far_nacks_in[CHANNEL]++;
            if (!block_deaf) begin
              if (seq_within(beat[23:12], tail_seen[CHANNEL], monitor_next_seq[CHANNEL]) && beat[23:12] != monitor_next_seq[CHANNEL])
                nack_in_time[CHANNEL] = now;
              block_released_to(beat[23:12]);
              tail_seen_moves(beat[23:12]);
            end
            if (far_probe_nack[CHANNEL]) begin
              far_probe_nack[CHANNEL] = 0;
              nack_probe_time[CHANNEL] = now;
              nack_probe_seq[CHANNEL] = beat[23:12];
            end
          end
          SET_INIT_REQUEST: begin
            far_requests_in[CHANNEL]++;
            request_arrival = now;
            if (verbose) $display("cycle %0d: pcs_rx%0d INIT request tag %h", now, CHANNEL, beat[39:24]);
            request_tags[CHANNEL].push_back(beat[39:24]);
            request_times[CHANNEL].push_back(now);
          end
          SET_INIT_ANSWER: begin
            if (block_deaf && block_tag_known && beat[39:24] == block_tag) begin
              block_deaf = 0;
              far_answer_time[CHANNEL] = now;
            end
          end
          default: ;
        endcase
      end
    end

    // state for the tests
    far_link_up[CHANNEL] = !link_init;
    count = head - tail;
    far_outstanding[CHANNEL] = int'(count);
    far_pending_ack[CHANNEL] = ack_queue_seq.size() + ack_ready_count + (nack_pending ? 1 : 0) + (ack_duplicate ? 1 : 0);
    far_rx_idle[CHANNEL] = !rx_in_frame;
  end

endmodule
