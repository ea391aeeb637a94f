module ack_gen (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  cfg_ack_coalesce,
  input  logic [15:0] cfg_ack_delay,
  input  logic [15:0] cfg_nack_repeat,

  input  logic [11:0] expected_seq,
  input  logic        frame_accepted,
  input  logic        error_event,
  input  logic        out_of_sequence,
  input  logic        duplicate,
  input  logic        init_request_applied,

  input  logic        ack_sent,
  input  logic        nack_sent,

  output logic        ack_pending,
  output logic [11:0] ack_seq,
  output logic        nack_pending
);

  // the acknowledged sequence follows the receiver one cycle late, in step
  // with the acceptance pulse, so that an ACK never covers a frame that is
  // still counted as unacknowledged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_seq <= 12'hFFF;
    end else begin
      ack_seq <= expected_seq - 12'd1;
    end
  end

  // error state and NACK
  logic error_state;
  logic error_now;
  logic [15:0] repeat_count;
  logic repeat_done;

  assign error_now = error_event || (out_of_sequence && !error_state);
  assign repeat_done = repeat_count >= cfg_nack_repeat;

  // The acceptance has one more register stage than the error event, so an
  // event in the beat after an accepted frame arrives with it. The acceptance
  // ends the error state and that event starts a new one, with its NACK.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_state <= 1'b0;
      nack_pending <= 1'b0;
    end else if (init_request_applied) begin
      error_state <= 1'b0;
      nack_pending <= 1'b0;
    end else if (error_now && (frame_accepted || !error_state || repeat_done)) begin
      error_state <= 1'b1;
      nack_pending <= 1'b1;
    end else if (frame_accepted) begin
      error_state <= 1'b0;
      nack_pending <= 1'b0;
    end else if (nack_sent) begin
      nack_pending <= 1'b0;
    end
  end

  // the count runs on to its own maximum, so that a NACK_REPEAT raised in the
  // error state is met from the cycles already counted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repeat_count <= '0;
    end else if (nack_sent) begin
      repeat_count <= '0;
    end else if (!(&repeat_count)) begin
      repeat_count <= repeat_count + 16'd1;
    end
  end

  // ACK coalescing and delay
  logic [7:0] accepted_count;
  logic [7:0] coalesce;
  logic [15:0] delay_count;
  logic delay_running;
  logic coalesce_done;
  logic delay_done;
  logic ack_due;

  assign coalesce = (cfg_ack_coalesce == 8'd0) ? 8'd1 : cfg_ack_coalesce;
  assign coalesce_done = frame_accepted && ((accepted_count + 8'd1) >= coalesce);
  assign delay_done = delay_running && ((delay_count + 16'd1) >= cfg_ack_delay);

  // an ACK leaving now covers every frame counted so far.
  assign ack_due = duplicate || (ack_sent ? (frame_accepted && (coalesce == 8'd1)) : (coalesce_done || delay_done));

  // an applied INIT request cancels the ACK with the old sequence. One sent
  // in the cycle of the cancel still goes ahead of the INIT answer, where
  // the far end, in link initialization, ignores it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_count <= '0;
      delay_count <= '0;
      delay_running <= 1'b0;
      ack_pending <= 1'b0;
    end else if (init_request_applied) begin
      accepted_count <= '0;
      delay_count <= '0;
      delay_running <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      if (ack_sent) begin
        accepted_count <= {7'd0, frame_accepted};
        delay_running <= frame_accepted;
        delay_count <= '0;
      end else begin
        if (frame_accepted && (accepted_count != 8'hFF)) begin
          accepted_count <= accepted_count + 8'd1;
        end
        if (frame_accepted && !delay_running) begin
          delay_running <= 1'b1;
          delay_count <= '0;
        end else if (delay_running && !delay_done) begin
          delay_count <= delay_count + 16'd1;
        end
      end
      if (ack_due) begin
        ack_pending <= 1'b1;
      end else if (ack_sent) begin
        ack_pending <= 1'b0;
      end
    end
  end

endmodule
