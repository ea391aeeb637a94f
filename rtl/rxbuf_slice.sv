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
  logic [2:0]  slots_valid;
  logic [511:0] read_data;
  logic        read_enable;
  logic [7:0]  read_address;
  logic        capture;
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
  // A slot is refilled only once its registered free flag is set, and the
  // row arrives three cycles after its read. Three slots therefore keep a
  // beat on offer in every cycle while the host takes one a cycle.
  localparam int SLOTS = 3;

  logic [SLOTS-1:0] write_slot;
  logic [2:0]       slot_prio [SLOTS];
  logic [511:0]     slot_data [SLOTS];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_slot <= 3'b001;
    end else if (capture) begin
      write_slot <= {write_slot[1:0], write_slot[2]};
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic         slot_clock;
    logic [511:0] row_data;
    logic [2:0]   row_prio;

    clock_gate u_slot_gate (
      .clk       (core_clk),
      .enable    (capture && write_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      row_data <= read_data;
    end

    // reset so that host_rx_prio is known before the first row
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        row_prio <= '0;
      end else if (capture && write_slot[slot]) begin
        row_prio <= capture_prio;
      end
    end

    assign slot_data[slot] = row_data;
    assign slot_prio[slot] = row_prio;
  end

  // host output
  // The beat on offer is one of the six slot halves, picked by a one-hot
  // select register, so host_rx_ready only chooses between two next values
  // of the select and of a few state flops.
  localparam int GROUPS = 8;

  logic             take;
  logic             leave;
  logic [SLOTS-1:0] read_slot;
  logic             read_half;
  logic             frame_start;
  logic [6:0]       remaining;
  logic [6:0]       first_remaining;
  logic [SLOTS-1:0] slots_kept;
  logic [SLOTS-1:0] slots_moved;
  logic [SLOTS-1:0] slot_moved;
  logic [5:0]       select_moved;
  logic             valid_kept;
  logic             valid_moved;
  logic             last_moved;
  logic [5:0]       beat_select [GROUPS];

  assign take = host_rx_valid && host_rx_ready;
  assign leave = read_half || host_rx_last;

  // state after a beat is taken, and without
  assign slots_kept = slots_valid | (capture ? write_slot : '0);
  assign slots_moved = leave ? slots_kept & ~read_slot : slots_kept;
  assign slot_moved = leave ? {read_slot[1:0], read_slot[2]} : read_slot;
  assign valid_kept = |(slots_kept & read_slot);
  assign valid_moved = |(slots_moved & slot_moved);
  assign last_moved = !host_rx_last && !frame_start && remaining == 7'd1;
  assign first_remaining = 7'((host_rx_data[FRAME_LENGTH_LSB +: LENGTH_BITS] - 13'd1) >> 5) - 7'd1;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_select_moved
    assign select_moved[2*slot] = slot_moved[slot] && leave;
    assign select_moved[2*slot + 1] = slot_moved[slot] && !leave;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slots_valid <= '0;
      read_slot <= 3'b001;
      read_half <= 1'b0;
      frame_start <= 1'b1;
      host_rx_valid <= 1'b0;
      host_rx_last <= 1'b0;
    end else if (take) begin
      slots_valid <= slots_moved;
      read_slot <= slot_moved;
      read_half <= !leave;
      frame_start <= host_rx_last;
      host_rx_valid <= valid_moved;
      host_rx_last <= last_moved;
    end else begin
      slots_valid <= slots_kept;
      host_rx_valid <= valid_kept;
    end
  end

  // beats left in the frame after the one on offer
  always_ff @(posedge core_clk) begin
    if (take) begin
      remaining <= frame_start ? first_remaining : remaining - 7'd1;
    end
  end

  // select copies
  // Each copy drives the mux of one 32-bit group of the data, so that the
  // select reaches its mux inputs in one buffer stage and the data meets the
  // output budget. The keep attribute stops synthesis from merging the
  // copies into one register.
  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    logic [5:0] select;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        select <= 6'b000001;
      end else if (take) begin
        select <= select_moved;
      end
    end

    assign beat_select[group] = select;
  end

  // output mux
  always_comb begin
    host_rx_data = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int source = 0; source < 2 * SLOTS; source++) begin
        host_rx_data[group*32 +: 32] |= {32{beat_select[group][source]}} & slot_data[source / 2][(source % 2)*256 + group*32 +: 32];
      end
    end
  end

  always_comb begin
    host_rx_prio = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      host_rx_prio |= {3{read_slot[slot]}} & slot_prio[slot];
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
