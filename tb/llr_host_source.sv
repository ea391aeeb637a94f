module llr_host_source #(
  parameter int CHANNEL = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [255:0] host_tx_data,
  output logic         host_tx_valid,
  output logic         host_tx_last,
  output logic [2:0]   host_tx_prio,
  input  logic         host_tx_ready,
  input  logic [7:0]   host_tx_pause
);
  import llr_tb_pkg::*;

  localparam int STREAM = 1 + CHANNEL;

  bit active = 0;
  bit in_reset = 0;
  longint reset_start = 0;
  int beat = 0;
  int beats = 0;
  int host_length = 0;
  int length = 0;
  logic [2:0] prio = '0;
  logic [31:0] id = '0;
  bit last_wrong = 0;
  logic [7:0] pause_history [32];
  int pause_index = 0;

  initial begin
    host_tx_data = '0;
    host_tx_valid = 0;
    host_tx_last = 0;
    host_tx_prio = '0;
    for (int i = 0; i < 32; i++) pause_history[i] = '0;
  end

  function automatic int pick_length();
    int roll;
    case (source_length_mode[CHANNEL])
      0: return source_length_min[CHANNEL];
      1: return random_range(STREAM, source_length_min[CHANNEL], source_length_max[CHANNEL]);
      default: begin
        roll = random_range(STREAM, 0, 99);
        if (roll < 50) return random_range(STREAM, 72, 320);
        if (roll < 80) return random_range(STREAM, 321, 1500);
        return random_range(STREAM, 1501, 4096);
      end
    endcase
  endfunction

  // a priority the host may start now: not paused within the grace period
  function automatic int pick_prio();
    logic [7:0] allowed;
    logic [7:0] paused;
    int grace;
    int start;
    grace = source_pause_grace[CHANNEL];
    paused = host_tx_pause;
    if (grace > 0) paused = pause_history[(pause_index - 1 - grace + 64) % 32];
    allowed = source_prio_mask[CHANNEL] & ~paused;
    if (allowed == '0) return -1;
    start = random_range(STREAM, 0, 7);
    for (int i = 0; i < 8; i++)
      if (allowed[(start + i) % 8]) return (start + i) % 8;
    return -1;
  endfunction

  always @(negedge core_clk) begin
    int chosen;
    logic [255:0] data;
    pause_history[pause_index] = host_tx_pause;
    pause_index = (pause_index + 1) % 32;

    // ready falls at the second clock edge of a core reset
    if (!core_rst_n) begin
      if (!in_reset) reset_start = now;
      in_reset = 1;
      if (host_tx_ready && now >= reset_start + 1) fail($sformatf("host_tx%0d_ready is 1 in core reset", CHANNEL));
      // a frame cut by the reset is offered again whole
      beat = 0;
    end else begin
      in_reset = 0;
    end

    if (!active && source_enable[CHANNEL] && source_frame_limit[CHANNEL] != 0) begin
      chosen = pick_prio();
      if (chosen >= 0) begin
        active = 1;
        beat = 0;
        prio = chosen[2:0];
        length = pick_length();
        host_length = length;
        if (random_range(STREAM, 0, 999) < source_odd_length_permille[CHANNEL])
          host_length = random_range(STREAM, 0, 1) ? random_range(STREAM, 0, 71) : random_range(STREAM, 4097, 8191);
        length = corrected_length(host_length);
        beats = beats_of(length);
        id = next_id[0][CHANNEL];
        next_id[0][CHANNEL]++;
        last_wrong = random_range(STREAM, 0, 999) < source_last_error_permille[CHANNEL];
        source_active_prio[CHANNEL] = int'(prio);
        source_active_id[CHANNEL] = id;
        source_active_start[CHANNEL] = now;
      end
    end

    source_busy[CHANNEL] = active;
    if (active) begin
      data = payload(0, CHANNEL, id, beat);
      if (beat == 0) begin
        data[36:24] = host_length[12:0];
        // fields the block overwrites
        data[7:0] = 8'hA5;
        data[23:8] = data[23:8] ^ 16'h5A5A;
        data[55:37] = ~data[55:37];
      end
      host_tx_data <= data;
      host_tx_valid <= 1;
      host_tx_prio <= beat == 0 ? prio : 3'(random_word(STREAM));
      host_tx_last <= (beat == beats - 1) ^ last_wrong;
    end else begin
      host_tx_valid <= 0;
      host_tx_last <= 0;
      host_tx_data <= payload(2, CHANNEL, 32'(now), 0);
    end
  end

  // count the beat the block takes at the coming edge
  always @(negedge core_clk) begin
    #0.001;
    if (active && host_tx_valid && host_tx_ready && core_rst_n) begin
      if (far_answer_time[CHANNEL] < 0 || far_answer_time[CHANNEL] > now)
        fail($sformatf("host_tx%0d takes a beat during link initialization", CHANNEL));
      source_last_take[CHANNEL] = now;
      if (beat == 0) source_first_take[CHANNEL] = now;
      if (last_wrong) source_last_errors[CHANNEL]++;
      if (beat == beats - 1) begin
        expect_frame(0, CHANNEL, 0, '{id: id, prio: prio, length: 13'(length), may_lose: 0});
        prio_frames_sent[CHANNEL][prio]++;
        source_frames_taken[CHANNEL]++;
        source_done_id[CHANNEL] = id;
        source_done_time[CHANNEL] = now;
        if (source_frame_limit[CHANNEL] > 0) source_frame_limit[CHANNEL]--;
        active = 0;
        beat = 0;
      end else begin
        beat++;
      end
      last_wrong = random_range(STREAM, 0, 999) < source_last_error_permille[CHANNEL];
    end
  end

endmodule
