module axi_regs #(
  parameter int REPLAY_DEPTH = 768
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            clock_running,

  input  logic [11:2]     s_axi_awaddr,
  input  logic            s_axi_awvalid,
  output logic            s_axi_awready,
  input  logic [15:0]     s_axi_wdata,
  input  logic [1:0]      s_axi_wstrb,
  input  logic            s_axi_wvalid,
  output logic            s_axi_wready,
  output logic [1:0]      s_axi_bresp,
  output logic            s_axi_bvalid,
  input  logic            s_axi_bready,
  input  logic [11:2]     s_axi_araddr,
  input  logic            s_axi_arvalid,
  output logic            s_axi_arready,
  output logic [31:0]     s_axi_rdata,
  output logic [1:0]      s_axi_rresp,
  output logic            s_axi_rvalid,
  input  logic            s_axi_rready,

  output logic [7:0]      cfg_ack_coalesce,
  output logic [15:0]     cfg_ack_delay,
  output logic [15:0]     cfg_replay_timeout,
  output logic [15:0]     cfg_nack_repeat,
  output logic [15:0]     cfg_pause_quanta,
  output logic [15:0]     cfg_pause_refresh,
  output logic [15:0]     cfg_init_interval,
  output logic [7:0][6:0] cfg_xoff_threshold,
  output logic [7:0][6:0] cfg_xon_threshold,

  output logic [1:0]      stat_channel,
  output logic [3:0]      stat_counter,
  input  logic [31:0]     stat_data,
  input  logic [3:0]      link_up
);

  localparam logic [31:0] BlockId = 32'h4C4C_5201;

  localparam logic [1:0] RespOkay = 2'd0;
  localparam logic [1:0] RespSlaveError = 2'd2;

  localparam logic [9:0] WordId = 10'h000;
  localparam logic [9:0] WordReplayDepth = 10'h001;
  localparam logic [9:0] WordAckCoalesce = 10'h004;
  localparam logic [9:0] WordAckDelay = 10'h005;
  localparam logic [9:0] WordReplayTimeout = 10'h006;
  localparam logic [9:0] WordNackRepeat = 10'h007;
  localparam logic [9:0] WordPauseQuanta = 10'h008;
  localparam logic [9:0] WordPauseRefresh = 10'h009;
  localparam logic [9:0] WordInitInterval = 10'h00A;

  // word groups: thresholds at 0x040 and 0x060, channel blocks at 0x100
  localparam logic [6:0] GroupXoff = 7'h02;
  localparam logic [6:0] GroupXon = 7'h03;
  localparam logic [3:0] GroupChannels = 4'h1;
  localparam logic [3:0] IndexStatus = 4'hF;

  logic        write_take;
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic [9:0]  held_word;
  logic [15:0] held_data;
  logic [1:0]  held_strobe;
  logic [9:0]  write_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic [6:0]  write_group;
  logic [2:0]  write_priority;
  logic [15:0] write_mask;
  logic        write_mapped;

  logic        read_take;
  logic [9:0]  read_word;
  logic [6:0]  read_group;
  logic [3:0]  read_block;
  logic [2:0]  read_priority;
  logic [31:0] read_value;
  logic        read_mapped;

  logic write_pending;
  logic read_pending;
  logic address_ready;
  logic data_ready;
  logic read_ready;

  // handshakes
  // The ready outputs depend on registers alone, so no ready follows its
  // valid input within the cycle. An address or data beat that comes alone
  // is held until the other one is taken, and the write is made then.
  assign address_ready = !write_pending && !address_held && rst_n && clock_running;
  assign data_ready = !write_pending && !data_held && rst_n && clock_running;
  assign read_ready = !read_pending && rst_n && clock_running;

  // The handshake outputs are idle while the synchronized reset is low: the
  // readies through their own terms above, the responses here, since their
  // registers clear only at the next edge. The top keeps axi_clk running
  // after both resets are asserted until the synchronizer has taken the
  // reset. clock_running, low while the clock is stopped and at its first
  // edge after it starts again, holds them idle whatever state the registers
  // were left in or powered up with.
  assign s_axi_awready = address_ready;
  assign s_axi_wready = data_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bvalid = write_pending && rst_n && clock_running;
  assign s_axi_rvalid = read_pending && rst_n && clock_running;

  assign address_take = s_axi_awvalid && address_ready;
  assign data_take = s_axi_wvalid && data_ready;
  assign write_take = (address_take || address_held) && (data_take || data_held);
  assign read_take = s_axi_arvalid && read_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= (address_held || address_take) && !write_take;
      data_held <= (data_held || data_take) && !write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (address_take) begin
      held_word <= s_axi_awaddr[11:2];
    end
    if (data_take) begin
      held_data <= s_axi_wdata;
      held_strobe <= s_axi_wstrb;
    end
  end

  assign write_word = address_held ? held_word : s_axi_awaddr[11:2];
  assign write_data = data_held ? held_data : s_axi_wdata;
  assign write_strobe = data_held ? held_strobe : s_axi_wstrb;
  assign write_group = write_word[9:3];
  assign write_priority = write_word[2:0];
  assign write_mask = {{8{write_strobe[1]}}, {8{write_strobe[0]}}};

  always_comb begin
    write_mapped = 1'b0;
    if (write_group == GroupXoff || write_group == GroupXon) begin
      write_mapped = 1'b1;
    end else begin
      case (write_word)
        WordAckCoalesce,
        WordAckDelay,
        WordReplayTimeout,
        WordNackRepeat,
        WordPauseQuanta,
        WordPauseRefresh,
        WordInitInterval: write_mapped = 1'b1;
        default: write_mapped = 1'b0;
      endcase
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_coalesce <= 8'd4;
      cfg_ack_delay <= 16'd64;
      cfg_replay_timeout <= 16'd896;
      cfg_nack_repeat <= 16'd717;
      cfg_pause_quanta <= 16'd4096;
      cfg_pause_refresh <= 16'd5736;
      cfg_init_interval <= 16'd256;
      cfg_xoff_threshold <= {8{7'd24}};
      cfg_xon_threshold <= {8{7'd12}};
    end else if (write_take) begin
      case (write_word)
        WordAckCoalesce: cfg_ack_coalesce <= (cfg_ack_coalesce & ~write_mask[7:0]) | (write_data[7:0] & write_mask[7:0]);
        WordAckDelay: cfg_ack_delay <= (cfg_ack_delay & ~write_mask) | (write_data & write_mask);
        WordReplayTimeout: cfg_replay_timeout <= (cfg_replay_timeout & ~write_mask) | (write_data & write_mask);
        WordNackRepeat: cfg_nack_repeat <= (cfg_nack_repeat & ~write_mask) | (write_data & write_mask);
        WordPauseQuanta: cfg_pause_quanta <= (cfg_pause_quanta & ~write_mask) | (write_data & write_mask);
        WordPauseRefresh: cfg_pause_refresh <= (cfg_pause_refresh & ~write_mask) | (write_data & write_mask);
        WordInitInterval: cfg_init_interval <= (cfg_init_interval & ~write_mask) | (write_data & write_mask);
        default: ;
      endcase
      if (write_group == GroupXoff) begin
        cfg_xoff_threshold[write_priority] <= (cfg_xoff_threshold[write_priority] & ~write_mask[6:0]) | (write_data[6:0] & write_mask[6:0]);
      end
      if (write_group == GroupXon) begin
        cfg_xon_threshold[write_priority] <= (cfg_xon_threshold[write_priority] & ~write_mask[6:0]) | (write_data[6:0] & write_mask[6:0]);
      end
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      s_axi_bresp <= RespOkay;
    end else if (write_take) begin
      write_pending <= 1'b1;
      s_axi_bresp <= write_mapped ? RespOkay : RespSlaveError;
    end else if (s_axi_bready) begin
      write_pending <= 1'b0;
    end
  end

  // read select
  assign read_word = s_axi_araddr[11:2];
  assign read_group = read_word[9:3];
  assign read_block = read_word[9:6];
  assign read_priority = read_word[2:0];
  assign stat_channel = read_word[5:4];
  assign stat_counter = read_word[3:0];

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_block == GroupChannels) begin
      if (stat_counter < 4'd10) begin
        read_value = stat_data;
      end else if (stat_counter == IndexStatus) begin
        read_value[0] = link_up[stat_channel];
      end else begin
        read_mapped = 1'b0;
      end
    end else if (read_group == GroupXoff) begin
      read_value[6:0] = cfg_xoff_threshold[read_priority];
    end else if (read_group == GroupXon) begin
      read_value[6:0] = cfg_xon_threshold[read_priority];
    end else begin
      case (read_word)
        WordId: read_value = BlockId;
        WordReplayDepth: read_value = 32'(REPLAY_DEPTH);
        WordAckCoalesce: read_value[7:0] = cfg_ack_coalesce;
        WordAckDelay: read_value[15:0] = cfg_ack_delay;
        WordReplayTimeout: read_value[15:0] = cfg_replay_timeout;
        WordNackRepeat: read_value[15:0] = cfg_nack_repeat;
        WordPauseQuanta: read_value[15:0] = cfg_pause_quanta;
        WordPauseRefresh: read_value[15:0] = cfg_pause_refresh;
        WordInitInterval: read_value[15:0] = cfg_init_interval;
        default: read_mapped = 1'b0;
      endcase
    end
  end

  // read response, loaded only when a read is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      s_axi_rresp <= RespOkay;
    end else if (read_take) begin
      read_pending <= 1'b1;
      s_axi_rresp <= read_mapped ? RespOkay : RespSlaveError;
    end else if (s_axi_rready) begin
      read_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      s_axi_rdata <= read_value;
    end
  end

endmodule
