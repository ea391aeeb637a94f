module queue_manager (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic        beat_drop,
  input  logic [2:0]  beat_prio,

  output logic        gather_enable,
  output logic        hold_enable,
  output logic        write_request,
  output logic [7:0]  write_address,

  input  logic        start_valid,
  input  logic [2:0]  start_prio,
  input  logic        end_valid,
  input  logic [2:0]  end_prio,
  input  logic [5:0]  end_next,
  input  logic        release_valid,
  input  logic [5:0]  release_block,
  input  logic [2:0]  release_prio,
  input  logic [5:0]  lookup_block,
  output logic [5:0]  lookup_next,

  output logic [7:0]  queue_ready,
  output logic [47:0] queue_heads,
  output logic        successor_pending,

  output logic [7:0]  occupancy_increment,
  output logic [39:0] occupancy_decrement,
  output logic [4:0]  credit_blocks
);

  logic        in_frame;
  logic [6:0]  beat_index;
  logic [2:0]  frame_prio;
  logic [5:0]  frame_first_block;
  logic [5:0]  write_block;
  logic [4:0]  frame_blocks;
  logic [63:0] frame_mask;

  logic        link_pending;
  logic [2:0]  link_prio;
  logic [5:0]  link_first;
  logic [5:0]  link_last;

  logic [63:0] free_blocks;
  logic        spare_valid;
  logic [5:0]  spare_block;
  logic        candidate_valid;
  logic [5:0]  candidate_block;
  logic        candidate_stale;

  logic [5:0]  next_block [64];
  logic [5:0]  head [8];
  logic [5:0]  tail [8];
  logic [6:0]  frame_count [8];
  logic [4:0]  decrement [8];

  // beat classification
  logic       first_beat;
  logic [2:0] current_prio;
  logic       dropping;
  logic       linking;
  logic       allocate;
  logic [5:0] row_block;
  logic [4:0] drop_credit;

  assign first_beat = !in_frame;
  assign current_prio = in_frame ? frame_prio : beat_prio;
  assign dropping = beat_valid && beat_last && beat_drop;
  assign linking = beat_valid && beat_last && !beat_drop;
  assign allocate = beat_valid && beat_index[2:0] == 3'd0 && !dropping;
  assign row_block = allocate ? spare_block : write_block;

  // A dropped frame returns a block for every eight beats received, its last
  // beat included although that beat is not stored. The channel refunds the
  // rest of what it charged at admission.
  assign drop_credit = frame_blocks + 5'(beat_index[2:0] == 3'd0);

  // row write of the next cycle
  // An odd beat is written one cycle after it arrives, from the hold register,
  // and an even last beat from the gather register, so the two never meet.
  assign gather_enable = beat_valid && !beat_index[0];
  assign hold_enable = beat_valid && beat_index[0] && !dropping;
  assign write_request = hold_enable || (linking && !beat_index[0]);
  assign write_address = {row_block, beat_index[2:1]};

  // frame in reception
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      beat_index <= '0;
      frame_blocks <= '0;
      frame_mask <= '0;
    end else if (beat_valid) begin
      if (beat_last) begin
        in_frame <= 1'b0;
        beat_index <= '0;
        frame_blocks <= '0;
        frame_mask <= '0;
      end else begin
        in_frame <= 1'b1;
        beat_index <= beat_index + 7'd1;
        if (allocate) begin
          frame_blocks <= frame_blocks + 5'd1;
          frame_mask[spare_block] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_valid && first_beat) begin
      frame_prio <= beat_prio;
    end
    if (allocate) begin
      write_block <= spare_block;
    end
    if (allocate && first_beat) begin
      frame_first_block <= spare_block;
    end
  end

  // The frame is linked in the cycle after its last beat, so that the
  // next-block table needs one write port.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      link_pending <= 1'b0;
    end else begin
      link_pending <= linking;
    end
  end

  always_ff @(posedge core_clk) begin
    if (linking) begin
      link_prio <= current_prio;
      link_first <= first_beat ? spare_block : frame_first_block;
      link_last <= row_block;
    end
  end

  // free list
  logic        take_candidate;
  logic [63:0] taken_mask;
  logic [63:0] released_mask;
  logic [63:0] dropped_mask;
  logic [7:0]  group_any;
  logic [2:0]  group_select;
  logic [7:0]  group_bits;
  logic [2:0]  bit_select;

  assign take_candidate = (!spare_valid || allocate) && candidate_valid && !candidate_stale;
  assign taken_mask = take_candidate ? 64'd1 << candidate_block : 64'd0;
  assign released_mask = release_valid ? 64'd1 << release_block : 64'd0;
  assign dropped_mask = dropping ? frame_mask : 64'd0;

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_any[group] = |free_blocks[group*8 +: 8];
    end
    group_select = 3'd0;
    for (int group = 7; group >= 0; group--) begin
      if (group_any[group]) begin
        group_select = 3'(group);
      end
    end
    group_bits = free_blocks[group_select*8 +: 8];
    bit_select = 3'd0;
    for (int position = 7; position >= 0; position--) begin
      if (group_bits[position]) begin
        bit_select = 3'(position);
      end
    end
  end

  // The candidate is registered from the free list and is stale for one cycle
  // after it is taken, because that cycle's free list still holds its bit.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      free_blocks <= {{63{1'b1}}, 1'b0};
      spare_valid <= 1'b1;
      spare_block <= '0;
      candidate_valid <= 1'b0;
      candidate_block <= '0;
      candidate_stale <= 1'b0;
    end else begin
      free_blocks <= (free_blocks & ~taken_mask) | released_mask | dropped_mask;
      if (take_candidate) begin
        spare_valid <= 1'b1;
        spare_block <= candidate_block;
      end else if (allocate) begin
        spare_valid <= 1'b0;
      end
      candidate_valid <= |group_any;
      candidate_block <= {group_select, bit_select};
      candidate_stale <= take_candidate;
    end
  end

  // next-block table
  logic       next_write;
  logic [5:0] next_write_address;
  logic [5:0] next_write_data;

  assign next_write = (link_pending && queue_ready[link_prio]) || (allocate && in_frame);
  assign next_write_address = link_pending ? tail[link_prio] : write_block;
  assign next_write_data = link_pending ? link_first : spare_block;
  assign lookup_next = next_block[lookup_block];

  for (genvar entry = 0; entry < 64; entry++) begin : g_next
    logic       entry_clock;
    logic [5:0] entry_value;

    clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (next_write && next_write_address == 6'(entry)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= next_write_data;
    end

    assign next_block[entry] = entry_value;
  end

  // priority queues
  // A pop needs a ready queue, which stays ready unless its one frame leaves.
  // The pop reaches the count one cycle late, which is safe because the next
  // start is at least three cycles away.
  logic [7:0] push;
  logic [7:0] pop;
  logic [7:0] popped;
  logic [7:0] single;
  logic [6:0] count_kept [8];
  logic [6:0] count_lowered [8];

  always_comb begin
    for (int prio = 0; prio < 8; prio++) begin
      push[prio] = link_pending && link_prio == 3'(prio);
      pop[prio] = start_valid && start_prio == 3'(prio);
      single[prio] = frame_count[prio] == 7'd1;
      count_kept[prio] = frame_count[prio] + 7'(push[prio]);
      count_lowered[prio] = count_kept[prio] - 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_ready <= '0;
      popped <= '0;
      for (int prio = 0; prio < 8; prio++) begin
        frame_count[prio] <= '0;
      end
    end else begin
      queue_ready <= push | (queue_ready & ~(pop & single));
      popped <= pop;
      for (int prio = 0; prio < 8; prio++) begin
        frame_count[prio] <= popped[prio] ? count_lowered[prio] : count_kept[prio];
      end
    end
  end

  // The head of the priority being read is stale while its frame is read,
  // because the successor is found only through the frame's last block.
  always_ff @(posedge core_clk) begin
    for (int prio = 0; prio < 8; prio++) begin
      if (push[prio] && !queue_ready[prio]) begin
        head[prio] <= link_first;
      end else if (end_valid && successor_pending && end_prio == 3'(prio)) begin
        head[prio] <= end_next;
      end
      if (push[prio]) begin
        tail[prio] <= link_last;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      successor_pending <= 1'b0;
    end else if (start_valid) begin
      successor_pending <= frame_count[start_prio] > 7'd1 || push[start_prio];
    end else if (end_valid) begin
      successor_pending <= 1'b0;
    end
  end

  always_comb begin
    for (int prio = 0; prio < 8; prio++) begin
      queue_heads[prio*6 +: 6] = head[prio];
    end
  end

  // occupancy and credit
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int prio = 0; prio < 8; prio++) begin
        decrement[prio] <= '0;
      end
    end else begin
      for (int prio = 0; prio < 8; prio++) begin
        decrement[prio] <= (dropping && current_prio == 3'(prio) ? frame_blocks : 5'd0)
                         + 5'(release_valid && release_prio == 3'(prio));
      end
    end
  end

  always_comb begin
    for (int prio = 0; prio < 8; prio++) begin
      occupancy_increment[prio] = allocate && current_prio == 3'(prio);
      occupancy_decrement[prio*5 +: 5] = decrement[prio];
    end
  end

  assign credit_blocks = (dropping ? drop_credit : 5'd0) + 5'(release_valid);

endmodule
