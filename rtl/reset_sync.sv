module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  logic first_stage_qn;

  // The cell has only QN. The first stage is cleared (QN high) and the second
  // is set (QN low) by the reset, so the chain needs no inverter.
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
    .SETN   (rst_n_async),
    .QN     (rst_n)
  );

endmodule
