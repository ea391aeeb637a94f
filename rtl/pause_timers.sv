module pause_timers (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         pfc_received,
  input  logic [7:0]   pfc_classes,
  input  logic [127:0] pfc_times,
  input  logic         slot_start,

  output logic [7:0]   host_tx_pause
);

  // one quantum is 512 bit times and a slot is 28 cycles of 914 ps, which
  // comes to ten quanta a slot.
  localparam logic [15:0] QUANTA_PER_SLOT = 16'd10;

  logic [7:0][15:0] timer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (pfc_received && pfc_classes[p]) begin
          timer[p] <= pfc_times[16*p +: 16];
        end else if (slot_start) begin
          timer[p] <= (timer[p] > QUANTA_PER_SLOT) ? timer[p] - QUANTA_PER_SLOT : 16'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tx_pause <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        host_tx_pause[p] <= timer[p] != 16'd0;
      end
    end
  end

endmodule
