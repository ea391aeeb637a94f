package llr_tb_pkg;

  // line codes
  localparam logic [7:0] CODE_FRAME = 8'hFB;
  localparam logic [7:0] CODE_SET = 8'h9C;
  localparam logic [7:0] CODE_IDLE = 8'h07;

  localparam int SET_ACK = 1;
  localparam int SET_NACK = 2;
  localparam int SET_INIT_REQUEST = 3;
  localparam int SET_INIT_ANSWER = 4;
  localparam int SET_PFC = 5;

  localparam logic [63:0] INIT_PATTERN = 64'h9E3779B97F4A7C15;

  // transmit slot: valid at every phase but these
  localparam logic [27:0] SLOT_VALID = ~(28'b1 << 3 | 28'b1 << 6 | 28'b1 << 10 | 28'b1 << 13 |
                                         28'b1 << 17 | 28'b1 << 20 | 28'b1 << 24 | 28'b1 << 27);

  // ACK loop of the far end. The loop seen by the replay buffer is 512 beats
  // at 20 beats per 28 cycles (717 cycles, 655 ns). The block's own cycles are
  // taken from the latency table until they are stated: 3 from a replay write
  // to pcs_tx (bank address, bank mux, output register) and 3 from an ACK at
  // pcs_rx to the release (input register, decode, pointer update).
  localparam int LOOP_CYCLES = 717;
  localparam int BLOCK_TX_CYCLES = 3;
  localparam int BLOCK_RX_CYCLES = 3;
  localparam int MAX_FRAME_CYCLES = 180;
  localparam int FAR_ACK_CYCLES = LOOP_CYCLES - BLOCK_TX_CYCLES - BLOCK_RX_CYCLES - MAX_FRAME_CYCLES;

  // far end's share of the loop, from the last beat of a frame at pcs_tx to
  // its ACK at pcs_rx, with 179 cycles behind a maximum frame of its own
  localparam int LINE_FRAME_CYCLES = 179;
  localparam int FAR_TURNAROUND_CYCLES = LOOP_CYCLES - BLOCK_TX_CYCLES - LINE_FRAME_CYCLES - BLOCK_RX_CYCLES;

  // ACK at pcs_rx that moves the tail past frames a replay has not yet sent,
  // to the last first beat at pcs_tx that may still carry one of them, as the
  // latency table states
  localparam int SKIP_CYCLES = 10;

  // An accepted frame drops a waiting NACK that is not at pcs_tx by four cycles after the frame's
  // last beat at pcs_rx. A frame held back for that NACK leaves an idle beat one cycle later, the
  // only cycle in which the drop can leave one.
  localparam int NACK_CANCEL_CYCLES = 5;

  // NACK at pcs_rx to the first cycle in which its replay is pending on the line. With nothing
  // else to send the replay's first beat is at pcs_tx in cycle 7 or 8, by the slot phase.
  localparam int NACK_PENDING_CYCLES = 9;

  // ACK at pcs_rx that frees replay space to the rise of host_tx_ready, and NACK at the end of a
  // burst to its first replayed beat behind one minimum frame, both measured until stated
  localparam int RELEASE_CYCLES = 20;
  localparam int BUSY_NACK_CYCLES = 24;

  // a NACK that reaches pcs_rx this many cycles after an ACK reads the descriptor ring in the
  // cycle of the ACK's tail read, and goes first
  localparam int TAIL_READ_CYCLE = 3;

  // ACK of every frame sent this many cycles past REPLAY_TIMEOUT after the ACK that restarted the
  // replay timer, one cycle later in each try, so that a try reaches pcs_rx while the time-out's
  // replay read is in the descriptor ring (cycle 454 with REPLAY_TIMEOUT 450 measured)
  localparam int RACE_FIRST = -1;
  localparam int RACE_OFFSETS = 8;

  // core_rst_n rising just after a falling clock edge, to the first cycle whose pcs_rx beat the
  // channels act on. They leave reset at the seventh rising edge and take the beat presented after it.
  localparam int CHANNEL_RELEASE_CYCLES = 7;

  // axi_rst_n falling just before a rising edge of axi_clk, to the first XOFF beat at pcs_tx that
  // the default threshold causes. The synchronizer takes the reset at that edge and the register
  // its default at the next axi_clk edge, two core cycles later. The buffer partition registers
  // it at the next core edge, each slice copies it at the one after and sets the XOFF flag at the
  // next, and four registers follow (buffer output, station, channel input, transmit output). An
  // invalid phase adds one.
  localparam int DEFAULT_XOFF_CYCLES = 10;

  // edges of axi_clk after axi_rst_n rises at which the AXI domain is still in reset
  localparam int AXI_RELEASE_EDGES = 2;

  // INIT request at pcs_rx to its answer at pcs_tx on a free line, taken
  // from the NACK figure until stated (cycle 7, or the next valid beat)
  localparam int INIT_ANSWER_CYCLES = 7;

  typedef enum int {KIND_BAD, KIND_FRAME, KIND_SET, KIND_IDLE} beat_kind_t;

  typedef struct packed {
    logic [31:0] id;
    logic [2:0] prio;
    logic [12:0] length;
    logic may_lose;
  } frame_record_t;

  typedef struct packed {
    logic [31:0] id;
    logic [11:0] seq;
    logic [12:0] length;
  } delivery_t;

  // time and verdict
  longint now;
  int errors;
  int verbose;
  bit traffic_check_off;

  // random streams: 0 bench, 1 to 4 host sources, 5 to 8 far ends, 9 to 12 sinks
  logic [31:0] random_state [16];

  // expected frames: direction 0 host to far end (lane 0), 1 far end to host (lane = priority)
  frame_record_t expected [2][4][8][$];
  int frames_lost [2][4];
  int frames_redelivered [2][4];

  // recent deliveries, and those that may come again after a core reset
  delivery_t delivered [2][4][8][$];
  delivery_t redeliverable [2][4][8][$];
  int frames_delivered [2][4];
  int next_id [2][4];

  // host source knobs and counts
  bit source_enable [4];
  int source_length_min [4];
  int source_length_max [4];
  int source_length_mode [4];
  logic [7:0] source_prio_mask [4];
  int source_frame_limit [4];
  int source_last_error_permille [4];
  int source_odd_length_permille [4];
  int source_pause_grace [4];
  int source_frames_taken [4];
  int source_last_errors [4];
  bit source_busy [4];
  longint source_last_take [4];
  longint source_first_take [4];
  int source_active_prio [4];
  logic [31:0] source_active_id [4];
  longint source_active_start [4];
  logic [31:0] source_done_id [4];
  longint source_done_time [4];

  // host sink knobs
  int sink_ready_mode [4];
  int sink_ready_permille [4];

  // far end knobs
  bit far_source_enable [4];
  int far_length_min [4];
  int far_length_max [4];
  int far_length_mode [4];
  logic [7:0] far_prio_mask [4];
  int far_frame_limit [4];
  int far_pattern [4];
  int far_align_phase [4];
  bit far_hold_to_codeword [4];
  int far_flag_out_permille [4];
  int far_flag_in_permille [4];
  int far_drop_out_permille [4];
  bit far_scramble [4];
  int far_wire_delay [4];
  int far_ack_cycles [4];
  int far_ack_coalesce [4];
  int far_ack_delay [4];
  int far_ack_turnaround [4] = '{-1, -1, -1, -1};
  int far_nack_repeat [4];
  int far_replay_timeout [4];
  int far_init_interval [4];
  int far_flag_set_kind [4];
  int far_flag_set_count [4];
  int far_flag_frame_codeword [4];
  int far_flag_in_kind [4];
  int far_flag_in_count [4];
  int far_mark_frames [4];
  bit far_bad_ack [4];
  bit far_stray_answer [4];
  bit far_out_of_range [4];
  bit far_duplicate [4];
  bit far_reset [4];
  bit far_pfc_request [4];
  bit far_probe_nack [4];
  int far_flag_out_count [4];
  int far_prio_sequence [4][$];
  longint pfc_in_time [4];
  logic [7:0] far_pfc_enable [4];
  logic [127:0] far_pfc_times [4];
  int far_pfc_random_interval [4];

  // far end state seen by the tests
  bit far_link_up [4];
  int far_outstanding [4];
  int far_pending_ack [4];
  bit far_rx_idle [4];
  int far_sets_in [4];
  int far_nacks_in [4];
  int far_acknacks_in [4];
  int far_nacks_in_range [4];
  int far_acknacks_out_of_range [4];
  int far_uncorr_in [4];
  int far_requests_in [4];
  int far_frames_dropped_expected [4];
  longint far_answer_time [4];
  // first preamble at pcs_rx after the INIT answer that ended link initialization
  longint far_first_frame_time [4];
  // an INIT request in the cycle before the answer that ends the far end's link
  // initialization arrives, and frames at pcs_rx in the cycle after a request
  bit far_request_before_answer [4];
  int far_frames_after_request [4];
  logic [15:0] request_tags [4][$];
  longint request_times [4][$];
  logic [7:0] far_paused [4];
  bit far_ack_mute [4];
  bit far_set_once [4];
  int far_set_once_kind [4];
  logic [11:0] far_set_once_seq [4];
  longint far_set_once_time [4];
  longint far_frame_end_time [4];
  logic [11:0] far_frame_end_seq [4];
  bit far_pfc_garbage [4];
  int far_cut_beat [4];
  bit far_pause_deaf [4];
  longint far_flagged_times [4][$];

  // ordered sets sent back to back from the next codeword start, and a frame lost whole on the line
  int far_burst_kind [4][$];
  logic [11:0] far_burst_seq [4][$];
  bit far_lose_frame [4];
  logic [11:0] far_lost_seq [4];

  // The valid beat after the next frame's last beat: 1 the frame behind it, 2 an ACK with a
  // wrong check byte, 3 the start of a flagged codeword. The frame's sequence and the time the
  // beat reached pcs_rx are kept. An ACK with a wrong check byte may also be sent once alone.
  int far_after_frame [4];
  logic [11:0] far_after_frame_seq [4];
  longint far_after_frame_time [4];
  bit far_bad_check_once [4];
  longint far_bad_check_time [4];

  // INIT tag and interval the requests must carry
  int core_resets;
  int init_interval;

  // latency probes
  longint nack_probe_time [4];
  logic [11:0] nack_probe_seq [4];
  int nack_latency [28];
  longint xoff_probe_time [4];
  int xoff_probe_prio [4];
  int xoff_latency [28];
  int far_xoff_probe_beat [4];
  longint xon_seen_time [4];
  int xoff_watch_prio [4];
  int xoff_last_latency [4];
  int xoff_last_expected [4];

  // replay time-out probe
  bit replay_watch [4];
  logic [11:0] replay_watch_seq [4];
  longint replay_watch_times [4][$];

  // transmit monitor
  longint block_phase_zero [4];
  bit block_phase_known [4];
  int monitor_nacks [4];
  int monitor_acks [4];
  int monitor_pfc [4];
  // class enables of every PFC beat at pcs_tx since the last core reset
  logic [7:0] monitor_pfc_classes [4];
  int monitor_frames_new [4];
  int monitor_frames_replayed [4];
  int monitor_beats_replayed [4];
  int monitor_answers [4];
  int monitor_requests [4];
  logic [15:0] monitor_last_tag [4];
  longint monitor_first_request [4];
  longint monitor_ack_time [4];
  logic [11:0] monitor_ack_seq [4];
  bit monitor_tag_seen [4];
  logic [11:0] monitor_next_seq [4];
  longint monitor_last_frame_time [4];
  bit throughput_window;
  longint busy_beats [4];
  longint loop_longest [4];
  longint loop_total [4];
  longint loop_count [4];
  longint loop_shortest [4];
  longint first_loop_longest [4];
  longint first_loop_total [4];
  longint window_cycles [4];
  int prio_frames_sent [4][8];
  longint monitor_nack_times [4][$];
  logic [11:0] monitor_nack_seqs [4][$];
  longint pfc_xoff_times [4][8][$];
  int pfc_xon_count [4][8];
  longint pfc_xon_time [4][8];

  // sink frames left to take in mode 3
  int sink_frame_budget [4];

  // tail as the block's pcs_rx saw it, and when each move arrived
  logic [11:0] tail_seen [4];
  logic [11:0] tail_moves [4][$];
  longint tail_move_times [4][$];
  // latest NACK at pcs_rx of a frame between that tail and the newest frame sent
  longint nack_in_time [4] = '{-1, -1, -1, -1};
  int skip_late_worst;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL cycle %0d: %s", now, message);
  endfunction

  function automatic logic [31:0] random_word(int stream);
    logic [31:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic logic [7:0] crc8(logic [55:0] word);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int i = 0; i < 56; i++) begin
      feedback = crc[7] ^ word[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic int beats_of(int length);
    return (length + 31) / 32;
  endfunction

  function automatic int corrected_length(int length);
    if (length < 72) return 72;
    if (length > 4096) return 4096;
    return length;
  endfunction

  // a is below b
  function automatic bit seq_below(logic [11:0] a, logic [11:0] b);
    logic [11:0] distance;
    distance = b - a;
    return distance >= 1 && distance <= 2048;
  endfunction

  // s in [low, high] modulo 4096
  function automatic bit seq_within(logic [11:0] s, logic [11:0] low, logic [11:0] high);
    logic [11:0] span;
    logic [11:0] offset;
    span = high - low;
    offset = s - low;
    return offset <= span;
  endfunction

  function automatic logic [63:0] preamble(logic [11:0] seq, logic [2:0] prio, logic [12:0] length);
    logic [55:0] body;
    body = {19'b0, length, 1'b0, prio, seq, CODE_FRAME};
    return {crc8(body), body};
  endfunction

  function automatic logic [255:0] set_beat(int kind, logic [11:0] seq, logic [15:0] tag,
                                            logic [7:0] enable, logic [127:0] times);
    logic [55:0] body;
    logic [255:0] beat;
    body = {8'b0, enable, tag, seq, kind[3:0], CODE_SET};
    beat = '0;
    beat[63:0] = {crc8(body), body};
    if (kind == SET_INIT_REQUEST || kind == SET_INIT_ANSWER) beat[255:64] = {3{INIT_PATTERN}};
    if (kind == SET_PFC) beat[191:64] = times;
    return beat;
  endfunction

  function automatic logic [255:0] idle_beat();
    return {248'b0, CODE_IDLE};
  endfunction

  // well formed as the receiver judges it
  function automatic beat_kind_t classify(logic [255:0] beat);
    logic [3:0] kind;
    if (beat[7:0] == CODE_IDLE) return beat[255:8] == '0 ? KIND_IDLE : KIND_BAD;
    if (beat[63:56] != crc8(beat[55:0])) return KIND_BAD;
    if (beat[7:0] == CODE_FRAME) begin
      if (beat[55:37] != '0 || beat[23]) return KIND_BAD;
      if (beat[36:24] < 72 || beat[36:24] > 4096) return KIND_BAD;
      return KIND_FRAME;
    end
    if (beat[7:0] != CODE_SET) return KIND_BAD;
    kind = beat[11:8];
    if (beat[55:48] != '0 || kind < 1 || kind > 5) return KIND_BAD;
    if ((kind == SET_ACK || kind == SET_NACK) && beat[47:24] != '0) return KIND_BAD;
    if ((kind == SET_INIT_REQUEST || kind == SET_INIT_ANSWER) &&
        (beat[47:40] != '0 || beat[255:64] != {3{INIT_PATTERN}})) return KIND_BAD;
    if (kind == SET_PFC && beat[39:12] != '0) return KIND_BAD;
    return KIND_SET;
  endfunction

  function automatic bit is_init(logic [255:0] beat);
    return classify(beat) == KIND_SET &&
           (beat[11:8] == SET_INIT_REQUEST || beat[11:8] == SET_INIT_ANSWER);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // host data of a frame beat; the first beat's bits 63:0 are overwritten by the preamble
  function automatic logic [255:0] payload(int direction, int channel, logic [31:0] id, int beat);
    logic [31:0] base;
    logic [255:0] data;
    base = mix(id ^ {direction[0], channel[1:0], 29'h0ACE1});
    base = mix(base + beat[31:0] * 32'h9E3779B1);
    for (int w = 0; w < 8; w++) data[32*w +: 32] = mix(base + w);
    if (beat == 0) data[95:64] = id;
    return data;
  endfunction

  function automatic void expect_frame(int direction, int channel, int lane, frame_record_t record);
    expected[direction][channel][lane].push_back(record);
  endfunction

  function automatic void mark_may_lose(int direction, int channel);
    for (int lane = 0; lane < 8; lane++)
      foreach (expected[direction][channel][lane][i]) expected[direction][channel][lane][i].may_lose = 1;
  endfunction

  // frames delivered from first_id on, not yet acknowledged at a core reset, may be delivered once more
  function automatic void allow_redelivery(int direction, int channel, logic [31:0] first_id);
    for (int lane = 0; lane < 8; lane++) begin
      redeliverable[direction][channel][lane].delete();
      foreach (delivered[direction][channel][lane][i])
        if (delivered[direction][channel][lane][i].id >= first_id)
          redeliverable[direction][channel][lane].push_back(delivered[direction][channel][lane][i]);
    end
  endfunction

  // Earlier frames of the lane may be skipped, because an acknowledgment still on the line at
  // the reset can release them before the replay.
  function automatic void frame_redelivered(int direction, int channel, int lane, logic [31:0] id,
                                            logic [11:0] seq, int length, string where);
    int index;
    delivery_t first;
    index = -1;
    foreach (redeliverable[direction][channel][lane][i])
      if (index < 0 && redeliverable[direction][channel][lane][i].id == id) index = i;
    if (index < 0) begin
      fail($sformatf("%s channel %0d: frame %0d arrived twice or was never sent", where, channel, id));
      return;
    end
    first = redeliverable[direction][channel][lane][index];
    if (first.seq != seq)
      fail($sformatf("%s channel %0d: frame %0d delivered again with sequence %0d, first with %0d", where, channel,
                     id, seq, first.seq));
    if (first.length != length)
      fail($sformatf("%s channel %0d: frame %0d delivered again with length %0d, first with %0d", where, channel,
                     id, length, first.length));
    for (int i = 0; i <= index; i++) void'(redeliverable[direction][channel][lane].pop_front());
    frames_redelivered[direction][channel]++;
  endfunction

  // a whole frame arrived: in order, once, as sent
  function automatic void frame_arrived(int direction, int channel, int lane, logic [31:0] id, logic [11:0] seq,
                                        logic [2:0] prio, int length, string where);
    int index;
    index = -1;
    foreach (expected[direction][channel][lane][i])
      if (index < 0 && expected[direction][channel][lane][i].id == id) index = i;
    if (index < 0) begin
      frame_redelivered(direction, channel, lane, id, seq, length, where);
      return;
    end
    for (int i = 0; i < index; i++) begin
      if (!expected[direction][channel][lane][0].may_lose)
        fail($sformatf("%s channel %0d: frame %0d lost or overtaken by frame %0d", where, channel,
                       expected[direction][channel][lane][0].id, id));
      frames_lost[direction][channel]++;
      void'(expected[direction][channel][lane].pop_front());
    end
    if (expected[direction][channel][lane][0].prio != prio)
      fail($sformatf("%s channel %0d: frame %0d priority %0d, sent with %0d", where, channel, id, prio,
                     expected[direction][channel][lane][0].prio));
    if (expected[direction][channel][lane][0].length != length)
      fail($sformatf("%s channel %0d: frame %0d length %0d, sent with %0d", where, channel, id, length,
                     expected[direction][channel][lane][0].length));
    void'(expected[direction][channel][lane].pop_front());
    frames_delivered[direction][channel]++;

    // a new frame comes after every replayed one of its lane
    redeliverable[direction][channel][lane].delete();
    delivered[direction][channel][lane].push_back('{id: id, seq: seq, length: 13'(length)});
    if (delivered[direction][channel][lane].size() > 512) void'(delivered[direction][channel][lane].pop_front());
  endfunction

  function automatic int frames_expected(int direction, int channel);
    int count;
    count = 0;
    for (int lane = 0; lane < 8; lane++)
      foreach (expected[direction][channel][lane][i])
        if (!expected[direction][channel][lane][i].may_lose) count++;
    return count;
  endfunction

endpackage
