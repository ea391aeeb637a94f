module descriptor_ring (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_valid,
  input  logic [7:0]  write_index,
  input  logic [31:0] write_word,

  input  logic        ack_read,
  input  logic [11:0] ack_seq,
  input  logic        nack_read,
  input  logic [11:0] nack_seq,
  input  logic        replay_read,
  input  logic [11:0] replay_seq,
  input  logic        tail_read,
  input  logic [11:0] tail_seq,

  output logic        ack_granted,
  output logic        nack_granted,
  output logic        replay_granted,
  output logic        tail_granted,

  output logic        result_ack,
  output logic        result_nack,
  output logic        result_replay,
  output logic        result_tail,
  output logic [11:0] result_seq,
  output logic [31:0] result_word
);

  localparam int PENDING = 4;

  // pending writes
  logic [PENDING-1:0] entry_valid;
  logic [PENDING-1:0][7:0] entry_index;
  logic [PENDING-1:0][31:0] entry_word;
  logic [1:0] push_pointer;
  logic [1:0] pop_pointer;
  logic [2:0] pending_count;

  // the queue is drained ahead of every other read once it is nearly full,
  // and ahead of an ACK read only once it is full. First beats are at least
  // three cycles apart, so a full queue holds an ACK read for one cycle and
  // no stream of reads can make the queue overflow.
  logic write_full;
  logic write_forced;
  logic write_now;
  logic read_now;
  logic [11:0] read_seq;

  assign write_full = pending_count == 3'(PENDING);
  assign write_forced = write_full || ((pending_count >= 3'(PENDING - 1)) && !ack_read);
  assign ack_granted = ack_read && !write_full;
  assign nack_granted = nack_read && !ack_read && !write_forced;
  assign replay_granted = replay_read && !write_forced && !ack_read && !nack_read;
  assign tail_granted = tail_read && !write_forced && !ack_read && !nack_read && !replay_read;
  assign read_now = ack_granted || nack_granted || replay_granted || tail_granted;
  assign write_now = (pending_count != 3'd0) && !read_now;

  always_comb begin
    if (ack_read) begin
      read_seq = ack_seq;
    end else if (nack_read) begin
      read_seq = nack_seq;
    end else if (replay_read) begin
      read_seq = replay_seq;
    end else begin
      read_seq = tail_seq;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      push_pointer <= '0;
      pop_pointer <= '0;
      pending_count <= '0;
    end else begin
      if (write_valid) begin
        entry_valid[push_pointer] <= 1'b1;
        push_pointer <= push_pointer + 2'd1;
      end
      if (write_now) begin
        entry_valid[pop_pointer] <= 1'b0;
        pop_pointer <= pop_pointer + 2'd1;
      end
      pending_count <= pending_count + {2'd0, write_valid} - {2'd0, write_now};
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      entry_index[push_pointer] <= write_index;
      entry_word[push_pointer] <= write_word;
    end
  end

  // single-ported ring
  logic [31:0] ram_data;

  sram_256x32 u_ring (
    .clk   (clk),
    .ce    (read_now || write_now),
    .we    (write_now),
    .addr  (write_now ? entry_index[pop_pointer] : read_seq[7:0]),
    .wdata (entry_word[pop_pointer]),
    .rdata (ram_data)
  );

  // a read that hits a pending write takes the pending word. A write that
  // arrives in the cycle of the read is not in the queue yet, so it is
  // compared as well: a NACK of the frame whose first beat is taken in that
  // cycle, or an ACK of the frame before it, reads that frame's entry.
  logic [PENDING-1:0] hit;
  logic arrival_hit;
  logic [31:0] hit_word;

  assign arrival_hit = write_valid && (write_index == read_seq[7:0]);

  always_comb begin
    hit_word = arrival_hit ? write_word : 32'd0;
    for (int i = 0; i < PENDING; i++) begin
      hit[i] = entry_valid[i] && (entry_index[i] == read_seq[7:0]);
      hit_word = hit_word | (hit[i] ? entry_word[i] : 32'd0);
    end
  end

`ifndef SYNTHESIS
  // checks wait for a first reset, because a random start can hold any
  // state until the reset has acted.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  single_hit: assert property (@(posedge clk) reset_seen && rst_n |-> $countones({hit, arrival_hit}) <= 1);
  pending_room: assert property (@(posedge clk)
    reset_seen && rst_n |-> !(write_valid && (pending_count == 3'(PENDING)) && !write_now));
`endif

  logic read_ack;
  logic read_nack;
  logic read_replay;
  logic read_tail;
  logic [11:0] read_seq_q;
  logic bypass;
  logic [31:0] bypass_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack <= 1'b0;
      read_nack <= 1'b0;
      read_replay <= 1'b0;
      read_tail <= 1'b0;
      result_ack <= 1'b0;
      result_nack <= 1'b0;
      result_replay <= 1'b0;
      result_tail <= 1'b0;
    end else begin
      read_ack <= ack_granted;
      read_nack <= nack_granted;
      read_replay <= replay_granted;
      read_tail <= tail_granted;
      result_ack <= read_ack;
      result_nack <= read_nack;
      result_replay <= read_replay;
      result_tail <= read_tail;
    end
  end

  always_ff @(posedge clk) begin
    read_seq_q <= read_seq;
    bypass <= (|hit) || arrival_hit;
    bypass_word <= hit_word;
    result_seq <= read_seq_q;
    result_word <= bypass ? bypass_word : ram_data;
  end

endmodule
