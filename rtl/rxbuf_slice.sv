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
  // Each slice keeps its own stage, so that no slice's reset crosses the
  // partition. Synthesis otherwise merges the four into one register.
  logic reset_n;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // configuration copies
  // Each slice registers its own copy of the thresholds and the refresh
  // period, so that its PFC controller's compares and refresh counters sit
  // beside its queue manager. With one register shared by the four slices,
  // the placer pulled the compares of slices 2 and 3 toward the partition's
  // west half, where the shared register stood, and the path from slice 3's
  // beat register to its XON request ran about 240 um out and back through
  // eight buffers (-193.4 ps at SS in run rxbuf-22, every one of the worst
  // endpoints in a PFC controller). The copies add one cycle between a
  // configuration write and its effect. The keep attribute stops synthesis
  // from merging the copies.
  logic [55:0] slice_xoff_threshold;
  logic [55:0] slice_xon_threshold;
  logic [15:0] slice_pause_refresh;

  (* keep *)
  always_ff @(posedge core_clk) begin
    slice_xoff_threshold <= xoff_threshold;
    slice_xon_threshold <= xon_threshold;
    slice_pause_refresh <= pause_refresh;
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
    .xoff_threshold      (slice_xoff_threshold),
    .xon_threshold       (slice_xon_threshold),
    .pause_refresh       (slice_pause_refresh),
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

  // next beat to load
  // The first beat of a row that arrives while its slot is the next to be
  // read is loaded from the macro output in the same cycle as the slot. It
  // is then offered in the cycle after capture, which is what keeps a beat on
  // offer in every cycle with three slots.
  logic [SLOTS-1:0]       read_slot;
  logic                   read_half;
  logic                   frame_start;
  logic [6:0]             remaining;
  logic                   from_macro;
  logic [2*SLOTS-1:0]     source_select;
  logic [255:0]           source_data;
  logic [LENGTH_BITS-1:0] source_length;
  logic [2:0]             source_prio;
  logic                   source_valid;
  logic                   source_last;
  logic                   leave;

  assign from_macro = capture && |(write_slot & read_slot & ~slots_valid);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_source_select
    assign source_select[2*slot] = read_slot[slot] && slots_valid[slot] && !read_half;
    assign source_select[2*slot + 1] = read_slot[slot] && slots_valid[slot] && read_half;
  end

  always_comb begin
    source_data = {256{from_macro}} & read_data[255:0];
    for (int source = 0; source < 2 * SLOTS; source++) begin
      source_data |= {256{source_select[source]}} & slot_data[source / 2][(source % 2)*256 +: 256];
    end
  end

  always_comb begin
    source_length = {LENGTH_BITS{from_macro}} & read_data[FRAME_LENGTH_LSB +: LENGTH_BITS];
    source_prio = {3{from_macro}} & capture_prio;
    for (int slot = 0; slot < SLOTS; slot++) begin
      source_length |= {LENGTH_BITS{source_select[2*slot]}} & slot_data[slot][FRAME_LENGTH_LSB +: LENGTH_BITS];
      source_prio |= {3{read_slot[slot] && slots_valid[slot]}} & slot_prio[slot];
    end
  end

  assign source_valid = |(slots_valid & read_slot) || from_macro;
  assign source_last = !frame_start && remaining == 7'd1;
  assign leave = read_half || source_last;

  // output stages
  // The port shows one of two stage registers, which are loaded in turn. A
  // stage is loaded only when its registered valid flag is clear, so neither
  // the load nor the stage clock gate depends on host_rx_ready.
  logic             load;
  logic [1:0]       load_into;
  logic             load_stage;
  logic             offer_stage;
  logic             take;
  logic [1:0]       taken;
  logic [SLOTS-1:0] offer_free;
  logic [1:0]       stage_valid;
  logic [1:0]       stage_last;
  logic [2:0]       stage_prio [2];
  logic [SLOTS-1:0] stage_free [2];
  logic [255:0]     stage_data [2];

  assign load = source_valid && !stage_valid[load_stage];
  assign load_into = {load && load_stage, load && !load_stage};
  assign take = host_rx_valid && host_rx_ready;
  assign taken = {take && offer_stage, take && !offer_stage};
  assign offer_free = offer_stage ? stage_free[1] : stage_free[0];

  // slots and read position
  // A slot is freed when the host takes the row's last beat, not when the
  // beat is loaded, so the rows held for the host stay within three slots.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      slots_valid <= '0;
      read_slot <= 3'b001;
      read_half <= 1'b0;
      frame_start <= 1'b1;
      load_stage <= 1'b0;
    end else begin
      slots_valid <= (slots_valid | (capture ? write_slot : '0)) & ~(take ? offer_free : '0);
      if (load) begin
        read_slot <= leave ? {read_slot[1:0], read_slot[2]} : read_slot;
        read_half <= !leave;
        frame_start <= source_last;
        load_stage <= !load_stage;
      end
    end
  end

  // beats left in the frame after the last one loaded
  always_ff @(posedge core_clk) begin
    if (load) begin
      remaining <= frame_start ? 7'((source_length - 13'd1) >> 5) : remaining - 7'd1;
    end
  end

  for (genvar stage = 0; stage < 2; stage++) begin : g_stage
    logic         stage_clock;
    logic [255:0] beat;

    clock_gate u_stage_gate (
      .clk       (core_clk),
      .enable    (load_into[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      beat <= source_data;
    end

    assign stage_data[stage] = beat;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_prio[0] <= '0;
      stage_prio[1] <= '0;
      stage_free[0] <= '0;
      stage_free[1] <= '0;
    end else begin
      stage_valid <= (stage_valid & ~taken) | load_into;
      for (int stage = 0; stage < 2; stage++) begin
        if (load_into[stage]) begin
          stage_last[stage] <= source_last;
          stage_prio[stage] <= source_prio;
          stage_free[stage] <= leave ? read_slot : '0;
        end
      end
    end
  end

  // port registers
  // host_rx_ready only chooses between the next values with and without a
  // take, which are formed from registers.
  logic       kept_valid;
  logic       kept_last;
  logic [2:0] kept_prio;
  logic       moved_valid;
  logic       moved_last;
  logic [2:0] moved_prio;

  assign kept_valid = host_rx_valid || load_into[offer_stage];
  assign kept_last = load_into[offer_stage] ? source_last : host_rx_last;
  assign kept_prio = load_into[offer_stage] ? source_prio : host_rx_prio;
  assign moved_valid = stage_valid[!offer_stage] || load_into[!offer_stage];
  assign moved_last = load_into[!offer_stage] ? source_last : stage_last[!offer_stage];
  assign moved_prio = load_into[!offer_stage] ? source_prio : stage_prio[!offer_stage];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      offer_stage <= 1'b0;
      host_rx_valid <= 1'b0;
      host_rx_last <= 1'b0;
      host_rx_prio <= '0;
    end else if (take) begin
      offer_stage <= !offer_stage;
      host_rx_valid <= moved_valid;
      host_rx_last <= moved_last;
      host_rx_prio <= moved_prio;
    end else begin
      host_rx_valid <= kept_valid;
      host_rx_last <= kept_last;
      host_rx_prio <= kept_prio;
    end
  end

  // output multiplexer
  // The stage select is kept in eight one-hot copies, each driving the
  // multiplexer of one 32-bit group, so that host_rx_data is one AND-OR gate
  // after a register. The keep attribute stops synthesis from merging the
  // copies.
  localparam int GROUPS = 8;

  for (genvar group = 0; group < GROUPS; group++) begin : g_pick
    logic [1:0] pick;

    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        pick <= 2'b01;
      end else if (take) begin
        pick <= {pick[0], pick[1]};
      end
    end

    assign host_rx_data[group*32 +: 32] = ({32{pick[0]}} & stage_data[0][group*32 +: 32]) | ({32{pick[1]}} & stage_data[1][group*32 +: 32]);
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
