module llr_host_sink #(
  parameter int CHANNEL = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] host_rx_data,
  input  logic         host_rx_valid,
  output logic         host_rx_ready,
  input  logic         host_rx_last,
  input  logic [2:0]   host_rx_prio
);
  import llr_tb_pkg::*;

  localparam int STREAM = 9 + CHANNEL;

  bit active = 0;
  int beat = 0;
  int beats = 0;
  int length = 0;
  logic [2:0] prio = '0;
  logic [31:0] id = '0;
  logic [11:0] seq = '0;
  bit intact = 1;
  bit in_reset = 0;
  longint reset_start = 0;

  initial host_rx_ready = 0;

  always @(negedge core_clk) begin
    logic ready;
    case (sink_ready_mode[CHANNEL])
      0: ready = 1;
      1: ready = 0;
      3: ready = sink_frame_budget[CHANNEL] > 0;
      default: ready = random_range(STREAM, 0, 999) < sink_ready_permille[CHANNEL];
    endcase
    host_rx_ready <= ready;

    if (!core_rst_n) begin
      if (!in_reset) reset_start = now;
      in_reset = 1;
      if (host_rx_valid && now >= reset_start + 3) fail($sformatf("host_rx%0d_valid is 1 in core reset", CHANNEL));
      // a frame cut by the reset is not a delivery
      active = 0;
    end else begin
      in_reset = 0;
    end
  end

  always @(negedge core_clk) begin
    logic [255:0] data;
    logic [255:0] expected_data;
    #0.001;
    data = host_rx_data;
    if (core_rst_n && host_rx_valid && host_rx_ready) begin
      if (!active) begin
        active = 1;
        beat = 0;
        intact = 1;
        prio = host_rx_prio;
        id = data[95:64];
        seq = data[19:8];
        length = int'(data[36:24]);
        beats = beats_of(length);
        if (classify(data) != KIND_FRAME)
          fail($sformatf("host_rx%0d: first beat is not a well-formed preamble (%h)", CHANNEL, data[63:0]));
        if (data[22:20] != prio)
          fail($sformatf("host_rx%0d: priority %0d, preamble says %0d", CHANNEL, prio, data[22:20]));
        expected_data = payload(1, CHANNEL, id, 0);
        if (data[255:64] != expected_data[255:64]) intact = 0;
      end else begin
        expected_data = payload(1, CHANNEL, id, beat);
        if (data != expected_data) intact = 0;
        if (host_rx_prio != prio) fail($sformatf("host_rx%0d: priority changes within frame %0d", CHANNEL, id));
      end
      if (host_rx_last != (beat == beats - 1))
        fail($sformatf("host_rx%0d: last is %0d on beat %0d of %0d (frame %0d)", CHANNEL, host_rx_last, beat, beats, id));
      if (beat == beats - 1) begin
        if (!intact) fail($sformatf("host_rx%0d: frame %0d payload differs from what was sent", CHANNEL, id));
        frame_arrived(1, CHANNEL, prio, id, seq, prio, length, $sformatf("host_rx%0d", CHANNEL));
        if (sink_frame_budget[CHANNEL] > 0) sink_frame_budget[CHANNEL]--;
        active = 0;
      end else begin
        beat++;
      end
    end
  end

endmodule
