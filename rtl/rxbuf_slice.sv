module rxbuf_slice
  import llr_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] rxq_data,
  input  logic         rxq_valid,
  input  logic         rxq_last,
  input  logic         rxq_drop,
  input  logic [2:0]   rxq_prio,

  output logic         pfc_valid,
  output logic [7:0]   pfc_xoff,
  output logic [7:0]   pfc_xon,
  output logic         credit_valid,
  output logic [4:0]   credit_blocks,

  output logic [255:0] host_rx_data,
  output logic         host_rx_valid,
  input  logic         host_rx_ready,
  output logic         host_rx_last,
  output logic [2:0]   host_rx_prio,

  input  logic [55:0]  xoff_threshold,
  input  logic [55:0]  xon_threshold,
  input  logic [15:0]  pause_refresh
);

  // reset tree stage
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // input register
  logic [255:0] beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic         beat_drop;
  logic [2:0]   beat_prio;

  always_ff @(posedge core_clk) begin
    beat_data <= rxq_data;
    beat_last <= rxq_last;
    beat_drop <= rxq_drop;
    beat_prio <= rxq_prio;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rxq_valid;
    end
  end

  // buffer control
  logic        gather_enable;
  logic        hold_enable;
  logic        write_request;
  logic [7:0]  write_address;
  logic        start_valid;
  logic [2:0]  start_prio;
  logic        end_valid;
  logic [2:0]  end_prio;
  logic [5:0]  end_next;
  logic        release_valid;
  logic [5:0]  release_block;
  logic [2:0]  release_prio;
  logic [5:0]  lookup_block;
  logic [5:0]  lookup_next;
  logic [7:0]  queue_ready;
  logic [47:0] queue_heads;
  logic        successor_pending;
  logic [7:0]  occupancy_increment;
  logic [39:0] occupancy_decrement;
  logic [4:0]  credit_next;
  logic [7:0]  xoff_request;
  logic [7:0]  xon_request;
  logic [1:0]  slots_valid;
  logic [511:0] read_data;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        capture;
  logic        capture_first;
  logic [2:0]  capture_prio;

  queue_manager u_queue_manager (
    .core_clk            (core_clk),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_last           (beat_last),
    .beat_drop           (beat_drop),
    .beat_prio           (beat_prio),
    .gather_enable       (gather_enable),
    .hold_enable         (hold_enable),
    .write_request       (write_request),
    .write_address       (write_address),
    .start_valid         (start_valid),
    .start_prio          (start_prio),
    .end_valid           (end_valid),
    .end_prio            (end_prio),
    .end_next            (end_next),
    .release_valid       (release_valid),
    .release_block       (release_block),
    .release_prio        (release_prio),
    .lookup_block        (lookup_block),
    .lookup_next         (lookup_next),
    .queue_ready         (queue_ready),
    .queue_heads         (queue_heads),
    .successor_pending   (successor_pending),
    .occupancy_increment (occupancy_increment),
    .occupancy_decrement (occupancy_decrement),
    .credit_blocks       (credit_next)
  );

  sp_sched u_sp_sched (
    .core_clk          (core_clk),
    .rst_n             (reset_n),
    .queue_ready       (queue_ready),
    .queue_heads       (queue_heads),
    .successor_pending (successor_pending),
    .write_busy        (write_request),
    .slots_valid       (slots_valid),
    .read_length       (read_data[FRAME_LENGTH_LSB +: LENGTH_BITS]),
    .lookup_next       (lookup_next),
    .lookup_block      (lookup_block),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .capture           (capture),
    .capture_first     (capture_first),
    .capture_prio      (capture_prio),
    .start_valid       (start_valid),
    .start_prio        (start_prio),
    .end_valid         (end_valid),
    .end_prio          (end_prio),
    .end_next          (end_next),
    .release_valid     (release_valid),
    .release_block     (release_block),
    .release_prio      (release_prio)
  );

  pfc_ctrl u_pfc_ctrl (
    .core_clk            (core_clk),
    .rst_n               (reset_n),
    .occupancy_increment (occupancy_increment),
    .occupancy_decrement (occupancy_decrement),
    .xoff_threshold      (xoff_threshold),
    .xon_threshold       (xon_threshold),
    .pause_refresh       (pause_refresh),
    .xoff_request        (xoff_request),
    .xon_request         (xon_request)
  );

  // write gather
  logic         gather_clock;
  logic         hold_clock;
  logic [255:0] gather_data;
  logic [255:0] hold_data;

  clock_gate u_gather_gate (
    .clk       (core_clk),
    .enable    (gather_enable),
    .scan_en   (scan_en),
    .gated_clk (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    gather_data <= beat_data;
  end

  clock_gate u_hold_gate (
    .clk       (core_clk),
    .enable    (hold_enable),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= beat_data;
  end

  // row access
  // The macros sit up to 60 um from the logic, so their controls come
  // straight from registers, set one cycle ahead of the access.
  logic         bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [511:0] write_data;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= write_request || read_enable;
      bank_write <= write_request;
    end
  end

  always_ff @(posedge core_clk) begin
    bank_address <= write_request ? write_address : read_address;
  end

  assign write_data = {hold_data, gather_data};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x128 u_sram (
      .clk   (core_clk),
      .ce    (bank_enable),
      .we    (bank_write),
      .addr  (bank_address),
      .wdata (write_data[bank*128 +: 128]),
      .rdata (read_data[bank*128 +: 128])
    );
  end

  // read slots
  logic         write_slot;
  logic         read_slot;
  logic         read_half;
  logic [1:0]   slots_first;
  logic [2:0]   slots_prio [2];
  logic [511:0] slot_data [2];

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         slot_clock;
    logic [511:0] row_data;

    clock_gate u_slot_gate (
      .clk       (core_clk),
      .enable    (capture && write_slot == 1'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      row_data <= read_data;
    end

    assign slot_data[slot] = row_data;
  end

  // host output
  // A row that arrives while both slots are empty also goes straight from the
  // macro to the output register, so the longer read pipeline keeps line rate.
  logic         source_held;
  logic         source_valid;
  logic         source_first;
  logic [2:0]   source_prio;
  logic [255:0] source_beat;
  logic         output_free;
  logic [6:0]   remaining;
  logic         beat_is_last;
  logic         leave_slot;

  assign source_held = slots_valid[read_slot];
  assign source_valid = source_held || capture;
  assign source_first = (source_held ? slots_first[read_slot] : capture_first) && !read_half;
  assign source_prio = source_held ? slots_prio[read_slot] : capture_prio;
  assign source_beat = read_half ? slot_data[read_slot][511:256] : source_held ? slot_data[read_slot][255:0] : read_data[255:0];
  assign output_free = !host_rx_valid || host_rx_ready;
  assign beat_is_last = !source_first && remaining == 7'd1;
  assign leave_slot = read_half || beat_is_last;

  // slot state with and without a beat taken
  // host_rx_ready arrives late, so it only selects between the two.
  logic [1:0] slots_kept;
  logic [1:0] slots_moved;
  logic       read_slot_moved;
  logic       read_half_moved;
  logic [6:0] remaining_moved;
  logic       last_moved;
  logic [2:0] prio_moved;

  always_comb begin
    slots_kept = slots_valid;
    if (capture) begin
      slots_kept[write_slot] = 1'b1;
    end
    slots_moved = slots_kept;
    read_slot_moved = read_slot;
    read_half_moved = read_half;
    remaining_moved = remaining;
    last_moved = host_rx_last;
    prio_moved = host_rx_prio;
    if (source_valid) begin
      last_moved = beat_is_last;
      prio_moved = source_prio;
      remaining_moved = source_first ? 7'((source_beat[FRAME_LENGTH_LSB +: LENGTH_BITS] - 13'd1) >> 5) : remaining - 7'd1;
      read_half_moved = !leave_slot;
      if (leave_slot) begin
        slots_moved[read_slot] = 1'b0;
        read_slot_moved = !read_slot;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slots_valid <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      read_half <= 1'b0;
      host_rx_valid <= 1'b0;
      host_rx_last <= 1'b0;
      host_rx_prio <= '0;
    end else begin
      if (capture) begin
        write_slot <= !write_slot;
      end
      slots_valid <= output_free ? slots_moved : slots_kept;
      if (output_free) begin
        read_slot <= read_slot_moved;
        read_half <= read_half_moved;
        host_rx_valid <= source_valid;
        host_rx_last <= last_moved;
        host_rx_prio <= prio_moved;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      slots_first[write_slot] <= capture_first;
      slots_prio[write_slot] <= capture_prio;
    end
    if (output_free) begin
      remaining <= remaining_moved;
    end
  end

  // The gate opens for any beat on offer, and host_rx_ready only selects
  // whether the register takes it. A gate enable that followed the port
  // within the cycle missed the gate's setup by over 100 ps, because the gate
  // is clocked ahead of the registers it drives.
  logic output_clock;

  clock_gate u_output_gate (
    .clk       (core_clk),
    .enable    (source_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (output_free) begin
      host_rx_data <= source_beat;
    end
  end

  // pfc and credit outputs
  // Credit takes one more register, so the output register can sit at its pin.
  logic [4:0] credit_pending;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      credit_pending <= '0;
    end else begin
      credit_pending <= credit_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      pfc_valid <= 1'b0;
      pfc_xoff <= '0;
      pfc_xon <= '0;
      credit_valid <= 1'b0;
      credit_blocks <= '0;
    end else begin
      pfc_valid <= |{xoff_request, xon_request};
      pfc_xoff <= xoff_request;
      pfc_xon <= xon_request;
      credit_valid <= credit_pending != 5'd0;
      credit_blocks <= credit_pending;
    end
  end

endmodule
