module tx_framer
  import llr_pkg::*;
#(
  parameter int REPLAY_DEPTH = 768
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] beat_data,
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [2:0]   beat_prio,
  output logic         host_tx_ready,
  output logic         host_length_error,

  input  logic         link_init,
  input  logic [11:0]  tail_seq,
  input  logic [10:0]  release_stamp,

  output logic [11:0]  head_seq,
  output logic [10:0]  alloc_stamp,
  output logic [11:0]  written_seq,

  output logic         first_arrival,
  output logic [9:0]   arrival_address,

  output logic         desc_write,
  output logic [7:0]   desc_index,
  output logic [31:0]  desc_word,

  output logic         write_request,
  output logic [9:0]   write_address,
  output logic [255:0] write_data,
  input  logic         write_done
);

  localparam int BANKS = REPLAY_DEPTH / 256;
  localparam int FIFO_DEPTH = 8;

  // beats reach the framer four cycles after host_tx_ready is decided, and
  // their reservation lands one cycle after the first beat. Frames that start
  // in those six cycles take at most five beats plus one maximum frame, so
  // the buffer must have that much room before ready rises.
  localparam int SPACE_MARGIN = FRAME_MAX_BEATS + 5;
  localparam logic [10:0] USED_LIMIT = 11'(REPLAY_DEPTH - SPACE_MARGIN);
  localparam logic [11:0] OUTSTANDING_LIMIT = 12'd254;
  localparam logic [3:0] FIFO_LIMIT = 4'(FIFO_DEPTH - 5);

  // frame boundaries of the host stream
  logic host_in_frame;
  logic [6:0] beats_left;
  logic first_beat;
  logic last_by_count;
  logic [12:0] length;
  logic [12:0] length_fixed;
  logic [6:0] last_index;

  assign first_beat = beat_valid && !host_in_frame;
  assign last_by_count = host_in_frame && (beats_left == 7'd1);
  assign length = beat_data[FRAME_LENGTH_LSB +: LENGTH_BITS];
  assign last_index = length_fixed[11:5] - {6'd0, length_fixed[4:0] == 5'd0};

  always_comb begin
    if (length < FRAME_MIN_BYTES) begin
      length_fixed = FRAME_MIN_BYTES;
    end else if (length > FRAME_MAX_BYTES) begin
      length_fixed = FRAME_MAX_BYTES;
    end else begin
      length_fixed = length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_in_frame <= 1'b0;
      beats_left <= '0;
      head_seq <= '0;
      arrival_address <= '0;
      host_length_error <= 1'b0;
    end else begin
      if (beat_valid) begin
        host_in_frame <= !last_by_count;
        beats_left <= first_beat ? last_index : beats_left - 7'd1;
        arrival_address <= next_beat_address(arrival_address, BANKS);
      end
      if (first_beat) begin
        head_seq <= head_seq + 12'd1;
      end
      host_length_error <= beat_valid && (beat_last != last_by_count);
    end
  end

  assign first_arrival = first_beat;

  // reservation, one cycle after the first beat
  logic reserve;
  logic [7:0] reserve_beats;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve <= 1'b0;
      reserve_beats <= '0;
      alloc_stamp <= '0;
    end else begin
      reserve <= first_beat;
      if (first_beat) begin
        reserve_beats <= {1'b0, last_index} + 8'd1;
      end
      if (reserve) begin
        alloc_stamp <= alloc_stamp + {3'd0, reserve_beats};
      end
    end
  end

  // the previous frame is at least three beats back, so its reservation has
  // already landed in alloc_stamp.
  assign desc_write = first_beat;
  assign desc_index = head_seq[7:0];
  assign desc_word = {11'd0, alloc_stamp, arrival_address};

  // beat FIFO
  logic [255:0] fifo_data [FIFO_DEPTH];
  logic fifo_last [FIFO_DEPTH];
  logic [3:0] push_pointer;
  logic [3:0] pop_pointer;
  logic [3:0] fifo_count;
  logic [255:0] push_data;

  assign push_data = first_beat ? {beat_data[255:64], frame_word(head_seq, beat_prio, length_fixed)} : beat_data;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [255:0] entry_data;
    logic entry_last;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (beat_valid && (push_pointer[2:0] == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
      entry_last <= last_by_count;
    end

    assign fifo_data[i] = entry_data;
    assign fifo_last[i] = entry_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer <= '0;
      pop_pointer <= '0;
    end else begin
      if (beat_valid) begin
        push_pointer <= push_pointer + 4'd1;
      end
      if (write_done) begin
        pop_pointer <= pop_pointer + 4'd1;
      end
    end
  end

  assign fifo_count = push_pointer - pop_pointer;

`ifndef SYNTHESIS
  // checks wait for a first reset, because a random start can hold any
  // state until the reset has acted.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  fifo_room: assert property (@(posedge clk)
    reset_seen && rst_n |-> !(beat_valid && !write_done && (fifo_count == 4'(FIFO_DEPTH))));
`endif

  // writes into the replay buffer
  // The FIFO's read mux is selected by one-hot copies of the pop pointer, one
  // for each 64-bit group of the data. Decoded from the 3-bit pointer, the
  // select reached its 2,048 mux inputs through five buffer stages, in the
  // cycle that ends at the macros' setup. The keep attribute stops synthesis
  // from merging the copies into one register.
  localparam int GROUPS = 4;

  logic [FIFO_DEPTH-1:0] pop_select [GROUPS];
  logic                  write_last;

  for (genvar group = 0; group < GROUPS; group++) begin : g_pop_select
    logic [FIFO_DEPTH-1:0] select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        select <= FIFO_DEPTH'(1);
      end else if (write_done) begin
        select <= {select[FIFO_DEPTH-2:0], select[FIFO_DEPTH-1]};
      end
    end

    assign pop_select[group] = select;
  end

  assign write_request = push_pointer != pop_pointer;

  always_comb begin
    write_data = '0;
    write_last = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        write_data[group*64 +: 64] |= {64{pop_select[group][entry]}} & fifo_data[entry][group*64 +: 64];
      end
    end
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      write_last |= pop_select[0][entry] && fifo_last[entry];
    end
  end

  // the address after the current one is kept ready, and a frame counts as
  // written one cycle after its last beat, to keep both off the read
  // arbitration path.
  logic [9:0] write_address_next;
  logic frame_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      write_address_next <= next_beat_address(10'd0, BANKS);
      frame_written <= 1'b0;
      written_seq <= '0;
    end else begin
      if (write_done) begin
        write_address <= write_address_next;
        write_address_next <= next_beat_address(write_address_next, BANKS);
      end
      frame_written <= write_done && write_last;
      if (frame_written) begin
        written_seq <= written_seq + 12'd1;
      end
    end
  end

  // permission to present beats. Every cycle of ready lets at most one beat
  // in, three cycles later. While the permissions still in flight are fewer
  // than the beats the current frame lacks, ready stays up whatever the
  // space, because those beats are already reserved. Without this a frame
  // larger than the free margin could never be completed.
  //
  // Only a frame whose room was checked is owed its beats. A first beat that
  // follows a ready granted with room by one to three cycles is covered by
  // that check; a first beat presented in the grace after ready fell is not,
  // and its frame waits for the same room as a new frame, beyond its own
  // first beat. That room is judged without the rest of the waiting frame's
  // reservation and its sequence, which are already in used and outstanding
  // once its reservation has landed.
  logic [10:0] used;
  logic [11:0] outstanding;
  logic [2:0] ready_history;
  logic [2:0] permits;
  logic frame_owed;
  logic new_frame_fits;
  logic waiting_frame_fits;
  logic ready_next;
  logic ready_checked;
  logic [2:0] checked_history;
  logic frame_checked;
  logic first_beat_checked;

  assign used = alloc_stamp - release_stamp;
  assign outstanding = head_seq - tail_seq;
  assign permits = {2'd0, host_tx_ready} + {2'd0, ready_history[0]} + {2'd0, ready_history[1]} + {2'd0, ready_history[2]};
  assign frame_owed = host_in_frame && frame_checked && ({4'd0, permits} < beats_left);
  assign new_frame_fits = (used <= USED_LIMIT) && (outstanding <= OUTSTANDING_LIMIT);
  assign waiting_frame_fits = host_in_frame && !frame_checked && !reserve &&
                              ({1'b0, used} < {1'b0, USED_LIMIT} + {4'd0, reserve_beats}) &&
                              (outstanding <= OUTSTANDING_LIMIT + 12'd1);
  assign ready_next = !link_init && (fifo_count <= FIFO_LIMIT) && (frame_owed || new_frame_fits || waiting_frame_fits);
  assign first_beat_checked = |checked_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_tx_ready <= 1'b0;
      ready_history <= '0;
      ready_checked <= 1'b0;
      checked_history <= '0;
      frame_checked <= 1'b0;
    end else begin
      host_tx_ready <= ready_next;
      ready_history <= {ready_history[1:0], host_tx_ready};
      ready_checked <= ready_next && new_frame_fits;
      checked_history <= {checked_history[1:0], ready_checked};
      frame_checked <= (first_beat ? first_beat_checked : frame_checked) || new_frame_fits || waiting_frame_fits;
    end
  end

endmodule
