module replay_ctrl
  import llr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] cfg_replay_timeout,
  input  logic        link_init,

  input  logic        ack_received,
  input  logic        nack_received,
  input  logic [11:0] set_seq,
  input  logic [11:0] set_read_seq,
  input  logic        init_request_applied,

  input  logic [11:0] head_seq,
  input  logic [10:0] alloc_stamp,
  input  logic [11:0] written_seq,
  input  logic        first_arrival,
  input  logic [9:0]  arrival_address,

  input  logic [11:0] next_seq,
  input  logic        next_step,
  input  logic [11:0] frame_read_seq,
  input  logic        line_below_tail,

  output logic        ack_read,
  output logic [11:0] ack_read_seq,
  output logic        nack_read,
  output logic        replay_read,
  output logic        tail_read,
  input  logic        ack_granted,
  input  logic        nack_granted,
  input  logic        replay_granted,
  input  logic        tail_granted,
  input  logic        result_ack,
  input  logic        result_nack,
  input  logic        result_replay,
  input  logic        result_tail,
  input  logic [11:0] result_seq,
  input  logic [31:0] result_word,

  output logic [11:0] tail_seq,
  output logic [10:0] release_stamp,

  output logic        redirect,
  output logic [11:0] redirect_seq,
  output logic [9:0]  redirect_address,
  output logic        replay_start,
  output logic        replay_ready,
  output logic        start_hold,

  output logic        nack_accepted,
  output logic        acknack_ignored,
  output logic        replay_timeout
);

  // acceptance takes two steps. The first registers the distances from the
  // tail, both as it stands and as the set in the second step would leave
  // it, so that back-to-back ACKs and NACKs need no stall.
  logic set_is_ack;
  logic set_is_nack;
  logic set_any;
  logic [11:0] set_seq_q;
  logic [11:0] candidate_tail;
  logic [11:0] offset_kept;
  logic [11:0] window_kept;
  logic [11:0] offset_moved;
  logic [11:0] window_moved;
  logic tail_moved;

  assign candidate_tail = set_is_ack ? set_seq_q + 12'd1 : set_seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_is_ack <= 1'b0;
      set_is_nack <= 1'b0;
      set_any <= 1'b0;
    end else begin
      set_is_ack <= ack_received && !link_init;
      set_is_nack <= nack_received && !link_init;
      set_any <= ack_received || nack_received;
    end
  end

  always_ff @(posedge clk) begin
    set_seq_q <= set_seq;
    offset_kept <= set_seq - tail_seq;
    window_kept <= head_seq - tail_seq;
    offset_moved <= set_seq - candidate_tail;
    window_moved <= head_seq - candidate_tail;
  end

  logic [11:0] offset;
  logic [11:0] window;
  logic replay_active;
  logic [11:0] replay_nack_seq;
  logic [11:0] replay_end;
  logic repeat_nack;
  logic accept_ack;
  logic accept_nack;
  logic accept;
  logic nack_replays_now;
  logic [11:0] new_tail;

  assign offset = tail_moved ? offset_moved : offset_kept;
  assign window = tail_moved ? window_moved : window_kept;
  assign repeat_nack = replay_active && (set_seq_q == replay_nack_seq);
  assign accept_ack = set_is_ack && (offset < window);
  assign accept_nack = set_is_nack && (offset <= window) && !repeat_nack;
  assign accept = accept_ack || accept_nack;
  assign nack_replays_now = accept_nack && (set_seq_q != head_seq);
  assign new_tail = candidate_tail;

  // every ACK and NACK reads the descriptor of the frame it would leave at
  // the tail at once, before the window check. A NACK's result starts its
  // replay and an ACK's the skip of released frames, both within their
  // latency, and only if the set is accepted and still names the tail.
  // An ACK read that finds the write queue full is made again in the next
  // cycle, unless a newer ACK comes then. The newer ACK's read takes its
  // place, because a read made behind its own ACK would name a tail that the
  // newer ACK has already moved, and so would every read after it.
  logic ack_retry;
  logic [11:0] ack_retry_seq;
  logic ack_new;

  assign ack_new = ack_received && !link_init;
  assign ack_read = ack_retry || ack_new;
  assign ack_read_seq = ack_new ? set_read_seq : ack_retry_seq;
  assign nack_read = nack_received && !link_init;

  always_ff @(posedge clk) begin
    if (!rst_n || link_init) begin
      ack_retry <= 1'b0;
    end else begin
      ack_retry <= ack_read && !ack_granted;
    end
  end

  always_ff @(posedge clk) begin
    ack_retry_seq <= ack_read_seq;
  end

  // outstanding frames, from the next tail and head
  logic [11:0] head_next;
  logic outstanding;

  assign head_next = head_seq + {11'd0, first_arrival};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else begin
      outstanding <= accept ? (new_tail != head_next) : (tail_seq != head_next);
    end
  end

  // effects taken a cycle later
  logic nack_replays;
  logic tail_reaches_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_moved <= 1'b0;
      nack_replays <= 1'b0;
    end else begin
      tail_moved <= accept;
      nack_replays <= nack_replays_now;
    end
  end

  assign tail_reaches_head = tail_moved && !outstanding;

  // replay timer
  logic [15:0] timer;
  logic timer_done;
  logic replay_begins;

  // the count restarts a cycle after an acceptance, so it cannot expire in
  // that cycle. An expiry there would end the replay that a NACK just began.
  assign timer_done = outstanding && (timer >= cfg_replay_timeout) && !tail_moved;
  assign replay_begins = nack_replays || timer_done || init_request_applied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (tail_moved || replay_begins || !outstanding) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // tail and its place in the buffer
  logic [10:0] tail_stamp;
  logic tail_read_pending;
  logic replay_read_pending;
  logic nack_read_granted;
  logic nack_result_used;
  logic ack_read_granted;
  logic ack_result_known;
  logic read_ready;
  logic result_used;
  logic [9:0] result_address;
  logic [10:0] result_stamp;

  assign result_address = result_word[9:0];
  assign result_stamp = result_word[DESC_STAMP_LSB +: STAMP_BITS];
  assign result_used = (result_nack && nack_result_used) || result_replay || result_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_seq <= '0;
      tail_stamp <= '0;
      tail_read_pending <= 1'b0;
    end else begin
      if (accept) begin
        tail_seq <= new_tail;
      end
      if (tail_reaches_head) begin
        tail_stamp <= alloc_stamp;
      end else if (result_used && (result_seq == tail_seq) && !tail_moved) begin
        tail_stamp <= result_stamp;
      end
      if (tail_moved) begin
        tail_read_pending <= outstanding;
      end else if (tail_granted || !outstanding) begin
        tail_read_pending <= 1'b0;
      end
    end
  end

  assign tail_read = tail_read_pending && outstanding;

  // space up to the tail is released only while no frame behind the tail
  // is on the line or about to start. Both stamps only move forward, so a
  // held release keeps the space of every frame from the line frame on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_stamp <= '0;
    end else if (!line_below_tail) begin
      release_stamp <= tail_stamp;
    end
  end

  // replays from the tail, and NACK reads that lost the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_read_pending <= 1'b0;
    end else if ((nack_replays && !nack_result_used) || (timer_done && !nack_replays_now) || init_request_applied) begin
      replay_read_pending <= 1'b1;
    end else if (replay_granted || !outstanding || nack_replays_now) begin
      replay_read_pending <= 1'b0;
    end
  end

  assign replay_read = replay_read_pending && outstanding;

  // side information, in step with the ring results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_read_granted <= 1'b0;
      nack_result_used <= 1'b0;
      ack_read_granted <= 1'b0;
      ack_result_known <= 1'b0;
      read_ready <= 1'b0;
      replay_ready <= 1'b0;
    end else begin
      nack_read_granted <= nack_granted;
      nack_result_used <= nack_replays_now && nack_read_granted;
      ack_read_granted <= ack_granted && seq_below(ack_read_seq, head_next);
      ack_result_known <= ack_read_granted;
      read_ready <= nack_granted ? seq_below(set_seq, written_seq) : seq_below(accept_ack ? new_tail : tail_seq, written_seq);
      replay_ready <= read_ready;
    end
  end

  // replay in progress, ended when next_seq reaches the old head after the
  // replay's own redirect. A frame on the line at the redirect does not step
  // next_seq, and a replay read granted before the acceptance names an older
  // tail, so neither ends the replay.
  logic replay_redirected;
  logic nack_replays_late;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_replays_late <= 1'b0;
    end else begin
      nack_replays_late <= nack_replays;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_redirected <= 1'b0;
      replay_nack_seq <= '0;
      replay_end <= '0;
    end else if (nack_replays_now) begin
      replay_active <= 1'b1;
      replay_redirected <= 1'b0;
      replay_nack_seq <= set_seq_q;
      replay_end <= head_seq;
    end else begin
      if (replay_start && (result_nack || !(nack_replays || nack_replays_late))) begin
        replay_redirected <= 1'b1;
      end
      if ((replay_redirected && (next_seq == replay_end)) || timer_done || init_request_applied || !outstanding) begin
        replay_active <= 1'b0;
      end
    end
  end

  // frames released while the transmitter is behind the tail are skipped.
  // When every frame is released, the start of the next one is taken from
  // the host side at its first beat, and the redirect leaves a register.
  logic skip_wait;
  logic skip_known;
  logic [11:0] skip_seq;
  logic [9:0] skip_address;
  logic skip_event;
  logic skip_behind_tail;

  // a replay read granted in the last two cycles still redirects after the
  // tail reaches the head, so the transmitter then counts as away from it.
  logic [1:0] replay_in_ring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_in_ring <= '0;
    end else begin
      replay_in_ring <= {replay_in_ring[0], replay_granted};
    end
  end

  // a replay read granted up to the cycle in which a NACK's replay is
  // decided is superseded by it, so its result is dropped. A time-out just
  // ahead of the NACK would otherwise send the NACK's frame twice in a row.
  logic [1:0] replay_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_dropped <= '0;
    end else if (nack_replays_now) begin
      replay_dropped <= {replay_granted, replay_in_ring[0]};
    end else begin
      replay_dropped <= {1'b0, replay_dropped[1]};
    end
  end

  // a replay read granted while an ACK moves the tail reads the old tail, a
  // frame that the ACK releases, so its redirect takes the new tail's
  // descriptor instead. The ACK's own read gives it a cycle earlier, unless
  // the new tail's first beat was taken only in the acceptance cycle. The
  // ring's entry is then stale and the host side gives the descriptor. Where
  // the first beat comes later still, the tail reaches the head and the skip
  // wait drops the replay result.
  logic [1:0] replay_behind_ack;
  logic ack_known;
  logic [11:0] known_tail_seq;
  logic [9:0] known_tail_address;

  assign ack_known = result_ack && ack_result_known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_behind_ack <= '0;
    end else begin
      replay_behind_ack <= {replay_behind_ack[0], replay_granted && accept_ack};
    end
  end

  always_ff @(posedge clk) begin
    if (ack_known) begin
      known_tail_seq <= result_seq;
      known_tail_address <= result_address;
    end else if (first_arrival) begin
      known_tail_seq <= head_seq;
      known_tail_address <= arrival_address;
    end
  end

  // tail of the cycle before
  logic [11:0] tail_before;

  always_ff @(posedge clk) begin
    tail_before <= tail_seq;
  end

  assign skip_event = tail_reaches_head && ((next_seq != head_seq) || (replay_in_ring != 2'b00));
  assign skip_behind_tail = (result_tail || ack_known) && (result_seq == tail_seq) && seq_below(next_seq, result_seq);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_wait <= 1'b0;
      skip_known <= 1'b0;
      skip_seq <= '0;
      skip_address <= '0;
    end else if (skip_event) begin
      skip_wait <= 1'b1;
      skip_known <= first_arrival;
      skip_seq <= head_seq;
      skip_address <= arrival_address;
    end else if (skip_known) begin
      skip_wait <= 1'b0;
      skip_known <= 1'b0;
    end else if (skip_wait && first_arrival) begin
      skip_known <= 1'b1;
      skip_address <= arrival_address;
    end
  end

  // no frame starts while the next one lies below the tail of the cycle
  // before, so a skip that waits on the ring never lets a released frame out
  // late. A frame is held only from the third cycle of the tail that passed
  // it, because an ACK read made again redirects in the second, and a
  // read that a newer ACK took over leaves its tail with no redirect at
  // all. The compare takes the next frame as it stands after the edge, since
  // one made before a redirect or a step would hold the frame that follows
  // it.
  logic hold_below_tail;

  always_ff @(posedge clk) begin
    if (!rst_n || redirect) begin
      hold_below_tail <= 1'b0;
    end else if (next_step) begin
      hold_below_tail <= seq_below(frame_read_seq + 12'd1, tail_before);
    end else begin
      hold_below_tail <= seq_below(next_seq, tail_before);
    end
  end

  assign start_hold = skip_wait || hold_below_tail;

  // new place of the transmitter
  always_comb begin
    replay_start = ((result_nack && nack_result_used) || (result_replay && !replay_dropped[0])) && !skip_wait;
    redirect = replay_start || skip_behind_tail || skip_known;
    if (skip_known) begin
      redirect_seq = skip_seq;
      redirect_address = skip_address;
    end else if (replay_behind_ack[1]) begin
      redirect_seq = known_tail_seq;
      redirect_address = known_tail_address;
    end else begin
      redirect_seq = result_seq;
      redirect_address = result_address;
    end
  end

  // statistics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_accepted <= 1'b0;
      acknack_ignored <= 1'b0;
      replay_timeout <= 1'b0;
    end else begin
      nack_accepted <= accept_nack;
      acknack_ignored <= set_any && !accept;
      replay_timeout <= timer_done;
    end
  end

endmodule
