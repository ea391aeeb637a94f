module clock_divider (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk
);

  logic toggle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // the generated clock is declared on this buffer, not on the register
  BUFx4_ASAP7_75t_R u_gate (
    .A (toggle),
    .Y (divided_clk)
  );

endmodule
