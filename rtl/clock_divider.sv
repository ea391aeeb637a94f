module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk,
  output logic running
);

  logic toggle;
  logic [1:0] reset_delay;

  // rst_n is low only while both resets are asserted. The divider stops two
  // clk edges after it has taken rst_n low, not at the next edge, so that the
  // divided clock still rises at least once a whole clk period after the
  // resets were asserted and the AXI reset synchronizer takes the reset
  // before its clock stops. It starts again at the first edge after rst_n
  // rises. Every phase lasts a whole period of clk.
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], rst_n};
    if (!rst_n && !reset_delay[1]) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // running is rst_n as of the last clk edge at which the divided clock rose
  // or was held low. It holds the AXI handshake outputs idle while the clock
  // is stopped and at its first rising edge after it starts again, whatever
  // state the AXI domain's registers were left in or powered up with. It
  // changes only at an edge after which the divided clock cannot rise at the
  // next one, so its paths to the AXI ports have two clk periods.
  // An instance of its own, so that the constraints can name it.
  logic running_n;

  DFFHQNx1_ASAP7_75t_R u_running (
    .CLK (clk),
    .D   (toggle ? running : rst_n),
    .QN  (running_n)
  );

  assign running = !running_n;

  // the generated clock is declared on this buffer, not on the register
  BUFx4_ASAP7_75t_R u_gate (
    .A (toggle),
    .Y (divided_clk)
  );

endmodule
