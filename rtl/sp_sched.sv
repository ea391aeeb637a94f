module sp_sched (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [7:0]  queue_ready,
  input  logic [47:0] queue_heads,
  input  logic        successor_pending,
  input  logic        write_busy,
  input  logic [1:0]  slots_valid,
  input  logic [12:0] read_length,
  input  logic [5:0]  lookup_next,
  output logic [5:0]  lookup_block,

  output logic        read_enable,
  output logic [7:0]  read_address,
  output logic        capture,
  output logic        capture_first,
  output logic [2:0]  frame_prio,

  output logic        start_valid,
  output logic [2:0]  start_prio,
  output logic        end_valid,
  output logic [2:0]  end_prio,
  output logic [5:0]  end_next,
  output logic        release_valid,
  output logic [5:0]  release_block,
  output logic [2:0]  release_prio
);

  logic       active;
  logic [5:0] current_block;
  logic [1:0] row;
  logic [6:0] rows_issued;
  logic [6:0] rows_total;
  logic [5:0] next_of_current;

  // frame state
  logic       frame_done;
  logic       space;
  logic       can_read;
  logic       any_ready;
  logic [2:0] select;
  logic       bypass;
  logic [5:0] start_block;
  logic       continue_read;
  logic       more_rows;
  logic       advance;

  // Rows 0 and 1 are read before the preamble is back from the macro, so the
  // frame length is trusted only once two rows have been issued.
  assign frame_done = active && rows_issued[6:1] != 6'd0 && rows_issued == rows_total;

  // A read is issued only when its row has a free slot even if the host takes
  // nothing, to keep host_rx_ready out of the macro address path.
  assign space = !(slots_valid[0] && slots_valid[1]) && !((slots_valid[0] || slots_valid[1]) && capture);
  assign can_read = !write_busy && space;

  always_comb begin
    select = 3'd0;
    for (int prio = 0; prio < 8; prio++) begin
      if (queue_ready[prio]) begin
        select = 3'(prio);
      end
    end
  end

  assign any_ready = |queue_ready;
  assign bypass = frame_done && successor_pending && select == frame_prio;
  assign start_block = bypass ? next_of_current : queue_heads[select*6 +: 6];

  assign start_valid = (!active || frame_done) && any_ready && can_read;
  assign start_prio = select;
  assign continue_read = active && !frame_done && can_read;
  assign more_rows = rows_issued + 7'd1 != rows_total;
  assign advance = continue_read && row == 2'd3 && more_rows;

  assign read_enable = start_valid || continue_read;
  assign read_address = start_valid ? {start_block, 2'b00} : {current_block, row};

  assign end_valid = frame_done;
  assign end_prio = frame_prio;
  assign end_next = next_of_current;
  assign release_valid = advance || frame_done;
  assign release_block = current_block;
  assign release_prio = frame_prio;
  assign lookup_block = current_block;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      rows_issued <= '0;
      capture <= 1'b0;
      capture_first <= 1'b0;
    end else begin
      if (start_valid) begin
        active <= 1'b1;
        rows_issued <= 7'd1;
      end else if (continue_read) begin
        rows_issued <= rows_issued + 7'd1;
      end else if (frame_done) begin
        active <= 1'b0;
      end
      capture <= read_enable;
      capture_first <= start_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_valid) begin
      frame_prio <= select;
      current_block <= start_block;
      row <= 2'd1;
    end else if (continue_read) begin
      row <= row + 2'd1;
      if (advance) begin
        current_block <= next_of_current;
      end
    end
    next_of_current <= lookup_next;
  end

  // rows of the frame from the preamble length
  always_ff @(posedge core_clk) begin
    if (capture && capture_first) begin
      rows_total <= 7'((read_length + 13'd63) >> 6);
    end
  end

endmodule
