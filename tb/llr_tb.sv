module llr_tb;
  import llr_tb_pkg::*;

  logic core_clk = 0;
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic axi_clk_out;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  logic [255:0] pcs_rx_data [4];
  logic pcs_rx_valid [4];
  logic pcs_rx_cw_start [4];
  logic pcs_rx_uncorr [4];
  logic [255:0] pcs_tx_data [4];
  logic pcs_tx_valid [4];
  logic pcs_tx_cw_start [4];
  logic [255:0] host_tx_data [4];
  logic host_tx_valid [4];
  logic host_tx_ready [4];
  logic host_tx_last [4];
  logic [2:0] host_tx_prio [4];
  logic [7:0] host_tx_pause [4];
  logic [255:0] host_rx_data [4];
  logic host_rx_valid [4];
  logic host_rx_ready [4];
  logic host_rx_last [4];
  logic [2:0] host_rx_prio [4];

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;

  real period_ns = 0.914;
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 200000;
  bit release_to_head = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.914;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) now <= now + 1;

  // Every run is functional operation, in which the top's constraints take
  // scan_en and test_mode as 0 and time the scan ports in func on that basis.
  scan_ports_low: assert property (@(posedge core_clk) scan_en === 1'b0 && test_mode === 1'b0)
    else $error("scan_en %b, test_mode %b in functional operation", scan_en, test_mode);

  llr_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_clk_out(axi_clk_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pcs_rx0_data(pcs_rx_data[0]),
    .pcs_rx0_valid(pcs_rx_valid[0]),
    .pcs_rx0_cw_start(pcs_rx_cw_start[0]),
    .pcs_rx0_uncorr(pcs_rx_uncorr[0]),
    .pcs_tx0_data(pcs_tx_data[0]),
    .pcs_tx0_valid(pcs_tx_valid[0]),
    .pcs_tx0_cw_start(pcs_tx_cw_start[0]),
    .host_tx0_data(host_tx_data[0]),
    .host_tx0_valid(host_tx_valid[0]),
    .host_tx0_ready(host_tx_ready[0]),
    .host_tx0_last(host_tx_last[0]),
    .host_tx0_prio(host_tx_prio[0]),
    .host_tx0_pause(host_tx_pause[0]),
    .host_rx0_data(host_rx_data[0]),
    .host_rx0_valid(host_rx_valid[0]),
    .host_rx0_ready(host_rx_ready[0]),
    .host_rx0_last(host_rx_last[0]),
    .host_rx0_prio(host_rx_prio[0]),
    .pcs_rx1_data(pcs_rx_data[1]),
    .pcs_rx1_valid(pcs_rx_valid[1]),
    .pcs_rx1_cw_start(pcs_rx_cw_start[1]),
    .pcs_rx1_uncorr(pcs_rx_uncorr[1]),
    .pcs_tx1_data(pcs_tx_data[1]),
    .pcs_tx1_valid(pcs_tx_valid[1]),
    .pcs_tx1_cw_start(pcs_tx_cw_start[1]),
    .host_tx1_data(host_tx_data[1]),
    .host_tx1_valid(host_tx_valid[1]),
    .host_tx1_ready(host_tx_ready[1]),
    .host_tx1_last(host_tx_last[1]),
    .host_tx1_prio(host_tx_prio[1]),
    .host_tx1_pause(host_tx_pause[1]),
    .host_rx1_data(host_rx_data[1]),
    .host_rx1_valid(host_rx_valid[1]),
    .host_rx1_ready(host_rx_ready[1]),
    .host_rx1_last(host_rx_last[1]),
    .host_rx1_prio(host_rx_prio[1]),
    .pcs_rx2_data(pcs_rx_data[2]),
    .pcs_rx2_valid(pcs_rx_valid[2]),
    .pcs_rx2_cw_start(pcs_rx_cw_start[2]),
    .pcs_rx2_uncorr(pcs_rx_uncorr[2]),
    .pcs_tx2_data(pcs_tx_data[2]),
    .pcs_tx2_valid(pcs_tx_valid[2]),
    .pcs_tx2_cw_start(pcs_tx_cw_start[2]),
    .host_tx2_data(host_tx_data[2]),
    .host_tx2_valid(host_tx_valid[2]),
    .host_tx2_ready(host_tx_ready[2]),
    .host_tx2_last(host_tx_last[2]),
    .host_tx2_prio(host_tx_prio[2]),
    .host_tx2_pause(host_tx_pause[2]),
    .host_rx2_data(host_rx_data[2]),
    .host_rx2_valid(host_rx_valid[2]),
    .host_rx2_ready(host_rx_ready[2]),
    .host_rx2_last(host_rx_last[2]),
    .host_rx2_prio(host_rx_prio[2]),
    .pcs_rx3_data(pcs_rx_data[3]),
    .pcs_rx3_valid(pcs_rx_valid[3]),
    .pcs_rx3_cw_start(pcs_rx_cw_start[3]),
    .pcs_rx3_uncorr(pcs_rx_uncorr[3]),
    .pcs_tx3_data(pcs_tx_data[3]),
    .pcs_tx3_valid(pcs_tx_valid[3]),
    .pcs_tx3_cw_start(pcs_tx_cw_start[3]),
    .host_tx3_data(host_tx_data[3]),
    .host_tx3_valid(host_tx_valid[3]),
    .host_tx3_ready(host_tx_ready[3]),
    .host_tx3_last(host_tx_last[3]),
    .host_tx3_prio(host_tx_prio[3]),
    .host_tx3_pause(host_tx_pause[3]),
    .host_rx3_data(host_rx_data[3]),
    .host_rx3_valid(host_rx_valid[3]),
    .host_rx3_ready(host_rx_ready[3]),
    .host_rx3_last(host_rx_last[3]),
    .host_rx3_prio(host_rx_prio[3]),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  for (genvar c = 0; c < 4; c++) begin : lane
    llr_host_source #(.CHANNEL(c)) u_source (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .host_tx_data(host_tx_data[c]),
      .host_tx_valid(host_tx_valid[c]),
      .host_tx_last(host_tx_last[c]),
      .host_tx_prio(host_tx_prio[c]),
      .host_tx_ready(host_tx_ready[c]),
      .host_tx_pause(host_tx_pause[c])
    );

    llr_host_sink #(.CHANNEL(c)) u_sink (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .host_rx_data(host_rx_data[c]),
      .host_rx_valid(host_rx_valid[c]),
      .host_rx_ready(host_rx_ready[c]),
      .host_rx_last(host_rx_last[c]),
      .host_rx_prio(host_rx_prio[c])
    );

    llr_far_end #(.CHANNEL(c)) u_far_end (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .line_in_data(pcs_tx_data[c]),
      .line_in_valid(pcs_tx_valid[c]),
      .line_in_cw_start(pcs_tx_cw_start[c]),
      .line_out_data(pcs_rx_data[c]),
      .line_out_valid(pcs_rx_valid[c]),
      .line_out_cw_start(pcs_rx_cw_start[c]),
      .line_out_uncorr(pcs_rx_uncorr[c])
    );

    llr_pcs_monitor #(.CHANNEL(c)) u_monitor (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .pcs_tx_data(pcs_tx_data[c]),
      .pcs_tx_valid(pcs_tx_valid[c]),
      .pcs_tx_cw_start(pcs_tx_cw_start[c])
    );
  end

  // standalone channel for the grace runs, stopped in every other run. It
  // keeps the default replay depth, since the bench may not override the
  // design's parameters.
  localparam int GRACE_DEPTH = 768;
  localparam logic [15:0] GRACE_TAG = 16'h6A5C;

  // room for a new frame: a maximum frame and the five beats in flight
  localparam int GRACE_ROOM_BEATS = 133;

  // ACK at pcs_rx that frees the room to the rise of host_tx_ready. The Block
  // specification gives about 12 cycles at the top's pins, one station
  // register further out than this port.
  localparam int GRACE_RELEASE_CYCLES = 12;

  logic grace_clock_on = 0;
  logic grace_clk;
  logic grace_rst_n = 0;
  logic [255:0] grace_host_data = '0;
  logic grace_host_valid = 0;
  logic grace_host_last = 0;
  logic grace_host_ready;
  logic [255:0] grace_rx_data = '0;
  logic grace_rx_valid = 0;
  logic grace_rx_cw_start = 0;
  logic [255:0] grace_tx_data;
  logic grace_tx_valid;
  logic grace_tx_cw_start;
  logic grace_link_up;

  assign grace_clk = core_clk & grace_clock_on;

  llr_channel u_grace_channel (
    .core_clk(grace_clk),
    .rst_n(grace_rst_n),
    .init_tag(GRACE_TAG),
    .pcs_rx_data(grace_rx_data),
    .pcs_rx_valid(grace_rx_valid),
    .pcs_rx_cw_start(grace_rx_cw_start),
    .pcs_rx_uncorr(1'b0),
    .pcs_tx_data(grace_tx_data),
    .pcs_tx_valid(grace_tx_valid),
    .pcs_tx_cw_start(grace_tx_cw_start),
    .host_tx_data(grace_host_data),
    .host_tx_valid(grace_host_valid),
    .host_tx_last(grace_host_last),
    .host_tx_prio(3'd0),
    .host_tx_ready(grace_host_ready),
    .host_tx_pause(),
    .rxq_data(),
    .rxq_valid(),
    .rxq_last(),
    .rxq_drop(),
    .rxq_prio(),
    .pfc_valid(1'b0),
    .pfc_xoff(8'd0),
    .pfc_xon(8'd0),
    .credit_valid(1'b0),
    .credit_blocks(5'd0),
    .cfg_ack_coalesce(8'd4),
    .cfg_ack_delay(16'd64),
    .cfg_replay_timeout(16'd30000),
    .cfg_nack_repeat(16'd717),
    .cfg_pause_quanta(16'd4096),
    .cfg_init_interval(16'd256),
    .stat_event(),
    .link_up(grace_link_up),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out()
  );

  // grace station: a beat in every cycle in which ready is 1, and in the
  // grace_cycles cycles after it falls, in some of them when sparse; frame
  // grace_held is not begun
  int grace_cycles = 1;
  bit grace_mixed = 0;
  bit grace_sparse = 0;
  int grace_salt = 0;
  bit grace_offer = 0;
  int grace_held = -1;
  logic [4:0] grace_ready_seen = '0;
  int grace_frame = 0;
  int grace_beat = 0;
  int grace_beats = 0;
  int grace_lengths [int];
  longint grace_taken = 0;
  longint grace_taken_peak = 0;
  int grace_late_frame = -1;
  longint grace_late_time = -1;

  function automatic logic [255:0] grace_payload(int frame, int beat);
    return {8{16'(frame), 16'(beat)}};
  endfunction

  function automatic int grace_length(int frame);
    if (!grace_mixed) return 4096;
    return 72 + int'(mix(32'(frame) * 32'd40503 + 32'(grace_salt)) % 32'd4025);
  endfunction

  always @(negedge core_clk) begin
    if (!grace_rst_n) begin
      grace_ready_seen = '0;
      grace_host_valid <= 0;
      grace_frame = 0;
      grace_beat = 0;
      grace_beats = 0;
      grace_taken = 0;
      grace_taken_peak = 0;
      grace_late_frame = -1;
      grace_late_time = -1;
    end else begin
      grace_ready_seen = {grace_ready_seen[3:0], grace_host_ready};
      grace_host_valid <= 0;
      if ((grace_ready_seen[0] || ((grace_ready_seen & ((5'd2 << grace_cycles) - 5'd1)) != '0 &&
                                   (!grace_sparse || mix(32'(now) ^ 32'(grace_salt))[0]))) &&
          ((grace_offer && grace_frame != grace_held) || grace_beat != 0)) begin
        if (grace_beat == 0) begin
          grace_lengths[grace_frame] = grace_length(grace_frame);
          grace_beats = beats_of(grace_lengths[grace_frame]);
          if (!grace_ready_seen[0] && grace_late_frame < 0) begin
            grace_late_frame = grace_frame;
            grace_late_time = now;
          end
        end
        grace_host_data <= grace_beat == 0 ? {grace_payload(grace_frame, 0)[255:64], 64'(grace_lengths[grace_frame]) << 24}
                                           : grace_payload(grace_frame, grace_beat);
        grace_host_valid <= 1;
        grace_host_last <= grace_beat == grace_beats - 1;
        grace_taken++;
        if (grace_taken > grace_taken_peak) grace_taken_peak = grace_taken;
        if (grace_taken == GRACE_DEPTH + 1)
          fail($sformatf("grace channel holds %0d beats, %0d fit its replay buffer (frame %0d beat %0d)",
                         grace_taken, GRACE_DEPTH, grace_frame, grace_beat));
        grace_beat++;
        if (grace_beat == grace_beats) begin
          grace_beat = 0;
          grace_frame++;
        end
      end
    end
  end

  // grace far end: INIT answers until the link is up, idles, one NACK or ACK on request
  bit grace_send_nack = 0;
  longint grace_nack_time = -1;
  bit grace_send_ack = 0;
  logic [11:0] grace_ack_seq = '0;
  longint grace_ack_time = -1;
  int grace_phase = 0;

  always @(negedge core_clk) begin
    grace_rx_valid <= grace_rst_n;
    grace_rx_cw_start <= grace_phase == 0;
    grace_phase = (grace_phase + 1) % 28;
    if (!grace_link_up) grace_rx_data <= set_beat(SET_INIT_ANSWER, '0, GRACE_TAG, '0, '0);
    else if (grace_send_nack) begin
      grace_rx_data <= set_beat(SET_NACK, '0, '0, '0, '0);
      grace_send_nack = 0;
      grace_nack_time = now;
    end else if (grace_send_ack) begin
      grace_rx_data <= set_beat(SET_ACK, grace_ack_seq, '0, '0, '0);
      grace_send_ack = 0;
      grace_ack_time = now;
    end else grace_rx_data <= idle_beat();
  end

  // grace line monitor: control words between frames, the frame's own data
  // within, and the first frame sent again after the NACK
  bit grace_tx_in_frame = 0;
  int grace_tx_seq = 0;
  int grace_tx_beat = 0;
  int grace_tx_beats = 0;
  int grace_tx_high = -1;
  int grace_replay_seq = -1;
  int grace_tx_whole = -1;
  bit grace_tx_beat_right = 1;
  bit grace_tx_control_right = 1;

  always @(negedge core_clk) begin
    if (!grace_rst_n) begin
      grace_tx_in_frame = 0;
      grace_tx_high = -1;
      grace_replay_seq = -1;
      grace_tx_whole = -1;
      grace_tx_control_right = 1;
    end else if (grace_tx_valid) begin
      if (!grace_tx_in_frame) begin
        case (classify(grace_tx_data))
          KIND_FRAME: begin
            grace_tx_seq = int'(grace_tx_data[19:8]);
            grace_tx_beats = beats_of(int'(grace_tx_data[36:24]));
            grace_tx_beat = 1;
            grace_tx_beat_right = 1;
            grace_tx_in_frame = 1;
            if (!grace_lengths.exists(grace_tx_seq) || grace_tx_data[36:24] != 13'(grace_lengths[grace_tx_seq]) ||
                grace_tx_data[255:64] != grace_payload(grace_tx_seq, 0)[255:64])
              fail($sformatf("grace channel sends frame %0d with another frame's first beat", grace_tx_seq));
            if (grace_tx_seq <= grace_tx_high && grace_nack_time >= 0 && grace_replay_seq < 0) begin
              grace_replay_seq = grace_tx_seq;
              if (grace_tx_seq != 0)
                fail($sformatf("grace channel answers NACK(0) with frame %0d", grace_tx_seq));
            end
            if (grace_tx_seq > grace_tx_high) grace_tx_high = grace_tx_seq;
          end
          KIND_BAD: begin
            if (grace_tx_control_right)
              fail($sformatf("grace channel sends %h between frames", grace_tx_data[63:0]));
            grace_tx_control_right = 0;
          end
          default: ;
        endcase
      end else begin
        if (grace_tx_data != grace_payload(grace_tx_seq, grace_tx_beat) && grace_tx_beat_right)
          fail($sformatf("grace channel sends beat %0d of frame %0d with %h", grace_tx_beat, grace_tx_seq,
                         grace_tx_data[31:0]));
        grace_tx_beat_right = grace_tx_data == grace_payload(grace_tx_seq, grace_tx_beat);
        grace_tx_beat++;
      end
      if (grace_tx_in_frame && grace_tx_beat == grace_tx_beats) begin
        grace_tx_in_frame = 0;
        if (grace_tx_seq > grace_tx_whole) grace_tx_whole = grace_tx_seq;
      end
    end
  end

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_REPLAY_DEPTH = 12'h004;
  localparam logic [11:0] ADDRESS_ACK_COALESCE = 12'h010;
  localparam logic [11:0] ADDRESS_ACK_DELAY = 12'h014;
  localparam logic [11:0] ADDRESS_REPLAY_TIMEOUT = 12'h018;
  localparam logic [11:0] ADDRESS_NACK_REPEAT = 12'h01C;
  localparam logic [11:0] ADDRESS_PAUSE_QUANTA = 12'h020;
  localparam logic [11:0] ADDRESS_PAUSE_REFRESH = 12'h024;
  localparam logic [11:0] ADDRESS_INIT_INTERVAL = 12'h028;
  localparam logic [11:0] ADDRESS_XOFF = 12'h040;
  localparam logic [11:0] ADDRESS_XON = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h4C4C5201;
  localparam logic [31:0] REPLAY_DEPTH_VALUE = 768;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int RW_COUNT = 23;
  logic [11:0] rw_address [RW_COUNT];
  logic [31:0] rw_mask [RW_COUNT];
  logic [31:0] rw_default [RW_COUNT];

  initial begin
    rw_address[0] = ADDRESS_ACK_COALESCE;
    rw_mask[0] = 32'hFF;
    rw_default[0] = 4;
    rw_address[1] = ADDRESS_ACK_DELAY;
    rw_mask[1] = 32'hFFFF;
    rw_default[1] = 64;
    rw_address[2] = ADDRESS_REPLAY_TIMEOUT;
    rw_mask[2] = 32'hFFFF;
    rw_default[2] = 896;
    rw_address[3] = ADDRESS_NACK_REPEAT;
    rw_mask[3] = 32'hFFFF;
    rw_default[3] = 717;
    rw_address[4] = ADDRESS_PAUSE_QUANTA;
    rw_mask[4] = 32'hFFFF;
    rw_default[4] = 4096;
    rw_address[5] = ADDRESS_PAUSE_REFRESH;
    rw_mask[5] = 32'hFFFF;
    rw_default[5] = 5736;
    rw_address[6] = ADDRESS_INIT_INTERVAL;
    rw_mask[6] = 32'hFFFF;
    rw_default[6] = 256;
    for (int p = 0; p < 8; p++) begin
      rw_address[7 + p] = ADDRESS_XOFF + 12'(4 * p);
      rw_mask[7 + p] = 32'h7F;
      rw_default[7 + p] = 24;
      rw_address[15 + p] = ADDRESS_XON + 12'(4 * p);
      rw_mask[15 + p] = 32'h7F;
      rw_default[15 + p] = 12;
    end
  end

  function automatic logic [11:0] stat_address(int channel, int k);
    return 12'(12'h100 + 12'h040 * channel + 4 * k);
  endfunction

  function automatic logic [11:0] status_address(int channel);
    return 12'(12'h13C + 12'h040 * channel);
  endfunction

  // every phase of axi_clk_out lasts a core period
  realtime axi_clk_edge_time = 0;

  always @(axi_clk_out) begin
    if ($realtime > 0 && axi_clk_edge_time > 0 && $realtime - axi_clk_edge_time < 0.99 * period_ns)
      fail($sformatf("axi_clk_out phase of %0.3f ns", $realtime - axi_clk_edge_time));
    axi_clk_edge_time = $realtime;
  end

  // AXI master, driven and sampled in the core cycle before each rising edge of axi_clk_out

  task automatic axi_tick();
    do @(negedge core_clk); while (axi_clk_out !== 1'b0);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, input bit immediate = 0);
    int waited;
    waited = 0;
    response = 2'bxx;
    if (!immediate) axi_tick();
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    #0.001;
    while (!(s_axi_awready && s_axi_wready)) begin
      axi_tick();
      #0.001;
      if (++waited > 300) begin
        fail($sformatf("AXI write to %h is never taken", address));
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        return;
      end
    end
    axi_tick();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    #0.001;
    if (!s_axi_bvalid) fail($sformatf("AXI write to %h: bvalid not 1 in the cycle after it was taken", address));
    waited = 0;
    while (!s_axi_bvalid) begin
      axi_tick();
      #0.001;
      if (++waited > 300) begin
        fail($sformatf("AXI write to %h never answered", address));
        return;
      end
    end
    response = s_axi_bresp;
    axi_tick();
    s_axi_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit immediate = 0);
    int waited;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    if (!immediate) axi_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    #0.001;
    while (!s_axi_arready) begin
      axi_tick();
      #0.001;
      if (++waited > 300) begin
        fail($sformatf("AXI read of %h is never taken", address));
        s_axi_arvalid = 0;
        return;
      end
    end
    axi_tick();
    s_axi_arvalid = 0;
    #0.001;
    if (!s_axi_rvalid) fail($sformatf("AXI read of %h: rvalid not 1 in the cycle after it was taken", address));
    waited = 0;
    while (!s_axi_rvalid) begin
      axi_tick();
      #0.001;
      if (++waited > 300) begin
        fail($sformatf("AXI read of %h never answered", address));
        return;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_tick();
    s_axi_rready = 0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response != OKAY) fail($sformatf("write to %h answered %0d", address, response));
    if ({address[11:2], 2'b0} == ADDRESS_INIT_INTERVAL) init_interval = int'(data[15:0]);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response) fail($sformatf("read of %h answered %0d, expected %0d", address, response, expected_response));
    if (data !== value) fail($sformatf("read of %h returned %h, expected %h", address, data, value));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) fail($sformatf("read of %h answered %0d", address, response));
  endtask

  // AXI port rules, checked before the edge at which the master samples. The check waits a quarter
  // cycle, after the master has driven its inputs just after the falling edge. The readies depend on
  // the slave's state alone, so each is 1 whenever its channel can take a transfer. Only a write whose
  // address and data come in different cycles (axi_split) parts awready from wready.
  // In AXI reset the outputs are idle from the first rising edge of axi_clk_out after axi_rst_n
  // falls, and while both resets are asserted from the fourth core edge, whether the clock runs or not.
  int axi_reset_rises = 0;
  int both_reset_edges = 0;
  int axi_settle = 0;
  int axi_ticks = 0;
  bit axi_split = 0;
  always @(posedge axi_clk_out) begin
    if (!axi_rst_n) axi_reset_rises++;
  end
  always @(posedge core_clk) begin
    if (!axi_rst_n && !core_rst_n) both_reset_edges++;
    else both_reset_edges = 0;
  end
  always @(negedge core_clk) begin
    if (axi_clk_out === 1'b0) begin
      #(period_ns / 4.0);
      axi_ticks++;
      if (!axi_rst_n) begin
        axi_settle = 0;
        if ((axi_reset_rises >= 1 || both_reset_edges >= 4) &&
            (s_axi_awready !== 0 || s_axi_wready !== 0 || s_axi_arready !== 0 || s_axi_bvalid !== 0 || s_axi_rvalid !== 0))
          fail($sformatf("AXI port not idle in AXI reset (%0d rising edges of axi_clk_out, %0d core edges in both resets)",
                         axi_reset_rises, both_reset_edges));
      end else begin
        axi_reset_rises = 0;
        axi_settle++;
        if (!axi_split && s_axi_awready !== s_axi_wready) fail("awready and wready differ");
        if (axi_settle > 4) begin
          if (!axi_split && !s_axi_bvalid && !s_axi_awready)
            fail("awready and wready are 0 although no write response is waiting");
          if (!s_axi_rvalid && !s_axi_arready)
            fail("arready is 0 although no read response is waiting");
          if (s_axi_awvalid && s_axi_wvalid && !s_axi_bvalid && !s_axi_awready)
            fail($sformatf("AXI write to %h not taken although no response is waiting (core reset pin %0d)", s_axi_awaddr, core_rst_n));
          if (s_axi_arvalid && !s_axi_rvalid && !s_axi_arready)
            fail($sformatf("AXI read of %h not taken although no response is waiting (core reset pin %0d)", s_axi_araddr, core_rst_n));
        end
      end
    end
  end

  // The AXI handshake outputs change only at a core edge at which axi_clk_out rises or is held low,
  // so an output that changes is never followed by a rising edge of axi_clk_out at the next core
  // edge. This is the condition of the two-period path from the divider's running register in the
  // top's constraints, and it fails if an output follows a reset pin between edges. It holds once
  // the divider's own registers are known, from the fourth core edge of the first reset of both
  // domains; before that the divider may stop and start again from its power-up state.
  logic [4:0] axi_handshake_last = '0;
  bit axi_handshake_changed = 0;
  bit axi_handshake_sampled = 0;
  bit divider_known = 0;
  logic axi_clk_out_last = 0;
  always @(posedge core_clk) begin
    #(period_ns / 4.0);
    if (both_reset_edges >= 4) divider_known = 1;
    if (divider_known && axi_handshake_changed && axi_clk_out === 1'b1 && axi_clk_out_last === 1'b0)
      fail("AXI handshake output changed one core cycle before a rising edge of axi_clk_out");
    axi_clk_out_last = axi_clk_out;
    axi_handshake_changed = axi_handshake_sampled &&
                            {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== axi_handshake_last;
    axi_handshake_sampled = 1;
    axi_handshake_last = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
  end
  realtime core_rise_time = -1.0;
  always @(posedge core_clk) core_rise_time = $realtime;
  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid) begin
    if ($realtime > 0 && (core_rise_time < 0 || $realtime - core_rise_time >= period_ns / 2.0))
      fail($sformatf("AXI handshake output changed %0.3f ns after a rising edge of core_clk", $realtime - core_rise_time));
  end

  // INIT tag: core resets since both resets were asserted together
  logic core_rst_last = 0;
  always @(negedge core_clk) begin
    if (!core_rst_n && !axi_rst_n) begin
      // the tag starts again from 0 and may repeat the last one
      core_resets = 0;
      for (int c = 0; c < 4; c++) monitor_tag_seen[c] = 0;
    end else if (!core_rst_n && core_rst_last) core_resets++;
    core_rst_last = core_rst_n;
  end

  // pause bits seen by the host
  longint pause_rise [4][8];
  longint pause_fall [4][8];
  logic [7:0] pause_last [4];
  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 8; p++) begin
        if (host_tx_pause[c][p] && !pause_last[c][p]) pause_rise[c][p] = now;
        if (!host_tx_pause[c][p] && pause_last[c][p]) pause_fall[c][p] = now;
      end
      pause_last[c] = host_tx_pause[c];
    end
  end

  // ACKs at pcs_rx, for the core reset run
  bit record_acks = 0;
  longint ack_arrivals [4][$];
  always @(negedge core_clk) begin
    #0.003;
    if (record_acks)
      for (int c = 0; c < 4; c++)
        if (pcs_rx_valid[c] && classify(pcs_rx_data[c]) == KIND_SET && int'(pcs_rx_data[c][11:8]) == SET_ACK)
          ack_arrivals[c].push_back(now);
  end

  // rises of host_tx_ready
  longint ready_rise [4];
  logic ready_last [4];
  always @(negedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (host_tx_ready[c] && !ready_last[c]) ready_rise[c] = now;
      ready_last[c] = host_tx_ready[c];
    end
  end

  always @(negedge core_clk) begin
    if (now > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_links_up(int limit);
    longint start;
    bit up;
    start = now;
    forever begin
      up = 1;
      for (int c = 0; c < 4; c++)
        if (!far_link_up[c] || far_answer_time[c] < 0) up = 0;
      if (up) break;
      if (now - start > limit) begin
        for (int c = 0; c < 4; c++)
          if (!far_link_up[c] || far_answer_time[c] < 0)
            fail($sformatf("channel %0d: link initialization not finished (far end up %0d, block answered %0d)",
                           c, far_link_up[c], far_answer_time[c] >= 0));
        break;
      end
      wait_cycles(8);
    end
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < 4; c++) begin
      source_enable[c] = 0;
      far_source_enable[c] = 0;
      far_flag_out_permille[c] = 0;
      far_flag_in_permille[c] = 0;
      far_drop_out_permille[c] = 0;
      far_pfc_random_interval[c] = 0;
      source_last_error_permille[c] = 0;
    end
  endtask

  // every frame delivered and acknowledged both ways
  task automatic wait_quiet(int limit);
    longint start;
    bit quiet;
    start = now;
    forever begin
      quiet = 1;
      for (int c = 0; c < 4; c++)
        if (source_busy[c] || frames_expected(0, c) != 0 || frames_expected(1, c) != 0 ||
            far_outstanding[c] != 0 || far_pending_ack[c] != 0 || !far_link_up[c] ||
            (source_enable[c] && source_frame_limit[c] > 0) || (far_source_enable[c] && far_frame_limit[c] > 0)) quiet = 0;
      if (quiet) break;
      if (now - start > limit) begin
        for (int c = 0; c < 4; c++)
          fail($sformatf("channel %0d does not drain: %0d frames to the far end and %0d to the host missing, far end %0d outstanding, %0d acks pending",
                         c, frames_expected(0, c), frames_expected(1, c), far_outstanding[c], far_pending_ack[c]));
        break;
      end
      wait_cycles(16);
    end
  endtask

  // with everything acknowledged the block must not replay
  task automatic expect_rest(int cycles);
    int frames [4];
    for (int c = 0; c < 4; c++) frames[c] = monitor_frames_new[c] + monitor_frames_replayed[c];
    wait_cycles(cycles);
    for (int c = 0; c < 4; c++)
      if (monitor_frames_new[c] + monitor_frames_replayed[c] != frames[c])
        fail($sformatf("pcs_tx%0d sends %0d frames after all were acknowledged", c,
                       monitor_frames_new[c] + monitor_frames_replayed[c] - frames[c]));
  endtask

  function automatic void clear_counts(int c);
    far_uncorr_in[c] = 0;
    far_nacks_in[c] = 0;
    far_acknacks_in[c] = 0;
    far_requests_in[c] = 0;
    source_last_errors[c] = 0;
  endfunction

  task automatic check_statistics(bit exact_model = 0);
    logic [31:0] value [10];
    logic [31:0] status;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 10; k++) read_register(stat_address(c, k), value[k]);
      read_register(status_address(c), status);
      if (verbose)
        $display("channel %0d statistics: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", c,
                 value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9]);
      if (status !== 32'h1) fail($sformatf("STATUS[%0d] reads %h with the link up", c, status));
      if (value[0] != monitor_nacks[c])
        fail($sformatf("NACK_SENT[%0d] reads %0d, %0d NACKs were sent", c, value[0], monitor_nacks[c]));
      if (value[1] > far_nacks_in[c])
        fail($sformatf("NACK_RECEIVED[%0d] reads %0d, only %0d NACKs arrived", c, value[1], far_nacks_in[c]));
      if (value[2] != monitor_frames_replayed[c])
        fail($sformatf("FRAMES_REPLAYED[%0d] reads %0d, %0d frames were replayed", c, value[2], monitor_frames_replayed[c]));
      if (value[3] != monitor_beats_replayed[c])
        fail($sformatf("BEATS_REPLAYED[%0d] reads %0d, %0d beats were replayed", c, value[3], monitor_beats_replayed[c]));
      if (value[4] != far_uncorr_in[c])
        fail($sformatf("UNCORR_CODEWORDS[%0d] reads %0d, %0d codewords were flagged", c, value[4], far_uncorr_in[c]));
      if (value[1] + value[6] > far_acknacks_in[c])
        fail($sformatf("NACK_RECEIVED + ACKNACK_IGNORED[%0d] read %0d, only %0d ACKs and NACKs arrived", c, value[1] + value[6], far_acknacks_in[c]));
      if (value[8] != source_last_errors[c])
        fail($sformatf("HOST_LENGTH_ERRORS[%0d] reads %0d, %0d beats had a wrong last flag", c, value[8], source_last_errors[c]));
      if (value[9] != monitor_frames_new[c])
        fail($sformatf("FRAMES_SENT[%0d] reads %0d, %0d new frames were sent", c, value[9], monitor_frames_new[c]));
    end
  endtask

  task automatic finish_run();
    if (verbose) $display("latest first beat of a released frame: cycle %0d from the ACK or NACK", skip_late_worst);
    for (int c = 0; c < 4; c++) begin
      if (frames_lost[0][c] + frames_lost[1][c] > 0)
        $display("channel %0d: %0d frames lost in resets (to the far end), %0d (to the host)", c, frames_lost[0][c], frames_lost[1][c]);
      if (frames_redelivered[0][c] + frames_redelivered[1][c] > 0)
        $display("channel %0d: %0d frames delivered again after a reset (to the far end), %0d (to the host)", c,
                 frames_redelivered[0][c], frames_redelivered[1][c]);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic set_defaults();
    for (int c = 0; c < 4; c++) begin
      source_enable[c] = 0;
      source_length_mode[c] = 1;
      source_length_min[c] = 72;
      source_length_max[c] = 4096;
      source_prio_mask[c] = 8'hFF;
      source_frame_limit[c] = -1;
      source_last_error_permille[c] = 0;
      source_odd_length_permille[c] = 0;
      source_pause_grace[c] = 0;
      sink_ready_mode[c] = 0;
      sink_ready_permille[c] = 1000;
      far_source_enable[c] = 0;
      far_length_mode[c] = 1;
      far_length_min[c] = 72;
      far_length_max[c] = 4096;
      far_prio_mask[c] = 8'hFF;
      far_frame_limit[c] = -1;
      far_pattern[c] = 0;
      far_align_phase[c] = -1;
      far_hold_to_codeword[c] = 0;
      far_flag_out_permille[c] = 0;
      far_flag_in_permille[c] = 0;
      far_drop_out_permille[c] = 0;
      far_scramble[c] = 0;
      far_wire_delay[c] = 0;
      far_ack_cycles[c] = FAR_ACK_CYCLES;
      far_ack_coalesce[c] = 1;
      far_ack_delay[c] = 0;
      far_nack_repeat[c] = 717;
      far_replay_timeout[c] = 1600;
      far_init_interval[c] = 256;
      far_flag_set_kind[c] = 0;
      far_flag_set_count[c] = 0;
      far_flag_frame_codeword[c] = 0;
      far_flag_in_kind[c] = 0;
      far_flag_in_count[c] = 0;
      far_flag_out_count[c] = 0;
      far_mark_frames[c] = 0;
      far_xoff_probe_beat[c] = -1;
      far_answer_time[c] = -1;
      far_first_frame_time[c] = -1;
      far_request_before_answer[c] = 0;
      far_frames_after_request[c] = 0;
      far_pfc_random_interval[c] = 0;
      far_ack_mute[c] = 0;
      far_set_once[c] = 0;
      far_set_once_kind[c] = SET_ACK;
      far_set_once_time[c] = -1;
      far_pfc_garbage[c] = 0;
      xoff_watch_prio[c] = -1;
      far_cut_beat[c] = -1;
      far_pause_deaf[c] = 0;
      far_burst_kind[c].delete();
      far_burst_seq[c].delete();
      far_lose_frame[c] = 0;
      ready_rise[c] = -1;
      ready_last[c] = 0;
      sink_frame_budget[c] = 0;
      far_flagged_times[c].delete();
      monitor_nack_times[c].delete();
      monitor_nack_seqs[c].delete();
      for (int p = 0; p < 8; p++) begin
        pfc_xoff_times[c][p].delete();
        pfc_xon_count[c][p] = 0;
        pfc_xon_time[c][p] = -1;
      end
      replay_watch[c] = 0;
      nack_probe_time[c] = -1;
      xoff_probe_time[c] = -1;
      xoff_probe_prio[c] = 0;
      xon_seen_time[c] = -1;
      pfc_in_time[c] = -1;
      block_phase_known[c] = 0;
      pause_last[c] = '0;
      for (int p = 0; p < 8; p++) begin
        pause_rise[c][p] = -1;
        pause_fall[c][p] = -1;
      end
    end
    for (int i = 0; i < 28; i++) begin
      nack_latency[i] = 0;
      xoff_latency[i] = 0;
    end
    core_resets = 0;
    init_interval = 256;
  endtask

  // the far end loses the first requests after the reset, so that several are seen
  function automatic void lose_requests(int count);
    for (int c = 0; c < 4; c++) begin
      far_flag_in_kind[c] = SET_INIT_REQUEST;
      far_flag_in_count[c] = count;
    end
  endfunction

  task automatic core_reset(int cycles, bit release_at_axi_tick = 0, int requests_lost = 0);
    @(negedge core_clk);
    #0.002;
    core_rst_n = 0;
    for (int c = 0; c < 4; c++) clear_counts(c);
    if (requests_lost > 0) lose_requests(requests_lost);
    wait_cycles(cycles);
    if (release_at_axi_tick) axi_tick();
    else @(negedge core_clk);
    #0.002;
    core_rst_n = 1;
  endtask

  // the pause bit falls after the timer has run out at phase 0 of the transmit slot
  task automatic check_pause_span(int c, int p, longint pfc_time, int quanta);
    int slots;
    longint span;
    slots = (quanta + 9) / 10;
    span = pause_fall[c][p] - pfc_time;
    if (pause_rise[c][p] < pfc_time || pause_rise[c][p] > pfc_time + 40)
      fail($sformatf("host_tx%0d_pause[%0d] rises %0d cycles after the PFC beat", c, p, pause_rise[c][p] - pfc_time));
    if (pause_fall[c][p] < 0 || span < (slots - 1) * 28 || span > slots * 28 + 40)
      fail($sformatf("host_tx%0d_pause[%0d] lasts %0d cycles for %0d quanta", c, p, span, quanta));
  endtask

  // runs

  task automatic test_workload();
    string frames;
    real rate;
    real slowest;
    longint loops;
    watchdog_cycles = 60000;
    frames = "mix";
    void'($value$plusargs("workload_frames=%s", frames));

    // host frames: the mix, or one kind on every channel
    for (int c = 0; c < 4; c++) begin
      case (frames)
        "mix": begin
          source_length_mode[c] = c < 3 ? 0 : 1;
          source_length_min[c] = c < 2 ? 4096 : c == 2 ? 3296 : 72;
        end
        "max": begin
          source_length_mode[c] = 0;
          source_length_min[c] = 4096;
        end
        "103": begin
          source_length_mode[c] = 0;
          source_length_min[c] = 3296;
        end
        "min": begin
          source_length_mode[c] = 0;
          source_length_min[c] = 72;
        end
        "random": begin
          source_length_mode[c] = 1;
          source_length_min[c] = 72;
        end
        default: begin
          fail($sformatf("workload_frames=%s is not mix, max, 103, min or random", frames));
          return;
        end
      endcase
      source_length_max[c] = 4096;
      far_length_mode[c] = 1;
      far_length_min[c] = 72;
      far_length_max[c] = 4096;
      source_enable[c] = 1;
    end

    // The far end sends nothing but its ACKs until the window closes, each at
    // pcs_rx a fixed turnaround after the frame's last beat at pcs_tx. Its
    // codewords reach pcs_rx in step with those at pcs_tx, and the turnaround
    // is a whole number of codewords, so every ACK falls on a valid beat.
    for (int c = 0; c < 4; c++) begin
      far_ack_turnaround[c] = FAR_TURNAROUND_CYCLES;
      far_align_phase[c] = 0;
      loop_shortest[c] = longint'(1) << 40;
      first_loop_longest[c] = 0;
      first_loop_total[c] = 0;
    end

    wait_cycles(2800);
    throughput_window = 1;
    wait_cycles(20160);
    throughput_window = 0;

    // both directions, once the window is closed
    for (int c = 0; c < 4; c++) far_source_enable[c] = 1;
    wait_cycles(6000);
    stop_traffic();
    wait_quiet(8000);
    expect_rest(1200);
    check_statistics();

    slowest = 1.0e9;
    $display("workload_frames=%s, far end turnaround %0d cycles, window of whole codewords from cycle %0d after the links came up",
             frames, FAR_TURNAROUND_CYCLES, 2800);
    for (int c = 0; c < 4; c++) begin
      if (window_cycles[c] == 0) begin
        fail($sformatf("channel %0d: no whole codeword in the throughput window", c));
        continue;
      end
      rate = real'(busy_beats[c]) * 256.0 / (real'(window_cycles[c]) * period_ns);
      $display("channel %0d: %0d non-idle beats in %0d cycles, %.2f Gb/s, %0d frames sent", c, busy_beats[c],
               window_cycles[c], rate, monitor_frames_new[c]);
      loops = loop_count[c] > 0 ? loop_count[c] : 1;
      $display("channel %0d: %0d ACK loops, last beat at pcs_tx to ACK at pcs_rx %0d to %0d cycles, first beat to ACK %0d on average, %0d at most",
               c, loop_count[c], loop_shortest[c], loop_longest[c], first_loop_total[c] / loops, first_loop_longest[c]);
      if (loop_count[c] == 0)
        fail($sformatf("channel %0d: no ACK loop in the throughput window", c));
      else if (loop_shortest[c] != FAR_TURNAROUND_CYCLES || loop_longest[c] != FAR_TURNAROUND_CYCLES)
        fail($sformatf("channel %0d: ACK loops of %0d to %0d cycles, the far end's turnaround is %0d", c, loop_shortest[c],
                       loop_longest[c], FAR_TURNAROUND_CYCLES));
      if (rate < slowest) slowest = rate;
    end
    $display("FIGURE channel_gbps %.2f", slowest);
  endtask

  task automatic nack_rounds(int c);
    int phase;
    longint start;
    for (int round = 0; round < 7; round++) begin
      phase = 4 * round + c;
      far_align_phase[c] = phase;
      wait_cycles(80);
      far_mark_frames[c] = 1;
      far_probe_nack[c] = 1;
      source_frame_limit[c] = 1;
      start = now;
      while (nack_latency[phase] == 0 && now - start < 1500) wait_cycles(4);
      if (nack_latency[phase] == 0) fail($sformatf("channel %0d: no replay measured for a NACK at phase %0d", c, phase));
      start = now;
      while ((frames_expected(0, c) != 0 || far_pending_ack[c] != 0 || source_busy[c]) && now - start < 2000) wait_cycles(4);
      wait_cycles(40);
    end
    far_align_phase[c] = -1;
  endtask

  // flag the next codeword start the far end sends and return when it reaches pcs_rx
  task automatic flag_codeword(int c, output longint arrival);
    int seen;
    longint start;
    seen = far_flagged_times[c].size();
    far_flag_out_count[c] = 1;
    start = now;
    while (far_flagged_times[c].size() == seen && now - start < 100) wait_cycles(1);
    arrival = far_flagged_times[c].size() > seen ? far_flagged_times[c][$] : -1;
  endtask

  // flagged codewords on an idle line, each a loss of frame boundaries in the error state,
  // with an unflagged codeword between them. Where the interval starts and ends is not
  // stated, so it is taken as from the NACK at pcs_tx to the event at pcs_rx, within 12 cycles.
  task automatic nack_repeat_round(int c, int interval);
    int targets [$];
    longint first;
    longint arrival;
    int nacks;
    monitor_nack_times[c].delete();
    monitor_nack_seqs[c].delete();
    far_flagged_times[c].delete();
    far_align_phase[c] = 0;
    wait_cycles(60);
    flag_codeword(c, arrival);
    wait_cycles(60);
    // later codewords start at another phase on each channel, so events fall at other offsets
    far_align_phase[c] = 7 * c + interval % 7;
    if (arrival < 0 || monitor_nack_times[c].size() != 1) begin
      fail($sformatf("channel %0d: %0d NACKs for one loss of frame boundaries outside the error state", c, monitor_nack_times[c].size()));
      return;
    end
    first = monitor_nack_times[c][0];
    targets = '{84, 196, interval / 2, interval - 150, interval - 12, interval + 40};
    arrival = first;
    foreach (targets[i]) begin
      if (targets[i] < 84 || (i > 0 && targets[i] < targets[i - 1] + 28)) continue;
      while (now < first + targets[i] - 28 || now < arrival + 30) wait_cycles(1);
      nacks = monitor_nack_times[c].size();
      flag_codeword(c, arrival);
      wait_cycles(40);
      if (arrival < 0) begin
        fail($sformatf("channel %0d: flagged codeword never sent", c));
        return;
      end
      if (arrival - first < interval - 12 && monitor_nack_times[c].size() != nacks)
        fail($sformatf("channel %0d: NACK repeated for an error event %0d cycles after the last NACK, NACK_REPEAT %0d", c,
                       arrival - first, interval));
      if (arrival - first >= interval + 12 && monitor_nack_times[c].size() != nacks + 1)
        fail($sformatf("channel %0d: %0d NACKs for the first error event %0d cycles after the last NACK, NACK_REPEAT %0d", c,
                       monitor_nack_times[c].size() - nacks, arrival - first, interval));
      if (verbose) $display("channel %0d: error event %0d cycles after the NACK, NACK_REPEAT %0d: %0d NACKs", c, arrival - first,
                            interval, monitor_nack_times[c].size() - nacks);
    end
    if (monitor_nack_times[c].size() == 2 && monitor_nack_seqs[c][1] != monitor_nack_seqs[c][0])
      fail($sformatf("channel %0d: NACK(%0d) repeated as NACK(%0d) with no frame accepted", c, monitor_nack_seqs[c][0],
                     monitor_nack_seqs[c][1]));
    far_align_phase[c] = -1;
    // an accepted frame ends the error state
    far_source_enable[c] = 1;
    far_frame_limit[c] = 1;
    wait_cycles(400);
  endtask

  // an ACK during a NACK replay releases frames that the replay has not sent yet
  task automatic skip_round(int c);
    logic [11:0] first;
    longint start;
    int replays;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    source_length_mode[c] = 0;
    source_length_min[c] = 72;
    source_frame_limit[c] = 24;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    source_enable[c] = 0;
    first = monitor_next_seq[c] - 12'd24;
    replays = monitor_frames_replayed[c];
    far_set_once_kind[c] = SET_NACK;
    far_set_once_seq[c] = first;
    far_set_once_time[c] = -2;
    far_set_once[c] = 1;
    start = now;
    while (far_set_once_time[c] < 0 && now - start < 200) wait_cycles(1);
    wait_cycles(18 + 5 * c);
    far_set_once_kind[c] = SET_ACK;
    far_set_once_seq[c] = first + 12'd17;
    far_set_once_time[c] = -2;
    far_set_once[c] = 1;
    wait_cycles(300);
    if (far_set_once_time[c] < 0) fail($sformatf("channel %0d: the ACK during the replay was never sent", c));
    if (monitor_frames_replayed[c] - replays >= 24 || monitor_frames_replayed[c] - replays < 6)
      fail($sformatf("channel %0d: %0d of 24 frames replayed after NACK(%0d) and, during the replay, ACK(%0d)", c,
                     monitor_frames_replayed[c] - replays, first, first + 12'd17));
    far_ack_mute[c] = 0;
    far_hold_to_codeword[c] = 1;
  endtask

  // a frame lost whole on the line makes the next one out of sequence outside the error state
  task automatic lost_frame_round(int c);
    longint start;
    far_hold_to_codeword[c] = 1;
    far_length_mode[c] = 0;
    far_length_min[c] = 96;
    monitor_nack_seqs[c].delete();
    monitor_nack_times[c].delete();
    far_lose_frame[c] = 1;
    far_frame_limit[c] = 2;
    far_source_enable[c] = 1;
    start = now;
    while (far_frame_limit[c] != 0 && now - start < 400) wait_cycles(2);
    wait_cycles(150);
    if (far_lose_frame[c] || far_frame_limit[c] != 0)
      fail($sformatf("channel %0d: the far end did not lose a frame on the line", c));
    else if (monitor_nack_seqs[c].size() != 1 || monitor_nack_seqs[c][0] != far_lost_seq[c])
      fail($sformatf("channel %0d: %0d NACKs (first NACK(%0d)) for a frame after the lost frame %0d, expected NACK(%0d)", c,
                     monitor_nack_seqs[c].size(), monitor_nack_seqs[c].size() > 0 ? monitor_nack_seqs[c][0] : 12'd0,
                     far_lost_seq[c], far_lost_seq[c]));
    far_source_enable[c] = 0;
    far_hold_to_codeword[c] = 0;
  endtask

  // the host waits for replay space and the transmitter sends idle beats only
  task automatic wait_full_and_idle(int c);
    longint start;
    int settled;
    start = now;
    settled = 0;
    while (settled < 40 && now - start < 4000) begin
      wait_cycles(1);
      settled++;
      if (host_tx_ready[c] || !source_busy[c] || frames_expected(0, c) != 0 ||
          (pcs_tx_valid[c] && classify(pcs_tx_data[c]) != KIND_IDLE)) settled = 0;
    end
    if (settled < 40) fail($sformatf("channel %0d: the replay buffer does not fill with the line idle", c));
  endtask

  task automatic wait_line_idle(int c, int cycles, int limit);
    longint start;
    int settled;
    start = now;
    settled = 0;
    while (settled < cycles && now - start < limit) begin
      wait_cycles(1);
      settled++;
      if (pcs_tx_valid[c] && classify(pcs_tx_data[c]) != KIND_IDLE) settled = 0;
    end
    if (settled < cycles) fail($sformatf("pcs_tx%0d is not idle for %0d cycles", c, cycles));
  endtask

  // ACKs held back until the replay buffer is full, then an ACK that frees one maximum frame,
  // followed at once by ignored NACKs that keep the descriptor ring busy
  task automatic release_round(int c);
    logic [11:0] first;
    longint start;
    int alone_rise;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    source_length_mode[c] = 0;
    source_length_min[c] = 4096;
    source_frame_limit[c] = -1;
    first = monitor_next_seq[c];
    source_enable[c] = 1;
    for (int i = 0; i < 3; i++) begin
      start = now;
      do wait_cycles(4);
      while ((host_tx_ready[c] || !source_busy[c] || frames_expected(0, c) != 0) && now - start < 3000);
      wait_cycles(20);
      if (host_tx_ready[c]) fail($sformatf("channel %0d: host_tx_ready stays 1 with the replay buffer full", c));
      ready_rise[c] = -1;
      far_set_once_seq[c] = first + 12'(i);
      far_set_once_time[c] = -2;
      far_burst_kind[c] = '{SET_ACK, SET_NACK, SET_NACK, SET_NACK, SET_NACK, SET_NACK};
      far_burst_seq[c] = '{first + 12'(i), first + 12'd2048, first + 12'd2048, first + 12'd2048, first + 12'd2048,
                           first + 12'd2048};
      start = now;
      while ((far_set_once_time[c] < 0 || ready_rise[c] < 0) && now - start < 500) wait_cycles(1);
      if (far_set_once_time[c] < 0) fail($sformatf("channel %0d: the ACK that frees the replay buffer was never sent", c));
      else if (ready_rise[c] < 0 || ready_rise[c] - far_set_once_time[c] + 1 > RELEASE_CYCLES)
        fail($sformatf("channel %0d: host_tx_ready %0s after ACK(%0d) freed a maximum frame, with ignored NACKs behind it", c,
                       ready_rise[c] < 0 ? "does not rise" : $sformatf("rises in cycle %0d", ready_rise[c] - far_set_once_time[c] + 1),
                       first + 12'(i)));
      if (verbose) $display("channel %0d: host_tx_ready rises in cycle %0d after the ACK", c, ready_rise[c] - far_set_once_time[c] + 1);
    end

    // An ACK alone, then ACKs each followed after a gap by a NACK of the new tail, whose replay
    // starts around the release of the ACK's space. The NACK may delay the release by one cycle
    // only when its descriptor read takes the ring from the ACK's tail read.
    for (int gap = -1; gap < 10; gap++) begin
      logic [11:0] acked;
      int rise;
      acked = first + 12'(4 + gap);
      wait_full_and_idle(c);
      ready_rise[c] = -1;
      far_set_once_seq[c] = acked;
      far_set_once_time[c] = -2;
      far_burst_kind[c] = '{SET_ACK};
      far_burst_seq[c] = '{acked};
      if (gap >= 0) begin
        for (int i = 0; i < gap; i++) begin
          far_burst_kind[c].push_back(0);
          far_burst_seq[c].push_back('0);
        end
        far_burst_kind[c].push_back(SET_NACK);
        far_burst_seq[c].push_back(acked + 12'd1);
      end
      start = now;
      while ((far_set_once_time[c] < 0 || ready_rise[c] < 0) && now - start < 500) wait_cycles(1);
      rise = ready_rise[c] < 0 ? -1 : int'(ready_rise[c] - far_set_once_time[c] + 1);
      if (gap < 0) begin
        alone_rise = rise;
        if (rise < 0 || rise > RELEASE_CYCLES)
          fail($sformatf("channel %0d: host_tx_ready %0s after ACK(%0d) freed a maximum frame", c,
                         rise < 0 ? "does not rise" : $sformatf("rises in cycle %0d", rise), acked));
      end else if (rise < 0 || rise > alone_rise + (gap + 1 == TAIL_READ_CYCLE ? 1 : 0)) begin
        fail($sformatf("channel %0d: host_tx_ready %0s after ACK(%0d) with NACK(%0d) %0d cycles behind it, cycle %0d for the ACK alone",
                       c, rise < 0 ? "does not rise" : $sformatf("rises in cycle %0d", rise), acked, acked + 12'd1, gap + 1,
                       alone_rise));
      end
      if (verbose)
        $display("channel %0d: host_tx_ready rises in cycle %0d after ACK(%0d)%0s", c, rise, acked,
                 gap < 0 ? " alone" : $sformatf(", NACK %0d cycles behind", gap + 1));
    end

    // a NACK, then an ACK of every frame before its replay starts
    if (release_to_head) begin
      logic [11:0] nacked;
      wait_full_and_idle(c);
      nacked = first + 12'd14;
      far_burst_kind[c] = '{SET_NACK, 0, SET_ACK};
      far_burst_seq[c] = '{nacked, '0, monitor_next_seq[c] - 12'd1};
      wait_cycles(400);
    end

    // ACKs stay held until the last replay has ended
    source_enable[c] = 0;
    wait_line_idle(c, 200, 4000);
    far_ack_mute[c] = 0;
    far_pattern[c] = 0;
  endtask

  // The host streams minimum frames while bursts of ignored NACKs keep the descriptor ring
  // reading, so that descriptor writes queue up. The NACK that ends each burst must replay.
  task automatic busy_ring_round(int c);
    logic [11:0] nacked;
    logic [11:0] replayed_head;
    longint start;
    longint cycles;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    source_length_mode[c] = 0;
    source_length_min[c] = 72;
    source_frame_limit[c] = -1;
    source_enable[c] = 1;
    wait_cycles(60);
    replayed_head = monitor_next_seq[c] - 12'd3;
    for (int burst = 0; burst < 16; burst++) begin
      start = now;
      while (seq_below(monitor_next_seq[c] - 12'd3, replayed_head) && now - start < 400) wait_cycles(1);
      nacked = monitor_next_seq[c] - 12'd3;
      for (int i = 0; i < 12 + burst % 8; i++) begin
        far_burst_kind[c].push_back(SET_NACK);
        far_burst_seq[c].push_back(nacked + 12'd2048);
      end
      far_burst_kind[c].push_back(SET_NACK);
      far_burst_seq[c].push_back(nacked);
      far_set_once_seq[c] = nacked;
      far_set_once_time[c] = -2;
      replay_watch_times[c].delete();
      replay_watch_seq[c] = nacked;
      replay_watch[c] = 1;
      start = now;
      while (far_set_once_time[c] < 0 && now - start < 200) wait_cycles(1);
      replayed_head = monitor_next_seq[c];
      wait_cycles(BUSY_NACK_CYCLES + 4);
      replay_watch[c] = 0;
      cycles = -1;
      foreach (replay_watch_times[c][i])
        if (cycles < 0 && replay_watch_times[c][i] >= far_set_once_time[c]) cycles = replay_watch_times[c][i] - far_set_once_time[c] + 1;
      if (far_set_once_time[c] < 0) fail($sformatf("channel %0d: the NACK ending the burst was never sent", c));
      else if (cycles < 0 || cycles > BUSY_NACK_CYCLES)
        fail($sformatf("channel %0d: NACK(%0d) at the end of %0d ignored NACKs %0s", c, nacked, 12 + burst % 8,
                       cycles < 0 ? "is not replayed" : $sformatf("replayed in cycle %0d", cycles)));
      if (verbose) $display("channel %0d: NACK(%0d) after %0d ignored NACKs replayed in cycle %0d", c, nacked, 12 + burst % 8, cycles);
    end
    source_enable[c] = 0;
    far_ack_mute[c] = 0;
    far_pattern[c] = 0;
  endtask

  // NACK(head) at pcs_rx in the cycles around the host's first beat of the frame it names, so that
  // the descriptor ring is read before, with and after that frame's descriptor is written. Each
  // offset is tried with four sequences in turn, and both start early in a codeword of the far end.
  task automatic arrival_round(int c);
    logic [11:0] named;
    longint start;
    int offset;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_cycles[c] = 60;
    source_length_mode[c] = 0;
    source_length_min[c] = 128;
    source_frame_limit[c] = 0;
    for (int trial = 0; trial < 48; trial++) begin
      offset = trial / 4 - 3;
      start = now;
      while ((source_busy[c] || frames_expected(0, c) != 0) && now - start < 400) wait_cycles(1);
      wait_cycles(4);
      while (!pcs_rx_cw_start[c]) wait_cycles(1);
      named = monitor_next_seq[c];
      far_set_once_kind[c] = SET_NACK;
      far_set_once_seq[c] = named;
      far_set_once_time[c] = -2;
      source_enable[c] = 1;
      if (offset < 0) far_set_once[c] = 1;
      else source_frame_limit[c] = 1;
      wait_cycles(offset < 0 ? -offset : offset);
      if (offset < 0) source_frame_limit[c] = 1;
      else far_set_once[c] = 1;
      start = now;
      while ((far_set_once_time[c] < 0 || source_frame_limit[c] != 0 || source_busy[c]) && now - start < 200) wait_cycles(1);
      if (verbose) $display("channel %0d: NACK(%0d) at pcs_rx %0d cycles after the frame's first beat was taken", c, named,
                            far_set_once_time[c] - source_first_take[c]);
    end
    source_enable[c] = 0;
    far_ack_cycles[c] = FAR_ACK_CYCLES;
    far_pattern[c] = 0;
  endtask

  // The NACK for an error event in the beat after an accepted frame's last beat, counted like
  // the latency table from the event's beat at pcs_rx: cycle 5, or 6 when cycle 5 is an invalid phase.
  task automatic check_event_nack(int c, string what, int nacks, longint arrival, logic [11:0] named);
    int expected_cycles;
    int cycles;
    expected_cycles = SLOT_VALID[(arrival + 4 - block_phase_zero[c]) % 28] ? 5 : 6;
    cycles = monitor_nack_times[c].size() > nacks ? int'(monitor_nack_times[c][nacks] - arrival + 1) : -1;
    if (cycles < 0)
      fail($sformatf("channel %0d: no NACK for %s right after frame %0d was accepted, expected NACK(%0d) in cycle %0d",
                     c, what, named - 12'd1, named, expected_cycles));
    else if (monitor_nack_seqs[c][nacks] != named || cycles != expected_cycles)
      fail($sformatf("channel %0d: NACK(%0d) in cycle %0d for %s right after frame %0d was accepted, expected NACK(%0d) in cycle %0d",
                     c, monitor_nack_seqs[c][nacks], cycles, what, named - 12'd1, named, expected_cycles));
    if (verbose)
      $display("channel %0d: %s at cycle %0d after frame %0d: NACK %0s", c, what, arrival, named - 12'd1,
               cycles < 0 ? "missing" : $sformatf("(%0d) in cycle %0d", monitor_nack_seqs[c][nacks], cycles));
  endtask

  // frame E at a codeword start of the given phase, and the given beat right after its last beat
  task automatic after_frame_case(int c, int kind, int phase, int length, int frames, string what);
    int nacks;
    longint start;
    far_align_phase[c] = phase;
    far_hold_to_codeword[c] = 1;
    far_length_mode[c] = 0;
    far_length_min[c] = length;
    wait_cycles(60);
    nacks = monitor_nack_times[c].size();
    far_after_frame_time[c] = -1;
    far_after_frame[c] = kind;
    far_frame_limit[c] = frames;
    far_source_enable[c] = 1;
    start = now;
    while (far_after_frame_time[c] < 0 && now - start < 300) wait_cycles(1);
    wait_cycles(30);
    far_source_enable[c] = 0;
    if (far_after_frame_time[c] < 0) begin
      fail($sformatf("channel %0d: the far end sent no %s after a frame", c, what));
      far_after_frame[c] = 0;
    end else begin
      check_event_nack(c, what, nacks, far_after_frame_time[c], far_after_frame_seq[c] + 12'd1);
    end
    far_align_phase[c] = -1;
  endtask

  // Interface specification, Error state and NACK: an acceptance ends the error state, and an
  // error event in the next beat starts a new one with its NACK, in and outside the error state.
  task automatic accept_then_error_round(int c);
    longint start;
    longint arrival;
    bit filled;
    far_pattern[c] = 2;
    far_frame_limit[c] = 0;

    // refused: 63 one-block frames held, then E of 72 bytes and E + 1 at once
    sink_ready_mode[c] = 1;
    far_hold_to_codeword[c] = 0;
    far_length_mode[c] = 0;
    far_length_min[c] = 256;
    far_frame_limit[c] = 63;
    far_source_enable[c] = 1;
    start = now;
    do begin
      wait_cycles(16);
      filled = far_frame_limit[c] == 0 && far_outstanding[c] == 0 && far_pending_ack[c] == 0;
    end while (!filled && now - start < 4000);
    if (!filled) fail($sformatf("channel %0d: 63 one-block frames are not all admitted into an empty buffer", c));
    far_source_enable[c] = 0;
    after_frame_case(c, 1, 0, 72, 2, "a refused frame");
    sink_ready_mode[c] = 0;
    start = now;
    while ((far_outstanding[c] != 0 || frames_expected(1, c) != 0) && now - start < 4000) wait_cycles(16);

    // malformed control word, at two phases
    after_frame_case(c, 2, 0, 72, 1, "an ACK with a wrong check byte");
    after_frame_case(c, 2, 3, 72, 1, "an ACK with a wrong check byte");

    // flagged codeword after a frame that ends its codeword
    far_pattern[c] = 3;
    after_frame_case(c, 3, 0, 640, 1, "a flagged codeword");
    after_frame_case(c, 3, 2, 640, 1, "a flagged codeword");
    far_pattern[c] = 2;

    // in the error state, long before NACK_REPEAT has passed
    far_align_phase[c] = 7;
    far_hold_to_codeword[c] = 1;
    wait_cycles(60);
    flag_codeword(c, arrival);
    wait_cycles(60);
    after_frame_case(c, 2, 7, 96, 1, "an ACK with a wrong check byte in the error state");

    // an accepted frame ends the error state
    far_frame_limit[c] = 1;
    far_source_enable[c] = 1;
    wait_cycles(300);
    far_source_enable[c] = 0;
    far_hold_to_codeword[c] = 0;
    far_pattern[c] = 0;
  endtask

  // NACK_REPEAT raised and lowered in the error state, each checked against the cycles counted
  // since the last NACK, from the NACK at pcs_tx to the event at pcs_rx
  task automatic repeat_change_event(int c, string when, int interval, longint first, longint send_time);
    int nacks;
    longint start;
    longint arrival;
    while (now < send_time) wait_cycles(1);
    nacks = monitor_nack_times[c].size();
    far_bad_check_time[c] = -1;
    far_bad_check_once[c] = 1;
    start = now;
    while (far_bad_check_time[c] < 0 && now - start < 100) wait_cycles(1);
    wait_cycles(20);
    arrival = far_bad_check_time[c];
    if (arrival < 0) begin
      fail($sformatf("channel %0d: the far end sent no ACK with a wrong check byte", c));
      far_bad_check_once[c] = 0;
    end else if (arrival - first < interval - 12 && monitor_nack_times[c].size() != nacks) begin
      fail($sformatf("channel %0d: NACK repeated for an error event %0d cycles after the last NACK, NACK_REPEAT %0d %0s",
                     c, arrival - first, interval, when));
    end else if (arrival - first >= interval && monitor_nack_times[c].size() != nacks + 1) begin
      fail($sformatf("channel %0d: %0d NACKs for an error event %0d cycles after the last NACK, NACK_REPEAT %0d %0s",
                     c, monitor_nack_times[c].size() - nacks, arrival - first, interval, when));
    end
    if (verbose)
      $display("channel %0d: error event %0d cycles after the NACK, NACK_REPEAT %0d %0s: %0d NACKs", c, arrival - first,
               interval, when, monitor_nack_times[c].size() - nacks);
  endtask

  task automatic repeat_change_round(int c);
    longint first;
    longint arrival;
    longint written;
    write_register(ADDRESS_NACK_REPEAT, 499);
    far_pattern[c] = 0;
    far_hold_to_codeword[c] = 1;
    far_align_phase[c] = 5;
    monitor_nack_times[c].delete();
    monitor_nack_seqs[c].delete();
    wait_cycles(60);
    flag_codeword(c, arrival);
    wait_cycles(40);
    if (arrival < 0 || monitor_nack_times[c].size() != 1) begin
      fail($sformatf("channel %0d: %0d NACKs for one loss of frame boundaries outside the error state", c,
                     monitor_nack_times[c].size()));
    end else begin
      // raised after the old value has passed
      first = monitor_nack_times[c][0];
      while (now < first + 740) wait_cycles(1);
      write_register(ADDRESS_NACK_REPEAT, 1373);
      written = now - first;
      repeat_change_event(c, $sformatf("(raised from 499 at cycle %0d)", written), 1373, first, first + 1000);
      repeat_change_event(c, $sformatf("(raised from 499 at cycle %0d)", written), 1373, first, first + 1490);

      // lowered below the count
      first = monitor_nack_times[c][$];
      while (now < first + 600) wait_cycles(1);
      write_register(ADDRESS_NACK_REPEAT, 300);
      written = now - first;
      repeat_change_event(c, $sformatf("(lowered from 1373 at cycle %0d)", written), 300, first, now);
    end
    write_register(ADDRESS_NACK_REPEAT, 717);
    far_align_phase[c] = -1;

    // an accepted frame ends the error state
    far_length_mode[c] = 0;
    far_length_min[c] = 96;
    far_frame_limit[c] = 1;
    far_source_enable[c] = 1;
    wait_cycles(300);
    far_source_enable[c] = 0;
    far_hold_to_codeword[c] = 0;
  endtask

  // ACK and NACK beats at pcs_rx, and first beats, last beats, and idle and malformed beats
  // between frames at pcs_tx, while watched
  bit set_watch [4];
  longint set_watch_times [4][$];
  bit start_in_frame [4];
  int start_beats_left [4];
  logic [11:0] start_watch_seqs [4][$];
  longint start_watch_times [4][$];
  longint end_watch_times [4][$];
  longint idle_watch_times [4][$];
  longint bad_watch_times [4][$];
  always @(negedge core_clk) begin
    #0.003;
    for (int c = 0; c < 4; c++) begin
      if (set_watch[c] && pcs_rx_valid[c] && classify(pcs_rx_data[c]) == KIND_SET &&
          (int'(pcs_rx_data[c][11:8]) == SET_ACK || int'(pcs_rx_data[c][11:8]) == SET_NACK))
        set_watch_times[c].push_back(now);
      if (!core_rst_n) begin
        start_in_frame[c] = 0;
      end else if (pcs_tx_valid[c] && start_in_frame[c]) begin
        start_beats_left[c]--;
        if (start_beats_left[c] == 0) begin
          start_in_frame[c] = 0;
          if (set_watch[c]) end_watch_times[c].push_back(now);
        end
      end else if (pcs_tx_valid[c] && classify(pcs_tx_data[c]) == KIND_IDLE) begin
        if (set_watch[c]) idle_watch_times[c].push_back(now);
      end else if (pcs_tx_valid[c] && classify(pcs_tx_data[c]) == KIND_BAD) begin
        if (set_watch[c]) bad_watch_times[c].push_back(now);
      end else if (pcs_tx_valid[c] && classify(pcs_tx_data[c]) == KIND_FRAME) begin
        start_in_frame[c] = 1;
        start_beats_left[c] = beats_of(int'(pcs_tx_data[c][36:24])) - 1;
        if (set_watch[c]) begin
          start_watch_seqs[c].push_back(pcs_tx_data[c][19:8]);
          start_watch_times[c].push_back(now);
        end
      end
    end
  end

  task automatic send_set(int c, int kind, logic [11:0] seq);
    longint start;
    far_set_once_kind[c] = kind;
    far_set_once_seq[c] = seq;
    far_set_once_time[c] = -2;
    far_set_once[c] = 1;
    start = now;
    while (far_set_once_time[c] < 0 && now - start < 200) wait_cycles(1);
    if (far_set_once_time[c] < 0) fail($sformatf("channel %0d: %0s(%0d) never reached pcs_rx", c, kind == SET_ACK ? "ACK" : "NACK", seq));
  endtask

  task automatic wait_replays(int c, int base, int count, int limit);
    longint start;
    start = now;
    while (monitor_frames_replayed[c] - base < count && now - start < limit) wait_cycles(1);
  endtask

  // NACK(s) again while the replay of an accepted NACK(s) is in progress. In the first form that
  // NACK came while the last frame of an earlier replay was on the line, in the second while the
  // newest frame was on the line for the first time; both frames end inside the replay.
  task automatic repeat_nack_round(int c, bit newest_on_line);
    logic [11:0] first;
    logic [11:0] named;
    int frames;
    int expected;
    int replays;
    longint start;
    frames = newest_on_line ? 5 : 3;
    expected = newest_on_line ? frames : frames + 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    source_length_mode[c] = 0;
    source_length_min[c] = 4096;
    first = monitor_next_seq[c];
    named = newest_on_line ? first : first + 12'd1;
    source_frame_limit[c] = frames;
    source_enable[c] = 1;
    start = now;
    if (newest_on_line) begin
      while (monitor_next_seq[c] != first + 12'(frames) && now - start < 2000) wait_cycles(1);
      replays = monitor_frames_replayed[c];
      send_set(c, SET_NACK, first);
      wait_replays(c, replays, 1, 400);
      send_set(c, SET_NACK, first);
    end else begin
      while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 2000) wait_cycles(2);
      replays = monitor_frames_replayed[c];
      send_set(c, SET_NACK, first);
      wait_replays(c, replays, 3, 800);
      send_set(c, SET_NACK, first + 12'd1);
      wait_replays(c, replays, 4, 400);
      send_set(c, SET_NACK, first + 12'd1);
    end
    source_enable[c] = 0;
    wait_line_idle(c, 100, 3000);
    if (monitor_frames_replayed[c] - replays != expected)
      fail($sformatf("channel %0d: %0d frames replayed, %0d expected with NACK(%0d) repeated during its own replay", c,
                     monitor_frames_replayed[c] - replays, expected, named));
    if (verbose)
      $display("channel %0d: %0d frames replayed with NACK(%0d) repeated during its own replay, %0s", c,
               monitor_frames_replayed[c] - replays, named,
               newest_on_line ? "the newest frame on the line at the first" : "after NACK(s - 1)");

    // once every frame has been sent again the replay is over, and the same NACK is taken
    replays = monitor_frames_replayed[c];
    send_set(c, SET_NACK, named);
    wait_replays(c, replays, 1, 400);
    wait_line_idle(c, 100, 3000);
    if (monitor_frames_replayed[c] - replays != int'(first + 12'(frames) - named))
      fail($sformatf("channel %0d: %0d frames replayed for NACK(%0d) after its replay ended, %0d expected", c,
                     monitor_frames_replayed[c] - replays, named, first + 12'(frames) - named));
    far_ack_mute[c] = 0;
  endtask

  task automatic repeat_nack_rounds();
    logic [31:0] received [2][4];
    logic [31:0] ignored [2][4];
    for (int form = 0; form < 2; form++) begin
      for (int c = 0; c < 4; c++) begin
        read_register(stat_address(c, 1), received[0][c]);
        read_register(stat_address(c, 6), ignored[0][c]);
      end
      fork
        repeat_nack_round(0, form);
        repeat_nack_round(1, form);
        repeat_nack_round(2, form);
        repeat_nack_round(3, form);
      join
      wait_quiet(4000);
      for (int c = 0; c < 4; c++) begin
        read_register(stat_address(c, 1), received[1][c]);
        read_register(stat_address(c, 6), ignored[1][c]);
        if (received[1][c] - received[0][c] != 32'(3 - form) || ignored[1][c] - ignored[0][c] != 1)
          fail($sformatf("channel %0d: NACK_RECEIVED moves by %0d and ACKNACK_IGNORED by %0d, expected %0d and 1", c,
                         received[1][c] - received[0][c], ignored[1][c] - ignored[0][c], 3 - form));
      end
    end
  endtask

  // a replay from NACK(s), then an ACK that releases frames it has not sent, and behind that ACK
  // a further ACK or an ignored NACK after gap cycles. Lead idle beats between the NACK and the
  // ACK move the release over the frame boundaries of the replay.
  task automatic further_release_round(int c, int kind, int gap, int lead, int phase);
    logic [11:0] first;
    logic [11:0] released;
    longint start;
    longint latest;
    logic [11:0] latest_seq;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    far_align_phase[c] = phase;
    source_length_mode[c] = 1;
    source_length_min[c] = 72;
    source_length_max[c] = 128;
    source_frame_limit[c] = 24;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    source_enable[c] = 0;
    first = monitor_next_seq[c] - 12'd24;
    released = first + 12'd20;
    far_burst_kind[c] = '{SET_NACK};
    far_burst_seq[c] = '{first};
    for (int i = 0; i < lead; i++) begin
      far_burst_kind[c].push_back(0);
      far_burst_seq[c].push_back('0);
    end
    far_burst_kind[c].push_back(SET_ACK);
    far_burst_seq[c].push_back(released);
    for (int i = 1; i < gap; i++) begin
      far_burst_kind[c].push_back(0);
      far_burst_seq[c].push_back('0);
    end
    far_burst_kind[c].push_back(kind);
    far_burst_seq[c].push_back(kind == SET_ACK ? released + 12'd1 : first + 12'd2048);
    set_watch_times[c].delete();
    start_watch_seqs[c].delete();
    start_watch_times[c].delete();
    set_watch[c] = 1;
    far_set_once_seq[c] = released;
    far_set_once_time[c] = -2;
    start = now;
    while (far_set_once_time[c] < 0 && now - start < 200) wait_cycles(1);
    wait_cycles(150);
    set_watch[c] = 0;
    if (far_set_once_time[c] < 0) begin
      fail($sformatf("channel %0d: ACK(%0d) never reached pcs_rx", c, released));
    end else begin
      if (set_watch_times[c].size() != 3 || set_watch_times[c][2] - set_watch_times[c][1] != gap)
        fail($sformatf("channel %0d: %0d ACKs and NACKs at pcs_rx, expected NACK(%0d), ACK(%0d) and another %0d cycles later", c,
                       set_watch_times[c].size(), first, released, gap));
      latest = -1;
      foreach (start_watch_seqs[c][i])
        if (start_watch_times[c][i] >= far_set_once_time[c] && seq_below(start_watch_seqs[c][i], released + 12'd1)) begin
          latest = start_watch_times[c][i] - far_set_once_time[c] + 1;
          latest_seq = start_watch_seqs[c][i];
        end
      if (verbose)
        $display("channel %0d: NACK(%0d), ACK(%0d) %0d cycles later, %0s %0d cycles behind it: %0s", c, first, released,
                 lead + 1, kind == SET_ACK ? $sformatf("ACK(%0d)", released + 12'd1) : "an ignored NACK", gap,
                 latest < 0 ? "no released frame starts after the ACK" :
                 $sformatf("released frame %0d starts in cycle %0d", latest_seq, latest));
    end
    far_ack_mute[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;
  endtask

  task automatic further_release_rounds();
    int kinds [4] = '{SET_ACK, SET_ACK, SET_ACK, SET_NACK};
    int gaps [4] = '{1, 2, 3, 3};
    foreach (kinds[k])
      for (int trial = 0; trial < 3; trial++) begin
        fork
          further_release_round(0, kinds[k], gaps[k], 4 * trial, (9 * trial) % 28);
          further_release_round(1, kinds[k], gaps[k], 4 * trial + 1, (9 * trial + 7) % 28);
          further_release_round(2, kinds[k], gaps[k], 4 * trial + 2, (9 * trial + 14) % 28);
          further_release_round(3, kinds[k], gaps[k], 4 * trial + 3, (9 * trial + 21) % 28);
        join
        wait_quiet(4000);
      end
  endtask

  // cycle of a frame's last beat at pcs_tx, from the cycle of its first
  function automatic longint last_beat_time(int c, longint first, int beats);
    longint t;
    int seen;
    t = first;
    seen = 1;
    while (seen < beats) begin
      t++;
      if (SLOT_VALID[int'((t - block_phase_zero[c]) % 28)]) seen++;
    end
    return t;
  endfunction

  // Interface specification, Order on the line and Acknowledgment and replay: after an ACK at
  // pcs_rx that releases frames first to next - 1 during a replay, a released frame starts only up
  // to cycle SKIP_CYCLES, frames next to head - 1 follow once each, and from cycle SKIP_CYCLES + 1
  // no idle beat stands between frames until next starts.
  function automatic void check_release_idle(int c, string what, longint ack, logic [11:0] first, logic [11:0] next,
                                             logic [11:0] head);
    longint next_start;
    logic [11:0] expected_seq;
    string starts;
    string idles;
    next_start = -1;
    expected_seq = next;
    starts = "";
    idles = "";
    foreach (start_watch_seqs[c][i]) begin
      if (start_watch_times[c][i] < ack) continue;
      starts = {starts, $sformatf(" %0d@%0d", start_watch_seqs[c][i], start_watch_times[c][i] - ack + 1)};
      if (seq_within(start_watch_seqs[c][i], first, next - 12'd1)) begin
        if (start_watch_times[c][i] - ack + 1 > SKIP_CYCLES)
          fail($sformatf("channel %0d: %s: released frame %0d starts in cycle %0d", c, what, start_watch_seqs[c][i],
                         start_watch_times[c][i] - ack + 1));
        continue;
      end
      if (start_watch_seqs[c][i] != expected_seq)
        fail($sformatf("channel %0d: %s: frame %0d starts in cycle %0d, expected frame %0d", c, what, start_watch_seqs[c][i],
                       start_watch_times[c][i] - ack + 1, expected_seq));
      else if (expected_seq == next) next_start = start_watch_times[c][i];
      expected_seq++;
    end
    if (next_start < 0) fail($sformatf("channel %0d: %s: frame %0d is not sent", c, what, next));
    else if (expected_seq != head)
      fail($sformatf("channel %0d: %s: frames %0d to %0d expected after the ACK, the last sent is %0d", c, what, next,
                     head - 12'd1, expected_seq - 12'd1));
    foreach (idle_watch_times[c][i]) begin
      if (idle_watch_times[c][i] < ack || (next_start >= 0 && idle_watch_times[c][i] > next_start)) continue;
      idles = {idles, $sformatf(" %0d", idle_watch_times[c][i] - ack + 1)};
      if (idle_watch_times[c][i] - ack + 1 > SKIP_CYCLES)
        fail($sformatf("channel %0d: %s: idle beat in cycle %0d while frame %0d waits", c, what,
                       idle_watch_times[c][i] - ack + 1, next));
    end
    if (verbose)
      $display("channel %0d: %s: frames at cycles of the ACK%0s; idle beats before frame %0d in cycles%0s", c, what,
               starts, next, idles == "" ? " none" : idles);
  endfunction

  function automatic void clear_watch(int c);
    set_watch_times[c].delete();
    start_watch_seqs[c].delete();
    start_watch_times[c].delete();
    end_watch_times[c].delete();
    idle_watch_times[c].delete();
    bad_watch_times[c].delete();
  endfunction

  // NACK(s) with eight 5-beat frames outstanding and nothing else on the line, and ACK(s + 5) four
  // cycles later. The replayed frame s may start before the ACK takes effect, and s + 6 then takes
  // the place after it.
  task automatic release_idle_round(int c, int phase);
    logic [11:0] first;
    longint start;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    far_align_phase[c] = phase;
    source_length_mode[c] = 0;
    source_length_min[c] = 160;
    source_frame_limit[c] = 8;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    source_enable[c] = 0;
    first = monitor_next_seq[c] - 12'd8;
    clear_watch(c);
    set_watch[c] = 1;
    far_burst_kind[c] = '{SET_NACK, 0, 0, 0, SET_ACK};
    far_burst_seq[c] = '{first, '0, '0, '0, first + 12'd5};
    far_set_once_seq[c] = first + 12'd5;
    far_set_once_time[c] = -2;
    start = now;
    while (far_set_once_time[c] < 0 && now - start < 200) wait_cycles(1);
    wait_cycles(120);
    set_watch[c] = 0;
    if (far_set_once_time[c] < 0 || set_watch_times[c].size() != 2 || set_watch_times[c][1] - set_watch_times[c][0] != 4)
      fail($sformatf("channel %0d: NACK(%0d) and ACK(%0d) do not reach pcs_rx four cycles apart", c, first, first + 12'd5));
    else
      check_release_idle(c, $sformatf("NACK(%0d), ACK(%0d) 4 cycles later", first, first + 12'd5), far_set_once_time[c],
                         first, first + 12'd6, first + 12'd8);
    far_ack_mute[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;
  endtask

  // The same with the ring port busy: NACK(s) while the 128-beat frame s + 22 is on the line for
  // the first time, and ACK(s + 20) with ignored NACKs behind it, timed so that the long frame's
  // last beat is at cycle SKIP_CYCLES of the ACK. Frame s + 21 takes the place after it.
  task automatic busy_release_idle_round(int c);
    logic [11:0] first;
    longint start;
    longint long_start;
    longint long_end;
    longint ack_due;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    source_length_mode[c] = 0;
    source_length_min[c] = 160;
    source_frame_limit[c] = 22;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    first = monitor_next_seq[c] - 12'd22;
    clear_watch(c);
    set_watch[c] = 1;
    source_length_min[c] = 4096;
    source_frame_limit[c] = 1;
    start = now;
    while (start_watch_seqs[c].size() == 0 && now - start < 1000) wait_cycles(1);
    source_enable[c] = 0;
    if (start_watch_seqs[c].size() == 0 || start_watch_seqs[c][0] != first + 12'd22) begin
      fail($sformatf("channel %0d: the 128-beat frame %0d is not sent", c, first + 12'd22));
    end else begin
      long_start = start_watch_times[c][0];
      long_end = last_beat_time(c, long_start, 128);
      ack_due = long_end - SKIP_CYCLES + 1;
      far_align_phase[c] = int'((ack_due - block_phase_zero[c]) % 28);
      send_set(c, SET_NACK, first);
      while (now < ack_due - 20) wait_cycles(1);
      far_burst_kind[c] = '{SET_ACK, SET_NACK, SET_NACK, SET_NACK, SET_NACK, SET_NACK, SET_NACK, SET_NACK, SET_NACK};
      far_burst_seq[c] = '{first + 12'd20, first + 12'd2048, first + 12'd2048, first + 12'd2048, first + 12'd2048,
                           first + 12'd2048, first + 12'd2048, first + 12'd2048, first + 12'd2048};
      far_set_once_seq[c] = first + 12'd20;
      far_set_once_time[c] = -2;
      start = now;
      while (far_set_once_time[c] < 0 && now - start < 200) wait_cycles(1);
      wait_cycles(300);
      if (far_set_once_time[c] != ack_due || set_watch_times[c].size() != 10 || set_watch_times[c][0] <= long_start ||
          end_watch_times[c].size() == 0 || end_watch_times[c][0] != long_end)
        fail($sformatf("channel %0d: NACK(%0d) behind the 128-beat frame %0d, and ACK(%0d) with that frame's last beat in its cycle %0d, not formed",
                       c, first, first + 12'd22, first + 12'd20, SKIP_CYCLES));
      else
        check_release_idle(c, $sformatf("NACK(%0d) behind the 128-beat frame %0d, ACK(%0d) with 8 ignored NACKs behind it",
                                        first, first + 12'd22, first + 12'd20),
                           ack_due, first, first + 12'd21, first + 12'd23);
    end
    set_watch[c] = 0;
    far_ack_mute[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;
  endtask

  // The same with descriptor writes queued as well: the host streams minimum frames from host_lead
  // cycles before ACK(s + 20), whose first beats write descriptors while lead ignored NACKs ahead of
  // the ACK and eight behind it keep the ring reading. Frames s + 21 to s + 30 follow the ACK.
  task automatic queued_write_release_round(int c, int lead, int host_lead);
    logic [11:0] first;
    longint start;
    longint long_start;
    longint long_end;
    longint ack_due;
    string what;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    source_length_mode[c] = 0;
    source_length_min[c] = 160;
    source_frame_limit[c] = 22;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    first = monitor_next_seq[c] - 12'd22;
    what = $sformatf("NACK(%0d) behind the 128-beat frame %0d, ACK(%0d) after %0d ignored NACKs and before 8, host frames from %0d cycles before it",
                     first, first + 12'd22, first + 12'd20, lead, host_lead);
    clear_watch(c);
    set_watch[c] = 1;
    source_length_min[c] = 4096;
    source_frame_limit[c] = 1;
    start = now;
    while (start_watch_seqs[c].size() == 0 && now - start < 1000) wait_cycles(1);
    source_enable[c] = 0;
    if (start_watch_seqs[c].size() == 0 || start_watch_seqs[c][0] != first + 12'd22) begin
      fail($sformatf("channel %0d: the 128-beat frame %0d is not sent", c, first + 12'd22));
    end else begin
      long_start = start_watch_times[c][0];
      long_end = last_beat_time(c, long_start, 128);
      ack_due = long_end - SKIP_CYCLES + 1;
      far_align_phase[c] = int'((ack_due - lead - block_phase_zero[c]) % 28);
      send_set(c, SET_NACK, first);
      while (now < ack_due - lead - 20) wait_cycles(1);
      far_burst_kind[c].delete();
      far_burst_seq[c].delete();
      for (int i = 0; i < lead + 9; i++) begin
        far_burst_kind[c].push_back(i == lead ? SET_ACK : SET_NACK);
        far_burst_seq[c].push_back(i == lead ? first + 12'd20 : first + 12'd2048);
      end
      far_set_once_seq[c] = first + 12'd20;
      far_set_once_time[c] = -2;
      while (now < ack_due - host_lead) wait_cycles(1);
      source_length_min[c] = 72;
      source_frame_limit[c] = 8;
      source_enable[c] = 1;
      start = now;
      while (far_set_once_time[c] < 0 && now - start < 200) wait_cycles(1);
      wait_cycles(300);
      source_enable[c] = 0;
      if (far_set_once_time[c] != ack_due || set_watch_times[c].size() != lead + 10 || source_frame_limit[c] != 0 ||
          end_watch_times[c].size() == 0 || end_watch_times[c][0] != long_end)
        fail($sformatf("channel %0d: %s, with the long frame's last beat in cycle %0d of the ACK, not formed", c, what, SKIP_CYCLES));
      else
        check_release_idle(c, what, ack_due, first, first + 12'd21, first + 12'd31);
    end
    set_watch[c] = 0;
    far_ack_mute[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;
  endtask

  // the host's first beats at every phase of their three-cycle spacing against each lead. With five
  // reads or fewer ahead of the ACK's, no more than two writes queue before it; six to eight leave up
  // to three queued, the nearly full queue that a write takes the port from a NACK's read at.
  task automatic queued_write_release_rounds();
    for (int lead = 3; lead <= 8; lead++) begin
      fork
        queued_write_release_round(0, lead, lead + 8);
        queued_write_release_round(1, lead, lead + 9);
        queued_write_release_round(2, lead, lead + 10);
        queued_write_release_round(3, lead, lead + 11);
      join
      wait_quiet(6000);
    end
  endtask

  // The same with the write queue full when an ACK's read comes: six ACKs in consecutive cycles,
  // ACK(s + 15) to ACK(s + 20), behind lead ignored NACKs. Only ACK reads hold the queue at three, so
  // with two writes queued, a host first beat just ahead of the first ACK's read and another at the
  // third fill the queue; the fourth ACK's read loses and is made again, the newer ACKs wait in
  // turn, and a third first beat finds the queue full once more. Frames are added ahead of the
  // round until bit 5 of s + 21 is set, so that the repeated reads' sequence numbers carry it. NACKs
  // of s + 21 to s + 30 at the end each start a replay from that frame's descriptor, so a write
  // lost from the queue shows as a frame replayed with the wrong data.
  task automatic queued_write_retry_round(int c, int lead, int host_lead);
    logic [11:0] first;
    logic [11:0] released;
    longint start;
    longint long_start;
    longint long_end;
    longint ack_due;
    longint ack_time;
    int pad;
    int replays;
    string what;

    // sequence number alignment
    pad = ((monitor_next_seq[c] + 12'd21) & 12'd32) != 0 ? 0 : 32 - int'((monitor_next_seq[c] + 12'd21) % 12'd32);
    if (pad > 0) begin
      source_length_mode[c] = 0;
      source_length_min[c] = 72;
      source_frame_limit[c] = pad;
      source_enable[c] = 1;
      start = now;
      while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 2000) wait_cycles(2);
      source_enable[c] = 0;
      wait_cycles(400);
    end

    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    source_length_mode[c] = 0;
    source_length_min[c] = 160;
    source_frame_limit[c] = 22;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    first = monitor_next_seq[c] - 12'd22;
    released = first + 12'd20;
    what = $sformatf("NACK(%0d) behind the 128-beat frame %0d, ACK(%0d) to ACK(%0d) after %0d ignored NACKs and before 8, host frames from %0d cycles before the last",
                     first, first + 12'd22, first + 12'd15, released, lead, host_lead);
    clear_watch(c);
    set_watch[c] = 1;
    source_length_min[c] = 4096;
    source_frame_limit[c] = 1;
    start = now;
    while (start_watch_seqs[c].size() == 0 && now - start < 1000) wait_cycles(1);
    source_enable[c] = 0;
    if (start_watch_seqs[c].size() == 0 || start_watch_seqs[c][0] != first + 12'd22) begin
      fail($sformatf("channel %0d: the 128-beat frame %0d is not sent", c, first + 12'd22));
    end else begin
      long_start = start_watch_times[c][0];
      long_end = last_beat_time(c, long_start, 128);
      ack_due = long_end - SKIP_CYCLES + 1;
      far_align_phase[c] = int'((ack_due - 5 - lead - block_phase_zero[c]) % 28);
      send_set(c, SET_NACK, first);
      while (now < ack_due - lead - 25) wait_cycles(1);
      far_burst_kind[c].delete();
      far_burst_seq[c].delete();
      for (int i = 0; i < lead + 14; i++) begin
        far_burst_kind[c].push_back(i >= lead && i < lead + 6 ? SET_ACK : SET_NACK);
        far_burst_seq[c].push_back(i >= lead && i < lead + 6 ? first + 12'(i - lead + 15) : first + 12'd2048);
      end
      far_set_once_seq[c] = released;
      far_set_once_time[c] = -2;
      while (now < ack_due - host_lead) wait_cycles(1);
      source_length_min[c] = 72;
      source_frame_limit[c] = 8;
      source_enable[c] = 1;
      start = now;
      while (far_set_once_time[c] < 0 && now - start < 200) wait_cycles(1);
      wait_cycles(300);
      source_enable[c] = 0;
      if (far_set_once_time[c] != ack_due || set_watch_times[c].size() != lead + 15 || source_frame_limit[c] != 0 ||
          end_watch_times[c].size() == 0 || end_watch_times[c][0] != long_end) begin
        fail($sformatf("channel %0d: %s, with the long frame's last beat in cycle %0d of the last ACK, not formed", c, what,
                       SKIP_CYCLES));
      end else begin
        // each earlier ACK's frames by cycle SKIP_CYCLES of that ACK
        for (int k = 0; k < 5; k++) begin
          ack_time = ack_due - 5 + k;
          foreach (start_watch_seqs[c][i])
            if (start_watch_times[c][i] - ack_time + 1 > SKIP_CYCLES && seq_within(start_watch_seqs[c][i], first, first + 12'(15 + k)))
              fail($sformatf("channel %0d: %s: frame %0d released by ACK(%0d) starts in cycle %0d of that ACK", c, what,
                             start_watch_seqs[c][i], first + 12'(15 + k), start_watch_times[c][i] - ack_time + 1));
        end
        check_release_idle(c, what, ack_due, first, first + 12'd21, first + 12'd31);

        // replays from each host frame
        for (int k = 21; k <= 30; k++) begin
          replays = monitor_frames_replayed[c];
          send_set(c, SET_NACK, first + 12'(k));
          wait_replays(c, replays, 31 - k, 1000);
          if (monitor_frames_replayed[c] - replays != 31 - k)
            fail($sformatf("channel %0d: %s: NACK(%0d) replays %0d frames, expected %0d", c, what, first + 12'(k),
                           monitor_frames_replayed[c] - replays, 31 - k));
        end
      end
    end
    set_watch[c] = 0;
    far_ack_mute[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;
  endtask

  // the host's first beats at each phase of their spacing, with seven or eight reads ahead of the
  // ACKs to hold two writes in the queue when the first ACK's read comes
  task automatic queued_write_retry_rounds();
    for (int lead = 7; lead <= 8; lead++)
      for (int shift = 0; shift < 4; shift++) begin
        fork
          queued_write_retry_round(0, lead, 11 + (2 * shift) % 8);
          queued_write_retry_round(1, lead, 11 + (2 * shift + 1) % 8);
          queued_write_retry_round(2, lead, 11 + (2 * shift + 2) % 8);
          queued_write_retry_round(3, lead, 11 + (2 * shift + 3) % 8);
        join
        wait_quiet(6000);
      end
  endtask

  // Interface specification, Order on the line and Acknowledgment and replay: ACKs one a cycle
  // during a NACK replay while the host's first beats keep writing descriptors, so that the ACKs'
  // reads fill the descriptor ring's write queue. NACK(s) comes with the 3-beat frames s to s + 49
  // outstanding and nothing else on the line, the host streams 3-beat frames from host_lead cycles
  // before it, and count ACKs reach pcs_rx in consecutive cycles from lead cycles after it. The
  // first ACK names the frame ahead frames past the latest replayed frame started eight cycles
  // before it, and each later one the frame after. Every frame is written long before its place, so
  // from the first ACK until the frame at the final tail starts no idle beat may stand between
  // frames, even within SKIP_CYCLES of an ACK. A released frame starts only up to cycle
  // SKIP_CYCLES of the first ACK that released it, and the final tail and every later frame follow
  // once each in order.
  task automatic ack_burst_round(int c, int count, int lead, int ahead, int host_lead, output bit failed);
    logic [11:0] first;
    logic [11:0] released;
    logic [11:0] last;
    logic [11:0] latest;
    logic [11:0] seq;
    logic [11:0] expected_seq;
    longint start;
    longint nack;
    longint burst;
    longint released_by;
    longint replay_start;
    longint tail_start;
    longint taken;
    int takes;
    bit offered;
    int wait_beats;
    int index;
    string what;
    string starts;
    string idles;
    failed = 0;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    far_ack_cycles[c] = 60;
    source_length_mode[c] = 0;
    source_length_min[c] = 72;
    source_frame_limit[c] = 50;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    source_enable[c] = 0;
    first = monitor_next_seq[c] - 12'd50;

    // The NACK goes some valid beats into a codeword of the far end, so that the ACKs fill the
    // first beats of the codeword that starts lead cycles after it.
    wait_beats = (28 - lead % 28) % 28;
    nack = now + 60 + wait_beats;
    burst = nack + lead;
    far_align_phase[c] = int'((nack - wait_beats - block_phase_zero[c]) % 28);
    clear_watch(c);
    set_watch[c] = 1;
    while (now < nack - wait_beats - 20) wait_cycles(1);
    far_burst_kind[c].delete();
    far_burst_seq[c].delete();
    for (int i = 0; i < wait_beats; i++) begin
      far_burst_kind[c].push_back(0);
      far_burst_seq[c].push_back('0);
    end
    far_burst_kind[c].push_back(SET_NACK);
    far_burst_seq[c].push_back(first);

    // host stream
    while (now < nack - host_lead) wait_cycles(1);
    source_frame_limit[c] = 48;
    source_enable[c] = 1;

    // ACKs, named from the replay's progress
    while (now < burst - 8) wait_cycles(1);
    latest = first - 12'd1;
    foreach (start_watch_seqs[c][i])
      if (start_watch_times[c][i] > nack && seq_within(start_watch_seqs[c][i], first, first + 12'd49)) latest = start_watch_seqs[c][i];
    released = latest + 12'(ahead);
    last = released + 12'(count - 1);
    what = $sformatf("NACK(%0d) with frames %0d to %0d outstanding, ACK(%0d) to ACK(%0d) one a cycle from %0d cycles later, host frames from %0d cycles before the NACK",
                     first, first, first + 12'd49, released, last, lead, host_lead);
    for (int i = 0; i < count; i++) begin
      far_burst_kind[c].push_back(SET_ACK);
      far_burst_seq[c].push_back(released + 12'(i));
    end

    // host first beats around the ACKs
    takes = 0;
    taken = source_first_take[c];
    while (now < burst + count + 3) begin
      wait_cycles(1);
      if (source_first_take[c] != taken && source_first_take[c] >= burst - 3) takes++;
      taken = source_first_take[c];
    end
    offered = source_frame_limit[c] != 0;
    while (source_frame_limit[c] != 0 && now - start < 3000) wait_cycles(4);
    wait_line_idle(c, 60, 3000);
    set_watch[c] = 0;
    source_enable[c] = 0;
    far_ack_mute[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;

    // Burst formed. The source offers a first beat in every third cycle, but host_tx_ready falls
    // at times during the replay, so only two are asked for.
    replay_start = -1;
    tail_start = -1;
    foreach (start_watch_seqs[c][i])
      if (start_watch_times[c][i] > nack && start_watch_times[c][i] < burst) begin
        if (start_watch_seqs[c][i] == first && replay_start < 0) replay_start = start_watch_times[c][i];
        if (start_watch_seqs[c][i] == last + 12'd1) tail_start = start_watch_times[c][i];
      end
    index = set_watch_times[c].size() == count + 1 && set_watch_times[c][0] == nack ? 1 : 0;
    while (index > 0 && index <= count && set_watch_times[c][index] == burst + index - 1) index++;
    if (index != count + 1 || replay_start < 0 || tail_start >= 0 || !seq_below(last, first + 12'd50) ||
        takes < 2 || !offered) begin
      fail($sformatf("channel %0d: %s, not formed (%0d host first beats taken in the %0d cycles around the ACKs)", c, what,
                     takes, count + 6));
      failed = 1;
      return;
    end

    // released frames, then the rest in order
    expected_seq = last + 12'd1;
    starts = "";
    foreach (start_watch_seqs[c][i]) begin
      if (start_watch_times[c][i] < burst) continue;
      seq = start_watch_seqs[c][i];
      starts = {starts, $sformatf(" %0d@%0d", seq, start_watch_times[c][i] - burst + 1)};
      if (seq_within(seq, first, last)) begin
        released_by = seq_below(released, seq) ? burst + longint'(seq - released) : burst;
        if (start_watch_times[c][i] >= released_by && start_watch_times[c][i] - released_by + 1 > SKIP_CYCLES) begin
          fail($sformatf("channel %0d: %s: released frame %0d starts in cycle %0d of ACK(%0d)", c, what, seq,
                         start_watch_times[c][i] - released_by + 1, seq_below(released, seq) ? seq : released));
          failed = 1;
        end
        continue;
      end
      if (seq != expected_seq) begin
        fail($sformatf("channel %0d: %s: frame %0d starts in cycle %0d of the first ACK, expected frame %0d", c, what, seq,
                       start_watch_times[c][i] - burst + 1, expected_seq));
        failed = 1;
        break;
      end
      if (seq == last + 12'd1) tail_start = start_watch_times[c][i];
      expected_seq++;
    end
    if (tail_start < 0) begin
      fail($sformatf("channel %0d: %s: frame %0d is not sent", c, what, last + 12'd1));
      failed = 1;
    end else if (!failed && expected_seq != monitor_next_seq[c]) begin
      fail($sformatf("channel %0d: %s: frames %0d to %0d expected after the ACKs, the last sent is %0d", c, what, last + 12'd1,
                     monitor_next_seq[c] - 12'd1, expected_seq - 12'd1));
      failed = 1;
    end

    // idle beats, by the latest ACK
    idles = "";
    foreach (idle_watch_times[c][i])
      if (idle_watch_times[c][i] >= burst && idle_watch_times[c][i] < tail_start) begin
        index = idle_watch_times[c][i] - burst < count ? int'(idle_watch_times[c][i] - burst) : count - 1;
        idles = {idles, $sformatf(" %0d of ACK(%0d)", idle_watch_times[c][i] - (burst + index) + 1, released + 12'(index))};
      end
    if (idles != "") begin
      fail($sformatf("channel %0d: %s: idle beats between frames before frame %0d starts, in cycle%0s", c, what, last + 12'd1,
                     idles));
      failed = 1;
    end
    if (verbose)
      $display("channel %0d: %s: frames at cycles of the first ACK%0s; %0d host first beats in the %0d cycles around the ACKs",
               c, what, starts, takes, count + 6);
  endtask

  // Ten rounds on every channel: bursts of 8 to 20 ACKs, 9 to 27 or 37 to 56 cycles behind the
  // NACK, naming from one to four frames past the replay, with the host's first beats at each
  // phase of their spacing against the ACKs.
  task automatic ack_burst_rounds();
    int count [4];
    int lead [4];
    int ahead [4];
    int host_lead [4];
    bit failed [4];
    int failures;
    failures = 0;
    for (int trial = 0; trial < 10; trial++) begin
      for (int c = 0; c < 4; c++) begin
        count[c] = 8 + (3 * trial + 5 * c) % 13;
        lead[c] = trial % 2 == 0 ? 9 + (7 * trial + 11 * c) % 19 : 37 + (7 * trial + 11 * c) % 20;
        ahead[c] = 1 + (trial + c) % 4;
        host_lead[c] = (2 * trial + c) % 6;
      end
      fork
        ack_burst_round(0, count[0], lead[0], ahead[0], host_lead[0], failed[0]);
        ack_burst_round(1, count[1], lead[1], ahead[1], host_lead[1], failed[1]);
        ack_burst_round(2, count[2], lead[2], ahead[2], host_lead[2], failed[2]);
        ack_burst_round(3, count[3], lead[3], ahead[3], host_lead[3], failed[3]);
      join
      wait_quiet(6000);
      for (int c = 0; c < 4; c++) begin
        far_ack_cycles[c] = FAR_ACK_CYCLES;
        if (failed[c]) failures++;
      end
    end
    if (verbose) $display("ACK bursts during a NACK replay: %0d of 40 failed", failures);
  endtask

  task automatic release_idle_rounds();
    int phases [4] = '{23, 2, 9, 16};
    for (int trial = 0; trial < 2; trial++) begin
      fork
        release_idle_round(0, (phases[0] + 2 * trial) % 28);
        release_idle_round(1, (phases[1] + 2 * trial) % 28);
        release_idle_round(2, (phases[2] + 2 * trial) % 28);
        release_idle_round(3, (phases[3] + 2 * trial) % 28);
      join
      wait_quiet(4000);
    end
    fork
      busy_release_idle_round(0);
      busy_release_idle_round(1);
      busy_release_idle_round(2);
      busy_release_idle_round(3);
    join
    wait_quiet(6000);
  endtask

  // Interface specification, Order on the line: a replay that an ACK cuts short goes on with the
  // frame after the released ones, and no idle beat takes its place at any cycle of the ACK. NACK(s)
  // comes with eight 3-beat frames outstanding and nothing else on the line, and ACK(s + 1) lead
  // cycles later. The line monitor checks every idle beat; this checks the frames that follow.
  task automatic release_behind_nack_round(int c, int lead, int phase);
    logic [11:0] first;
    longint start;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    far_align_phase[c] = phase;
    source_length_mode[c] = 0;
    source_length_min[c] = 72;
    source_frame_limit[c] = 8;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    source_enable[c] = 0;
    first = monitor_next_seq[c] - 12'd8;
    far_burst_kind[c] = '{SET_NACK};
    far_burst_seq[c] = '{first};
    for (int i = 0; i < lead; i++) begin
      far_burst_kind[c].push_back(0);
      far_burst_seq[c].push_back('0);
    end
    far_burst_kind[c].push_back(SET_ACK);
    far_burst_seq[c].push_back(first + 12'd1);
    clear_watch(c);
    set_watch[c] = 1;
    start = now;
    while (set_watch_times[c].size() < 2 && now - start < 200) wait_cycles(1);
    wait_line_idle(c, 60, 2000);
    set_watch[c] = 0;
    if (set_watch_times[c].size() != 2 || set_watch_times[c][1] - set_watch_times[c][0] != lead + 1)
      fail($sformatf("channel %0d: NACK(%0d) and ACK(%0d) do not reach pcs_rx %0d cycles apart", c, first, first + 12'd1, lead + 1));
    else
      check_release_idle(c, $sformatf("NACK(%0d), ACK(%0d) %0d cycles later", first, first + 12'd1, lead + 1),
                         set_watch_times[c][1], first, first + 12'd2, first + 12'd8);
    far_ack_mute[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;
  endtask

  // The same as the newest frame ends: a 3-beat frame s and an 82-beat frame s + 1, NACK(s) ahead
  // cycles before the last beat of s + 1 on its first sending, and ACK(s) lead cycles after the
  // NACK. The replay from s is redirected to s + 1 about when s + 1 is read for the last time, and
  // s + 1 follows itself.
  task automatic release_at_frame_end_round(int c, int ahead, int lead);
    logic [11:0] first;
    longint start;
    longint long_start;
    longint long_end;
    longint nack_due;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    source_length_mode[c] = 0;
    source_length_min[c] = 72;
    source_frame_limit[c] = 1;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    first = monitor_next_seq[c] - 12'd1;
    clear_watch(c);
    set_watch[c] = 1;
    source_length_min[c] = 2624;
    source_frame_limit[c] = 1;
    start = now;
    while (start_watch_seqs[c].size() == 0 && now - start < 1000) wait_cycles(1);
    source_enable[c] = 0;
    if (start_watch_seqs[c].size() == 0 || start_watch_seqs[c][0] != first + 12'd1) begin
      fail($sformatf("channel %0d: the 82-beat frame %0d is not sent", c, first + 12'd1));
    end else begin
      long_start = start_watch_times[c][0];
      long_end = last_beat_time(c, long_start, 82);
      nack_due = long_end - ahead;
      far_align_phase[c] = int'((nack_due - block_phase_zero[c]) % 28);
      while (now < nack_due - 20) wait_cycles(1);
      far_burst_kind[c] = '{SET_NACK};
      far_burst_seq[c] = '{first};
      for (int i = 0; i < lead; i++) begin
        far_burst_kind[c].push_back(0);
        far_burst_seq[c].push_back('0);
      end
      far_burst_kind[c].push_back(SET_ACK);
      far_burst_seq[c].push_back(first);
      start = now;
      while (set_watch_times[c].size() < 2 && now - start < 200) wait_cycles(1);
      wait_line_idle(c, 60, 2000);
      if (set_watch_times[c].size() != 2 || set_watch_times[c][0] != nack_due || set_watch_times[c][1] - nack_due != lead + 1 ||
          end_watch_times[c].size() == 0 || end_watch_times[c][0] != long_end)
        fail($sformatf("channel %0d: NACK(%0d) %0d cycles before the last beat of the 82-beat frame %0d and ACK(%0d) %0d cycles after it, not formed",
                       c, first, ahead, first + 12'd1, first, lead + 1));
      else
        check_release_idle(c, $sformatf("NACK(%0d) %0d cycles before the last beat of frame %0d, ACK(%0d) %0d cycles later", first,
                                        ahead, first + 12'd1, first, lead + 1),
                           set_watch_times[c][1], first, first + 12'd1, first + 12'd2);
    end
    set_watch[c] = 0;
    far_ack_mute[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;
  endtask

  task automatic release_behind_nack_rounds();
    for (int trial = 0; trial < 3; trial++) begin
      fork
        release_behind_nack_round(0, 4 * trial, (11 * trial + 3) % 28);
        release_behind_nack_round(1, 4 * trial + 1, (11 * trial + 10) % 28);
        release_behind_nack_round(2, 4 * trial + 2, (11 * trial + 17) % 28);
        release_behind_nack_round(3, 4 * trial + 3, (11 * trial + 24) % 28);
      join
      wait_quiet(4000);
    end
    for (int trial = 0; trial < 6; trial++) begin
      fork
        release_at_frame_end_round(0, 2 * trial + 2, 0);
        release_at_frame_end_round(1, 2 * trial + 2, 1);
        release_at_frame_end_round(2, 2 * trial + 3, 0);
        release_at_frame_end_round(3, 2 * trial + 3, 1);
      join
      wait_quiet(4000);
    end
  endtask

  // A replay time-out whose read of the tail an ACK overtakes: ACK(s) restarts the timer with four
  // 5-beat frames outstanding and nothing else on the line, and ACK(s + 1) comes REPLAY_TIMEOUT +
  // 1 + late cycles later, just after the count expires. The replay's first beat is due by
  // REPLAY_TIMEOUT + 11 cycles after ACK(s), and from the cycle after that no idle beat may stand
  // in place of the replay, which goes on with s + 2 and s + 3.
  task automatic timer_release_round(int c, int timeout, int late, int phase);
    logic [11:0] first;
    longint start;
    longint due;
    longint next_start;
    int offset;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    far_align_phase[c] = phase;
    source_length_mode[c] = 0;
    source_length_min[c] = 160;
    source_frame_limit[c] = 4;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    source_enable[c] = 0;
    first = monitor_next_seq[c] - 12'd4;

    // ACK(s) at a codeword offset from which ACK(s + 1) also falls on a valid beat
    offset = 0;
    while ((offset + timeout + 1 + late) % 28 >= 20) offset++;
    far_burst_kind[c].delete();
    far_burst_seq[c].delete();
    for (int i = 0; i < offset; i++) begin
      far_burst_kind[c].push_back(0);
      far_burst_seq[c].push_back('0);
    end
    far_burst_kind[c].push_back(SET_ACK);
    far_burst_seq[c].push_back(first);
    for (int k = 1; k <= timeout + late; k++)
      if ((offset + k) % 28 < 20) begin
        far_burst_kind[c].push_back(0);
        far_burst_seq[c].push_back('0);
      end
    far_burst_kind[c].push_back(SET_ACK);
    far_burst_seq[c].push_back(first + 12'd1);
    clear_watch(c);
    set_watch[c] = 1;
    start = now;
    while (set_watch_times[c].size() < 2 && now - start < timeout + 300) wait_cycles(1);
    wait_line_idle(c, 60, 2000);
    set_watch[c] = 0;
    if (set_watch_times[c].size() != 2 || set_watch_times[c][1] - set_watch_times[c][0] != timeout + 1 + late)
      fail($sformatf("channel %0d: REPLAY_TIMEOUT %0d: ACK(%0d) and ACK(%0d) do not reach pcs_rx %0d cycles apart", c, timeout,
                     first, first + 12'd1, timeout + 1 + late));
    else begin
      check_release_idle(c, $sformatf("REPLAY_TIMEOUT %0d: ACK(%0d), ACK(%0d) %0d cycles later", timeout, first, first + 12'd1,
                                      timeout + 1 + late),
                         set_watch_times[c][1], first + 12'd1, first + 12'd2, first + 12'd4);
      due = set_watch_times[c][0] + timeout + 11;
      next_start = -1;
      foreach (start_watch_times[c][i])
        if (next_start < 0 && start_watch_times[c][i] > due) next_start = start_watch_times[c][i];
      foreach (idle_watch_times[c][i])
        if (idle_watch_times[c][i] > due && (next_start < 0 || idle_watch_times[c][i] < next_start))
          fail($sformatf("channel %0d: REPLAY_TIMEOUT %0d: ACK(%0d), ACK(%0d) %0d cycles later: idle beat %0d cycles after ACK(%0d) while the time-out's replay is pending",
                         c, timeout, first, first + 12'd1, timeout + 1 + late, idle_watch_times[c][i] - set_watch_times[c][0], first));
    end
    far_ack_mute[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;
  endtask

  task automatic timer_release_rounds();
    write_register(ADDRESS_REPLAY_TIMEOUT, 250);
    for (int trial = 0; trial < 14; trial++) begin
      fork
        timer_release_round(0, 250, 2 + trial % 2, trial);
        timer_release_round(1, 250, 2 + trial % 2, trial + 7);
        timer_release_round(2, 250, 2 + trial % 2, (trial + 14) % 28);
        timer_release_round(3, 250, 2 + trial % 2, (trial + 21) % 28);
      join
      wait_quiet(4000);
    end
  endtask

  // Interface specification, Order on the line and Acknowledgment and replay: a replay time-out
  // decided as an ACK moves the tail onto the frame on the line. A first time-out replays the
  // 3-beat frames s and s + 1 while the 128-beat frame s + 2 is written, ACK(s) restarts the count
  // while s + 2 is on the line for the first time, and ACK(s + 1) comes late cycles after the count
  // expires, with the last beat of s + 2 after cycles after the expiry. An ACK REPLAY_TIMEOUT + 2
  // cycles behind the one that restarted the count is accepted in the cycle in which the count
  // expires, so with late 1, and with late 2 once the ACK's own read has taken the ring port, the
  // time-out's read of the tail falls in the ACK's acceptance step. The time-out replays s + 2 from
  // the new tail, s + 1 may start only up to cycle SKIP_CYCLES of its ACK, and from cycle
  // REPLAY_TIMEOUT + 11 of ACK(s) no idle beat may stand in place of the replay.
  task automatic timer_line_round(int c, int timeout, int late, int after);
    logic [11:0] first;
    logic [11:0] seq;
    longint start;
    longint long_start;
    longint long_end;
    longint ack;
    longint expiry;
    longint due;
    longint replay_start;
    longint released_by;
    int gap;
    int offset;
    int index;
    string what;
    string starts;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    source_length_mode[c] = 0;
    source_length_min[c] = 72;
    source_frame_limit[c] = 2;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    first = monitor_next_seq[c] - 12'd2;
    gap = timeout + 2 + late;
    what = $sformatf("REPLAY_TIMEOUT %0d: ACK(%0d), ACK(%0d) %0d cycles later (%0d after the count expires), the last beat of the 128-beat frame %0d %0d cycles after the expiry",
                     timeout, first, first + 12'd1, gap, late, first + 12'd2, after);

    // long frame
    clear_watch(c);
    set_watch[c] = 1;
    // a phase of 28 never matches, so the far end sends nothing until the ACKs' phase is set and
    // then starts a codeword within one slot
    far_align_phase[c] = 28;
    source_length_min[c] = 4096;
    source_frame_limit[c] = 1;
    start = now;
    index = -1;
    while (index < 0 && now - start < 1000) begin
      wait_cycles(1);
      foreach (start_watch_seqs[c][i])
        if (index < 0 && start_watch_seqs[c][i] == first + 12'd2) index = i;
    end
    source_enable[c] = 0;
    if (index < 0) begin
      fail($sformatf("channel %0d: %s: the 128-beat frame is not sent", c, what));
      set_watch[c] = 0;
      far_ack_mute[c] = 0;
      far_align_phase[c] = -1;
      far_pattern[c] = 0;
      return;
    end
    long_start = start_watch_times[c][index];
    long_end = last_beat_time(c, long_start, 128);
    expiry = long_end - after;
    ack = expiry - timeout - 2;

    // ACK(s) at a codeword offset from which ACK(s + 1) also falls on a valid beat
    offset = 0;
    while ((offset + gap) % 28 >= 20) offset++;
    far_align_phase[c] = int'((ack - offset - block_phase_zero[c]) % 28);
    while (now < ack - offset - 20) wait_cycles(1);
    far_burst_kind[c].delete();
    far_burst_seq[c].delete();
    for (int i = 0; i < offset; i++) begin
      far_burst_kind[c].push_back(0);
      far_burst_seq[c].push_back('0);
    end
    far_burst_kind[c].push_back(SET_ACK);
    far_burst_seq[c].push_back(first);
    for (int k = 1; k < gap; k++)
      if ((offset + k) % 28 < 20) begin
        far_burst_kind[c].push_back(0);
        far_burst_seq[c].push_back('0);
      end
    far_burst_kind[c].push_back(SET_ACK);
    far_burst_seq[c].push_back(first + 12'd1);

    // the far end's own ACKs wait until the replay has begun, because its ACK of s + 2 would
    // release the frame that the time-out replays
    while (now < long_end + 30) wait_cycles(1);
    far_ack_mute[c] = 0;
    wait_line_idle(c, 60, 2000);
    set_watch[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;

    // first time-out, long frame through the expiry, and both ACKs
    if (index != 2 || start_watch_seqs[c][0] != first || start_watch_seqs[c][1] != first + 12'd1 || long_start >= ack ||
        end_watch_times[c].size() <= index || end_watch_times[c][index] != long_end ||
        set_watch_times[c].size() < 2 || set_watch_times[c][0] != ack || set_watch_times[c][1] != ack + gap) begin
      fail($sformatf("channel %0d: %s, after a time-out that replays frames %0d and %0d, not formed", c, what, first, first + 12'd1));
      return;
    end
    starts = "";
    foreach (start_watch_seqs[c][i])
      starts = {starts, $sformatf(" %0d@%0d", start_watch_seqs[c][i], start_watch_times[c][i] - ack + 1)};

    // released frames, then the time-out's replay
    replay_start = -1;
    for (int i = index + 1; i < start_watch_seqs[c].size(); i++) begin
      seq = start_watch_seqs[c][i];
      if (seq == first || seq == first + 12'd1) begin
        released_by = seq == first ? ack : ack + gap;
        if (start_watch_times[c][i] - released_by + 1 > SKIP_CYCLES)
          fail($sformatf("channel %0d: %s: released frame %0d starts in cycle %0d of ACK(%0d)", c, what, seq,
                         start_watch_times[c][i] - released_by + 1, seq));
        continue;
      end
      if (seq != first + 12'd2)
        fail($sformatf("channel %0d: %s: frame %0d starts in cycle %0d of ACK(%0d), expected the replay from the tail, frame %0d",
                       c, what, seq, start_watch_times[c][i] - (ack + gap) + 1, first + 12'd1, first + 12'd2));
      replay_start = start_watch_times[c][i];
      break;
    end
    if (replay_start < 0) fail($sformatf("channel %0d: %s: frame %0d is not replayed", c, what, first + 12'd2));

    // idle beats once the time-out's replay is due, the first of them reported
    due = ack + timeout + 11;
    foreach (idle_watch_times[c][i])
      if (idle_watch_times[c][i] > long_end && idle_watch_times[c][i] > due && (replay_start < 0 || idle_watch_times[c][i] < replay_start)) begin
        fail($sformatf("channel %0d: %s: idle beat in cycle %0d of ACK(%0d) and %0d of ACK(%0d) while the time-out's replay is pending",
                       c, what, idle_watch_times[c][i] - ack + 1, first, idle_watch_times[c][i] - (ack + gap) + 1, first + 12'd1));
        break;
      end
    if (verbose)
      $display("channel %0d: %s: frames at cycles of ACK(%0d)%0s", c, what, first, starts);
  endtask

  // The long frame ends at every cycle from 2 to 20 after the expiry, first with the ACK 1 or 2
  // cycles after the expiry on each channel, then 3 to 6 cycles after it in turn. A read made in
  // the acceptance step leaves its idle beat only where the first valid beat after the long frame
  // is cycle SKIP_CYCLES of the ACK, so every channel takes every end.
  task automatic timer_line_rounds();
    logic [31:0] counts [2][4];
    int late [4];
    int after;
    write_register(ADDRESS_REPLAY_TIMEOUT, 120);
    for (int trial = 0; trial < 38; trial++) begin
      after = 2 + trial % 19;
      for (int c = 0; c < 4; c++) begin
        late[c] = trial < 19 ? 1 + c % 2 : 3 + (c + trial) % 4;
        read_register(stat_address(c, 7), counts[0][c]);
      end
      fork
        timer_line_round(0, 120, late[0], after);
        timer_line_round(1, 120, late[1], after);
        timer_line_round(2, 120, late[2], after);
        timer_line_round(3, 120, late[3], after);
      join
      wait_quiet(4000);
      for (int c = 0; c < 4; c++) begin
        read_register(stat_address(c, 7), counts[1][c]);
        if (counts[1][c] - counts[0][c] != 2)
          fail($sformatf("channel %0d: REPLAY_TIMEOUT 120, ACK of the tail %0d cycles after the count expires, the long frame's last beat %0d cycles after the expiry: REPLAY_TIMEOUTS moves by %0d, expected 2 for the time-outs before and at the ACK",
                         c, late[c], after, counts[1][c] - counts[0][c]));
      end
    end
  endtask

  // Interface specification, Acknowledgment and replay and Order on the line: a replay time-out
  // raced by the ACK of the only outstanding frame, with the host's next frame arriving as that ACK
  // is accepted. ACK(s) restarts the count with the 3-beat frames s and s + 1 sent and nothing else
  // on the line, and ACK(s + 1) comes REPLAY_TIMEOUT + 2 + late cycles later, so that with late 1
  // the count expires in the cycle of its descriptor read. The first beat of s + 2 is taken
  // 1 + shift cycles after ACK(s + 1), in its acceptance cycle with shift 0. Frame s + 2 follows the
  // released frames once, as the host gave it and with no malformed beat before it.
  task automatic timer_arrival_round(int c, int timeout, int late, int shift);
    logic [11:0] first;
    logic [11:0] seq;
    longint start;
    longint ack;
    longint take;
    longint base_take;
    longint base_latency;
    longint released_by;
    longint next_start;
    int gap;
    int offset;
    string what;
    string starts;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    far_ack_cycles[c] = 60;
    first = monitor_next_seq[c];
    gap = timeout + 2 + late;
    what = $sformatf("REPLAY_TIMEOUT %0d: ACK(%0d), ACK(%0d) %0d cycles later (%0d %0s the count expires), the first beat of frame %0d taken %0s",
                     timeout, first, first + 12'd1, gap, late < 0 ? -late : late, late < 0 ? "before" : "after", first + 12'd2,
                     shift < -1 ? "a cycle before the second ACK" : shift == -1 ? "in the cycle of the second ACK" :
                     shift == 0 ? "a cycle after the second ACK, as it is accepted" : $sformatf("%0d cycles after the second ACK", 1 + shift));

    // ACK(s) at a codeword offset from which ACK(s + 1) also falls on a valid beat
    offset = 0;
    while ((offset + gap) % 28 >= 20) offset++;
    ack = now + 80;
    far_align_phase[c] = int'((ack - offset - block_phase_zero[c]) % 28);
    clear_watch(c);
    set_watch[c] = 1;

    // frames s and s + 1
    source_length_mode[c] = 0;
    source_length_min[c] = 72;
    source_first_take[c] = -1;
    source_frame_limit[c] = 2;
    source_enable[c] = 1;
    start = now;
    while (source_first_take[c] < 0 && now - start < 40) wait_cycles(1);
    base_take = source_first_take[c];

    // both ACKs
    while (now < ack - offset - 20) wait_cycles(1);
    far_burst_kind[c].delete();
    far_burst_seq[c].delete();
    for (int i = 0; i < offset; i++) begin
      far_burst_kind[c].push_back(0);
      far_burst_seq[c].push_back('0);
    end
    far_burst_kind[c].push_back(SET_ACK);
    far_burst_seq[c].push_back(first);
    for (int k = 1; k < gap; k++)
      if ((offset + k) % 28 < 20) begin
        far_burst_kind[c].push_back(0);
        far_burst_seq[c].push_back('0);
      end
    far_burst_kind[c].push_back(SET_ACK);
    far_burst_seq[c].push_back(first + 12'd1);

    // Frame s + 2 is offered just after the edge before the one that takes its first beat, since
    // the source picks up a new frame at the falling edge and its order against this task there
    // is not fixed.
    take = ack + gap + 1 + shift;
    while (now < take - 1) wait_cycles(1);
    #0.002;
    source_frame_limit[c] = 1;

    // far end's own ACKs, in time to forestall another time-out
    while (now < take + 20) wait_cycles(1);
    far_ack_mute[c] = 0;
    wait_line_idle(c, 60, 2000);
    set_watch[c] = 0;
    source_enable[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;

    // race formed
    if (base_take < 0 || start_watch_seqs[c].size() < 2 || start_watch_seqs[c][0] != first ||
        start_watch_seqs[c][1] != first + 12'd1 || start_watch_times[c][1] >= ack || set_watch_times[c].size() < 2 ||
        set_watch_times[c][0] != ack || set_watch_times[c][1] != ack + gap || source_first_take[c] != take) begin
      fail($sformatf("channel %0d: %s, not formed", c, what));
      return;
    end
    base_latency = start_watch_times[c][0] - base_take;

    // released frames, then s + 2 once
    next_start = -1;
    starts = "";
    for (int i = 2; i < start_watch_seqs[c].size(); i++) begin
      seq = start_watch_seqs[c][i];
      starts = {starts, $sformatf(" %0d@%0d", seq, start_watch_times[c][i] - (ack + gap) + 1)};
      if (seq == first || seq == first + 12'd1) begin
        released_by = seq == first ? ack : ack + gap;
        if (start_watch_times[c][i] >= released_by && start_watch_times[c][i] - released_by + 1 > SKIP_CYCLES)
          fail($sformatf("channel %0d: %s: released frame %0d starts in cycle %0d of ACK(%0d)", c, what, seq,
                         start_watch_times[c][i] - released_by + 1, seq));
        continue;
      end
      if (seq != first + 12'd2 || next_start >= 0)
        fail($sformatf("channel %0d: %s: frame %0d starts in cycle %0d of ACK(%0d), expected frame %0d once", c, what, seq,
                       start_watch_times[c][i] - (ack + gap) + 1, first + 12'd1, first + 12'd2));
      else
        next_start = start_watch_times[c][i];
    end
    if (next_start < 0) fail($sformatf("channel %0d: %s: frame %0d is not sent", c, what, first + 12'd2));

    // malformed beats
    foreach (bad_watch_times[c][i])
      if (bad_watch_times[c][i] >= ack) begin
        fail($sformatf("channel %0d: %s: malformed beat in cycle %0d of ACK(%0d), %0d cycles after the first beat of frame %0d was taken",
                       c, what, bad_watch_times[c][i] - (ack + gap) + 1, first + 12'd1, bad_watch_times[c][i] - take,
                       first + 12'd2));
        break;
      end

    // A released frame may still start up to cycle SKIP_CYCLES of ACK(s + 1) and hold the line for
    // its three beats, so s + 2 gets SKIP_CYCLES cycles beyond the latency of a frame taken on an
    // idle line.
    if (next_start >= 0 && next_start - take > base_latency + SKIP_CYCLES)
      fail($sformatf("channel %0d: %s: frame %0d starts %0d cycles after its first beat was taken, %0d on an idle line",
                     c, what, first + 12'd2, next_start - take, base_latency));
    if (verbose)
      $display("channel %0d: %s: frames at cycles of ACK(%0d)%0s; frame %0d %0d cycles after its first beat, frame %0d %0d",
               c, what, first + 12'd1, starts, first, base_latency, first + 12'd2, next_start < 0 ? -1 : next_start - take);
  endtask

  // One trial on every channel, with REPLAY_TIMEOUTS read around it. From late 2 on the count
  // expires before the ACK of the tail is read, and up to late -1 that ACK restarts it first, so
  // these move the statistic by 1 and by 0. With late 0 and 1 the expiry falls in the ACK's
  // acceptance step, where either is right.
  task automatic timer_arrival_trial(int timeout, int late [4], int shift [4]);
    logic [31:0] counts [2][4];
    logic [31:0] moved;
    for (int c = 0; c < 4; c++) read_register(stat_address(c, 7), counts[0][c]);
    fork
      timer_arrival_round(0, timeout, late[0], shift[0]);
      timer_arrival_round(1, timeout, late[1], shift[1]);
      timer_arrival_round(2, timeout, late[2], shift[2]);
      timer_arrival_round(3, timeout, late[3], shift[3]);
    join
    wait_quiet(4000);
    for (int c = 0; c < 4; c++) begin
      far_ack_cycles[c] = FAR_ACK_CYCLES;
      read_register(stat_address(c, 7), counts[1][c]);
      moved = counts[1][c] - counts[0][c];
      if (moved > 1 || (late[c] >= 2 && moved != 1) || (late[c] <= -1 && moved != 0))
        fail($sformatf("channel %0d: REPLAY_TIMEOUT %0d, ACK of the tail %0d cycles behind the one that restarted the count, host frame %0d cycles after it: REPLAY_TIMEOUTS moves by %0d, expected %0s",
                       c, timeout, timeout + 2 + late[c], 1 + shift[c], moved, late[c] >= 2 ? "1" : late[c] <= -1 ? "0" : "0 or 1"));
    end
  endtask

  // ACK(s + 1) from two cycles before the race to two after it, and the host's first beat from two
  // cycles before that ACK's acceptance to two after, each of the 25 pairs on one channel; the race
  // itself on every channel, at REPLAY_TIMEOUT 120 and at its default of 896.
  task automatic timer_arrival_rounds();
    int late [4];
    int shift [4];
    int pair;
    write_register(ADDRESS_REPLAY_TIMEOUT, 120);
    for (int trial = 0; trial < 7; trial++) begin
      for (int c = 0; c < 4; c++) begin
        pair = 4 * (trial - 1) + c;
        if (pair >= 12) pair++;
        if (trial == 0) pair = 12;
        late[c] = pair / 5 - 1;
        shift[c] = pair % 5 - 2;
      end
      timer_arrival_trial(120, late, shift);
    end
    write_register(ADDRESS_REPLAY_TIMEOUT, 896);
    timer_arrival_trial(896, '{1, 1, 1, 1}, '{0, 0, 0, 0});
    timer_arrival_trial(896, '{0, 2, 1, 1}, '{0, 0, -1, 1});
  endtask

  // Interface specification, Acknowledgment and replay: ACK(s) moves the tail and restarts the
  // replay timer, and NACK(s + 1) arrives REPLAY_TIMEOUT + 1 cycles later, when the count may just
  // expire. Its replay is in progress either way, so the same NACK again while the replayed frame
  // s + 1 is on the line is ignored, and the replay goes on with s + 2 and s + 3.
  task automatic timer_nack_round(int c, int timeout, int lead, int late);
    logic [11:0] first;
    longint start;
    longint ack;
    longint nack;
    longint again;
    longint replay_start;
    longint replay_end;
    int offset;
    string starts;
    far_pattern[c] = 2;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    far_align_phase[c] = 7 * c;
    wait_cycles(60);
    first = monitor_next_seq[c];
    source_length_mode[c] = 0;
    source_length_min[c] = 640;
    source_frame_limit[c] = 4;
    source_enable[c] = 1;
    start = now;
    while (monitor_next_seq[c] != first + 12'd2 && now - start < 1000) wait_cycles(1);

    // ACK(s) at a codeword offset from which NACK(s + 1) also falls on a valid beat
    offset = lead;
    while ((offset + timeout + 1 + late) % 28 >= 20) offset++;
    far_burst_kind[c].delete();
    far_burst_seq[c].delete();
    for (int i = 0; i < offset; i++) begin
      far_burst_kind[c].push_back(0);
      far_burst_seq[c].push_back('0);
    end
    far_burst_kind[c].push_back(SET_ACK);
    far_burst_seq[c].push_back(first);
    for (int k = 1; k <= timeout + late; k++)
      if ((offset + k) % 28 < 20) begin
        far_burst_kind[c].push_back(0);
        far_burst_seq[c].push_back('0);
      end
    far_burst_kind[c].push_back(SET_NACK);
    far_burst_seq[c].push_back(first + 12'd1);
    clear_watch(c);
    set_watch[c] = 1;
    far_set_once_seq[c] = first + 12'd1;
    far_set_once_time[c] = -2;
    start = now;
    while (far_set_once_time[c] < 0 && now - start < timeout + 200) wait_cycles(1);
    source_enable[c] = 0;
    nack = far_set_once_time[c];

    // the NACK again while its replayed frame is on the line
    replay_start = -1;
    start = now;
    while (replay_start < 0 && nack >= 0 && now - start < 60) begin
      foreach (start_watch_seqs[c][i])
        if (replay_start < 0 && start_watch_times[c][i] >= nack && start_watch_seqs[c][i] == first + 12'd1)
          replay_start = start_watch_times[c][i];
      wait_cycles(1);
    end
    while (now < nack + 21) wait_cycles(1);
    send_set(c, SET_NACK, first + 12'd1);
    again = far_set_once_time[c];
    while (now < nack + 150) wait_cycles(1);
    set_watch[c] = 0;
    far_ack_mute[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;

    ack = set_watch_times[c].size() > 0 ? set_watch_times[c][0] : -1;
    replay_end = replay_start < 0 ? -1 : last_beat_time(c, replay_start, 20);
    if (nack < 0 || ack < 0 || nack - ack != timeout + 1 + late || replay_start < 0 || again <= replay_start || again > replay_end) begin
      fail($sformatf("channel %0d: REPLAY_TIMEOUT %0d: ACK(%0d), NACK(%0d) %0d cycles later and the same NACK while its replayed frame is on the line not formed",
                     c, timeout, first, first + 12'd1, timeout + 1 + late));
      return;
    end
    starts = "";
    foreach (start_watch_seqs[c][i])
      if (start_watch_times[c][i] >= nack) starts = {starts, $sformatf(" %0d@%0d", start_watch_seqs[c][i], start_watch_times[c][i] - nack + 1)};
    if (verbose)
      $display("channel %0d: REPLAY_TIMEOUT %0d: ACK(%0d), NACK(%0d) %0d cycles later, again in cycle %0d: frames at cycles of the NACK%0s",
               c, timeout, first, first + 12'd1, timeout + 1 + late, again - nack + 1, starts);
    for (int k = 1; k <= 3; k++) begin
      logic [11:0] seen;
      int index;
      index = -1;
      foreach (start_watch_seqs[c][i])
        if (start_watch_times[c][i] >= nack && index < 0) index = i;
      seen = index >= 0 && index + k - 1 < start_watch_seqs[c].size() ? start_watch_seqs[c][index + k - 1] : first;
      if (seen != first + 12'(k))
        fail($sformatf("channel %0d: REPLAY_TIMEOUT %0d: frame %0d of the replay from NACK(%0d), %0d cycles behind ACK(%0d), with the same NACK again in cycle %0d, is %0d, expected %0d",
                       c, timeout, k, first + 12'd1, timeout + 1 + late, first, again - nack + 1, seen, first + 12'(k)));
    end
  endtask

  task automatic timer_nack_rounds();
    int timeouts [3] = '{400, 180, 250};
    logic [31:0] counts [2][4][3];
    int indices [3] = '{1, 6, 7};
    foreach (timeouts[t]) begin
      write_register(ADDRESS_REPLAY_TIMEOUT, timeouts[t]);
      // the NACK in the cycle in which the count expires, and one and two cycles after it
      for (int late = 0; late <= 2; late++) begin
        for (int c = 0; c < 4; c++)
          for (int k = 0; k < 3; k++) read_register(stat_address(c, indices[k]), counts[0][c][k]);
        fork
          timer_nack_round(0, timeouts[t], 0, late);
          timer_nack_round(1, timeouts[t], 5, late);
          timer_nack_round(2, timeouts[t], 10, late);
          timer_nack_round(3, timeouts[t], 15, late);
        join
        wait_quiet(6000);
        for (int c = 0; c < 4; c++) begin
          for (int k = 0; k < 3; k++) read_register(stat_address(c, indices[k]), counts[1][c][k]);
          if (counts[1][c][0] - counts[0][c][0] != 1 || counts[1][c][1] - counts[0][c][1] != 1 || counts[1][c][2] - counts[0][c][2] > 1)
            fail($sformatf("channel %0d: REPLAY_TIMEOUT %0d, NACK %0d cycles after the ACK: NACK_RECEIVED moves by %0d, ACKNACK_IGNORED by %0d and REPLAY_TIMEOUTS by %0d, expected 1, 1 and at most 1",
                           c, timeouts[t], timeouts[t] + 1 + late, counts[1][c][0] - counts[0][c][0], counts[1][c][1] - counts[0][c][1],
                           counts[1][c][2] - counts[0][c][2]));
          if (verbose)
            $display("channel %0d: REPLAY_TIMEOUT %0d, NACK %0d cycles after the ACK: NACK_RECEIVED +%0d, ACKNACK_IGNORED +%0d, REPLAY_TIMEOUTS +%0d",
                     c, timeouts[t], timeouts[t] + 1 + late, counts[1][c][0] - counts[0][c][0], counts[1][c][1] - counts[0][c][1],
                     counts[1][c][2] - counts[0][c][2]);
        end
      end
    end
  endtask

  // An ACK of every frame cuts a NACK(s) replay short while the transmitter is behind, so the skip
  // to the head waits for the host, whose next frame then arrives around a NACK of that frame: long
  // after the release, or right behind its ACK. The far end's codewords start at pcs_rx in the given
  // slot phase and both are asked for from two cycles into one, so no invalid beat moves the NACK.
  task automatic arrival_skip_round(int c, bit behind_release, int delay, int phase, output logic [11:0] named,
                                    output longint offset);
    logic [11:0] first;
    longint start;
    far_pattern[c] = 2;
    far_align_phase[c] = phase;
    far_hold_to_codeword[c] = 0;
    far_ack_mute[c] = 1;
    source_length_mode[c] = 0;
    source_length_min[c] = 256;
    source_frame_limit[c] = 6;
    source_enable[c] = 1;
    start = now;
    while ((source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) && now - start < 1000) wait_cycles(2);
    source_enable[c] = 0;
    first = monitor_next_seq[c] - 12'd6;
    named = monitor_next_seq[c];

    // replay cut short
    send_set(c, SET_NACK, first);
    if (behind_release) begin
      wait_cycles(16);
    end else begin
      wait_cycles(12);
      send_set(c, SET_ACK, named - 12'd1);
      wait_cycles(60);
    end

    // host frame and NACK(named)
    while (int'((now - block_phase_zero[c]) % 28) != (phase + 2) % 28) wait_cycles(1);
    source_first_take[c] = -1;
    set_watch_times[c].delete();
    set_watch[c] = 1;
    fork
      begin
        wait_cycles(delay < 0 ? -delay : 0);
        source_frame_limit[c] = 1;
        source_enable[c] = 1;
      end
      begin
        wait_cycles(delay > 0 ? delay : 0);
        if (behind_release) begin
          far_set_once_kind[c] = SET_ACK;
          far_set_once_seq[c] = named - 12'd1;
          far_set_once[c] = 1;
          do wait_cycles(1); while (far_set_once[c]);
        end
        far_set_once_kind[c] = SET_NACK;
        far_set_once_seq[c] = named;
        far_set_once_time[c] = -2;
        far_set_once[c] = 1;
      end
    join
    start = now;
    while ((far_set_once_time[c] < 0 || source_first_take[c] < 0 || source_busy[c]) && now - start < 200) wait_cycles(1);
    wait_line_idle(c, 60, 2000);
    set_watch[c] = 0;
    source_enable[c] = 0;
    far_align_phase[c] = -1;
    far_pattern[c] = 0;
    offset = far_set_once_time[c] - source_first_take[c];
    if (far_set_once_time[c] < 0 || source_first_take[c] < 0)
      fail($sformatf("channel %0d: NACK(%0d) or the host frame it names never came", c, named));
    else if (monitor_next_seq[c] != named + 12'd1)
      fail($sformatf("channel %0d: frame %0d not sent after the skip", c, named));
  endtask

  // the NACK again once its frame has gone out
  task automatic arrival_skip_repeat(int c, logic [11:0] named, output int replays, output int watched);
    int base;
    base = monitor_frames_replayed[c];
    replay_watch_times[c].delete();
    replay_watch_seq[c] = named;
    replay_watch[c] = 1;
    send_set(c, SET_NACK, named);
    wait_replays(c, base, 1, 300);
    wait_line_idle(c, 60, 2000);
    replay_watch[c] = 0;
    replays = monitor_frames_replayed[c] - base;
    watched = replay_watch_times[c].size();
  endtask

  task automatic arrival_skip_rounds();
    logic [31:0] received [2][4];
    logic [31:0] ignored [2][4];
    logic [11:0] named [4];
    longint offset [4];
    int replays [4];
    int watched [4];
    int delay;
    for (int form = 0; form < 2; form++)
      for (int trial = 0; trial < 5; trial++) begin
        fork
          arrival_skip_round(0, form, 4 * trial - 8, (11 * trial + 5 * form) % 28, named[0], offset[0]);
          arrival_skip_round(1, form, 4 * trial - 7, (11 * trial + 5 * form + 7) % 28, named[1], offset[1]);
          arrival_skip_round(2, form, 4 * trial - 6, (11 * trial + 5 * form + 14) % 28, named[2], offset[2]);
          arrival_skip_round(3, form, 4 * trial - 5, (11 * trial + 5 * form + 21) % 28, named[3], offset[3]);
        join
        for (int c = 0; c < 4; c++) begin
          read_register(stat_address(c, 1), received[0][c]);
          read_register(stat_address(c, 6), ignored[0][c]);
        end
        fork
          arrival_skip_repeat(0, named[0], replays[0], watched[0]);
          arrival_skip_repeat(1, named[1], replays[1], watched[1]);
          arrival_skip_repeat(2, named[2], replays[2], watched[2]);
          arrival_skip_repeat(3, named[3], replays[3], watched[3]);
        join
        for (int c = 0; c < 4; c++) begin
          read_register(stat_address(c, 1), received[1][c]);
          read_register(stat_address(c, 6), ignored[1][c]);
          delay = 4 * trial + c - 8;
          if (received[1][c] - received[0][c] != 1 || ignored[1][c] - ignored[0][c] != 0 || replays[c] != 1 || watched[c] != 1)
            fail($sformatf("channel %0d: NACK(%0d) %0s, %0d cycles from the host frame, then again after the frame was sent: NACK_RECEIVED moves by %0d, ACKNACK_IGNORED by %0d, %0d frames replayed (%0d of them %0d), expected 1, 0, 1",
                           c, named[c], form ? "behind the ACK of every frame" : "while the skip waits", offset[c],
                           received[1][c] - received[0][c], ignored[1][c] - ignored[0][c], replays[c], watched[c], named[c]));
          if (verbose)
            $display("channel %0d: NACK(%0d) %0s, %0d cycles from the host frame's first beat (delay %0d): repeated NACK taken %0d, ignored %0d, %0d replayed",
                     c, named[c], form ? "behind the ACK of every frame" : "while the skip waits", offset[c], delay,
                     received[1][c] - received[0][c], ignored[1][c] - ignored[0][c], replays[c]);
          far_ack_mute[c] = 0;
        end
        wait_quiet(4000);
      end
  endtask

  task automatic test_nack();
    int worst;
    int expected_cycles;
    logic [31:0] dropped [4];
    logic [31:0] value;
    watchdog_cycles = 135000;
    for (int c = 0; c < 4; c++) begin
      far_hold_to_codeword[c] = 1;
      far_ack_cycles[c] = 60;
      source_length_mode[c] = 0;
      source_length_min[c] = 96;
      source_frame_limit[c] = 0;
      source_enable[c] = 1;
    end
    fork
      nack_rounds(0);
      nack_rounds(1);
      nack_rounds(2);
      nack_rounds(3);
    join
    worst = 0;
    for (int phase = 0; phase < 28; phase++) begin
      expected_cycles = SLOT_VALID[(phase + 6) % 28] ? 7 : 8;
      if (verbose) $display("NACK at phase %0d: first replayed beat in cycle %0d", phase, nack_latency[phase]);
      if (nack_latency[phase] != expected_cycles)
        fail($sformatf("NACK at phase %0d: first replayed beat in cycle %0d, the latency table gives %0d",
                       phase, nack_latency[phase], expected_cycles));
      if (nack_latency[phase] > worst) worst = nack_latency[phase];
    end
    stop_traffic();
    wait_quiet(4000);

    // NACK repeat interval, at its default and written
    for (int c = 0; c < 4; c++) begin
      far_length_mode[c] = 0;
      far_length_min[c] = 256;
      far_frame_limit[c] = 0;
    end
    fork
      nack_repeat_round(0, 717);
      nack_repeat_round(1, 717);
      nack_repeat_round(2, 717);
      nack_repeat_round(3, 717);
    join
    write_register(ADDRESS_NACK_REPEAT, 300);
    fork
      nack_repeat_round(0, 300);
      nack_repeat_round(1, 300);
      nack_repeat_round(2, 300);
      nack_repeat_round(3, 300);
    join
    write_register(ADDRESS_NACK_REPEAT, 717);
    stop_traffic();
    wait_quiet(4000);
    fork
      skip_round(0);
      skip_round(1);
      skip_round(2);
      skip_round(3);
    join
    wait_quiet(4000);

    // lost frame, counted as dropped once
    for (int c = 0; c < 4; c++) read_register(stat_address(c, 5), dropped[c]);
    fork
      lost_frame_round(0);
      lost_frame_round(1);
      lost_frame_round(2);
      lost_frame_round(3);
    join
    wait_quiet(4000);
    for (int c = 0; c < 4; c++) begin
      read_register(stat_address(c, 5), value);
      if (value != dropped[c] + 1)
        fail($sformatf("FRAMES_DROPPED[%0d] moves by %0d for one frame out of sequence", c, value - dropped[c]));
    end

    // descriptor ring busy with NACK reads
    write_register(ADDRESS_REPLAY_TIMEOUT, 8000);
    fork
      release_round(0);
      release_round(1);
      release_round(2);
      release_round(3);
    join
    wait_quiet(6000);
    write_register(ADDRESS_REPLAY_TIMEOUT, 896);
    fork
      busy_ring_round(0);
      busy_ring_round(1);
      busy_ring_round(2);
      busy_ring_round(3);
    join
    wait_quiet(6000);

    // NACKs around each frame's arrival
    fork
      arrival_round(0);
      arrival_round(1);
      arrival_round(2);
      arrival_round(3);
    join
    wait_quiet(6000);

    // error events right after an acceptance, with no PFC ahead of their NACKs
    for (int p = 0; p < 8; p++) write_register(ADDRESS_XOFF + 12'(4 * p), 127);
    accept_then_error_round(0);
    wait_quiet(6000);
    for (int p = 0; p < 8; p++) write_register(ADDRESS_XOFF + 12'(4 * p), 24);

    // NACK_REPEAT written in the error state
    repeat_change_round(0);
    wait_quiet(6000);

    // NACKs repeated during their replay, and ACKs and NACKs behind a release
    write_register(ADDRESS_REPLAY_TIMEOUT, 8000);
    repeat_nack_rounds();
    if (release_to_head) further_release_rounds();
    release_idle_rounds();
    release_behind_nack_rounds();
    queued_write_release_rounds();
    queued_write_retry_rounds();
    ack_burst_rounds();
    arrival_skip_rounds();

    // NACKs as the replay timer expires
    timer_nack_rounds();
    timer_release_rounds();
    timer_line_rounds();
    timer_arrival_rounds();
    write_register(ADDRESS_REPLAY_TIMEOUT, 896);
    check_statistics();
    $display("FIGURE nack_replay_cycles %0d", worst);
  endtask

  task automatic xoff_rounds(int c);
    int phase;
    longint start;
    for (int round = 0; round < 7; round++) begin
      phase = 4 * round + c;
      far_align_phase[c] = (phase + 28 - 11) % 28;
      wait_cycles(80);
      xon_seen_time[c] = -1;
      far_prio_mask[c] = 8'b1 << round;
      far_xoff_probe_beat[c] = 8;
      far_frame_limit[c] = 1;
      start = now;
      while (xoff_latency[phase] == 0 && now - start < 1500) wait_cycles(4);
      if (xoff_latency[phase] == 0) fail($sformatf("channel %0d: no PFC beat for a crossing at phase %0d", c, phase));
      start = now;
      while (xon_seen_time[c] < 0 && now - start < 3000) wait_cycles(4);
      if (xon_seen_time[c] < 0) fail($sformatf("channel %0d: no XON after priority %0d drained", c, round));
      start = now;
      while ((frames_expected(1, c) != 0 || far_outstanding[c] != 0) && now - start < 3000) wait_cycles(4);
      wait_cycles(40);
    end
    far_align_phase[c] = -1;
  endtask

  // one-block frames into a held host port: XOFF at the threshold frame, none before
  task automatic xoff_threshold_round(int c, int p, int threshold);
    longint start;
    far_hold_to_codeword[c] = 0;
    far_length_mode[c] = 0;
    far_length_min[c] = 256;
    far_prio_mask[c] = 8'b1 << p;
    sink_ready_mode[c] = 1;
    xoff_watch_prio[c] = p;
    xoff_last_latency[c] = 0;
    far_frame_limit[c] = threshold - 1;
    start = now;
    while (far_frame_limit[c] != 0 && now - start < 2000) wait_cycles(2);
    wait_cycles(60);
    xon_seen_time[c] = -1;
    far_xoff_probe_beat[c] = 0;
    far_frame_limit[c] = 1;
    start = now;
    while (xoff_last_latency[c] == 0 && now - start < 300) wait_cycles(2);
    if (xoff_last_latency[c] == 0)
      fail($sformatf("channel %0d: no XOFF for priority %0d when its occupancy reaches the threshold %0d", c, p, threshold));
    else if (xoff_last_latency[c] != xoff_last_expected[c])
      fail($sformatf("channel %0d: XOFF for priority %0d (threshold %0d) in cycle %0d, the latency table gives %0d", c, p,
                     threshold, xoff_last_latency[c], xoff_last_expected[c]));
    xoff_watch_prio[c] = -1;
    sink_ready_mode[c] = 0;
    start = now;
    while (xon_seen_time[c] < 0 && now - start < 3000) wait_cycles(4);
    if (xon_seen_time[c] < 0) fail($sformatf("channel %0d: no XON after priority %0d drained", c, p));
    while ((frames_expected(1, c) != 0 || far_outstanding[c] != 0) && now - start < 5000) wait_cycles(4);
    wait_cycles(40);
  endtask

  // XOFF at the threshold; two more frames while paused; refreshes every PAUSE_REFRESH;
  // then one frame read at a time: XON with the read that takes the occupancy to the
  // XON threshold and none before, and no refresh after it
  task automatic xon_round(int c, int p, int xoff, int xon, int refresh);
    longint start;
    int held;
    int refreshes;
    far_hold_to_codeword[c] = 0;
    far_length_mode[c] = 0;
    far_length_min[c] = 256;
    far_prio_mask[c] = 8'b1 << p;
    sink_ready_mode[c] = 3;
    sink_frame_budget[c] = 0;
    pfc_xoff_times[c][p].delete();
    pfc_xon_count[c][p] = 0;
    xoff_watch_prio[c] = p;
    xoff_last_latency[c] = 0;
    far_frame_limit[c] = xoff - 1;
    start = now;
    while (far_frame_limit[c] != 0 && now - start < 2000) wait_cycles(2);
    wait_cycles(60);
    far_xoff_probe_beat[c] = 0;
    far_frame_limit[c] = 1;
    start = now;
    while (xoff_last_latency[c] == 0 && now - start < 300) wait_cycles(2);
    if (xoff_last_latency[c] == 0)
      fail($sformatf("channel %0d: no XOFF for priority %0d when its occupancy reaches the threshold %0d", c, p, xoff));
    else if (xoff_last_latency[c] != xoff_last_expected[c])
      fail($sformatf("channel %0d: XOFF for priority %0d (threshold %0d) in cycle %0d, the latency table gives %0d", c, p,
                     xoff, xoff_last_latency[c], xoff_last_expected[c]));
    xoff_watch_prio[c] = -1;
    far_pause_deaf[c] = 1;
    far_frame_limit[c] = 2;
    start = now;
    while (far_frame_limit[c] != 0 && now - start < 300) wait_cycles(2);
    far_pause_deaf[c] = 0;
    wait_cycles(2 * refresh + 20);
    held = xoff + 2;
    while (held > xon) begin
      if (pfc_xon_count[c][p] != 0)
        fail($sformatf("channel %0d: XON for priority %0d with %0d blocks held, XON threshold %0d", c, p, held, xon));
      sink_frame_budget[c] = 1;
      start = now;
      while (sink_frame_budget[c] != 0 && now - start < 300) wait_cycles(1);
      held--;
      wait_cycles(40);
    end
    if (pfc_xon_count[c][p] != 1)
      fail($sformatf("channel %0d: %0d XONs for priority %0d once its occupancy falls to the XON threshold %0d", c,
                     pfc_xon_count[c][p], p, xon));
    refreshes = pfc_xoff_times[c][p].size();
    if (refreshes < 3)
      fail($sformatf("channel %0d: %0d XOFF beats for priority %0d over %0d cycles, PAUSE_REFRESH %0d", c, refreshes, p,
                     pfc_xon_time[c][p] - pfc_xoff_times[c][p][0], refresh));
    for (int i = 1; i < refreshes; i++)
      if (pfc_xoff_times[c][p][i] - pfc_xoff_times[c][p][i - 1] < refresh - 1 ||
          pfc_xoff_times[c][p][i] - pfc_xoff_times[c][p][i - 1] > refresh + 1)
        fail($sformatf("channel %0d: XOFF for priority %0d repeated after %0d cycles, PAUSE_REFRESH %0d", c, p,
                       pfc_xoff_times[c][p][i] - pfc_xoff_times[c][p][i - 1], refresh));
    if (refreshes > 0 && pfc_xon_time[c][p] - pfc_xoff_times[c][p][refreshes - 1] > refresh + 1)
      fail($sformatf("channel %0d: no XOFF refresh for priority %0d in the %0d cycles before XON, PAUSE_REFRESH %0d", c, p,
                     pfc_xon_time[c][p] - pfc_xoff_times[c][p][refreshes - 1], refresh));
    wait_cycles(refresh + 40);
    if (pfc_xoff_times[c][p].size() != refreshes)
      fail($sformatf("channel %0d: XOFF for priority %0d after its XON", c, p));
    sink_ready_mode[c] = 0;
    start = now;
    while ((frames_expected(1, c) != 0 || far_outstanding[c] != 0) && now - start < 5000) wait_cycles(4);
    wait_cycles(40);
  endtask

  task automatic xon_rounds(int c, int refresh, int xoff_values [8], int xon_values [8]);
    int p;
    for (int i = 0; i < 8; i++) begin
      p = (2 * c + i) % 8;
      xon_round(c, p, xoff_values[p], xon_values[p], refresh);
    end
  endtask

  task automatic test_xoff();
    int worst;
    int expected_cycles;
    int xoff_values [8];
    int xon_values [8];
    watchdog_cycles = 60000;

    // default thresholds, every priority
    for (int c = 0; c < 4; c++) begin
      far_frame_limit[c] = 0;
      far_source_enable[c] = 1;
    end
    fork
      begin xoff_threshold_round(0, 0, 24); xoff_threshold_round(0, 4, 24); end
      begin xoff_threshold_round(1, 1, 24); xoff_threshold_round(1, 5, 24); end
      begin xoff_threshold_round(2, 2, 24); xoff_threshold_round(2, 6, 24); end
      begin xoff_threshold_round(3, 3, 24); xoff_threshold_round(3, 7, 24); end
    join
    for (int i = 0; i < 28; i++) xoff_latency[i] = 0;

    for (int p = 0; p < 7; p++) begin
      write_register(ADDRESS_XOFF + 12'(4 * p), 2);
      write_register(ADDRESS_XON + 12'(4 * p), 0);
    end
    for (int c = 0; c < 4; c++) begin
      far_hold_to_codeword[c] = 1;
      far_length_mode[c] = 0;
      far_length_min[c] = 768;
      far_frame_limit[c] = 0;
      far_source_enable[c] = 1;
    end
    fork
      xoff_rounds(0);
      xoff_rounds(1);
      xoff_rounds(2);
      xoff_rounds(3);
    join
    worst = 0;
    for (int phase = 0; phase < 28; phase++) begin
      expected_cycles = SLOT_VALID[(phase + 9) % 28] ? 10 : 11;
      if (verbose) $display("XOFF crossing at phase %0d: first PFC beat in cycle %0d", phase, xoff_latency[phase]);
      if (xoff_latency[phase] != expected_cycles)
        fail($sformatf("XOFF crossing at phase %0d: first PFC beat in cycle %0d, the latency table gives %0d",
                       phase, xoff_latency[phase], expected_cycles));
      if (xoff_latency[phase] > worst) worst = xoff_latency[phase];
    end

    // written thresholds with bits 4 and 5 set, every priority on every channel
    xoff_values = '{52, 53, 54, 58, 50, 62, 57, 54};
    xon_values = '{49, 50, 51, 56, 48, 59, 53, 52};
    for (int p = 0; p < 8; p++) begin
      write_register(ADDRESS_XOFF + 12'(4 * p), xoff_values[p]);
      write_register(ADDRESS_XON + 12'(4 * p), xon_values[p]);
    end
    write_register(ADDRESS_PAUSE_REFRESH, 150);
    fork
      xon_rounds(0, 150, xoff_values, xon_values);
      xon_rounds(1, 150, xoff_values, xon_values);
      xon_rounds(2, 150, xoff_values, xon_values);
      xon_rounds(3, 150, xoff_values, xon_values);
    join
    write_register(ADDRESS_PAUSE_REFRESH, 5736);
    stop_traffic();
    wait_quiet(6000);
    check_statistics();
    $display("FIGURE xoff_pfc_cycles %0d", worst);
  endtask

  task automatic test_mixed();
    watchdog_cycles = 80000;
    for (int c = 0; c < 4; c++) begin
      source_length_mode[c] = 2;
      source_odd_length_permille[c] = 30;
      source_last_error_permille[c] = 10;
      source_enable[c] = 1;
      far_length_mode[c] = 2;
      far_pattern[c] = 1;
      far_flag_out_permille[c] = 15;
      far_flag_in_permille[c] = 15;
      far_scramble[c] = 1;
      far_drop_out_permille[c] = 5;
      far_pfc_random_interval[c] = 1500;
      far_source_enable[c] = 1;
      sink_ready_mode[c] = 2;
      sink_ready_permille[c] = 900;
    end
    wait_cycles(16000);
    stop_traffic();
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 0;
    wait_quiet(30000);
    expect_rest(1200);
    check_statistics();
  endtask

  // with the receive buffer empty exactly 64 one-block frames are admitted
  task automatic leak_check();
    for (int p = 0; p < 8; p++) write_register(ADDRESS_XOFF + 12'(4 * p), 127);
    for (int c = 0; c < 4; c++) begin
      sink_ready_mode[c] = 1;
      far_length_mode[c] = 0;
      far_length_min[c] = 256;
      far_prio_mask[c] = 8'hFF;
      far_frame_limit[c] = 70;
      far_source_enable[c] = 1;
    end
    wait_cycles(2500);
    for (int c = 0; c < 4; c++)
      if (far_outstanding[c] != 6)
        fail($sformatf("channel %0d: %0d one-block frames admitted into an empty buffer, expected 64", c, 70 - far_outstanding[c]));
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 0;
    wait_quiet(20000);
    for (int c = 0; c < 4; c++) far_source_enable[c] = 0;
    for (int p = 0; p < 8; p++) write_register(ADDRESS_XOFF + 12'(4 * p), 24);
  endtask

  // far end resets that cut an admitted frame at various beats
  task automatic cut_rounds(int c);
    int beats [$];
    int cut;
    longint start;
    beats = '{1, 2, 7, 8, 9, 15, 16, 17, 24, 33, 64, 100, 126, 127};
    foreach (beats[i]) begin
      cut = beats[(i + 4 * c) % beats.size()];
      far_length_mode[c] = 0;
      far_length_min[c] = cut >= 90 ? 4096 : 4096 - 160 * ((i + c) % 3);
      far_cut_beat[c] = cut;
      far_frame_limit[c] = 1;
      far_source_enable[c] = 1;
      start = now;
      while ((far_cut_beat[c] >= 0 || !far_link_up[c] || far_answer_time[c] < 0) && now - start < 2000) wait_cycles(4);
      if (far_cut_beat[c] >= 0) begin
        fail($sformatf("channel %0d: no frame cut at beat %0d", c, cut));
        far_cut_beat[c] = -1;
      end
      wait_cycles(30);
    end
    far_source_enable[c] = 0;
  endtask

  // A slice that holds frames gives the host a beat in every cycle while ready is 1, across frame
  // boundaries. Checked over 400 cycles of the 507 buffered beats, once ready has risen.
  task automatic drain_rate(int c);
    int idle;
    idle = 0;
    @(negedge core_clk);
    while (!host_rx_ready[c]) @(negedge core_clk);
    for (int cycle = 0; cycle < 400; cycle++) begin
      if (!host_rx_valid[c]) idle++;
      @(negedge core_clk);
    end
    if (idle != 0) fail($sformatf("host_rx%0d: %0d cycles without a beat in 400 while buffered frames drain", c, idle));
  endtask

  // An odd beat count ends a frame on a row of one beat, and the next row's first beat is then often
  // needed in the cycle after that row leaves the macro. Checked from the rise of ready until the host
  // has every frame.
  task automatic drain_to_empty(int c);
    int idle;
    int cycles;
    idle = 0;
    cycles = 0;
    @(negedge core_clk);
    while (!host_rx_ready[c]) @(negedge core_clk);
    while (frames_expected(1, c) != 0 && cycles < 1000) begin
      if (!host_rx_valid[c]) idle++;
      cycles++;
      @(negedge core_clk);
    end
    if (verbose) $display("host_rx%0d: short frames drained in %0d cycles, %0d without a beat", c, cycles, idle);
    if (frames_expected(1, c) != 0)
      fail($sformatf("host_rx%0d: %0d short frames still missing after %0d cycles", c, frames_expected(1, c), cycles));
    if (idle != 0) fail($sformatf("host_rx%0d: %0d cycles without a beat in %0d while buffered short frames drain", c, idle, cycles));
  endtask

  task automatic test_hold_host_rx();
    longint start;
    bit filled;
    watchdog_cycles = 110000;
    for (int c = 0; c < 4; c++) begin
      far_source_enable[c] = 1;
      source_length_max[c] = 2048;
      source_enable[c] = 1;
      sink_ready_mode[c] = 1;
      sink_ready_permille[c] = 300;
    end
    wait_cycles(3000);
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 2;
    wait_cycles(2000);
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 1;
    wait_cycles(3000);
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 0;
    wait_cycles(1000);
    stop_traffic();
    wait_quiet(30000);

    // one free block, then two 3-beat frames of different priorities back to back
    for (int p = 0; p < 8; p++) write_register(ADDRESS_XOFF + 12'(4 * p), 127);
    for (int c = 0; c < 4; c++) begin
      sink_ready_mode[c] = 1;
      far_length_mode[c] = 0;
      far_length_min[c] = 256;
      far_frame_limit[c] = 63;
      far_source_enable[c] = 1;
    end
    start = now;
    do begin
      wait_cycles(16);
      filled = 1;
      for (int c = 0; c < 4; c++)
        if (far_frame_limit[c] != 0 || far_outstanding[c] != 0 || far_pending_ack[c] != 0) filled = 0;
    end while (!filled && now - start < 4000);
    if (!filled) fail("63 one-block frames are not all admitted into an empty buffer");
    wait_cycles(100);
    for (int c = 0; c < 4; c++) begin
      far_length_min[c] = 96;
      far_prio_sequence[c].push_back(1);
      far_prio_sequence[c].push_back(5);
      far_frame_limit[c] = 2;
    end
    wait_cycles(600);
    for (int c = 0; c < 4; c++)
      if (far_outstanding[c] != 1)
        fail($sformatf("channel %0d: %0d of two 3-beat frames for one free block left unacknowledged, expected 1",
                       c, far_outstanding[c]));
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 0;
    fork
      drain_rate(0);
      drain_rate(1);
      drain_rate(2);
      drain_rate(3);
    join
    wait_quiet(20000);

    // 60 frames of 72 to 200 bytes held, then drained at full rate
    for (int c = 0; c < 4; c++) begin
      sink_ready_mode[c] = 1;
      far_length_mode[c] = 1;
      far_length_min[c] = 72;
      far_length_max[c] = 200;
      far_frame_limit[c] = 60;
    end
    start = now;
    do begin
      wait_cycles(16);
      filled = 1;
      for (int c = 0; c < 4; c++)
        if (far_frame_limit[c] != 0 || far_outstanding[c] != 0 || far_pending_ack[c] != 0) filled = 0;
    end while (!filled && now - start < 4000);
    if (!filled) fail("60 short frames are not all admitted into an empty buffer");
    wait_cycles(100);
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 0;
    fork
      drain_to_empty(0);
      drain_to_empty(1);
      drain_to_empty(2);
      drain_to_empty(3);
    join
    wait_quiet(20000);
    for (int c = 0; c < 4; c++) far_source_enable[c] = 0;
    fork
      cut_rounds(0);
      cut_rounds(1);
      cut_rounds(2);
      cut_rounds(3);
    join
    wait_quiet(6000);
    leak_check();
    expect_rest(1200);
    check_statistics();
  endtask

  // 18 outstanding after a partial ACK: time-out replay, NACK(tail) replay, time-out replay.
  // the cycles beyond REPLAY_TIMEOUT are not stated, so they need only agree between events
  task automatic timeout_rounds();
    int timeout;
    int offset [4];
    int first_offset [4];
    longint first;
    longint again;
    longint ack_time [4];
    int replays [4];
    longint start;
    bit done;
    bit released [4];
    for (int round = 0; round < 2; round++) begin
      timeout = round == 0 ? 896 : 450;
      if (round == 1) write_register(ADDRESS_REPLAY_TIMEOUT, timeout);
      for (int c = 0; c < 4; c++) begin
        far_hold_to_codeword[c] = 0;
        far_ack_mute[c] = 1;
        source_length_mode[c] = 0;
        source_length_min[c] = 72;
        source_frame_limit[c] = 20;
        source_enable[c] = 1;
      end
      start = now;
      do begin
        wait_cycles(4);
        done = 1;
        for (int c = 0; c < 4; c++) if (source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) done = 0;
      end while (!done && now - start < 2000);
      for (int c = 0; c < 4; c++) begin
        source_enable[c] = 0;
        replay_watch_times[c].delete();
        replay_watch_seq[c] = monitor_next_seq[c] - 12'd18;
        replay_watch[c] = 1;
        replays[c] = monitor_frames_replayed[c];
        far_set_once_kind[c] = SET_ACK;
        far_set_once_seq[c] = monitor_next_seq[c] - 12'd19;
        far_set_once_time[c] = -2;
        far_set_once[c] = 1;
      end
      wait_cycles(timeout + timeout / 2);
      for (int c = 0; c < 4; c++) begin
        ack_time[c] = far_set_once_time[c];
        far_set_once_kind[c] = SET_NACK;
        far_set_once_seq[c] = replay_watch_seq[c];
        far_set_once_time[c] = -2;
        far_set_once[c] = 1;
      end
      wait_cycles(timeout + 200);
      for (int c = 0; c < 4; c++) begin
        replay_watch[c] = 0;
        if (ack_time[c] < 0 || far_set_once_time[c] < 0) begin
          fail($sformatf("channel %0d: the partial ACK or the NACK was never sent", c));
          continue;
        end
        if (replay_watch_times[c].size() != 3) begin
          fail($sformatf("channel %0d: %0d replays from tail after a partial ACK and a NACK(tail), REPLAY_TIMEOUT %0d, expected 3", c,
                         replay_watch_times[c].size(), timeout));
          continue;
        end
        // counted like the latency table, from the ACK or NACK at pcs_rx
        first = replay_watch_times[c][0] - ack_time[c] + 1;
        again = replay_watch_times[c][2] - far_set_once_time[c] + 1;
        offset[c] = int'(first) - timeout;
        if (verbose) $display("channel %0d: REPLAY_TIMEOUT %0d: time-out replay in cycle %0d after the ACK, NACK replay in cycle %0d, time-out replay in cycle %0d after the NACK",
                              c, timeout, first, replay_watch_times[c][1] - far_set_once_time[c] + 1, again);
        if (offset[c] < 1 || offset[c] > 16)
          fail($sformatf("channel %0d: first replayed beat in cycle %0d after the ACK that moved tail, REPLAY_TIMEOUT %0d", c, first, timeout));
        if (replay_watch_times[c][1] - far_set_once_time[c] + 1 > 8)
          fail($sformatf("channel %0d: NACK(tail) replayed in cycle %0d", c, replay_watch_times[c][1] - far_set_once_time[c] + 1));
        if (again - timeout < offset[c] - 1 || again - timeout > offset[c] + 1)
          fail($sformatf("channel %0d: time-out replay in cycle %0d after a NACK started a replay, but in cycle %0d after an ACK moved tail, REPLAY_TIMEOUT %0d",
                         c, again, first, timeout));
        if (round == 0) first_offset[c] = offset[c];
        else if (offset[c] < first_offset[c] - 1 || offset[c] > first_offset[c] + 1)
          fail($sformatf("channel %0d: replay time-out comes %0d cycles after REPLAY_TIMEOUT %0d, but %0d cycles after 896", c,
                         offset[c], timeout, first_offset[c]));
        if (monitor_frames_replayed[c] - replays[c] != 54)
          fail($sformatf("channel %0d: %0d frames replayed by two time-outs and a NACK with 18 outstanding, expected 54", c,
                         monitor_frames_replayed[c] - replays[c]));
      end
      for (int c = 0; c < 4; c++) far_ack_mute[c] = 0;
      wait_quiet(6000);
    end

    // An ACK of every frame in the cycles around a replay time-out, with the transmitter idle
    // at the head. The replay read may then return after the tail has reached the head.
    for (int delta = 0; delta < RACE_OFFSETS; delta++) begin
      for (int c = 0; c < 4; c++) begin
        far_ack_mute[c] = 1;
        source_frame_limit[c] = 6;
        source_enable[c] = 1;
      end
      start = now;
      do begin
        wait_cycles(4);
        done = 1;
        for (int c = 0; c < 4; c++) if (source_frame_limit[c] != 0 || source_busy[c] || frames_expected(0, c) != 0) done = 0;
      end while (!done && now - start < 2000);
      for (int c = 0; c < 4; c++) begin
        source_enable[c] = 0;
        far_set_once_kind[c] = SET_ACK;
        far_set_once_seq[c] = monitor_next_seq[c] - 12'd6;
        far_set_once_time[c] = -2;
        far_set_once[c] = 1;
      end
      start = now;
      done = 0;
      while (!done && now - start < 200) begin
        wait_cycles(1);
        done = 1;
        for (int c = 0; c < 4; c++) if (far_set_once_time[c] < 0) done = 0;
      end
      if (!done) fail("the ACK that restarts the replay timer was never sent");
      for (int c = 0; c < 4; c++) begin
        ack_time[c] = far_set_once_time[c];
        released[c] = 0;
      end
      while (now - start < 500 + timeout) begin
        for (int c = 0; c < 4; c++)
          if (!released[c] && now >= ack_time[c] + timeout + RACE_FIRST + delta) begin
            released[c] = 1;
            far_set_once_seq[c] = monitor_next_seq[c] - 12'd1;
            far_set_once_time[c] = -2;
            far_set_once[c] = 1;
          end
        wait_cycles(1);
      end
      for (int c = 0; c < 4; c++)
        if (far_set_once_time[c] < 0) fail($sformatf("channel %0d: the ACK of every frame was never sent", c));
        else if (verbose)
          $display("channel %0d: ACK of every frame in cycle %0d after the ACK that restarted the replay timer", c,
                   far_set_once_time[c] - ack_time[c] + 1);
      for (int c = 0; c < 4; c++) far_ack_mute[c] = 0;
      wait_quiet(2000);
    end
    write_register(ADDRESS_REPLAY_TIMEOUT, 896);
  endtask

  task automatic test_lost_acknack();
    logic [31:0] timeouts [4];
    logic [31:0] value;
    longint start;
    bit done;
    watchdog_cycles = 80000;

    // a lost NACK, never repeated: the replay timer recovers
    for (int c = 0; c < 4; c++) begin
      source_length_max[c] = 1024;
      source_enable[c] = 1;
      far_nack_repeat[c] = 60000;
      far_hold_to_codeword[c] = 1;
    end
    wait_cycles(1500);
    for (int c = 0; c < 4; c++) begin
      far_flag_set_kind[c] = SET_NACK;
      far_flag_set_count[c] = 1;
      far_mark_frames[c] = 1;
    end
    wait_cycles(5000);
    for (int c = 0; c < 4; c++) begin
      if (far_flag_set_count[c] != 0) fail($sformatf("channel %0d: the NACK to be lost was never sent", c));
      read_register(stat_address(c, 7), timeouts[c]);
      if (timeouts[c] == 0) fail($sformatf("channel %0d: no replay time-out after the NACK was lost", c));
    end

    // the last ACKs lost
    for (int c = 0; c < 4; c++) source_enable[c] = 0;
    start = now;
    do begin
      wait_cycles(4);
      done = 1;
      for (int c = 0; c < 4; c++) if (source_busy[c] || frames_expected(0, c) != 0) done = 0;
    end while (!done && now - start < 6000);
    for (int c = 0; c < 4; c++) begin
      if (far_pending_ack[c] == 0) fail($sformatf("channel %0d: no ACK left to lose", c));
      far_flag_set_kind[c] = SET_ACK;
      far_flag_set_count[c] = 1000;
    end
    start = now;
    do begin
      wait_cycles(4);
      done = 1;
      for (int c = 0; c < 4; c++) if (far_pending_ack[c] != 0) done = 0;
    end while (!done && now - start < 3000);
    for (int c = 0; c < 4; c++) far_flag_set_count[c] = 0;

    // the replay timer resends what the lost ACKs covered and the far end acknowledges the duplicates
    wait_cycles(2500);
    wait_quiet(8000);
    expect_rest(1200);
    for (int c = 0; c < 4; c++) begin
      read_register(stat_address(c, 7), value);
      if (value <= timeouts[c]) fail($sformatf("channel %0d: no replay time-out after the last ACKs were lost", c));
    end

    // a flagged ACK whose sequence reads ahead is ignored
    for (int c = 0; c < 4; c++) begin
      far_nack_repeat[c] = 717;
      source_enable[c] = 1;
    end
    wait_cycles(1000);
    for (int c = 0; c < 4; c++) begin
      far_mark_frames[c] = 1;
      far_bad_ack[c] = 1;
    end
    wait_cycles(4000);
    for (int c = 0; c < 4; c++) begin
      if (far_bad_ack[c]) fail($sformatf("channel %0d: the flagged ACK was never sent", c));
      source_enable[c] = 0;
    end
    wait_quiet(10000);

    // a maximum frame with its fifth codeword flagged, ACK_COALESCE at 1
    write_register(ADDRESS_ACK_COALESCE, 1);
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      for (int c = 0; c < 4; c++) begin
        far_length_mode[c] = 0;
        far_length_min[c] = 4096;
        far_flag_frame_codeword[c] = 5;
        far_frame_limit[c] = 1;
        far_source_enable[c] = 1;
      end
      wait_quiet(6000);
      for (int c = 0; c < 4; c++)
        if (far_flag_frame_codeword[c] != 0) fail($sformatf("channel %0d: the maximum frame was not flagged", c));
    end
    write_register(ADDRESS_ACK_COALESCE, 4);
    stop_traffic();
    wait_quiet(6000);
    timeout_rounds();
    check_statistics();
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0] response;
    int redelivered;
    longint release_time;
    bit seen_in_reset;
    bit seen_after;
    watchdog_cycles = 60000;

    // slow ACKs, so that frames already delivered to the host are unacknowledged at the resets
    write_register(ADDRESS_ACK_COALESCE, 16);
    write_register(ADDRESS_ACK_DELAY, 400);
    for (int c = 0; c < 4; c++) begin
      source_length_max[c] = 2048;
      far_length_max[c] = 2048;
      source_enable[c] = 1;
      far_source_enable[c] = 1;
      sink_ready_mode[c] = 2;
      sink_ready_permille[c] = 950;
    end
    wait_cycles(3000);

    // an AXI read in flight when the core reset is asserted
    fork
      axi_read(stat_address(0, 9), data, response);
      begin
        wait (s_axi_arvalid);
        @(negedge core_clk);
        #0.002;
        core_rst_n = 0;
        for (int c = 0; c < 4; c++) clear_counts(c);
        lose_requests(3);
      end
    join
    if (response !== OKAY) fail($sformatf("read in flight across the core reset answered %0d", response));

    // the AXI domain keeps answering, statistics read 0
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 10; k++) expect_register(stat_address(c, k), 0);
      expect_register(status_address(c), 0);
    end
    expect_register(ADDRESS_ACK_DELAY, 400);
    write_register(ADDRESS_ACK_DELAY, 80);
    expect_register(ADDRESS_ACK_DELAY, 80);
    write_register(ADDRESS_ACK_DELAY, 400);

    // release with an access in the first cycle after it
    axi_tick();
    #0.002;
    core_rst_n = 1;
    axi_read(status_address(0), data, response, 1);
    if (response !== OKAY || data !== 0) fail($sformatf("STATUS[0] right after the core reset reads %h, response %0d", data, response));
    wait_links_up(4000);
    wait_cycles(3000);

    // a second, short reset: a new tag, requests every 100 cycles, with frames held in
    // the buffer, others being read and linked
    write_register(ADDRESS_INIT_INTERVAL, 100);
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 1;
    wait_cycles(1500);
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 2;
    wait_cycles(5);
    core_reset(12, 0, 3);
    wait_links_up(4000);
    wait_cycles(2000);

    // four more with short frames being linked, read and freed at the reset, the last
    // four cycles long, the shortest core reset allowed
    for (int c = 0; c < 4; c++) begin
      far_length_min[c] = 72;
      far_length_max[c] = 160;
      sink_ready_mode[c] = 0;
    end
    for (int i = 0; i < 4; i++) begin
      wait_cycles(500 + 13 * i);
      core_reset(i < 3 ? 8 : 3);
      wait_links_up(4000);
    end
    wait_cycles(1000);
    stop_traffic();
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 0;
    wait_quiet(20000);
    expect_rest(1200);
    check_statistics();
    redelivered = 0;
    for (int c = 0; c < 4; c++) redelivered += frames_redelivered[1][c];
    if (redelivered == 0) fail("no frame delivered to the host before a core reset is delivered again after it");

    // counters after a reset on a quiet link. A burst of ACKs reaches pcs_rx in every cycle
    // around the release, and only those from the first cycle after the channels leave reset
    // are counted as ignored. The far end also NACKs the lost requests' codewords.
    for (int c = 0; c < 4; c++) begin
      far_pattern[c] = 2;
      ack_arrivals[c].delete();
      for (int i = 0; i < 20; i++) begin
        far_burst_kind[c].push_back(SET_ACK);
        far_burst_seq[c].push_back(12'd2048);
      end
    end
    record_acks = 1;
    while (ack_arrivals[0].size() == 0) wait_cycles(1);
    core_reset(6, 0, 2);
    release_time = now;
    wait_links_up(2000);
    record_acks = 0;
    for (int c = 0; c < 4; c++) begin
      far_pattern[c] = 0;
      seen_in_reset = 0;
      seen_after = 0;
      foreach (ack_arrivals[c][i]) begin
        if (ack_arrivals[c][i] == release_time + CHANNEL_RELEASE_CYCLES - 1) seen_in_reset = 1;
        if (ack_arrivals[c][i] == release_time + CHANNEL_RELEASE_CYCLES) seen_after = 1;
      end
      if (!seen_in_reset || !seen_after)
        fail($sformatf("channel %0d: the ACK burst misses the last cycle in reset or the first after it", c));
    end
    wait_cycles(200);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 10; k++) expect_register(stat_address(c, k), k == 6 ? far_acknacks_in[c] : 0);
      expect_register(status_address(c), 1);
    end
    write_register(ADDRESS_INIT_INTERVAL, 256);
    reset_behind_frame_round();
  endtask

  // A core reset while each channel's PFC beat waits behind a maximum frame on
  // pcs_tx. Priority c of channel c has thresholds XOFF 1 and XON 0, so a
  // one-block frame from the far end requests a PFC beat, which may not start
  // before the frame ends. The reset comes 20 cycles after that frame's first
  // beat at pcs_rx, with the frame on pcs_tx still running. The thresholds of
  // priority c go back to their defaults during the reset, so its replay after
  // the reset requests nothing, and then one frame of priority c + 4
  // (thresholds 1 and 0) requests an XOFF and an XON. Every PFC beat after the
  // reset must name priority c + 4 alone, since the reset clears a request that
  // has not been sent. The far end sends the first 20 phases of each slot, so its
  // replay after the INIT answer that ends link initialization reaches pcs_rx in
  // the next cycle. That frame carries the expected sequence and is admitted:
  // FRAMES_DROPPED stays 0.
  task automatic reset_behind_frame_round();
    int frames_before [4];
    int pfc_before [4];
    longint started [4];
    longint start;
    bit waiting;
    int next_cycle;
    logic [31:0] dropped;
    for (int p = 0; p < 8; p++) begin
      write_register(ADDRESS_XOFF + 12'(4 * p), 1);
      write_register(ADDRESS_XON + 12'(4 * p), 0);
    end
    for (int c = 0; c < 4; c++) begin
      frames_before[c] = monitor_frames_new[c];
      started[c] = -1;
      source_length_mode[c] = 0;
      source_length_min[c] = 4096;
      source_prio_mask[c] = 8'hFF;
      source_frame_limit[c] = 1;
      source_enable[c] = 1;
      far_length_mode[c] = 0;
      far_length_min[c] = 256;
      far_prio_mask[c] = 8'b1 << c;
      far_frame_limit[c] = 0;
      far_source_enable[c] = 1;
      far_pattern[c] = 2;
      xoff_probe_time[c] = -1;
    end

    // the host's maximum frame starts on pcs_tx, then the far end's frame follows
    start = now;
    forever begin
      waiting = 0;
      for (int c = 0; c < 4; c++) begin
        if (started[c] < 0 && monitor_frames_new[c] != frames_before[c]) begin
          started[c] = now;
          pfc_before[c] = monitor_pfc[c];
          far_xoff_probe_beat[c] = 0;
          far_frame_limit[c] = 1;
        end
        if (started[c] < 0 || xoff_probe_time[c] < 0) waiting = 1;
      end
      if (!waiting || now - start > 2000) break;
      wait_cycles(1);
    end
    for (int c = 0; c < 4; c++)
      if (started[c] < 0 || xoff_probe_time[c] < 0)
        fail($sformatf("channel %0d: no maximum frame on pcs_tx, or no frame from the far end, before the reset", c));
    wait_cycles(20);
    for (int c = 0; c < 4; c++) begin
      if (monitor_last_frame_time[c] >= started[c])
        fail($sformatf("channel %0d: the frame on pcs_tx ends before the reset, %0d cycles after it started", c,
                       monitor_last_frame_time[c] - started[c]));
      if (monitor_pfc[c] != pfc_before[c])
        fail($sformatf("channel %0d: a PFC beat passes the frame on pcs_tx", c));
    end

    @(negedge core_clk);
    #0.002;
    core_rst_n = 0;
    for (int c = 0; c < 4; c++) clear_counts(c);
    for (int p = 0; p < 4; p++) begin
      write_register(ADDRESS_XOFF + 12'(4 * p), 24);
      write_register(ADDRESS_XON + 12'(4 * p), 12);
    end
    wait_cycles(4);
    @(negedge core_clk);
    #0.002;
    core_rst_n = 1;
    wait_links_up(4000);
    next_cycle = 0;
    for (int c = 0; c < 4; c++) begin
      if (verbose)
        $display("channel %0d: first frame at pcs_rx %0d cycles after the INIT answer", c,
                 far_first_frame_time[c] - far_answer_time[c]);
      if (far_first_frame_time[c] == far_answer_time[c] + 1) next_cycle++;
    end
    if (next_cycle != 4)
      fail($sformatf("%0d channels of 4 take a frame in the cycle after the INIT answer that ends link initialization",
                     next_cycle));

    // one frame of priority c + 4 after the replays
    for (int c = 0; c < 4; c++) far_prio_mask[c] = 8'b1 << (c + 4);
    wait_quiet(6000);
    for (int c = 0; c < 4; c++) begin
      pfc_xoff_times[c][c + 4].delete();
      pfc_xon_count[c][c + 4] = 0;
      far_frame_limit[c] = 1;
    end
    start = now;
    forever begin
      waiting = 0;
      for (int c = 0; c < 4; c++)
        if (pfc_xoff_times[c][c + 4].size() == 0 || pfc_xon_count[c][c + 4] == 0) waiting = 1;
      if (!waiting || now - start > 3000) break;
      wait_cycles(4);
    end
    stop_traffic();
    wait_quiet(6000);
    for (int c = 0; c < 4; c++) begin
      if (pfc_xoff_times[c][c + 4].size() == 0 || pfc_xon_count[c][c + 4] == 0)
        fail($sformatf("channel %0d: no XOFF and XON for priority %0d after the core reset", c, c + 4));
      if (monitor_pfc_classes[c] != 8'b1 << (c + 4))
        fail($sformatf("channel %0d: PFC beats after the core reset name priorities %b, only priority %0d requested one",
                       c, monitor_pfc_classes[c], c + 4));
      read_register(stat_address(c, 5), dropped);
      if (dropped != 0)
        fail($sformatf("channel %0d: FRAMES_DROPPED reads %0d after a core reset on a clean line", c, dropped));
    end
    for (int p = 4; p < 8; p++) begin
      write_register(ADDRESS_XOFF + 12'(4 * p), 24);
      write_register(ADDRESS_XON + 12'(4 * p), 12);
    end
    for (int c = 0; c < 4; c++) begin
      source_length_mode[c] = 1;
      source_length_min[c] = 72;
      source_frame_limit[c] = -1;
      far_length_mode[c] = 1;
      far_prio_mask[c] = 8'hFF;
      far_frame_limit[c] = -1;
      far_pattern[c] = 0;
    end
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    int ticks;
    int taken;
    longint reset_time;
    longint start;
    bit busy;
    watchdog_cycles = 40000;
    write_register(ADDRESS_ACK_COALESCE, 3);
    write_register(ADDRESS_ACK_DELAY, 100);
    write_register(ADDRESS_PAUSE_REFRESH, 6000);
    write_register(ADDRESS_INIT_INTERVAL, 300);
    write_register(ADDRESS_XOFF + 12, 30);
    write_register(ADDRESS_XON + 12, 10);
    expect_register(ADDRESS_ACK_COALESCE, 3);
    expect_register(ADDRESS_XON + 12, 10);
    for (int c = 0; c < 4; c++) begin
      source_length_max[c] = 2048;
      far_length_max[c] = 2048;
      source_enable[c] = 1;
      far_source_enable[c] = 1;
    end
    wait_cycles(2000);

    // a read answer waiting and a write address held alone at the reset
    axi_tick();
    axi_split = 1;
    s_axi_araddr = ADDRESS_ACK_COALESCE;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    s_axi_awaddr = ADDRESS_ACK_DELAY;
    s_axi_awvalid = 1;
    s_axi_bready = 0;
    axi_tick();
    s_axi_arvalid = 0;
    s_axi_awvalid = 0;
    #0.001;
    if (!s_axi_rvalid || s_axi_awready || !s_axi_wready)
      fail($sformatf("before the AXI reset: rvalid %b, awready %b, wready %b with a read answer waiting and an address held",
                     s_axi_rvalid, s_axi_awready, s_axi_wready));
    #0.001;
    axi_rst_n = 0;
    // the first rising edge of axi_clk_out takes the reset; the master offers nothing at it
    #0.001;
    if (!s_axi_rvalid || s_axi_awready || !s_axi_wready)
      fail("AXI outputs changed when axi_rst_n fell, away from a clock edge");
    @(posedge axi_clk_out);
    #0.001;
    if (s_axi_rvalid || s_axi_bvalid || s_axi_awready || s_axi_wready || s_axi_arready)
      fail("AXI outputs not idle after the first rising edge of axi_clk_out after axi_rst_n falls");
    ticks = axi_ticks;

    // a write and a read offered through the reset are taken in the first cycle after it
    s_axi_awaddr = ADDRESS_ACK_COALESCE;
    s_axi_wdata = 9;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    s_axi_bready = 1;
    s_axi_araddr = ADDRESS_ACK_DELAY;
    s_axi_arvalid = 1;
    s_axi_rready = 1;
    wait_cycles(16);
    if (axi_ticks - ticks < 6) fail("axi_clk_out stops in AXI reset");
    axi_tick();
    #0.002;
    axi_rst_n = 1;
    taken = 0;
    for (int edge_count = 1; edge_count <= 4 && taken == 0; edge_count++) begin
      #0.001;
      if (s_axi_awready !== s_axi_arready || s_axi_wready !== s_axi_arready)
        fail($sformatf("after the AXI reset: awready %b, wready %b and arready %b differ before edge %0d", s_axi_awready,
                       s_axi_wready, s_axi_arready, edge_count));
      if (s_axi_arready) taken = edge_count;
      axi_tick();
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    if (taken < AXI_RELEASE_EDGES + 1)
      fail($sformatf("AXI transfers taken %0s after axi_rst_n rises",
                     taken == 0 ? "at none of the first four edges" : $sformatf("at edge %0d", taken)));
    #0.001;
    if (!s_axi_bvalid || !s_axi_rvalid) fail("AXI write or read taken after the reset is not answered in the next cycle");
    if (s_axi_bresp !== OKAY) fail($sformatf("write right after the AXI reset answered %0d", s_axi_bresp));
    if (s_axi_rresp !== OKAY || s_axi_rdata !== 64)
      fail($sformatf("ACK_DELAY right after the AXI reset reads %h, response %0d", s_axi_rdata, s_axi_rresp));
    if (verbose) $display("AXI transfers offered through the reset taken at edge %0d after axi_rst_n rises", taken);
    axi_tick();
    s_axi_bready = 0;
    s_axi_rready = 0;
    axi_split = 0;
    expect_register(ADDRESS_ACK_COALESCE, 9);
    for (int i = 1; i < RW_COUNT; i++) expect_register(rw_address[i], rw_default[i]);
    write_register(ADDRESS_ACK_COALESCE, 4);
    wait_cycles(2000);
    stop_traffic();
    wait_quiet(20000);
    expect_rest(1200);
    check_statistics();

    // The core domain takes the defaults at once. Priority 5 fills 32 blocks under an XOFF
    // threshold of 100, and the reset then lowers it to 24 on an idle link.
    write_register(ADDRESS_XOFF + 20, 100);
    for (int c = 0; c < 4; c++) begin
      pfc_xoff_times[c][5].delete();
      sink_ready_mode[c] = 1;
      far_prio_mask[c] = 8'h20;
      far_length_mode[c] = 0;
      far_length_min[c] = 4096;
      far_frame_limit[c] = 2;
      far_source_enable[c] = 1;
    end
    start = now;
    do begin
      wait_cycles(8);
      busy = 0;
      for (int c = 0; c < 4; c++)
        if (far_frame_limit[c] != 0 || far_outstanding[c] != 0 || far_pending_ack[c] != 0) busy = 1;
    end while (busy && now - start < 3000);
    wait_cycles(100);
    for (int c = 0; c < 4; c++) begin
      far_source_enable[c] = 0;
      if (busy || pfc_xoff_times[c][5].size() != 0)
        fail($sformatf("channel %0d: priority 5 not held below its XOFF threshold of 100 (%0d XOFF beats)", c,
                       pfc_xoff_times[c][5].size()));
    end
    axi_tick();
    #0.002;
    axi_rst_n = 0;
    reset_time = now;
    wait_cycles(40);
    for (int c = 0; c < 4; c++) begin
      if (pfc_xoff_times[c][5].size() == 0)
        fail($sformatf("channel %0d: no XOFF for priority 5 after the AXI reset restored its threshold", c));
      else if (pfc_xoff_times[c][5][0] - reset_time !=
               (SLOT_VALID[(reset_time + DEFAULT_XOFF_CYCLES - block_phase_zero[c]) % 28] ? DEFAULT_XOFF_CYCLES : DEFAULT_XOFF_CYCLES + 1))
        fail($sformatf("channel %0d: XOFF for priority 5 in cycle %0d after the AXI reset", c, pfc_xoff_times[c][5][0] - reset_time));
      else if (verbose)
        $display("channel %0d: XOFF for priority 5 in cycle %0d after the AXI reset", c, pfc_xoff_times[c][5][0] - reset_time);
    end
    axi_tick();
    #0.002;
    axi_rst_n = 1;
    for (int c = 0; c < 4; c++) begin
      sink_ready_mode[c] = 0;
      far_prio_mask[c] = 8'hFF;
      far_length_mode[c] = 1;
      far_length_min[c] = 72;
      far_frame_limit[c] = -1;
    end
    wait_quiet(20000);
    expect_rest(1200);
    check_statistics();
  endtask

  task automatic test_pause();
    int candidates;
    int other_before [4];
    logic [31:0] candidate_id [4];
    bit candidate [4];
    longint start;
    logic [127:0] times;
    watchdog_cycles = 40000;
    for (int c = 0; c < 4; c++) begin
      source_prio_mask[c] = 8'b0100_0100;
      source_length_min[c] = 320;
      source_length_max[c] = 1280;
      source_pause_grace[c] = 16;
      source_enable[c] = 1;
    end
    candidates = 0;
    for (int event_index = 0; event_index < 4; event_index++) begin
      wait_cycles(random_range(0, 300, 600));
      times = '0;
      times[16*2 +: 16] = 300;
      for (int c = 0; c < 4; c++) begin
        pause_rise[c][2] = -1;
        pause_fall[c][2] = -1;
        pfc_in_time[c] = -1;
        far_pfc_enable[c] = 8'b0000_0100;
        far_pfc_times[c] = times;
        far_pfc_request[c] = 1;
      end
      start = now;
      while (pause_rise[0][2] < 0 && now - start < 200) wait_cycles(1);
      wait_cycles(17);
      for (int c = 0; c < 4; c++) begin
        candidate[c] = source_busy[c] && source_active_prio[c] == 2;
        candidate_id[c] = source_active_id[c];
        other_before[c] = prio_frames_sent[c][6];
      end
      start = now;
      while (now - start < 1200) begin
        wait_cycles(4);
        for (int c = 0; c < 4; c++)
          if (candidate[c] && pause_fall[c][2] >= 0) begin
            if (source_busy[c] && source_active_id[c] == candidate_id[c])
              fail($sformatf("host_tx%0d: frame %0d presented before the pause is held until the pause ends", c, candidate_id[c]));
            candidates++;
            candidate[c] = 0;
          end
      end
      for (int c = 0; c < 4; c++) begin
        check_pause_span(c, 2, pfc_in_time[c], 300);
        if (prio_frames_sent[c][6] - other_before[c] < 3)
          fail($sformatf("host_tx%0d: %0d priority 6 frames taken while priority 2 was paused", c, prio_frames_sent[c][6] - other_before[c]));
      end
    end
    if (candidates == 0) fail("no frame of the paused priority was presented before the pause took effect");

    // a pause ended early by a pause time of 0
    times = '0;
    times[16*6 +: 16] = 3000;
    for (int c = 0; c < 4; c++) begin
      other_before[c] = prio_frames_sent[c][2];
      pause_rise[c][6] = -1;
      pause_fall[c][6] = -1;
      far_pfc_enable[c] = 8'b0100_0000;
      far_pfc_times[c] = times;
      far_pfc_request[c] = 1;
    end
    wait_cycles(400);
    for (int c = 0; c < 4; c++) begin
      if (pause_rise[c][6] < 0) fail($sformatf("host_tx%0d_pause[6] does not rise", c));
      far_pfc_times[c] = '0;
      far_pfc_request[c] = 1;
      pfc_in_time[c] = -1;
    end
    wait_cycles(200);
    for (int c = 0; c < 4; c++) begin
      if (pause_fall[c][6] < 0 || pfc_in_time[c] < 0 || pause_fall[c][6] - pfc_in_time[c] > 40)
        fail($sformatf("host_tx%0d_pause[6] does not fall after a pause time of 0", c));
      if (prio_frames_sent[c][2] - other_before[c] < 1)
        fail($sformatf("host_tx%0d: priority 2 does not flow while priority 6 is paused", c));
    end

    // well-formed PFC beats on an idle receiver are no error events
    for (int c = 0; c < 4; c++)
      if (monitor_nacks[c] != 0) fail($sformatf("channel %0d: %0d NACKs sent with only well-formed beats received", c, monitor_nacks[c]));

    // every priority, in a PFC beat that ends the hunt after a malformed beat
    times = '0;
    for (int p = 0; p < 8; p++) times[16*p +: 16] = 16'(25 + 20 * p);
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < 8; p++) begin
        pause_rise[c][p] = -1;
        pause_fall[c][p] = -1;
      end
      pfc_in_time[c] = -1;
      far_pfc_enable[c] = 8'hFF;
      far_pfc_times[c] = times;
      far_pfc_garbage[c] = 1;
      far_pfc_request[c] = 1;
    end
    wait_cycles(700);
    for (int c = 0; c < 4; c++) begin
      if (far_pfc_garbage[c]) fail($sformatf("channel %0d: the malformed beat before the PFC beat was never sent", c));
      for (int p = 0; p < 8; p++) check_pause_span(c, p, pfc_in_time[c], 25 + 20 * p);
      if (monitor_nacks[c] != 1) fail($sformatf("channel %0d: %0d NACKs after one loss of frame boundaries", c, monitor_nacks[c]));
    end
    stop_traffic();
    wait_quiet(10000);
    check_statistics();
  endtask

  task automatic test_drop_race();
    watchdog_cycles = 80000;
    for (int c = 0; c < 4; c++) begin
      far_prio_mask[c] = 8'b0000_1000;
      far_length_min[c] = 96;
      far_length_max[c] = 1280;
      far_flag_out_permille[c] = 60;
      far_scramble[c] = 1;
      far_source_enable[c] = 1;
      sink_ready_mode[c] = 2;
      sink_ready_permille[c] = 300;
      source_length_max[c] = 1024;
      source_enable[c] = 1;
    end
    wait_cycles(10000);
    stop_traffic();
    for (int c = 0; c < 4; c++) sink_ready_mode[c] = 0;
    wait_quiet(30000);
    expect_rest(1200);
    check_statistics();
    leak_check();
  endtask

  // a read and a write taken in one cycle at one address
  // an address and its data presented in different cycles, in either order. The half that comes
  // first is taken at once and held, its ready stays 0 until the write, and the write is made and
  // answered when the other half is taken.
  task automatic split_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                             input bit data_first, input int gap, output logic [1:0] response);
    response = 2'bxx;
    axi_tick();
    axi_split = 1;
    if (data_first) begin
      s_axi_wdata = value;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1;
    end else begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1;
    end
    s_axi_bready = 1;
    #0.001;
    if (!(s_axi_awready && s_axi_wready)) fail("AXI write channels not ready before a split write");
    for (int tick = 0; tick <= gap; tick++) begin
      axi_tick();
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_awaddr = '0;
      s_axi_wdata = '0;
      s_axi_wstrb = '0;
      #0.001;
      if (s_axi_bvalid) fail($sformatf("AXI write to %h answered before its %0s", address, data_first ? "address" : "data"));
      if (data_first ? (s_axi_wready || !s_axi_awready) : (s_axi_awready || !s_axi_wready))
        fail($sformatf("split AXI write to %h: awready %b and wready %b while its first half is held", address,
                       s_axi_awready, s_axi_wready));
    end
    if (data_first) begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1;
    end else begin
      s_axi_wdata = value;
      s_axi_wstrb = strobe;
      s_axi_wvalid = 1;
    end
    axi_tick();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    #0.001;
    if (!s_axi_bvalid) fail($sformatf("split AXI write to %h: bvalid not 1 in the cycle after its second half", address));
    if (s_axi_awready || s_axi_wready) fail($sformatf("split AXI write to %h: ready while its response waits", address));
    response = s_axi_bresp;
    axi_tick();
    s_axi_bready = 0;
    #0.001;
    if (!(s_axi_awready && s_axi_wready)) fail($sformatf("split AXI write to %h: not ready again after its response", address));
    axi_split = 0;
  endtask

  task automatic same_cycle_access(logic [11:0] address, logic [31:0] value, logic [31:0] old_value);
    longint read_taken;
    longint write_taken;
    int waited;
    read_taken = -1;
    write_taken = -1;
    waited = 0;
    axi_tick();
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    s_axi_rready = 0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = value;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    s_axi_bready = 0;
    #0.001;
    while (read_taken < 0 || write_taken < 0) begin
      if (s_axi_arvalid && s_axi_arready) read_taken = now;
      if (s_axi_awvalid && s_axi_awready && s_axi_wready) write_taken = now;
      axi_tick();
      if (read_taken >= 0) s_axi_arvalid = 0;
      if (write_taken >= 0) begin
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
      end
      #0.001;
      if (++waited > 50) begin
        fail("read and write at one address are not taken");
        s_axi_arvalid = 0;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        break;
      end
    end
    if (read_taken != write_taken) fail($sformatf("a read and a write presented together are taken %0d cycles apart", write_taken - read_taken));
    waited = 0;
    while (!(s_axi_rvalid && s_axi_bvalid) && waited < 50) begin
      axi_tick();
      #0.001;
      waited++;
    end
    if (s_axi_rdata !== old_value) fail($sformatf("read taken with a write to %h returns %h, expected the old value %h", address, s_axi_rdata, old_value));
    if (s_axi_rresp !== OKAY || s_axi_bresp !== OKAY) fail("read and write at one address not answered OKAY");
    s_axi_rready = 1;
    s_axi_bready = 1;
    axi_tick();
    s_axi_rready = 0;
    s_axi_bready = 0;
    expect_register(address, value);
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [14];
    logic [31:0] value;
    logic [1:0] response;
    logic [31:0] stats [10];
    watchdog_cycles = 40000;

    // reset values
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_REPLAY_DEPTH, REPLAY_DEPTH_VALUE);
    for (int i = 0; i < RW_COUNT; i++) expect_register(rw_address[i], rw_default[i]);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 10; k++) expect_register(stat_address(c, k), 0);
      expect_register(status_address(c), 1);
    end

    // widths and byte strobes
    for (int i = 0; i < RW_COUNT; i++) begin
      write_register(rw_address[i], 32'hFFFF_FFFF);
      expect_register(rw_address[i], rw_mask[i]);
      write_register(rw_address[i], 0);
      expect_register(rw_address[i], 0);
      axi_write(rw_address[i], 32'hA5C3_5A3C, 4'b0101, response);
      if (response != OKAY) fail("strobed write not answered OKAY");
      expect_register(rw_address[i], 32'h00C3_003C & rw_mask[i]);
      axi_write(rw_address[i], 32'h9966_1188, 4'b1010, response);
      expect_register(rw_address[i], 32'h99C3_113C & rw_mask[i]);
      axi_write(rw_address[i], 32'h0000_0000, 4'b0000, response);
      expect_register(rw_address[i], 32'h99C3_113C & rw_mask[i]);
      write_register(rw_address[i], rw_default[i]);
      expect_register(rw_address[i], rw_default[i]);
    end

    // unmapped and read-only addresses
    unmapped = '{12'h008, 12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h080, 12'h0FC, 12'h128, 12'h138, 12'h168,
                 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 0, SLVERR);
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response);
      if (response !== SLVERR) fail($sformatf("write to unmapped %h answered %0d", unmapped[i], response));
      expect_register(unmapped[i], 0, SLVERR);
    end
    axi_write(ADDRESS_ID, 0, 4'hF, response);
    if (response !== SLVERR) fail($sformatf("write to ID answered %0d", response));
    axi_write(ADDRESS_REPLAY_DEPTH, 0, 4'hF, response);
    if (response !== SLVERR) fail($sformatf("write to REPLAY_DEPTH answered %0d", response));
    axi_write(stat_address(1, 3), 32'h1234, 4'hF, response);
    if (response !== SLVERR) fail($sformatf("write to a statistics counter answered %0d", response));
    axi_write(status_address(2), 0, 4'hF, response);
    if (response !== SLVERR) fail($sformatf("write to STATUS answered %0d", response));
    expect_register(ADDRESS_ID, ID_VALUE);
    expect_register(ADDRESS_REPLAY_DEPTH, REPLAY_DEPTH_VALUE);
    expect_register(stat_address(1, 3), 0);
    expect_register(status_address(2), 1);
    for (int i = 0; i < RW_COUNT; i++) expect_register(rw_address[i], rw_default[i]);

    // the two low address bits are ignored
    expect_register(ADDRESS_ACK_COALESCE | 12'h3, 4);
    write_register(ADDRESS_ACK_DELAY | 12'h2, 99);
    expect_register(ADDRESS_ACK_DELAY, 99);
    write_register(ADDRESS_ACK_DELAY, 64);

    // address and data in different cycles
    split_write(ADDRESS_ACK_DELAY, 32'h0000_0321, 4'hF, 0, 0, response);
    if (response !== OKAY) fail($sformatf("split write, address first, answered %0d", response));
    expect_register(ADDRESS_ACK_DELAY, 32'h321);
    split_write(ADDRESS_ACK_DELAY, 32'h0000_5A77, 4'b0001, 1, 3, response);
    if (response !== OKAY) fail($sformatf("split write, data first, answered %0d", response));
    expect_register(ADDRESS_ACK_DELAY, 32'h377);
    split_write(ADDRESS_XON + 12, 32'h0000_0055, 4'hF, 0, 5, response);
    expect_register(ADDRESS_XON + 12, 32'h55);
    split_write(ADDRESS_XON + 28, 32'h0000_0033, 4'b0010, 1, 0, response);
    expect_register(ADDRESS_XON + 28, 12);
    split_write(12'h030, 32'hFFFF_FFFF, 4'hF, 1, 2, response);
    if (response !== SLVERR) fail($sformatf("split write to unmapped 030 answered %0d", response));
    write_register(ADDRESS_ACK_DELAY, 64);
    write_register(ADDRESS_XON + 12, 12);

    same_cycle_access(ADDRESS_ACK_DELAY, 200, 64);
    same_cycle_access(ADDRESS_XOFF + 20, 31, 24);
    write_register(ADDRESS_ACK_DELAY, 64);
    write_register(ADDRESS_XOFF + 20, 24);

    // counted events on channel 0
    source_length_mode[0] = 0;
    source_length_min[0] = 160;
    source_last_error_permille[0] = 100;
    source_frame_limit[0] = 10;
    source_enable[0] = 1;
    far_mark_frames[0] = 1;
    wait_quiet(6000);
    source_enable[0] = 0;
    far_hold_to_codeword[0] = 1;
    far_length_mode[0] = 0;
    far_length_min[0] = 256;
    far_source_enable[0] = 1;
    far_frame_limit[0] = 1;
    wait_quiet(3000);
    far_flag_set_kind[0] = 0;
    far_flag_set_count[0] = 1;
    far_frame_limit[0] = 1;
    wait_quiet(4000);
    far_length_min[0] = 4096;
    far_flag_frame_codeword[0] = 2;
    far_frame_limit[0] = 1;
    wait_quiet(6000);
    if (far_flag_frame_codeword[0] != 0) fail("channel 0: the maximum frame was not flagged");
    far_duplicate[0] = 1;
    wait_cycles(400);
    far_out_of_range[0] = 1;
    wait_cycles(200);
    far_out_of_range[0] = 1;
    wait_cycles(200);
    wait_quiet(3000);
    for (int k = 0; k < 10; k++) read_register(stat_address(0, k), stats[k]);
    if (stats[0] != 2) fail($sformatf("NACK_SENT[0] reads %0d, expected 2", stats[0]));
    if (stats[1] != 1) fail($sformatf("NACK_RECEIVED[0] reads %0d, expected 1", stats[1]));
    if (stats[2] == 0 || stats[3] == 0) fail("FRAMES_REPLAYED[0] or BEATS_REPLAYED[0] reads 0 after a NACK");
    if (stats[4] != 2) fail($sformatf("UNCORR_CODEWORDS[0] reads %0d, expected 2", stats[4]));
    if (stats[5] != 2)
      fail($sformatf("FRAMES_DROPPED[0] reads %0d, expected 2 (one marked after its preamble, one duplicate; the frame with a flagged preamble is not counted)",
                     stats[5]));
    if (stats[6] != 2) fail($sformatf("ACKNACK_IGNORED[0] reads %0d, expected 2", stats[6]));
    if (stats[7] != 0) fail($sformatf("REPLAY_TIMEOUTS[0] reads %0d, expected 0", stats[7]));
    if (stats[9] != 10) fail($sformatf("FRAMES_SENT[0] reads %0d, expected 10", stats[9]));
    check_statistics();
    for (int c = 1; c < 4; c++)
      for (int k = 0; k < 10; k++) expect_register(stat_address(c, k), 0);
    ack_coalesce_check(20);
    both_resets_round();
  endtask

  // Thresholds of 0 written in a core reset, then a reset of both domains released in one
  // cycle. The partitions must start on the defaults, so no PFC beat leaves an empty buffer.
  task automatic both_resets_round();
    wait_quiet(3000);
    @(negedge core_clk);
    #0.002;
    core_rst_n = 0;
    for (int c = 0; c < 4; c++) clear_counts(c);
    for (int p = 0; p < 8; p++) begin
      write_register(ADDRESS_XOFF + 12'(4 * p), 0);
      write_register(ADDRESS_XON + 12'(4 * p), 0);
    end
    axi_tick();
    #0.002;
    axi_rst_n = 0;
    wait_cycles(10);
    @(negedge core_clk);
    #0.002;
    core_rst_n = 1;
    axi_rst_n = 1;
    wait_links_up(3000);
    wait_cycles(300);
    for (int c = 0; c < 4; c++)
      if (monitor_pfc[c] != 0) fail($sformatf("channel %0d: %0d PFC beats after a reset of both domains, with the buffer empty", c, monitor_pfc[c]));
    for (int i = 0; i < RW_COUNT; i++) expect_register(rw_address[i], rw_default[i]);
  endtask

  // no ACK until the coalesce count of accepted frames, then one for the last of them
  task automatic ack_coalesce_check(int count);
    int acks [4];
    longint start;
    bit done;
    wait_quiet(3000);
    write_register(ADDRESS_ACK_COALESCE, count);
    write_register(ADDRESS_ACK_DELAY, 4000);
    for (int c = 0; c < 4; c++) begin
      acks[c] = monitor_acks[c];
      far_hold_to_codeword[c] = 0;
      far_length_mode[c] = 0;
      far_length_min[c] = 256;
      far_frame_limit[c] = count - 1;
      far_source_enable[c] = 1;
    end
    start = now;
    do begin
      wait_cycles(4);
      done = 1;
      for (int c = 0; c < 4; c++) if (far_frame_limit[c] != 0 || frames_expected(1, c) != 0) done = 0;
    end while (!done && now - start < 3000);
    wait_cycles(300);
    for (int c = 0; c < 4; c++) begin
      if (monitor_acks[c] != acks[c])
        fail($sformatf("channel %0d: ACK after %0d accepted frames, ACK_COALESCE %0d", c, count - 1, count));
      acks[c] = monitor_acks[c];
      far_frame_limit[c] = 1;
    end
    start = now;
    do begin
      wait_cycles(2);
      done = 1;
      for (int c = 0; c < 4; c++) if (monitor_acks[c] == acks[c]) done = 0;
    end while (!done && now - start < 600);
    for (int c = 0; c < 4; c++) begin
      if (monitor_acks[c] == acks[c]) begin
        fail($sformatf("channel %0d: no ACK after %0d accepted frames, ACK_COALESCE %0d", c, count, count));
        continue;
      end
      if (verbose) $display("channel %0d: ACK in cycle %0d after the last beat of frame %0d", c,
                            monitor_ack_time[c] - far_frame_end_time[c] + 1, count);
      if (monitor_ack_seq[c] != far_frame_end_seq[c])
        fail($sformatf("channel %0d: ACK(%0d) after the frame of sequence %0d", c, monitor_ack_seq[c], far_frame_end_seq[c]));
      if (monitor_ack_time[c] - far_frame_end_time[c] + 1 > 40)
        fail($sformatf("channel %0d: ACK %0d cycles after the last beat of frame %0d, ACK_COALESCE %0d", c,
                       monitor_ack_time[c] - far_frame_end_time[c] + 1, count, count));
    end
    write_register(ADDRESS_ACK_COALESCE, 4);
    write_register(ADDRESS_ACK_DELAY, 64);
    wait_quiet(4000);
  endtask

  // every INIT request that reached the block has been answered
  task automatic expect_answers();
    for (int c = 0; c < 4; c++) begin
      if (request_tags[c].size() != 0)
        fail($sformatf("channel %0d: %0d INIT requests never answered (oldest tag %h)", c, request_tags[c].size(), request_tags[c][0]));
      request_tags[c].delete();
      request_times[c].delete();
    end
  endtask

  task automatic test_init_race();
    longint start;
    bit quiet;
    int requests [4];
    int answers [4];
    int redelivered;
    watchdog_cycles = 60000;
    for (int c = 0; c < 4; c++) begin
      source_length_max[c] = 1024;
      far_length_max[c] = 1024;
      source_enable[c] = 1;
      far_source_enable[c] = 1;
    end
    wait_cycles(2000);

    // quiet far end reset: its ACKs reach the block first
    for (int c = 0; c < 4; c++) source_enable[c] = 0;
    start = now;
    do begin
      wait_cycles(4);
      quiet = 1;
      for (int c = 0; c < 4; c++)
        if (source_busy[c] || frames_expected(0, c) != 0 || far_pending_ack[c] != 0 || !far_rx_idle[c]) quiet = 0;
    end while (!quiet && now - start < 6000);
    if (!quiet)
      for (int c = 0; c < 4; c++)
        fail($sformatf("channel %0d: the far end does not quiesce before its reset (source busy %0d, %0d frames missing, %0d acks pending, receiver idle %0d)",
                       c, source_busy[c], frames_expected(0, c), far_pending_ack[c], far_rx_idle[c]));

    // requests every 30 cycles against a round trip of about 90, and the first two answers flagged,
    // so that several copies of one request cross the answers
    for (int c = 0; c < 4; c++) begin
      far_init_interval[c] = 30;
      far_flag_in_kind[c] = SET_INIT_ANSWER;
      far_flag_in_count[c] = 2;
      requests[c] = far_requests_in[c];
      answers[c] = monitor_answers[c];
    end
    wait_cycles(30);
    for (int c = 0; c < 4; c++) far_reset[c] = 1;
    wait_cycles(5);
    for (int c = 0; c < 4; c++) source_enable[c] = 1;
    wait_links_up(4000);
    for (int c = 0; c < 4; c++)
      if (far_requests_in[c] - requests[c] < 4 || monitor_answers[c] - answers[c] < 3)
        fail($sformatf("channel %0d: %0d copies of the INIT request and %0d answers before the link came up, expected several",
                       c, far_requests_in[c] - requests[c], monitor_answers[c] - answers[c]));
    wait_cycles(1500);
    expect_answers();

    // far end reset in mid-traffic, with a new tag
    for (int c = 0; c < 4; c++) far_flag_in_count[c] = 1;
    wait_cycles(30);
    for (int c = 0; c < 4; c++) far_reset[c] = 1;
    wait_cycles(5);
    wait_links_up(4000);
    wait_cycles(300);
    for (int c = 0; c < 4; c++) far_stray_answer[c] = 1;
    wait_cycles(1500);
    stop_traffic();
    wait_quiet(20000);
    expect_rest(1200);
    expect_answers();
    check_statistics();
    redelivered = 0;
    for (int c = 0; c < 4; c++) redelivered += frames_redelivered[0][c];
    if (redelivered == 0) fail("no frame accepted by the far end before its reset is delivered again after it");
    frame_after_request_round();
  endtask

  // Far end resets on a quiet line. Each far end sends one more INIT request in
  // the cycle before the answer that ends its link initialization arrives, and
  // its first frame in the next cycle where the slot allows, in the first 20
  // phases of each slot (wire delays of 1 to 4 cycles). The block has applied
  // the request when that frame's preamble is compared, so the frame carries
  // the expected sequence and is admitted: FRAMES_DROPPED does not move. The
  // resets go on, each with the far end's slot moved against the block's,
  // until every channel has taken such a frame, 12 at most.
  task automatic frame_after_request_round();
    logic [31:0] dropped [4];
    logic [31:0] value;
    bit reached [4];
    bit all_reached;
    wait_cycles(100);
    for (int c = 0; c < 4; c++) begin
      far_wire_delay[c] = c + 1;
      far_pattern[c] = 2;
      far_request_before_answer[c] = 1;
      reached[c] = 0;
    end
    for (int attempt = 0; attempt < 12; attempt++) begin
      for (int c = 0; c < 4; c++) far_align_phase[c] = (5 * attempt + 7 * c) % 28;
      wait_cycles(100);
      for (int c = 0; c < 4; c++) begin
        read_register(stat_address(c, 5), dropped[c]);
        far_frames_after_request[c] = 0;
        // the far end takes its reset before it sends again, so no frame leaves before it
        far_reset[c] = 1;
        far_frame_limit[c] = 4;
        far_source_enable[c] = 1;
      end
      wait_cycles(5);
      wait_links_up(4000);
      wait_quiet(6000);
      all_reached = 1;
      for (int c = 0; c < 4; c++) begin
        if (verbose)
          $display("reset %0d, channel %0d: %0d frames at pcs_rx in the cycle after an INIT request", attempt, c,
                   far_frames_after_request[c]);
        if (far_frames_after_request[c] > 0) reached[c] = 1;
        if (!reached[c]) all_reached = 0;
        read_register(stat_address(c, 5), value);
        if (value != dropped[c])
          fail($sformatf("channel %0d: FRAMES_DROPPED moves by %0d over a far end reset on a clean line", c, value - dropped[c]));
        far_source_enable[c] = 0;
      end
      if (all_reached) break;
    end
    for (int c = 0; c < 4; c++) begin
      far_request_before_answer[c] = 0;
      far_align_phase[c] = -1;
      if (!reached[c]) fail($sformatf("channel %0d takes no frame in the cycle after an INIT request in 12 far end resets", c));
    end
  endtask

  // standalone channel fed by a station that presents beats in the grace
  // after ready falls; no ACK, then NACK(0)
  task automatic grace_round(int cycles, bit mixed, bit sparse, int salt);
    string station;
    string lengths;
    grace_cycles = cycles;
    grace_mixed = mixed;
    grace_sparse = sparse;
    grace_salt = salt;
    grace_lengths.delete();
    grace_nack_time = -1;
    grace_clock_on = 1;
    grace_rst_n = 0;
    wait_cycles(6);
    grace_rst_n = 1;
    for (int i = 0; i < 2000 && !grace_link_up; i++) wait_cycles(1);
    if (!grace_link_up) fail("grace channel: no link");
    grace_offer = 1;
    wait_cycles(4000);
    grace_send_nack = 1;
    wait_cycles(2500);
    grace_offer = 0;
    if (grace_replay_seq < 0) fail($sformatf("grace channel, %0d grace cycles: NACK(0) not answered", cycles));
    station = sparse ? "sparse " : "";
    lengths = mixed ? "mixed" : "128-beat";
    $display("grace channel, %0d %sgrace cycles, %s frames: %0d beats taken, %0d frames begun, NACK(0) answered with frame %0d",
             cycles, station, lengths, grace_taken_peak, grace_frame + (grace_beat != 0), grace_replay_seq);
    grace_rst_n = 0;
    wait_cycles(2);
    grace_clock_on = 0;
  endtask

  // A frame whose first beat came in the grace waits for room beyond every
  // beat taken. The far end then ACKs the oldest frames just far enough to free
  // that room, while the frames left would still fill it if the waiting
  // frame's whole length were counted, and sends nothing more.
  task automatic grace_release_round();
    int crossing;
    int waiting;
    int acked;
    int released;
    int held;
    int reserved;
    int rise;
    int sent;
    longint start;
    bit ready_seen;
    watchdog_cycles = now + 20000;
    grace_cycles = 1;
    grace_mixed = 0;
    grace_sparse = 0;
    grace_salt = 0;
    grace_lengths.delete();
    grace_nack_time = -1;
    grace_ack_time = -1;
    grace_clock_on = 1;
    grace_rst_n = 0;
    wait_cycles(6);
    grace_rst_n = 1;
    for (int i = 0; i < 2000 && !grace_link_up; i++) wait_cycles(1);
    if (!grace_link_up) fail("grace channel: no link");

    // The frame whose beats take the buffer past the room is held until the
    // frames before it are sent. With the line idle its beats are written one
    // a cycle, so ready falls only at its end and the next first beat lands in
    // the grace.
    crossing = (GRACE_DEPTH - GRACE_ROOM_BEATS) / beats_of(grace_length(0));
    grace_held = crossing;
    grace_offer = 1;
    start = now;
    while (grace_tx_whole < crossing - 1 && now - start < 4000) wait_cycles(1);
    wait_cycles(20);
    grace_held = -1;
    start = now;
    while (grace_late_frame < 0 && now - start < 1000) wait_cycles(1);
    grace_offer = 0;
    waiting = grace_late_frame;
    if (waiting < 0) begin
      fail($sformatf("grace channel: no frame begins in the cycle after host_tx_ready falls, %0d frames begun",
                     grace_frame + (grace_beat != 0)));
      grace_rst_n = 0;
      wait_cycles(2);
      grace_clock_on = 0;
      return;
    end
    if (verbose)
      $display("grace channel: frame %0d begins in the grace at cycle %0d with %0d beats taken",
               waiting, grace_late_time, grace_taken);

    // no room while the frames before it go out
    ready_seen = 0;
    start = now;
    while (grace_tx_whole < waiting - 1 && now - start < 4000) begin
      wait_cycles(1);
      if (grace_host_ready) ready_seen = 1;
    end
    wait_cycles(100);
    if (grace_host_ready) ready_seen = 1;
    if (grace_tx_whole < waiting - 1)
      fail($sformatf("grace channel: frames up to %0d not sent before the ACK, %0d sent whole", waiting - 1,
                     grace_tx_whole));
    if (grace_taken + GRACE_ROOM_BEATS <= GRACE_DEPTH)
      fail($sformatf("grace channel: %0d beats taken leave room for frame %0d before any ACK", grace_taken, waiting));
    if (ready_seen)
      fail($sformatf("grace channel: host_tx_ready rises for frame %0d with %0d of %0d beats taken and no ACK",
                     waiting, grace_taken, GRACE_DEPTH));

    // oldest frames released until the room is free
    acked = -1;
    released = 0;
    while (acked < waiting - 1 && grace_taken - released + GRACE_ROOM_BEATS > GRACE_DEPTH) begin
      acked++;
      released += beats_of(grace_lengths[acked]);
    end
    held = int'(grace_taken) - released;
    reserved = 0;
    for (int f = acked + 1; f <= waiting; f++) reserved += beats_of(grace_lengths[f]);
    if (held + GRACE_ROOM_BEATS > GRACE_DEPTH || reserved + GRACE_ROOM_BEATS <= GRACE_DEPTH)
      fail($sformatf("grace channel: no ACK frees the room for frame %0d while its whole length fills it (ACK(%0d), %0d beats held, %0d reserved)",
                     waiting, acked, held, reserved));

    // the ACK, then idles
    grace_ack_seq = 12'(acked);
    grace_send_ack = 1;
    while (grace_ack_time < 0) wait_cycles(1);
    grace_taken -= released;
    rise = -1;
    start = now;
    while ((rise < 0 || grace_tx_whole < waiting) && now - start < 4000) begin
      if (rise < 0 && grace_host_ready) rise = int'(now - grace_ack_time + 1);
      wait_cycles(1);
    end
    sent = grace_tx_whole >= waiting ? int'(now - grace_ack_time) : -1;
    if (rise < 0 || rise > GRACE_RELEASE_CYCLES)
      fail($sformatf("grace channel: host_tx_ready %0s after ACK(%0d) leaves %0d of %0d beats taken, frame %0d waiting since cycle %0d",
                     rise < 0 ? $sformatf("stays 0 for %0d cycles", now - grace_ack_time) : $sformatf("rises in cycle %0d", rise),
                     acked, held, GRACE_DEPTH, waiting, grace_late_time));
    if (grace_frame <= waiting)
      fail($sformatf("grace channel: frame %0d has %0d of its %0d beats taken %0d cycles after the ACK", waiting,
                     grace_frame == waiting ? grace_beat : 0, beats_of(grace_lengths[waiting]), now - grace_ack_time));
    if (sent < 0)
      fail($sformatf("grace channel: frame %0d not sent %0d cycles after the ACK", waiting, now - grace_ack_time));
    $display("grace channel, ACK(%0d) leaves %0d beats taken and %0d reserved: host_tx_ready %0s, frame %0d %0s",
             acked, held, reserved, rise < 0 ? "stays 0" : $sformatf("rises in cycle %0d", rise), waiting,
             sent < 0 ? "not sent" : $sformatf("sent by cycle %0d", sent));
    grace_rst_n = 0;
    wait_cycles(2);
    grace_clock_on = 0;
  endtask

  task automatic test_grace();
    watchdog_cycles = now + 50000;
    grace_round(1, 0, 0, 0);
    grace_round(2, 0, 0, 0);
    grace_round(2, 0, 1, 1);
    grace_round(1, 1, 0, 2);
    grace_round(2, 1, 1, 5);
    grace_round(2, 1, 1, 11);
    grace_release_round();
  endtask

  function automatic void clear_state();
    errors = 0;
    throughput_window = 0;
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 2; d++) begin
        next_id[d][c] = 0;
        frames_lost[d][c] = 0;
        frames_redelivered[d][c] = 0;
        for (int lane = 0; lane < 8; lane++) begin
          delivered[d][c][lane].delete();
          redeliverable[d][c][lane].delete();
        end
        frames_delivered[d][c] = 0;
      end
      source_frames_taken[c] = 0;
      source_last_errors[c] = 0;
      source_busy[c] = 0;
      source_active_prio[c] = -1;
      source_active_id[c] = '0;
      far_bad_ack[c] = 0;
      far_stray_answer[c] = 0;
      far_out_of_range[c] = 0;
      far_duplicate[c] = 0;
      far_reset[c] = 0;
      far_pfc_request[c] = 0;
      far_probe_nack[c] = 0;
      far_link_up[c] = 0;
      far_outstanding[c] = 0;
      far_pending_ack[c] = 0;
      far_rx_idle[c] = 1;
      far_acknacks_out_of_range[c] = 0;
      far_paused[c] = '0;
      monitor_tag_seen[c] = 0;
      monitor_frames_new[c] = 0;
      monitor_frames_replayed[c] = 0;
      monitor_nacks[c] = 0;
      busy_beats[c] = 0;
      loop_longest[c] = 0;
      loop_total[c] = 0;
      loop_count[c] = 0;
      window_cycles[c] = 0;
      for (int p = 0; p < 8; p++) prio_frames_sent[c][p] = 0;
      clear_counts(c);
    end
  endfunction

  initial begin
    now = 0;
    verbose = $test$plusargs("verbose");
    release_to_head = $test$plusargs("release_to_head");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    for (int i = 0; i < 16; i++) random_state[i] = mix(32'(seed) * 32'd16 + 32'(i) + 32'd1) | 32'd1;
    clear_state();
    set_defaults();

    // the line delay cannot change while the line runs
    if (test_name == "init_race")
      for (int c = 0; c < 4; c++) far_wire_delay[c] = 40;
    core_rst_n = 0;
    axi_rst_n = 0;
    wait_cycles(10);

    // the registers run releases both resets together, the others release the AXI reset later
    #0.002;
    core_rst_n = 1;
    if (test_name == "registers") axi_rst_n = 1;
    wait_cycles(8);
    axi_rst_n = 1;
    wait_links_up(3000);
    case (test_name)
      "workload": test_workload();
      "nack": test_nack();
      "xoff": test_xoff();
      "mixed": begin
        test_mixed();
        test_grace();
      end
      "hold_host_rx": test_hold_host_rx();
      "lost_acknack": test_lost_acknack();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "pause": test_pause();
      "drop_race": test_drop_race();
      "registers": test_registers();
      "init_race": test_init_race();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
