module llr_pcs_monitor #(
  parameter int CHANNEL = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] pcs_tx_data,
  input  logic         pcs_tx_valid,
  input  logic         pcs_tx_cw_start
);
  import llr_tb_pkg::*;

  bit in_reset = 1;
  // the first falling edge follows the first rising edge
  longint reset_start = 1;
  longint release_time = 0;
  bit in_frame = 0;
  int beat = 0;
  int beats = 0;
  logic [31:0] id = '0;
  logic [11:0] seq = '0;
  bit replay = 0;
  bit intact = 1;
  bit [4095:0] sent_once = '0;
  logic [31:0] sent_id [4096];
  int phase = 0;
  bit counting = 0;
  // requests that the last answer may or may not have served
  logic [15:0] maybe_tags [$];
  longint maybe_times [$];
  logic [11:0] tail_settled = '0;

  // the frame after the last one started, while that was a replay, when the last frame and the
  // last replayed frame started, and when the settled tail moved
  bit replay_seen = 0;
  logic [11:0] replay_next = '0;
  longint start_time = -1;
  longint replay_start_time = -1;
  longint settled_time = 0;

  function automatic string who();
    return $sformatf("pcs_tx%0d", CHANNEL);
  endfunction

  function automatic bit is_due(longint arrival);
    return arrival <= now - INIT_ANSWER_CYCLES + 1;
  endfunction

  // one answer serves every request up to the latest it carries the tag of;
  // requests of the last few cycles may be left to a later answer
  function automatic void init_answer(logic [15:0] tag);
    logic [15:0] tags [$];
    longint times [$];
    int known;
    int due;
    int served;
    known = maybe_tags.size();
    tags = {maybe_tags, request_tags[CHANNEL]};
    times = {maybe_times, request_times[CHANNEL]};
    due = known;
    while (due < times.size() && is_due(times[due])) due++;
    served = 0;
    // registered at pcs_rx and at pcs_tx
    foreach (tags[i])
      if (times[i] <= now - 2 && tags[i] == tag) served = i + 1;
    if (served == 0) begin
      fail($sformatf("%s: INIT answer tag %h to no request waiting", who(), tag));
      served = due;
    end else if (served < due) begin
      fail($sformatf("%s: INIT answer tag %h, not that of the latest request due, tag %h from cycle %0d", who(),
                     tag, tags[due - 1], times[due - 1]));
      served = due;
    end
    maybe_tags.delete();
    maybe_times.delete();
    for (int i = 0; i < served; i++) begin
      if (i >= due) begin
        maybe_tags.push_back(request_tags[CHANNEL][0]);
        maybe_times.push_back(request_times[CHANNEL][0]);
      end
      if (i >= known) begin
        void'(request_tags[CHANNEL].pop_front());
        void'(request_times[CHANNEL].pop_front());
      end
    end
  endfunction

  // a free beat other than an INIT beat: no answer may be due
  function automatic void init_free_beat(logic [255:0] data);
    while (maybe_times.size() > 0 && is_due(maybe_times[0])) begin
      void'(maybe_tags.pop_front());
      void'(maybe_times.pop_front());
    end
    if (request_times[CHANNEL].size() > 0 && is_due(request_times[CHANNEL][0]))
      fail($sformatf("%s: INIT request tag %h from cycle %0d unanswered at a free beat (control word %h)", who(),
                     request_tags[CHANNEL][0], request_times[CHANNEL][0], data[63:0]));
    while (request_times[CHANNEL].size() > 0 && is_due(request_times[CHANNEL][0])) begin
      void'(request_tags[CHANNEL].pop_front());
      void'(request_times[CHANNEL].pop_front());
    end
  endfunction

  // tail moves from cycle SKIP_CYCLES + 1 of their ACK or NACK, counted like the latency table
  function automatic void settle_tail();
    while (tail_move_times[CHANNEL].size() > 0 && tail_move_times[CHANNEL][0] + SKIP_CYCLES <= now) begin
      tail_settled = tail_moves[CHANNEL].pop_front();
      settled_time = tail_move_times[CHANNEL].pop_front();
    end
  endfunction

  // a frame that an accepted ACK or NACK released does not start after cycle SKIP_CYCLES
  function automatic void check_released(logic [11:0] frame_seq);
    longint gap;
    settle_tail();
    if (seq_below(frame_seq, tail_settled)) begin
      fail($sformatf("%s: frame seq %0d starts after cycle %0d from an ACK or NACK at pcs_rx that moved the tail to %0d",
                     who(), frame_seq, SKIP_CYCLES, tail_settled));
      return;
    end
    gap = -1;
    foreach (tail_moves[CHANNEL][i])
      if (gap < 0 && seq_below(frame_seq, tail_moves[CHANNEL][i])) gap = now - tail_move_times[CHANNEL][i] + 1;
    if (gap > skip_late_worst) skip_late_worst = int'(gap);
  endfunction

  // Interface specification, Order on the line: between frames the next frame to send ranks above
  // an idle beat once all its beats are written, and a frame sent before has them all. In a replay
  // seen on the line that frame follows the last one started, or is the newest tail when the tail
  // has passed it, and is pending while it lies below the newest frame sent. A NACK of a frame
  // below the newest makes its replay pending from cycle NACK_PENDING_CYCLES on, until a replayed
  // frame starts, while no other frame has started since then. A released frame may still start
  // up to cycle SKIP_CYCLES of the ACK or NACK that released it, so either one stands in for the
  // other until then, but no idle beat does. The only idle beat allowed there is one left by a
  // NACK that an accepted frame cancels, which falls NACK_CANCEL_CYCLES after the frame's last
  // beat at pcs_rx.
  function automatic void check_idle();
    logic [11:0] tail_newest;
    logic [11:0] pending;
    bit nack_pending;
    settle_tail();
    nack_pending = nack_in_time[CHANNEL] >= 0 && now - nack_in_time[CHANNEL] + 1 >= NACK_PENDING_CYCLES &&
                   replay_start_time < nack_in_time[CHANNEL] && start_time - nack_in_time[CHANNEL] + 1 < NACK_PENDING_CYCLES;
    if (!replay_seen && !nack_pending) return;
    tail_newest = tail_moves[CHANNEL].size() > 0 ? tail_moves[CHANNEL][$] : tail_settled;
    pending = nack_pending || seq_below(replay_next, tail_newest) ? tail_newest : replay_next;
    if (!seq_below(pending, monitor_next_seq[CHANNEL])) return;
    if (now - far_frame_end_time[CHANNEL] == NACK_CANCEL_CYCLES) return;
    fail($sformatf("%s: idle beat between frames while frame seq %0d is pending, written and not released, %0d cycles after the last ACK or NACK that moved the tail",
                   who(), pending, now - (tail_moves[CHANNEL].size() > 0 ? tail_move_times[CHANNEL][$] : settled_time) + 1));
  endfunction

  always @(negedge core_clk) begin
    logic [255:0] data;
    logic [3:0] kind;
    int probe_phase;
    data = pcs_tx_data;

    if (!core_rst_n) begin
      if (!in_reset) reset_start = now;
      in_reset = 1;
      block_phase_known[CHANNEL] = 0;
      in_frame = 0;
      tail_settled = '0;
      replay_seen = 0;
      maybe_tags.delete();
      maybe_times.delete();
      if (pcs_tx_valid && now >= reset_start + 3) fail({who(), "_valid is 1 in core reset"});
    end else begin
      if (in_reset) begin
        in_reset = 0;
        release_time = now;
        sent_once = '0;
        monitor_next_seq[CHANNEL] = '0;
        monitor_nacks[CHANNEL] = 0;
        monitor_acks[CHANNEL] = 0;
        monitor_pfc[CHANNEL] = 0;
        monitor_pfc_classes[CHANNEL] = '0;
        monitor_frames_new[CHANNEL] = 0;
        monitor_frames_replayed[CHANNEL] = 0;
        monitor_beats_replayed[CHANNEL] = 0;
        monitor_answers[CHANNEL] = 0;
        monitor_requests[CHANNEL] = 0;
      end

      // slot pattern from the first codeword start after the release
      if (!block_phase_known[CHANNEL]) begin
        if (pcs_tx_cw_start) begin
          if (!pcs_tx_valid) fail({who(), ": cw_start without valid"});
          if (now > release_time + 7) fail($sformatf("%s: first codeword %0d cycles after the reset pin rose", who(), now - release_time));
          block_phase_known[CHANNEL] = 1;
          block_phase_zero[CHANNEL] = now;
        end else if (pcs_tx_valid) begin
          fail({who(), ": valid beat before the first codeword start"});
        end else if (now > release_time + 11) begin
          fail({who(), ": no codeword start after the core reset"});
          block_phase_known[CHANNEL] = 1;
          block_phase_zero[CHANNEL] = now;
        end
      end
      if (block_phase_known[CHANNEL]) begin
        phase = int'((now - block_phase_zero[CHANNEL]) % 28);
        if (pcs_tx_valid != SLOT_VALID[phase])
          fail($sformatf("%s: valid %0d at slot phase %0d", who(), pcs_tx_valid, phase));
        if (pcs_tx_cw_start != (phase == 0))
          fail($sformatf("%s: cw_start %0d at slot phase %0d", who(), pcs_tx_cw_start, phase));
        if (phase == 0) counting = throughput_window;
        if (counting) begin
          window_cycles[CHANNEL]++;
          if (pcs_tx_valid && !(data[7:0] == CODE_IDLE && !in_frame)) busy_beats[CHANNEL]++;
        end
      end

      if (pcs_tx_valid && block_phase_known[CHANNEL]) begin
        if (in_frame) begin
          if (data != payload(0, CHANNEL, id, beat)) intact = 0;
          beat++;
          if (beat == beats) begin
            in_frame = 0;
            if (!intact) fail($sformatf("%s: frame seq %0d (id %0d) sent with wrong data", who(), seq, id));
            monitor_last_frame_time[CHANNEL] = now;
          end
        end else begin
          if (!(classify(data) == KIND_SET && (data[11:8] == SET_INIT_REQUEST || data[11:8] == SET_INIT_ANSWER)))
            init_free_beat(data);
          case (classify(data))
            KIND_FRAME: begin
              seq = data[19:8];
              id = data[95:64];
              beats = beats_of(int'(data[36:24]));
              beat = 1;
              in_frame = 1;
              intact = data[255:96] == payload(0, CHANNEL, id, 0) >> 96;
              check_released(seq);
              if (sent_once[seq]) begin
                replay = 1;
                monitor_frames_replayed[CHANNEL]++;
                monitor_beats_replayed[CHANNEL] += beats;
                if (sent_id[seq] != id) fail($sformatf("%s: replay of seq %0d carries frame %0d, first sent as %0d", who(), seq, id, sent_id[seq]));
              end else begin
                replay = 0;
                if (seq != monitor_next_seq[CHANNEL])
                  fail($sformatf("%s: new frame seq %0d, expected %0d", who(), seq, monitor_next_seq[CHANNEL]));
                monitor_next_seq[CHANNEL] = seq + 1;
                sent_once[seq] = 1;
                sent_once[12'(seq + 2048)] = 0;
                sent_id[seq] = id;
                monitor_frames_new[CHANNEL]++;
              end
              replay_seen = replay;
              replay_next = seq + 1;
              start_time = now;
              if (replay) replay_start_time = now;
              if (replay && replay_watch[CHANNEL] && seq == replay_watch_seq[CHANNEL]) replay_watch_times[CHANNEL].push_back(now);
              if (nack_probe_time[CHANNEL] >= 0 && seq == nack_probe_seq[CHANNEL]) begin
                nack_latency[int'((nack_probe_time[CHANNEL] - block_phase_zero[CHANNEL]) % 28)] = int'(now - nack_probe_time[CHANNEL] + 1);
                nack_probe_time[CHANNEL] = -1;
              end
            end
            KIND_SET: begin
              kind = data[11:8];
              case (kind)
                SET_ACK: begin
                  monitor_acks[CHANNEL]++;
                  monitor_ack_time[CHANNEL] = now;
                  monitor_ack_seq[CHANNEL] = data[23:12];
                end
                SET_NACK: begin
                  monitor_nacks[CHANNEL]++;
                  monitor_nack_times[CHANNEL].push_back(now);
                  monitor_nack_seqs[CHANNEL].push_back(data[23:12]);
                end
                SET_INIT_REQUEST: begin
                  monitor_requests[CHANNEL]++;
                  if (data[23:12] != '0) fail($sformatf("%s: INIT request carries head %0d", who(), data[23:12]));
                  if (data[39:24] != 16'(core_resets))
                    fail($sformatf("%s: INIT request tag %h after %0d core resets", who(), data[39:24], core_resets));
                  // at once, then every INIT_INTERVAL cycles; a slot gap or an answer may delay one
                  if (monitor_requests[CHANNEL] == 1) begin
                    monitor_first_request[CHANNEL] = now;
                    if (now > block_phase_zero[CHANNEL] + 2)
                      fail($sformatf("%s: first INIT request %0d cycles after the first codeword start", who(),
                                     now - block_phase_zero[CHANNEL]));
                  end else if (now - monitor_first_request[CHANNEL] < longint'(monitor_requests[CHANNEL] - 1) * init_interval ||
                               now - monitor_first_request[CHANNEL] > longint'(monitor_requests[CHANNEL] - 1) * init_interval + 2) begin
                    fail($sformatf("%s: INIT request %0d comes %0d cycles after the first, INIT_INTERVAL is %0d", who(),
                                   monitor_requests[CHANNEL], now - monitor_first_request[CHANNEL], init_interval));
                  end
                  if (monitor_requests[CHANNEL] == 1) begin
                    if (monitor_tag_seen[CHANNEL] && data[39:24] == monitor_last_tag[CHANNEL])
                      fail($sformatf("%s: INIT tag %h repeats across a core reset", who(), data[39:24]));
                    monitor_tag_seen[CHANNEL] = 1;
                    monitor_last_tag[CHANNEL] = data[39:24];
                  end else if (data[39:24] != monitor_last_tag[CHANNEL]) begin
                    fail($sformatf("%s: INIT tag changes without a reset", who()));
                  end
                end
                SET_INIT_ANSWER: begin
                  monitor_answers[CHANNEL]++;
                  if (verbose) $display("cycle %0d: pcs_tx%0d INIT answer tag %h, %0d requests waiting", now, CHANNEL, data[39:24], request_tags[CHANNEL].size());
                  init_answer(data[39:24]);
                end
                SET_PFC: begin
                  monitor_pfc[CHANNEL]++;
                  monitor_pfc_classes[CHANNEL] |= data[47:40];
                  if (data[255:192] != '0) fail({who(), ": PFC beat with bits 255:192 set"});
                  for (int p = 0; p < 8; p++)
                    if (data[40 + p]) begin
                      if (data[64 + 16*p +: 16] != 0) pfc_xoff_times[CHANNEL][p].push_back(now);
                      else begin
                        pfc_xon_count[CHANNEL][p]++;
                        pfc_xon_time[CHANNEL][p] = now;
                      end
                    end
                  for (int p = 0; p < 8; p++)
                    if (data[40 + p] && data[64 + 16*p +: 16] == 0 && p == xoff_probe_prio[CHANNEL]) xon_seen_time[CHANNEL] = now;
                  if (xoff_watch_prio[CHANNEL] >= 0 && xoff_probe_time[CHANNEL] < 0 && data[40 + xoff_watch_prio[CHANNEL]] &&
                      data[64 + 16*xoff_watch_prio[CHANNEL] +: 16] != 0)
                    fail($sformatf("%s: XOFF for priority %0d before its occupancy reaches the threshold", who(), xoff_watch_prio[CHANNEL]));
                  if (xoff_probe_time[CHANNEL] >= 0 && data[40 + xoff_probe_prio[CHANNEL]] &&
                      data[64 + 16*xoff_probe_prio[CHANNEL] +: 16] != 0) begin
                    probe_phase = int'((xoff_probe_time[CHANNEL] - block_phase_zero[CHANNEL]) % 28);
                    xoff_last_latency[CHANNEL] = int'(now - xoff_probe_time[CHANNEL] + 1);
                    xoff_last_expected[CHANNEL] = SLOT_VALID[(probe_phase + 9) % 28] ? 10 : 11;
                    xoff_watch_prio[CHANNEL] = -1;
                    xoff_latency[int'((xoff_probe_time[CHANNEL] - block_phase_zero[CHANNEL]) % 28)] = int'(now - xoff_probe_time[CHANNEL] + 1);
                    xoff_probe_time[CHANNEL] = -1;
                  end
                end
                default: ;
              endcase
              if ((kind == SET_ACK || kind == SET_NACK) && data[255:64] != '0)
                fail({who(), ": ACK or NACK beat with bits 255:64 set"});
            end
            KIND_IDLE: check_idle();
            default: fail($sformatf("%s: malformed control word %h between frames", who(), data[63:0]));
          endcase
        end
      end
    end
  end

endmodule
