module retry_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] stat_event,
  input  logic [1:0]  read_channel,
  input  logic [3:0]  read_counter,
  output logic [31:0] read_data
);

  logic [3:0][9:0] event_q;
  logic [31:0]     count [4][10];

  // event capture near the counters
  always_ff @(posedge clk) begin
    event_q <= stat_event;
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    for (genvar counter = 0; counter < 10; counter++) begin : g_counter
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count[channel][counter] <= '0;
        end else if (event_q[channel][counter]) begin
          count[channel][counter] <= count[channel][counter] + 32'd1;
        end
      end
    end
  end

  // read select
  always_comb begin
    read_data = '0;
    for (int counter = 0; counter < 10; counter++) begin
      if (read_counter == 4'(counter)) begin
        read_data = count[read_channel][counter];
      end
    end
  end

endmodule
