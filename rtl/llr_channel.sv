module llr_channel
  import llr_pkg::*;
#(
  parameter int REPLAY_DEPTH = 768
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [15:0]  init_tag,

  input  logic [255:0] pcs_rx_data,
  input  logic         pcs_rx_valid,
  input  logic         pcs_rx_cw_start,
  input  logic         pcs_rx_uncorr,
  output logic [255:0] pcs_tx_data,
  output logic         pcs_tx_valid,
  output logic         pcs_tx_cw_start,

  input  logic [255:0] host_tx_data,
  input  logic         host_tx_valid,
  input  logic         host_tx_last,
  input  logic [2:0]   host_tx_prio,
  output logic         host_tx_ready,
  output logic [7:0]   host_tx_pause,

  output logic [255:0] rxq_data,
  output logic         rxq_valid,
  output logic         rxq_last,
  output logic         rxq_drop,
  output logic [2:0]   rxq_prio,

  input  logic         pfc_valid,
  input  logic [7:0]   pfc_xoff,
  input  logic [7:0]   pfc_xon,

  input  logic         credit_valid,
  input  logic [4:0]   credit_blocks,

  input  logic [7:0]   cfg_ack_coalesce,
  input  logic [15:0]  cfg_ack_delay,
  input  logic [15:0]  cfg_replay_timeout,
  input  logic [15:0]  cfg_nack_repeat,
  input  logic [15:0]  cfg_pause_quanta,
  input  logic [15:0]  cfg_init_interval,

  output logic [STAT_EVENTS-1:0] stat_event,
  output logic         link_up,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic clk;

  assign clk = core_clk;

  // scan chains are stitched by the flow.
  assign scan_out = 4'd0;

  // reset tree stage
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  logic [255:0] rx_data;
  logic rx_valid;
  logic rx_cw_start;
  logic rx_uncorr;
  logic [255:0] host_data;
  logic host_valid;
  logic host_last;
  logic [2:0] host_prio;
  logic pfc_valid_q;
  logic [7:0] pfc_xoff_q;
  logic [7:0] pfc_xon_q;
  logic credit_valid_q;
  logic [4:0] credit_blocks_q;
  logic [7:0] ack_coalesce;
  logic [15:0] ack_delay;
  logic [15:0] replay_timeout;
  logic [15:0] nack_repeat;
  logic [15:0] pause_quanta;
  logic [15:0] init_interval;
  logic [15:0] init_tag_q;

  logic rx_data_clk;
  logic host_data_clk;

  clock_gate u_rx_data_gate (
    .clk       (clk),
    .enable    (pcs_rx_valid),
    .scan_en   (scan_en),
    .gated_clk (rx_data_clk)
  );

  clock_gate u_host_data_gate (
    .clk       (clk),
    .enable    (host_tx_valid),
    .scan_en   (scan_en),
    .gated_clk (host_data_clk)
  );

  always_ff @(posedge rx_data_clk) begin
    rx_data <= pcs_rx_data;
  end

  always_ff @(posedge host_data_clk) begin
    host_data <= host_tx_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rx_valid <= 1'b0;
      host_valid <= 1'b0;
      pfc_valid_q <= 1'b0;
      credit_valid_q <= 1'b0;
    end else begin
      rx_valid <= pcs_rx_valid;
      host_valid <= host_tx_valid;
      pfc_valid_q <= pfc_valid;
      credit_valid_q <= credit_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_cw_start <= pcs_rx_cw_start;
    rx_uncorr <= pcs_rx_uncorr;
    host_last <= host_tx_last;
    host_prio <= host_tx_prio;
    pfc_xoff_q <= pfc_xoff;
    pfc_xon_q <= pfc_xon;
    credit_blocks_q <= credit_blocks;
    ack_coalesce <= cfg_ack_coalesce;
    ack_delay <= cfg_ack_delay;
    replay_timeout <= cfg_replay_timeout;
    nack_repeat <= cfg_nack_repeat;
    pause_quanta <= cfg_pause_quanta;
    init_interval <= cfg_init_interval;
    init_tag_q <= init_tag;
  end

  // receive
  logic link_init_state;
  logic [15:0] own_tag;
  logic [11:0] expected_seq;
  logic frame_accepted;
  logic error_event;
  logic out_of_sequence;
  logic duplicate;
  logic frame_dropped;
  logic uncorr_codeword;
  logic ack_received;
  logic nack_received;
  logic [11:0] set_seq;
  logic [11:0] set_read_seq;
  logic pfc_received;
  logic [7:0] pfc_classes;
  logic [127:0] pfc_times;
  logic init_request_received;
  logic [15:0] init_request_tag;
  logic slot_start;

  rx_checker u_rx_checker (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .beat_data             (rx_data),
    .beat_valid            (rx_valid),
    .beat_cw_start         (rx_cw_start),
    .beat_uncorr           (rx_uncorr),
    .own_tag               (own_tag),
    .link_init             (link_init_state),
    .credit_valid          (credit_valid_q),
    .credit_blocks         (credit_blocks_q),
    .rxq_data              (rxq_data),
    .rxq_valid             (rxq_valid),
    .rxq_last              (rxq_last),
    .rxq_drop              (rxq_drop),
    .rxq_prio              (rxq_prio),
    .expected_seq          (expected_seq),
    .frame_accepted        (frame_accepted),
    .error_event           (error_event),
    .out_of_sequence       (out_of_sequence),
    .duplicate             (duplicate),
    .frame_dropped         (frame_dropped),
    .uncorr_codeword       (uncorr_codeword),
    .ack_received          (ack_received),
    .nack_received         (nack_received),
    .set_seq               (set_seq),
    .set_read_seq          (set_read_seq),
    .pfc_received          (pfc_received),
    .pfc_classes           (pfc_classes),
    .pfc_times             (pfc_times),
    .init_request_received (init_request_received),
    .init_request_tag      (init_request_tag)
  );

  pause_timers u_pause_timers (
    .clk           (clk),
    .rst_n         (reset_n),
    .pfc_received  (pfc_received),
    .pfc_classes   (pfc_classes),
    .pfc_times     (pfc_times),
    .slot_start    (slot_start),
    .host_tx_pause (host_tx_pause)
  );

  // acknowledgment
  logic ack_pending;
  logic [11:0] ack_seq;
  logic nack_pending;
  logic ack_sent;
  logic nack_sent;

  ack_gen u_ack_gen (
    .clk                  (clk),
    .rst_n                (reset_n),
    .cfg_ack_coalesce     (ack_coalesce),
    .cfg_ack_delay        (ack_delay),
    .cfg_nack_repeat      (nack_repeat),
    .expected_seq         (expected_seq),
    .frame_accepted       (frame_accepted),
    .error_event          (error_event),
    .out_of_sequence      (out_of_sequence),
    .duplicate            (duplicate),
    .init_request_applied (init_request_received),
    .ack_sent             (ack_sent),
    .nack_sent            (nack_sent),
    .ack_pending          (ack_pending),
    .ack_seq              (ack_seq),
    .nack_pending         (nack_pending)
  );

  // link initialization
  logic request_pending;
  logic answer_pending;
  logic [15:0] answer_tag;
  logic request_sent;
  logic answer_sent;

  link_init u_link_init (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .init_tag              (init_tag_q),
    .cfg_init_interval     (init_interval),
    .link_init             (link_init_state),
    .init_request_received (init_request_received),
    .init_request_tag      (init_request_tag),
    .request_sent          (request_sent),
    .answer_sent           (answer_sent),
    .link_up               (link_up),
    .own_tag               (own_tag),
    .request_pending       (request_pending),
    .answer_pending        (answer_pending),
    .answer_tag            (answer_tag)
  );

  // host frames into the replay buffer
  logic host_length_error;
  logic [11:0] tail_seq;
  logic [10:0] release_stamp;
  logic [11:0] head_seq;
  logic [10:0] alloc_stamp;
  logic [11:0] written_seq;
  logic first_arrival;
  logic [9:0] arrival_address;
  logic desc_write;
  logic [7:0] desc_index;
  logic [31:0] desc_word;
  logic write_request;
  logic [9:0] write_address;
  logic [255:0] write_data;
  logic write_done;

  tx_framer #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_tx_framer (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .beat_data         (host_data),
    .beat_valid        (host_valid),
    .beat_last         (host_last),
    .beat_prio         (host_prio),
    .host_tx_ready     (host_tx_ready),
    .host_length_error (host_length_error),
    .link_init         (link_init_state),
    .tail_seq          (tail_seq),
    .release_stamp     (release_stamp),
    .head_seq          (head_seq),
    .alloc_stamp       (alloc_stamp),
    .written_seq       (written_seq),
    .first_arrival     (first_arrival),
    .arrival_address   (arrival_address),
    .desc_write        (desc_write),
    .desc_index        (desc_index),
    .desc_word         (desc_word),
    .write_request     (write_request),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_done        (write_done)
  );

  // descriptor ring
  logic ack_read;
  logic [11:0] ack_read_seq;
  logic nack_read;
  logic replay_read;
  logic tail_read;
  logic ack_granted;
  logic nack_granted;
  logic replay_granted;
  logic tail_granted;
  logic result_ack;
  logic result_nack;
  logic result_replay;
  logic result_tail;
  logic [11:0] result_seq;
  logic [31:0] result_word;

  descriptor_ring u_descriptor_ring (
    .clk            (clk),
    .rst_n          (reset_n),
    .write_valid    (desc_write),
    .write_index    (desc_index),
    .write_word     (desc_word),
    .ack_read       (ack_read),
    .ack_seq        (ack_read_seq),
    .nack_read      (nack_read),
    .nack_seq       (set_seq),
    .replay_read    (replay_read),
    .replay_seq     (tail_seq),
    .tail_read      (tail_read),
    .tail_seq       (tail_seq),
    .ack_granted    (ack_granted),
    .nack_granted   (nack_granted),
    .replay_granted (replay_granted),
    .tail_granted   (tail_granted),
    .result_ack     (result_ack),
    .result_nack    (result_nack),
    .result_replay  (result_replay),
    .result_tail    (result_tail),
    .result_seq     (result_seq),
    .result_word    (result_word)
  );

  // acknowledgment and replay
  logic [11:0] next_seq;
  logic next_step;
  logic [11:0] frame_read_seq;
  logic line_below_tail;
  logic redirect;
  logic [11:0] redirect_seq;
  logic [9:0] redirect_address;
  logic replay_start;
  logic replay_ready;
  logic start_hold;
  logic nack_accepted;
  logic acknack_ignored;
  logic replay_timeout_event;

  replay_ctrl u_replay_ctrl (
    .clk                  (clk),
    .rst_n                (reset_n),
    .cfg_replay_timeout   (replay_timeout),
    .link_init            (link_init_state),
    .ack_received         (ack_received),
    .nack_received        (nack_received),
    .set_seq              (set_seq),
    .set_read_seq         (set_read_seq),
    .init_request_applied (init_request_received),
    .head_seq             (head_seq),
    .alloc_stamp          (alloc_stamp),
    .written_seq          (written_seq),
    .first_arrival        (first_arrival),
    .arrival_address      (arrival_address),
    .next_seq             (next_seq),
    .next_step            (next_step),
    .frame_read_seq       (frame_read_seq),
    .line_below_tail      (line_below_tail),
    .ack_read             (ack_read),
    .ack_read_seq         (ack_read_seq),
    .nack_read            (nack_read),
    .replay_read          (replay_read),
    .tail_read            (tail_read),
    .ack_granted          (ack_granted),
    .nack_granted         (nack_granted),
    .replay_granted       (replay_granted),
    .tail_granted         (tail_granted),
    .result_ack           (result_ack),
    .result_nack          (result_nack),
    .result_replay        (result_replay),
    .result_tail          (result_tail),
    .result_seq           (result_seq),
    .result_word          (result_word),
    .tail_seq             (tail_seq),
    .release_stamp        (release_stamp),
    .redirect             (redirect),
    .redirect_seq         (redirect_seq),
    .redirect_address     (redirect_address),
    .replay_start         (replay_start),
    .replay_ready         (replay_ready),
    .start_hold           (start_hold),
    .nack_accepted        (nack_accepted),
    .acknack_ignored      (acknack_ignored),
    .replay_timeout       (replay_timeout_event)
  );

  // transmit line
  logic read_enable;
  logic [9:0] read_address;
  logic [3:0] read_busy;
  logic [1:0] data_bank;
  logic [255:0] read_data;
  logic stat_nack_sent;
  logic stat_frames_sent;
  logic stat_frames_replayed;
  logic stat_beats_replayed;

  tx_scheduler #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_tx_scheduler (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .pcs_tx_data          (pcs_tx_data),
    .pcs_tx_valid         (pcs_tx_valid),
    .pcs_tx_cw_start      (pcs_tx_cw_start),
    .slot_start           (slot_start),
    .link_init            (link_init_state),
    .init_request_pending (request_pending),
    .init_answer_pending  (answer_pending),
    .nack_pending         (nack_pending),
    .ack_pending          (ack_pending),
    .pfc_valid            (pfc_valid_q),
    .pfc_xoff             (pfc_xoff_q),
    .pfc_xon              (pfc_xon_q),
    .request_sent         (request_sent),
    .answer_sent          (answer_sent),
    .nack_sent            (nack_sent),
    .ack_sent             (ack_sent),
    .head_seq             (head_seq),
    .own_tag              (own_tag),
    .tail_seq             (tail_seq),
    .answer_tag           (answer_tag),
    .expected_seq         (expected_seq),
    .ack_seq              (ack_seq),
    .cfg_pause_quanta     (pause_quanta),
    .written_seq          (written_seq),
    .redirect             (redirect),
    .redirect_seq         (redirect_seq),
    .redirect_address     (redirect_address),
    .replay_start         (replay_start),
    .replay_ready         (replay_ready),
    .start_hold           (start_hold),
    .next_seq             (next_seq),
    .next_step            (next_step),
    .frame_read_seq       (frame_read_seq),
    .line_below_tail      (line_below_tail),
    .read_enable          (read_enable),
    .read_address         (read_address),
    .read_busy            (read_busy),
    .data_bank            (data_bank),
    .read_data            (read_data),
    .stat_nack_sent       (stat_nack_sent),
    .stat_frames_sent     (stat_frames_sent),
    .stat_frames_replayed (stat_frames_replayed),
    .stat_beats_replayed  (stat_beats_replayed)
  );

  replay_buffer #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_replay_buffer (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_row      (read_address[7:0]),
    .read_bank     (read_address[9:8]),
    .read_busy     (read_busy),
    .write_request (write_request),
    .write_row     (write_address[7:0]),
    .write_bank    (write_address[9:8]),
    .write_data    (write_data),
    .write_done    (write_done),
    .data_bank     (data_bank),
    .read_data     (read_data)
  );

  // statistics
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_event <= '0;
    end else begin
      stat_event[STAT_NACK_SENT] <= stat_nack_sent;
      stat_event[STAT_NACK_RECEIVED] <= nack_accepted;
      stat_event[STAT_FRAMES_REPLAYED] <= stat_frames_replayed;
      stat_event[STAT_BEATS_REPLAYED] <= stat_beats_replayed;
      stat_event[STAT_UNCORR_CODEWORDS] <= uncorr_codeword;
      stat_event[STAT_FRAMES_DROPPED] <= frame_dropped;
      stat_event[STAT_ACKNACK_IGNORED] <= acknack_ignored;
      stat_event[STAT_REPLAY_TIMEOUTS] <= replay_timeout_event;
      stat_event[STAT_HOST_LENGTH_ERRORS] <= host_length_error;
      stat_event[STAT_FRAMES_SENT] <= stat_frames_sent;
    end
  end

endmodule
