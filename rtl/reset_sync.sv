module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic first_stage_qn;

  // The cell has only QN. The first stage is cleared by the reset at once,
  // so that a reset is caught while the clock is stopped. The second stage
  // is an ordinary register, so that the output changes only after a clock
  // edge, in either direction, and the synchronously reset registers behind
  // it take the reset all at the same edge.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (first_stage_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK    (clk),
    .D      (first_stage_qn),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (rst_n)
  );

`ifndef SYNTHESIS
  realtime edge_time;

  always @(posedge clk) begin
    edge_time = $realtime;
  end

  // the output changes only at a rising clock edge
  always @(rst_n) begin
    if ($realtime > 0) begin
      assert ($realtime == edge_time)
        else $error("%m: output changed at %0t, away from a clock edge", $realtime);
    end
  end
`endif

endmodule
