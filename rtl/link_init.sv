module link_init (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] init_tag,
  input  logic [15:0] cfg_init_interval,

  input  logic        link_init,
  input  logic        init_request_received,
  input  logic [15:0] init_request_tag,

  input  logic        request_sent,
  input  logic        answer_sent,

  output logic        link_up,
  output logic [15:0] own_tag,
  output logic        request_pending,
  output logic        answer_pending,
  output logic [15:0] answer_tag
);

  // the tag of this reset is taken while the reset is asserted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_tag <= init_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= !link_init;
    end
  end

  // requests, at once and then every interval
  logic [15:0] interval_count;
  logic interval_done;

  assign interval_done = (interval_count + 16'd1) >= cfg_init_interval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_count <= '0;
      request_pending <= 1'b1;
    end else if (!link_init) begin
      interval_count <= '0;
      request_pending <= 1'b0;
    end else begin
      interval_count <= interval_done ? 16'd0 : interval_count + 16'd1;
      if (interval_done) begin
        request_pending <= 1'b1;
      end else if (request_sent) begin
        request_pending <= 1'b0;
      end
    end
  end

  // answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
      answer_tag <= '0;
    end else if (init_request_received) begin
      answer_pending <= 1'b1;
      answer_tag <= init_request_tag;
    end else if (answer_sent) begin
      answer_pending <= 1'b0;
    end
  end

endmodule
