module pfc_ctrl (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [7:0]  occupancy_increment,
  input  logic [39:0] occupancy_decrement,
  input  logic [55:0] xoff_threshold,
  input  logic [55:0] xon_threshold,
  input  logic [15:0] pause_refresh,

  output logic [7:0]  xoff_request,
  output logic [7:0]  xon_request
);

  logic [6:0]  occupancy [8];
  logic [6:0]  occupancy_kept [8];
  logic [6:0]  occupancy_raised [8];
  logic [6:0]  occupancy_next [8];
  logic [15:0] refresh_timer [8];
  logic [7:0]  paused;
  logic [7:0]  above_xoff;
  logic [7:0]  below_xon;
  logic [7:0]  refresh_due;
  logic [7:0]  xoff_next;
  logic [7:0]  xon_next;

  // The increment arrives late from this cycle's beat, so it only selects
  // between compares made without it.
  always_comb begin
    for (int prio = 0; prio < 8; prio++) begin
      occupancy_kept[prio] = occupancy[prio] - 7'(occupancy_decrement[prio*5 +: 5]);
      occupancy_raised[prio] = occupancy_kept[prio] + 7'd1;
      occupancy_next[prio] = occupancy_increment[prio] ? occupancy_raised[prio] : occupancy_kept[prio];
      above_xoff[prio] = occupancy_increment[prio] ? occupancy_raised[prio] >= xoff_threshold[prio*7 +: 7]
                                                   : occupancy_kept[prio] >= xoff_threshold[prio*7 +: 7];
      below_xon[prio] = occupancy_increment[prio] ? occupancy_raised[prio] <= xon_threshold[prio*7 +: 7]
                                                  : occupancy_kept[prio] <= xon_threshold[prio*7 +: 7];
      refresh_due[prio] = refresh_timer[prio] == 16'd0;
    end
  end

  // an XON request replaces a refresh that falls due in the same cycle
  assign xoff_next = (~paused & above_xoff) | (paused & ~below_xon & refresh_due);
  assign xon_next = paused & below_xon;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      paused <= '0;
      xoff_request <= '0;
      xon_request <= '0;
      for (int prio = 0; prio < 8; prio++) begin
        occupancy[prio] <= '0;
      end
    end else begin
      paused <= (paused & ~below_xon) | (~paused & above_xoff);
      xoff_request <= xoff_next;
      xon_request <= xon_next;
      for (int prio = 0; prio < 8; prio++) begin
        occupancy[prio] <= occupancy_next[prio];
      end
    end
  end

  // refresh period counted from each XOFF request
  always_ff @(posedge core_clk) begin
    for (int prio = 0; prio < 8; prio++) begin
      if (xoff_next[prio]) begin
        refresh_timer[prio] <= pause_refresh - 16'd1;
      end else if (paused[prio]) begin
        refresh_timer[prio] <= refresh_timer[prio] - 16'd1;
      end
    end
  end

endmodule
