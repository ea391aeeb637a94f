`timescale 1ns/1ps

module four_state_tb;

  localparam realtime HalfPeriod = 0.457ns;
  localparam int ResetCycles = 10;
  localparam int SettleCycles = 5;
  localparam int CheckCycles = 300;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic axi_clk_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  logic [255:0] pcs_rx_data [4];
  logic         pcs_rx_valid [4];
  logic         pcs_rx_cw_start [4];
  logic         pcs_rx_uncorr [4];
  logic [255:0] pcs_tx_data [4];
  logic         pcs_tx_valid [4];
  logic         pcs_tx_cw_start [4];
  logic [255:0] host_tx_data [4];
  logic         host_tx_valid [4];
  logic         host_tx_ready [4];
  logic         host_tx_last [4];
  logic [2:0]   host_tx_prio [4];
  logic [7:0]   host_tx_pause [4];
  logic [255:0] host_rx_data [4];
  logic         host_rx_valid [4];
  logic         host_rx_ready [4];
  logic         host_rx_last [4];
  logic [2:0]   host_rx_prio [4];

  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      pcs_rx_data[channel] = '0;
      pcs_rx_valid[channel] = 1'b0;
      pcs_rx_cw_start[channel] = 1'b0;
      pcs_rx_uncorr[channel] = 1'b0;
      host_tx_data[channel] = '0;
      host_tx_valid[channel] = 1'b0;
      host_tx_last[channel] = 1'b0;
      host_tx_prio[channel] = '0;
      host_rx_ready[channel] = 1'b1;
    end
  end

  always #(HalfPeriod) core_clk = !core_clk;

  llr_top u_dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .axi_rst_n        (axi_rst_n),
    .axi_clk_out      (axi_clk_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .pcs_rx0_data     (pcs_rx_data[0]),
    .pcs_rx0_valid    (pcs_rx_valid[0]),
    .pcs_rx0_cw_start (pcs_rx_cw_start[0]),
    .pcs_rx0_uncorr   (pcs_rx_uncorr[0]),
    .pcs_tx0_data     (pcs_tx_data[0]),
    .pcs_tx0_valid    (pcs_tx_valid[0]),
    .pcs_tx0_cw_start (pcs_tx_cw_start[0]),
    .host_tx0_data    (host_tx_data[0]),
    .host_tx0_valid   (host_tx_valid[0]),
    .host_tx0_ready   (host_tx_ready[0]),
    .host_tx0_last    (host_tx_last[0]),
    .host_tx0_prio    (host_tx_prio[0]),
    .host_tx0_pause   (host_tx_pause[0]),
    .host_rx0_data    (host_rx_data[0]),
    .host_rx0_valid   (host_rx_valid[0]),
    .host_rx0_ready   (host_rx_ready[0]),
    .host_rx0_last    (host_rx_last[0]),
    .host_rx0_prio    (host_rx_prio[0]),
    .pcs_rx1_data     (pcs_rx_data[1]),
    .pcs_rx1_valid    (pcs_rx_valid[1]),
    .pcs_rx1_cw_start (pcs_rx_cw_start[1]),
    .pcs_rx1_uncorr   (pcs_rx_uncorr[1]),
    .pcs_tx1_data     (pcs_tx_data[1]),
    .pcs_tx1_valid    (pcs_tx_valid[1]),
    .pcs_tx1_cw_start (pcs_tx_cw_start[1]),
    .host_tx1_data    (host_tx_data[1]),
    .host_tx1_valid   (host_tx_valid[1]),
    .host_tx1_ready   (host_tx_ready[1]),
    .host_tx1_last    (host_tx_last[1]),
    .host_tx1_prio    (host_tx_prio[1]),
    .host_tx1_pause   (host_tx_pause[1]),
    .host_rx1_data    (host_rx_data[1]),
    .host_rx1_valid   (host_rx_valid[1]),
    .host_rx1_ready   (host_rx_ready[1]),
    .host_rx1_last    (host_rx_last[1]),
    .host_rx1_prio    (host_rx_prio[1]),
    .pcs_rx2_data     (pcs_rx_data[2]),
    .pcs_rx2_valid    (pcs_rx_valid[2]),
    .pcs_rx2_cw_start (pcs_rx_cw_start[2]),
    .pcs_rx2_uncorr   (pcs_rx_uncorr[2]),
    .pcs_tx2_data     (pcs_tx_data[2]),
    .pcs_tx2_valid    (pcs_tx_valid[2]),
    .pcs_tx2_cw_start (pcs_tx_cw_start[2]),
    .host_tx2_data    (host_tx_data[2]),
    .host_tx2_valid   (host_tx_valid[2]),
    .host_tx2_ready   (host_tx_ready[2]),
    .host_tx2_last    (host_tx_last[2]),
    .host_tx2_prio    (host_tx_prio[2]),
    .host_tx2_pause   (host_tx_pause[2]),
    .host_rx2_data    (host_rx_data[2]),
    .host_rx2_valid   (host_rx_valid[2]),
    .host_rx2_ready   (host_rx_ready[2]),
    .host_rx2_last    (host_rx_last[2]),
    .host_rx2_prio    (host_rx_prio[2]),
    .pcs_rx3_data     (pcs_rx_data[3]),
    .pcs_rx3_valid    (pcs_rx_valid[3]),
    .pcs_rx3_cw_start (pcs_rx_cw_start[3]),
    .pcs_rx3_uncorr   (pcs_rx_uncorr[3]),
    .pcs_tx3_data     (pcs_tx_data[3]),
    .pcs_tx3_valid    (pcs_tx_valid[3]),
    .pcs_tx3_cw_start (pcs_tx_cw_start[3]),
    .host_tx3_data    (host_tx_data[3]),
    .host_tx3_valid   (host_tx_valid[3]),
    .host_tx3_ready   (host_tx_ready[3]),
    .host_tx3_last    (host_tx_last[3]),
    .host_tx3_prio    (host_tx_prio[3]),
    .host_tx3_pause   (host_tx_pause[3]),
    .host_rx3_data    (host_rx_data[3]),
    .host_rx3_valid   (host_rx_valid[3]),
    .host_rx3_ready   (host_rx_ready[3]),
    .host_rx3_last    (host_rx_last[3]),
    .host_rx3_prio    (host_rx_prio[3]),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready)
  );

  // check windows, changed only after a rising edge
  logic core_zero = 1'b0;
  logic axi_zero = 1'b0;
  logic core_known = 1'b0;
  logic axi_known = 1'b0;
  string phase = "";

  // first failure of each signal
  int failures = 0;
  string first_failure = "";
  string failed_names [$];

  task automatic fail(input string name, input string what, input logic [255:0] value);
    string line;
    bit seen;
    line = $sformatf("%s is %0s (%0h) at %0.3f ns, %s", name, what, value, $realtime, phase);
    seen = 1'b0;
    foreach (failed_names[index]) begin
      if (failed_names[index] == name) begin
        seen = 1'b1;
      end
    end
    if (!seen) begin
      failed_names.push_back(name);
      $display("error: %s", line);
    end
    if (failures == 0) begin
      first_failure = line;
    end
    failures++;
  endtask

  task automatic known(input string name, input logic [255:0] value);
    if ($isunknown(value)) begin
      fail(name, "unknown", value);
    end
  endtask

  task automatic zero(input string name, input logic [255:0] value);
    if (value !== '0) begin
      fail(name, "not 0 in reset", value);
    end
  endtask

  // data buses, reported only
  // The scan outputs are reported with them. In func each carries the last
  // register of its chain, which can be a data register without a reset.
  int data_checked = 0;
  int data_unknown [10];
  string data_name [10];

  initial begin
    for (int channel = 0; channel < 4; channel++) begin
      data_name[channel] = $sformatf("pcs_tx%0d_data", channel);
      data_name[4 + channel] = $sformatf("host_rx%0d_data", channel);
    end
    data_name[8] = "s_axi_rdata";
    data_name[9] = "scan_out";
    for (int bus = 0; bus < 10; bus++) begin
      data_unknown[bus] = 0;
    end
  end

  // sampled mid-cycle, away from the rising edge
  always @(negedge core_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if (core_zero) begin
        zero($sformatf("pcs_tx%0d_valid", channel), pcs_tx_valid[channel]);
        zero($sformatf("host_tx%0d_ready", channel), host_tx_ready[channel]);
        zero($sformatf("host_rx%0d_valid", channel), host_rx_valid[channel]);
      end
      if (core_known) begin
        known($sformatf("pcs_tx%0d_valid", channel), pcs_tx_valid[channel]);
        known($sformatf("pcs_tx%0d_cw_start", channel), pcs_tx_cw_start[channel]);
        known($sformatf("host_tx%0d_ready", channel), host_tx_ready[channel]);
        known($sformatf("host_tx%0d_pause", channel), host_tx_pause[channel]);
        known($sformatf("host_rx%0d_valid", channel), host_rx_valid[channel]);
        known($sformatf("host_rx%0d_last", channel), host_rx_last[channel]);
        known($sformatf("host_rx%0d_prio", channel), host_rx_prio[channel]);
      end
    end
    if (core_known || axi_known) begin
      known("axi_clk_out", axi_clk_out);
    end
    if (axi_zero) begin
      zero("s_axi_awready", s_axi_awready);
      zero("s_axi_wready", s_axi_wready);
      zero("s_axi_arready", s_axi_arready);
      zero("s_axi_bvalid", s_axi_bvalid);
      zero("s_axi_rvalid", s_axi_rvalid);
    end
    if (axi_known) begin
      known("s_axi_awready", s_axi_awready);
      known("s_axi_wready", s_axi_wready);
      known("s_axi_bvalid", s_axi_bvalid);
      known("s_axi_bresp", s_axi_bresp);
      known("s_axi_arready", s_axi_arready);
      known("s_axi_rvalid", s_axi_rvalid);
      known("s_axi_rresp", s_axi_rresp);
    end
    if (core_known && axi_known) begin
      data_checked++;
      for (int channel = 0; channel < 4; channel++) begin
        if ($isunknown(pcs_tx_data[channel])) begin
          data_unknown[channel]++;
        end
        if ($isunknown(host_rx_data[channel])) begin
          data_unknown[4 + channel]++;
        end
      end
      if ($isunknown(s_axi_rdata)) begin
        data_unknown[8]++;
      end
      if ($isunknown(scan_out)) begin
        data_unknown[9]++;
      end
    end
  end

  // the divider is held while both resets are asserted, so the axi domain
  // counts its synchronizer edges on axi_clk_out once the divider restarts
  task automatic reset_and_check(input string name, input bit core, input bit axi);
    @(negedge core_clk);
    phase = name;
    if (core) begin
      core_known = 1'b0;
      core_rst_n = 1'b0;
    end
    if (axi) begin
      axi_known = 1'b0;
      axi_rst_n = 1'b0;
    end

    repeat (SettleCycles) @(posedge core_clk);
    core_zero = core;
    axi_zero = axi;
    repeat (ResetCycles - SettleCycles) @(posedge core_clk);

    @(negedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_zero = 1'b0;
    axi_zero = 1'b0;

    fork
      if (core) begin
        repeat (4) @(posedge core_clk);
        core_known = 1'b1;
      end
      if (axi) begin
        fork
          begin
            repeat (3) @(posedge axi_clk_out);
          end
          begin
            repeat (16) @(posedge core_clk);
            fail("axi_clk_out", "still idle 16 cycles after the reset", axi_clk_out);
          end
        join_any
        disable fork;
        axi_known = 1'b1;
      end
    join

    repeat (CheckCycles) @(posedge core_clk);
  endtask

  initial begin
    reset_and_check("both resets from power-up", 1'b1, 1'b1);
    reset_and_check("core reset alone", 1'b1, 1'b0);
    reset_and_check("axi reset alone", 1'b0, 1'b1);

    for (int bus = 0; bus < 10; bus++) begin
      if (data_unknown[bus] == 0) begin
        $display("info: %s known in all %0d checked cycles", data_name[bus], data_checked);
      end else begin
        $display("info: %s unknown in %0d of %0d checked cycles", data_name[bus], data_unknown[bus], data_checked);
      end
    end

    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("%0d checks failed", failures);
      $display("FOUR-STATE FAIL: %s", first_failure);
    end
    $finish;
  end

endmodule
