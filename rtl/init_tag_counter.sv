module init_tag_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  output logic [15:0] init_tag
);

  logic core_running;

  // The tag steps when a core reset takes effect rather than when it ends,
  // so that it is settled long before the channels send their first INIT.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_running <= 1'b0;
      init_tag <= '0;
    end else begin
      core_running <= core_rst_n;
      if (core_running && !core_rst_n) begin
        init_tag <= init_tag + 16'd1;
      end
    end
  end

endmodule
