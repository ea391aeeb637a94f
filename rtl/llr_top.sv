module llr_top (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          axi_rst_n,
  output logic          axi_clk_out,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out,

  input  logic [255:0]  pcs_rx0_data,
  input  logic          pcs_rx0_valid,
  input  logic          pcs_rx0_cw_start,
  input  logic          pcs_rx0_uncorr,
  output logic [255:0]  pcs_tx0_data,
  output logic          pcs_tx0_valid,
  output logic          pcs_tx0_cw_start,
  input  logic [255:0]  host_tx0_data,
  input  logic          host_tx0_valid,
  output logic          host_tx0_ready,
  input  logic          host_tx0_last,
  input  logic [2:0]    host_tx0_prio,
  output logic [7:0]    host_tx0_pause,
  output logic [255:0]  host_rx0_data,
  output logic          host_rx0_valid,
  input  logic          host_rx0_ready,
  output logic          host_rx0_last,
  output logic [2:0]    host_rx0_prio,

  input  logic [255:0]  pcs_rx1_data,
  input  logic          pcs_rx1_valid,
  input  logic          pcs_rx1_cw_start,
  input  logic          pcs_rx1_uncorr,
  output logic [255:0]  pcs_tx1_data,
  output logic          pcs_tx1_valid,
  output logic          pcs_tx1_cw_start,
  input  logic [255:0]  host_tx1_data,
  input  logic          host_tx1_valid,
  output logic          host_tx1_ready,
  input  logic          host_tx1_last,
  input  logic [2:0]    host_tx1_prio,
  output logic [7:0]    host_tx1_pause,
  output logic [255:0]  host_rx1_data,
  output logic          host_rx1_valid,
  input  logic          host_rx1_ready,
  output logic          host_rx1_last,
  output logic [2:0]    host_rx1_prio,

  input  logic [255:0]  pcs_rx2_data,
  input  logic          pcs_rx2_valid,
  input  logic          pcs_rx2_cw_start,
  input  logic          pcs_rx2_uncorr,
  output logic [255:0]  pcs_tx2_data,
  output logic          pcs_tx2_valid,
  output logic          pcs_tx2_cw_start,
  input  logic [255:0]  host_tx2_data,
  input  logic          host_tx2_valid,
  output logic          host_tx2_ready,
  input  logic          host_tx2_last,
  input  logic [2:0]    host_tx2_prio,
  output logic [7:0]    host_tx2_pause,
  output logic [255:0]  host_rx2_data,
  output logic          host_rx2_valid,
  input  logic          host_rx2_ready,
  output logic          host_rx2_last,
  output logic [2:0]    host_rx2_prio,

  input  logic [255:0]  pcs_rx3_data,
  input  logic          pcs_rx3_valid,
  input  logic          pcs_rx3_cw_start,
  input  logic          pcs_rx3_uncorr,
  output logic [255:0]  pcs_tx3_data,
  output logic          pcs_tx3_valid,
  output logic          pcs_tx3_cw_start,
  input  logic [255:0]  host_tx3_data,
  input  logic          host_tx3_valid,
  output logic          host_tx3_ready,
  input  logic          host_tx3_last,
  input  logic [2:0]    host_tx3_prio,
  output logic [7:0]    host_tx3_pause,
  output logic [255:0]  host_rx3_data,
  output logic          host_rx3_valid,
  input  logic          host_rx3_ready,
  output logic          host_rx3_last,
  output logic [2:0]    host_rx3_prio,

  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [11:0]   s_axi_araddr,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready
);

  logic axi_clk;
  logic divided_clk;
  logic divider_rst_n_async;
  logic divider_rst_n;
  logic core_rst_n_sync;
  logic axi_rst_n_sync;
  logic axi_clk_running;
  logic [2:0] core_release_delay;
  logic core_release;
  logic core_rst_n_pipe;

  logic [15:0] init_tag;

  logic [7:0]      cfg_ack_coalesce;
  logic [15:0]     cfg_ack_delay;
  logic [15:0]     cfg_replay_timeout;
  logic [15:0]     cfg_nack_repeat;
  logic [15:0]     cfg_pause_quanta;
  logic [15:0]     cfg_pause_refresh;
  logic [15:0]     cfg_init_interval;
  logic [7:0][6:0] cfg_xoff_threshold;
  logic [7:0][6:0] cfg_xon_threshold;

  logic [3:0][9:0] stat_event;
  logic [1:0]      stat_channel;
  logic [3:0]      stat_counter;
  logic [31:0]     stat_data;
  logic [3:0]      link_up_channel;
  logic [3:0]      link_up;

  logic [3:0][255:0] channel_tx_data;
  logic [3:0]        channel_tx_valid;
  logic [3:0]        channel_tx_last;
  logic [3:0][2:0]   channel_tx_prio;
  logic [3:0]        channel_tx_ready;
  logic [3:0][7:0]   channel_tx_pause;

  logic [3:0][255:0] rxq_data_channel;
  logic [3:0]        rxq_valid_channel;
  logic [3:0]        rxq_last_channel;
  logic [3:0]        rxq_drop_channel;
  logic [3:0][2:0]   rxq_prio_channel;
  logic [3:0][255:0] rxq_data_buffer;
  logic [3:0]        rxq_valid_buffer;
  logic [3:0]        rxq_last_buffer;
  logic [3:0]        rxq_drop_buffer;
  logic [3:0][2:0]   rxq_prio_buffer;

  logic [3:0]        pfc_valid_buffer;
  logic [3:0][7:0]   pfc_xoff_buffer;
  logic [3:0][7:0]   pfc_xon_buffer;
  logic [3:0]        pfc_valid_channel;
  logic [3:0][7:0]   pfc_xoff_channel;
  logic [3:0][7:0]   pfc_xon_channel;

  logic [3:0]        credit_valid_buffer;
  logic [3:0][4:0]   credit_blocks_buffer;
  logic [3:0]        credit_valid_channel;
  logic [3:0][4:0]   credit_blocks_channel;

  // resets
  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst_n       (core_rst_n_sync)
  );

  reset_sync u_axi_reset_sync (
    .clk         (axi_clk),
    .rst_n_async (axi_rst_n),
    .rst_n       (axi_rst_n_sync)
  );

  // The divider and the INIT tag run through either reset alone, so their
  // synchronizer sees a reset only while both inputs are asserted.
  assign divider_rst_n_async = core_rst_n | axi_rst_n;

  reset_sync u_divider_reset_sync (
    .clk         (core_clk),
    .rst_n_async (divider_rst_n_async),
    .rst_n       (divider_rst_n)
  );

  // The partitions are released three cycles after the synchronizer, so that
  // a reset of any length holds them for at least four cycles. After a reset
  // of both domains the AXI synchronizer has taken the reset before the
  // divider stopped, so the AXI registers take their defaults at the first
  // axi_clk edge after the divider starts again, the third core edge after
  // the release. The buffer partition passes its thresholds through two
  // registers before its PFC compares, by the fifth edge, and the partitions
  // run from the eighth.
  always_ff @(posedge core_clk) begin
    core_release_delay <= {core_release_delay[1:0], core_rst_n_sync};
  end

  assign core_release = core_rst_n_sync && (&core_release_delay);

  // one stage after the release, equal for every partition
  station #(
    .WIDTH (1)
  ) u_core_reset_pipe (
    .clk (core_clk),
    .d   (core_release),
    .q   (core_rst_n_pipe)
  );

  // clocks
  clock_divider u_clock_divider (
    .clk         (core_clk),
    .rst_n       (divider_rst_n),
    .divided_clk (divided_clk),
    .running     (axi_clk_running)
  );

  clock_mux u_clock_mux (
    .functional_clk (divided_clk),
    .test_clk       (core_clk),
    .test_mode      (test_mode),
    .clk_out        (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // link initialization tag
  init_tag_counter u_init_tag_counter (
    .clk        (core_clk),
    .rst_n      (divider_rst_n),
    .core_rst_n (core_rst_n_pipe),
    .init_tag   (init_tag)
  );

  // registers and statistics
  axi_regs u_axi_regs (
    .clk                (axi_clk),
    .rst_n              (axi_rst_n_sync),
    .clock_running      (axi_clk_running),
    .s_axi_awaddr       (s_axi_awaddr[11:2]),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata[15:0]),
    .s_axi_wstrb        (s_axi_wstrb[1:0]),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr[11:2]),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .cfg_ack_coalesce   (cfg_ack_coalesce),
    .cfg_ack_delay      (cfg_ack_delay),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_nack_repeat    (cfg_nack_repeat),
    .cfg_pause_quanta   (cfg_pause_quanta),
    .cfg_pause_refresh  (cfg_pause_refresh),
    .cfg_init_interval  (cfg_init_interval),
    .cfg_xoff_threshold (cfg_xoff_threshold),
    .cfg_xon_threshold  (cfg_xon_threshold),
    .stat_channel       (stat_channel),
    .stat_counter       (stat_counter),
    .stat_data          (stat_data),
    .link_up            (link_up)
  );

  retry_stats u_retry_stats (
    .clk          (core_clk),
    .rst_n        (core_rst_n_pipe),
    .stat_event   (stat_event),
    .read_channel (stat_channel),
    .read_counter (stat_counter),
    .read_data    (stat_data)
  );

  station #(
    .WIDTH (4)
  ) u_link_up_station (
    .clk (core_clk),
    .d   (link_up_channel),
    .q   (link_up)
  );

  // Host transmit stations. Only beats taken at the port are passed on,
  // because the channel takes every beat that it is presented. The returned
  // ready also takes the reset release, so that it falls in the same cycle
  // as the reset pipe, before the channel's own ready has come back.
  station #(
    .WIDTH (261)
  ) u_host_tx_station0 (
    .clk (core_clk),
    .d   ({host_tx0_valid && host_tx0_ready, host_tx0_last, host_tx0_prio, host_tx0_data}),
    .q   ({channel_tx_valid[0], channel_tx_last[0], channel_tx_prio[0], channel_tx_data[0]})
  );

  station #(
    .WIDTH (9)
  ) u_host_tx_return_station0 (
    .clk (core_clk),
    .d   ({channel_tx_ready[0] && core_release, channel_tx_pause[0]}),
    .q   ({host_tx0_ready, host_tx0_pause})
  );


  station #(
    .WIDTH (261)
  ) u_host_tx_station1 (
    .clk (core_clk),
    .d   ({host_tx1_valid && host_tx1_ready, host_tx1_last, host_tx1_prio, host_tx1_data}),
    .q   ({channel_tx_valid[1], channel_tx_last[1], channel_tx_prio[1], channel_tx_data[1]})
  );

  station #(
    .WIDTH (9)
  ) u_host_tx_return_station1 (
    .clk (core_clk),
    .d   ({channel_tx_ready[1] && core_release, channel_tx_pause[1]}),
    .q   ({host_tx1_ready, host_tx1_pause})
  );


  station #(
    .WIDTH (261)
  ) u_host_tx_station2 (
    .clk (core_clk),
    .d   ({host_tx2_valid && host_tx2_ready, host_tx2_last, host_tx2_prio, host_tx2_data}),
    .q   ({channel_tx_valid[2], channel_tx_last[2], channel_tx_prio[2], channel_tx_data[2]})
  );

  station #(
    .WIDTH (9)
  ) u_host_tx_return_station2 (
    .clk (core_clk),
    .d   ({channel_tx_ready[2] && core_release, channel_tx_pause[2]}),
    .q   ({host_tx2_ready, host_tx2_pause})
  );


  station #(
    .WIDTH (261)
  ) u_host_tx_station3 (
    .clk (core_clk),
    .d   ({host_tx3_valid && host_tx3_ready, host_tx3_last, host_tx3_prio, host_tx3_data}),
    .q   ({channel_tx_valid[3], channel_tx_last[3], channel_tx_prio[3], channel_tx_data[3]})
  );

  station #(
    .WIDTH (9)
  ) u_host_tx_return_station3 (
    .clk (core_clk),
    .d   ({channel_tx_ready[3] && core_release, channel_tx_pause[3]}),
    .q   ({host_tx3_ready, host_tx3_pause})
  );


  // stations between the partitions
  for (genvar channel = 0; channel < 4; channel++) begin : g_station
    station #(
      .WIDTH (262)
    ) u_rxq_station (
      .clk (core_clk),
      .d   ({rxq_valid_channel[channel], rxq_last_channel[channel], rxq_drop_channel[channel], rxq_prio_channel[channel], rxq_data_channel[channel]}),
      .q   ({rxq_valid_buffer[channel], rxq_last_buffer[channel], rxq_drop_buffer[channel], rxq_prio_buffer[channel], rxq_data_buffer[channel]})
    );

    station #(
      .WIDTH (17)
    ) u_pfc_station (
      .clk (core_clk),
      .d   ({pfc_valid_buffer[channel], pfc_xoff_buffer[channel], pfc_xon_buffer[channel]}),
      .q   ({pfc_valid_channel[channel], pfc_xoff_channel[channel], pfc_xon_channel[channel]})
    );

    station #(
      .WIDTH (6)
    ) u_credit_station (
      .clk (core_clk),
      .d   ({credit_valid_buffer[channel], credit_blocks_buffer[channel]}),
      .q   ({credit_valid_channel[channel], credit_blocks_channel[channel]})
    );
  end

  // channels
  llr_channel u_channel0 (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n_pipe),
    .init_tag           (init_tag),
    .pcs_rx_data        (pcs_rx0_data),
    .pcs_rx_valid       (pcs_rx0_valid),
    .pcs_rx_cw_start    (pcs_rx0_cw_start),
    .pcs_rx_uncorr      (pcs_rx0_uncorr),
    .pcs_tx_data        (pcs_tx0_data),
    .pcs_tx_valid       (pcs_tx0_valid),
    .pcs_tx_cw_start    (pcs_tx0_cw_start),
    .host_tx_data       (channel_tx_data[0]),
    .host_tx_valid      (channel_tx_valid[0]),
    .host_tx_last       (channel_tx_last[0]),
    .host_tx_prio       (channel_tx_prio[0]),
    .host_tx_ready      (channel_tx_ready[0]),
    .host_tx_pause      (channel_tx_pause[0]),
    .rxq_data           (rxq_data_channel[0]),
    .rxq_valid          (rxq_valid_channel[0]),
    .rxq_last           (rxq_last_channel[0]),
    .rxq_drop           (rxq_drop_channel[0]),
    .rxq_prio           (rxq_prio_channel[0]),
    .pfc_valid          (pfc_valid_channel[0]),
    .pfc_xoff           (pfc_xoff_channel[0]),
    .pfc_xon            (pfc_xon_channel[0]),
    .credit_valid       (credit_valid_channel[0]),
    .credit_blocks      (credit_blocks_channel[0]),
    .cfg_ack_coalesce   (cfg_ack_coalesce),
    .cfg_ack_delay      (cfg_ack_delay),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_nack_repeat    (cfg_nack_repeat),
    .cfg_pause_quanta   (cfg_pause_quanta),
    .cfg_init_interval  (cfg_init_interval),
    .stat_event         (stat_event[0]),
    .link_up            (link_up_channel[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  llr_channel u_channel1 (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n_pipe),
    .init_tag           (init_tag),
    .pcs_rx_data        (pcs_rx1_data),
    .pcs_rx_valid       (pcs_rx1_valid),
    .pcs_rx_cw_start    (pcs_rx1_cw_start),
    .pcs_rx_uncorr      (pcs_rx1_uncorr),
    .pcs_tx_data        (pcs_tx1_data),
    .pcs_tx_valid       (pcs_tx1_valid),
    .pcs_tx_cw_start    (pcs_tx1_cw_start),
    .host_tx_data       (channel_tx_data[1]),
    .host_tx_valid      (channel_tx_valid[1]),
    .host_tx_last       (channel_tx_last[1]),
    .host_tx_prio       (channel_tx_prio[1]),
    .host_tx_ready      (channel_tx_ready[1]),
    .host_tx_pause      (channel_tx_pause[1]),
    .rxq_data           (rxq_data_channel[1]),
    .rxq_valid          (rxq_valid_channel[1]),
    .rxq_last           (rxq_last_channel[1]),
    .rxq_drop           (rxq_drop_channel[1]),
    .rxq_prio           (rxq_prio_channel[1]),
    .pfc_valid          (pfc_valid_channel[1]),
    .pfc_xoff           (pfc_xoff_channel[1]),
    .pfc_xon            (pfc_xon_channel[1]),
    .credit_valid       (credit_valid_channel[1]),
    .credit_blocks      (credit_blocks_channel[1]),
    .cfg_ack_coalesce   (cfg_ack_coalesce),
    .cfg_ack_delay      (cfg_ack_delay),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_nack_repeat    (cfg_nack_repeat),
    .cfg_pause_quanta   (cfg_pause_quanta),
    .cfg_init_interval  (cfg_init_interval),
    .stat_event         (stat_event[1]),
    .link_up            (link_up_channel[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  llr_channel u_channel2 (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n_pipe),
    .init_tag           (init_tag),
    .pcs_rx_data        (pcs_rx2_data),
    .pcs_rx_valid       (pcs_rx2_valid),
    .pcs_rx_cw_start    (pcs_rx2_cw_start),
    .pcs_rx_uncorr      (pcs_rx2_uncorr),
    .pcs_tx_data        (pcs_tx2_data),
    .pcs_tx_valid       (pcs_tx2_valid),
    .pcs_tx_cw_start    (pcs_tx2_cw_start),
    .host_tx_data       (channel_tx_data[2]),
    .host_tx_valid      (channel_tx_valid[2]),
    .host_tx_last       (channel_tx_last[2]),
    .host_tx_prio       (channel_tx_prio[2]),
    .host_tx_ready      (channel_tx_ready[2]),
    .host_tx_pause      (channel_tx_pause[2]),
    .rxq_data           (rxq_data_channel[2]),
    .rxq_valid          (rxq_valid_channel[2]),
    .rxq_last           (rxq_last_channel[2]),
    .rxq_drop           (rxq_drop_channel[2]),
    .rxq_prio           (rxq_prio_channel[2]),
    .pfc_valid          (pfc_valid_channel[2]),
    .pfc_xoff           (pfc_xoff_channel[2]),
    .pfc_xon            (pfc_xon_channel[2]),
    .credit_valid       (credit_valid_channel[2]),
    .credit_blocks      (credit_blocks_channel[2]),
    .cfg_ack_coalesce   (cfg_ack_coalesce),
    .cfg_ack_delay      (cfg_ack_delay),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_nack_repeat    (cfg_nack_repeat),
    .cfg_pause_quanta   (cfg_pause_quanta),
    .cfg_init_interval  (cfg_init_interval),
    .stat_event         (stat_event[2]),
    .link_up            (link_up_channel[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  llr_channel u_channel3 (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n_pipe),
    .init_tag           (init_tag),
    .pcs_rx_data        (pcs_rx3_data),
    .pcs_rx_valid       (pcs_rx3_valid),
    .pcs_rx_cw_start    (pcs_rx3_cw_start),
    .pcs_rx_uncorr      (pcs_rx3_uncorr),
    .pcs_tx_data        (pcs_tx3_data),
    .pcs_tx_valid       (pcs_tx3_valid),
    .pcs_tx_cw_start    (pcs_tx3_cw_start),
    .host_tx_data       (channel_tx_data[3]),
    .host_tx_valid      (channel_tx_valid[3]),
    .host_tx_last       (channel_tx_last[3]),
    .host_tx_prio       (channel_tx_prio[3]),
    .host_tx_ready      (channel_tx_ready[3]),
    .host_tx_pause      (channel_tx_pause[3]),
    .rxq_data           (rxq_data_channel[3]),
    .rxq_valid          (rxq_valid_channel[3]),
    .rxq_last           (rxq_last_channel[3]),
    .rxq_drop           (rxq_drop_channel[3]),
    .rxq_prio           (rxq_prio_channel[3]),
    .pfc_valid          (pfc_valid_channel[3]),
    .pfc_xoff           (pfc_xoff_channel[3]),
    .pfc_xon            (pfc_xon_channel[3]),
    .credit_valid       (credit_valid_channel[3]),
    .credit_blocks      (credit_blocks_channel[3]),
    .cfg_ack_coalesce   (cfg_ack_coalesce),
    .cfg_ack_delay      (cfg_ack_delay),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cfg_nack_repeat    (cfg_nack_repeat),
    .cfg_pause_quanta   (cfg_pause_quanta),
    .cfg_init_interval  (cfg_init_interval),
    .stat_event         (stat_event[3]),
    .link_up            (link_up_channel[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // receive buffer
  llr_rxbuf u_rxbuf (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n_pipe),
    .rxq0_data          (rxq_data_buffer[0]),
    .rxq0_valid         (rxq_valid_buffer[0]),
    .rxq0_last          (rxq_last_buffer[0]),
    .rxq0_drop          (rxq_drop_buffer[0]),
    .rxq0_prio          (rxq_prio_buffer[0]),
    .pfc0_valid         (pfc_valid_buffer[0]),
    .pfc0_xoff          (pfc_xoff_buffer[0]),
    .pfc0_xon           (pfc_xon_buffer[0]),
    .credit0_valid      (credit_valid_buffer[0]),
    .credit0_blocks     (credit_blocks_buffer[0]),
    .host_rx0_data      (host_rx0_data),
    .host_rx0_valid     (host_rx0_valid),
    .host_rx0_ready     (host_rx0_ready),
    .host_rx0_last      (host_rx0_last),
    .host_rx0_prio      (host_rx0_prio),
    .rxq1_data          (rxq_data_buffer[1]),
    .rxq1_valid         (rxq_valid_buffer[1]),
    .rxq1_last          (rxq_last_buffer[1]),
    .rxq1_drop          (rxq_drop_buffer[1]),
    .rxq1_prio          (rxq_prio_buffer[1]),
    .pfc1_valid         (pfc_valid_buffer[1]),
    .pfc1_xoff          (pfc_xoff_buffer[1]),
    .pfc1_xon           (pfc_xon_buffer[1]),
    .credit1_valid      (credit_valid_buffer[1]),
    .credit1_blocks     (credit_blocks_buffer[1]),
    .host_rx1_data      (host_rx1_data),
    .host_rx1_valid     (host_rx1_valid),
    .host_rx1_ready     (host_rx1_ready),
    .host_rx1_last      (host_rx1_last),
    .host_rx1_prio      (host_rx1_prio),
    .rxq2_data          (rxq_data_buffer[2]),
    .rxq2_valid         (rxq_valid_buffer[2]),
    .rxq2_last          (rxq_last_buffer[2]),
    .rxq2_drop          (rxq_drop_buffer[2]),
    .rxq2_prio          (rxq_prio_buffer[2]),
    .pfc2_valid         (pfc_valid_buffer[2]),
    .pfc2_xoff          (pfc_xoff_buffer[2]),
    .pfc2_xon           (pfc_xon_buffer[2]),
    .credit2_valid      (credit_valid_buffer[2]),
    .credit2_blocks     (credit_blocks_buffer[2]),
    .host_rx2_data      (host_rx2_data),
    .host_rx2_valid     (host_rx2_valid),
    .host_rx2_ready     (host_rx2_ready),
    .host_rx2_last      (host_rx2_last),
    .host_rx2_prio      (host_rx2_prio),
    .rxq3_data          (rxq_data_buffer[3]),
    .rxq3_valid         (rxq_valid_buffer[3]),
    .rxq3_last          (rxq_last_buffer[3]),
    .rxq3_drop          (rxq_drop_buffer[3]),
    .rxq3_prio          (rxq_prio_buffer[3]),
    .pfc3_valid         (pfc_valid_buffer[3]),
    .pfc3_xoff          (pfc_xoff_buffer[3]),
    .pfc3_xon           (pfc_xon_buffer[3]),
    .credit3_valid      (credit_valid_buffer[3]),
    .credit3_blocks     (credit_blocks_buffer[3]),
    .host_rx3_data      (host_rx3_data),
    .host_rx3_valid     (host_rx3_valid),
    .host_rx3_ready     (host_rx3_ready),
    .host_rx3_last      (host_rx3_last),
    .host_rx3_prio      (host_rx3_prio),
    .cfg_xoff_threshold (cfg_xoff_threshold),
    .cfg_xon_threshold  (cfg_xon_threshold),
    .cfg_pause_refresh  (cfg_pause_refresh),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[19:16]),
    .scan_out           (scan_out[19:16])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[23:20] = '0;

endmodule
