module llr_rxbuf (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [255:0] rxq0_data,
  input  logic         rxq0_valid,
  input  logic         rxq0_last,
  input  logic         rxq0_drop,
  input  logic [2:0]   rxq0_prio,
  output logic         pfc0_valid,
  output logic [7:0]   pfc0_xoff,
  output logic [7:0]   pfc0_xon,
  output logic         credit0_valid,
  output logic [4:0]   credit0_blocks,
  output logic [255:0] host_rx0_data,
  output logic         host_rx0_valid,
  input  logic         host_rx0_ready,
  output logic         host_rx0_last,
  output logic [2:0]   host_rx0_prio,

  input  logic [255:0] rxq1_data,
  input  logic         rxq1_valid,
  input  logic         rxq1_last,
  input  logic         rxq1_drop,
  input  logic [2:0]   rxq1_prio,
  output logic         pfc1_valid,
  output logic [7:0]   pfc1_xoff,
  output logic [7:0]   pfc1_xon,
  output logic         credit1_valid,
  output logic [4:0]   credit1_blocks,
  output logic [255:0] host_rx1_data,
  output logic         host_rx1_valid,
  input  logic         host_rx1_ready,
  output logic         host_rx1_last,
  output logic [2:0]   host_rx1_prio,

  input  logic [255:0] rxq2_data,
  input  logic         rxq2_valid,
  input  logic         rxq2_last,
  input  logic         rxq2_drop,
  input  logic [2:0]   rxq2_prio,
  output logic         pfc2_valid,
  output logic [7:0]   pfc2_xoff,
  output logic [7:0]   pfc2_xon,
  output logic         credit2_valid,
  output logic [4:0]   credit2_blocks,
  output logic [255:0] host_rx2_data,
  output logic         host_rx2_valid,
  input  logic         host_rx2_ready,
  output logic         host_rx2_last,
  output logic [2:0]   host_rx2_prio,

  input  logic [255:0] rxq3_data,
  input  logic         rxq3_valid,
  input  logic         rxq3_last,
  input  logic         rxq3_drop,
  input  logic [2:0]   rxq3_prio,
  output logic         pfc3_valid,
  output logic [7:0]   pfc3_xoff,
  output logic [7:0]   pfc3_xon,
  output logic         credit3_valid,
  output logic [4:0]   credit3_blocks,
  output logic [255:0] host_rx3_data,
  output logic         host_rx3_valid,
  input  logic         host_rx3_ready,
  output logic         host_rx3_last,
  output logic [2:0]   host_rx3_prio,

  input  logic [55:0]  cfg_xoff_threshold,
  input  logic [55:0]  cfg_xon_threshold,
  input  logic [15:0]  cfg_pause_refresh,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // configuration registers
  logic [55:0] xoff_threshold;
  logic [55:0] xon_threshold;
  logic [15:0] pause_refresh;

  always_ff @(posedge core_clk) begin
    xoff_threshold <= cfg_xoff_threshold;
    xon_threshold <= cfg_xon_threshold;
    pause_refresh <= cfg_pause_refresh;
  end

  rxbuf_slice u_slice0 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rxq_data       (rxq0_data),
    .rxq_valid      (rxq0_valid),
    .rxq_last       (rxq0_last),
    .rxq_drop       (rxq0_drop),
    .rxq_prio       (rxq0_prio),
    .pfc_valid      (pfc0_valid),
    .pfc_xoff       (pfc0_xoff),
    .pfc_xon        (pfc0_xon),
    .credit_valid   (credit0_valid),
    .credit_blocks  (credit0_blocks),
    .host_rx_data   (host_rx0_data),
    .host_rx_valid  (host_rx0_valid),
    .host_rx_ready  (host_rx0_ready),
    .host_rx_last   (host_rx0_last),
    .host_rx_prio   (host_rx0_prio),
    .xoff_threshold (xoff_threshold),
    .xon_threshold  (xon_threshold),
    .pause_refresh  (pause_refresh)
  );

  rxbuf_slice u_slice1 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rxq_data       (rxq1_data),
    .rxq_valid      (rxq1_valid),
    .rxq_last       (rxq1_last),
    .rxq_drop       (rxq1_drop),
    .rxq_prio       (rxq1_prio),
    .pfc_valid      (pfc1_valid),
    .pfc_xoff       (pfc1_xoff),
    .pfc_xon        (pfc1_xon),
    .credit_valid   (credit1_valid),
    .credit_blocks  (credit1_blocks),
    .host_rx_data   (host_rx1_data),
    .host_rx_valid  (host_rx1_valid),
    .host_rx_ready  (host_rx1_ready),
    .host_rx_last   (host_rx1_last),
    .host_rx_prio   (host_rx1_prio),
    .xoff_threshold (xoff_threshold),
    .xon_threshold  (xon_threshold),
    .pause_refresh  (pause_refresh)
  );

  rxbuf_slice u_slice2 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rxq_data       (rxq2_data),
    .rxq_valid      (rxq2_valid),
    .rxq_last       (rxq2_last),
    .rxq_drop       (rxq2_drop),
    .rxq_prio       (rxq2_prio),
    .pfc_valid      (pfc2_valid),
    .pfc_xoff       (pfc2_xoff),
    .pfc_xon        (pfc2_xon),
    .credit_valid   (credit2_valid),
    .credit_blocks  (credit2_blocks),
    .host_rx_data   (host_rx2_data),
    .host_rx_valid  (host_rx2_valid),
    .host_rx_ready  (host_rx2_ready),
    .host_rx_last   (host_rx2_last),
    .host_rx_prio   (host_rx2_prio),
    .xoff_threshold (xoff_threshold),
    .xon_threshold  (xon_threshold),
    .pause_refresh  (pause_refresh)
  );

  rxbuf_slice u_slice3 (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .rxq_data       (rxq3_data),
    .rxq_valid      (rxq3_valid),
    .rxq_last       (rxq3_last),
    .rxq_drop       (rxq3_drop),
    .rxq_prio       (rxq3_prio),
    .pfc_valid      (pfc3_valid),
    .pfc_xoff       (pfc3_xoff),
    .pfc_xon        (pfc3_xon),
    .credit_valid   (credit3_valid),
    .credit_blocks  (credit3_blocks),
    .host_rx_data   (host_rx3_data),
    .host_rx_valid  (host_rx3_valid),
    .host_rx_ready  (host_rx3_ready),
    .host_rx_last   (host_rx3_last),
    .host_rx_prio   (host_rx3_prio),
    .xoff_threshold (xoff_threshold),
    .xon_threshold  (xon_threshold),
    .pause_refresh  (pause_refresh)
  );

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
