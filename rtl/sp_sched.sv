module sp_sched (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic [7:0]  queue_ready,
  input  logic [47:0] queue_heads,
  input  logic        successor_pending,
  input  logic        write_busy,
  input  logic [2:0]  slots_valid,
  input  logic [12:0] read_length,
  input  logic [5:0]  lookup_next,
  output logic [5:0]  lookup_block,

  output logic        read_enable,
  output logic [7:0]  read_address,
  output logic        capture,
  output logic [2:0]  capture_prio,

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
  logic [2:0] frame_prio;
  logic       length_known;
  logic [5:0] current_block;
  logic [1:0] row;
  logic [6:0] rows_issued;
  logic [6:0] rows_total;
  logic [5:0] next_of_current;
  logic       fetch;
  logic       fetch_first;
  logic [2:0] fetch_prio;
  logic       capture_first;

  // frame state
  logic       frame_done;
  logic [2:0] rows_held;
  logic       space;
  logic       can_read;
  logic       any_ready;
  logic       start_ready;
  logic [2:0] select;
  logic       bypass;
  logic [5:0] start_block;
  logic       continue_read;
  logic       more_rows;
  logic       advance;

  assign frame_done = active && length_known && rows_issued == rows_total;

  // A read is issued only when its row has a free slot even if the host takes
  // nothing, to keep host_rx_ready out of the read decision. Rows in the
  // macro and at its output count as taken.
  assign rows_held = 3'(slots_valid[0]) + 3'(slots_valid[1]) + 3'(slots_valid[2]) + 3'(fetch) + 3'(capture);
  assign space = rows_held < 3'd3;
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

  assign start_ready = (!active || frame_done) && any_ready;
  assign start_valid = start_ready && can_read;
  assign start_prio = select;

  // Row 0's length is registered three cycles after its read is issued.
  // Every frame has at least two rows, so only row 2 and later wait for it.
  assign continue_read = active && !frame_done && can_read && (length_known || rows_issued == 7'd1);
  assign more_rows = rows_issued + 7'd1 != rows_total;
  assign advance = continue_read && row == 2'd3 && more_rows;

  assign read_enable = start_valid || continue_read;
  assign read_address = start_ready ? {start_block, 2'b00} : {current_block, row};

  assign end_valid = frame_done;
  assign end_prio = frame_prio;
  assign end_next = next_of_current;
  assign lookup_block = current_block;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      rows_issued <= '0;
      fetch <= 1'b0;
      capture <= 1'b0;
    end else begin
      if (start_valid) begin
        active <= 1'b1;
        rows_issued <= 7'd1;
      end else if (continue_read) begin
        rows_issued <= rows_issued + 7'd1;
      end else if (frame_done) begin
        active <= 1'b0;
      end
      fetch <= read_enable;
      capture <= fetch;
    end
  end

  // A block is released one cycle after its last row is issued, to keep the
  // read decision out of the free list and the occupancy counters.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= advance || frame_done;
    end
  end

  always_ff @(posedge core_clk) begin
    release_block <= current_block;
    release_prio <= frame_prio;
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

  // row tags through the macro
  always_ff @(posedge core_clk) begin
    fetch_first <= start_valid;
    fetch_prio <= start_valid ? select : frame_prio;
    capture_first <= fetch_first;
    capture_prio <= fetch_prio;
  end

  // rows of the frame from the preamble length
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      length_known <= 1'b0;
    end else if (start_valid) begin
      length_known <= 1'b0;
    end else if (capture && capture_first) begin
      length_known <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture && capture_first) begin
      rows_total <= 7'((read_length + 13'd63) >> 6);
    end
  end

endmodule
