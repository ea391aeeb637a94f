module replay_buffer #(
  parameter int REPLAY_DEPTH = 768
) (
  input  logic         clk,

  input  logic         read_enable,
  input  logic [7:0]   read_row,
  input  logic [1:0]   read_bank,
  input  logic [3:0]   read_busy,

  input  logic         write_request,
  input  logic [7:0]   write_row,
  input  logic [1:0]   write_bank,
  input  logic [255:0] write_data,
  output logic         write_done,

  input  logic [1:0]   data_bank,
  output logic [255:0] read_data
);

  localparam int BANKS = REPLAY_DEPTH / 256;

  logic [BANKS-1:0] read_here;
  logic [BANKS-1:0] write_here;
  logic [BANKS-1:0][255:0] bank_data;

  // a read and a write that meet in one bank: the read wins. The write
  // yields to every bank that the transmitter may read in this cycle, which
  // is known earlier than the bank it does read.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [7:0] row;

    assign read_here[b] = read_enable && (read_bank == 2'(b));
    assign write_here[b] = write_request && (write_bank == 2'(b)) && !read_busy[b];
    assign row = read_here[b] ? read_row : write_row;

    sram_256x128 u_low (
      .clk   (clk),
      .ce    (read_here[b] || write_here[b]),
      .we    (write_here[b]),
      .addr  (row),
      .wdata (write_data[127:0]),
      .rdata (bank_data[b][127:0])
    );

    sram_256x128 u_high (
      .clk   (clk),
      .ce    (read_here[b] || write_here[b]),
      .we    (write_here[b]),
      .addr  (row),
      .wdata (write_data[255:128]),
      .rdata (bank_data[b][255:128])
    );
  end

  assign write_done = |write_here;

  // bank mux, selected by the bank read in the cycle before
  if (BANKS == 1) begin : g_one_bank
    assign read_data = bank_data[0];
  end else begin : g_bank_mux
    assign read_data = bank_data[data_bank[$clog2(BANKS)-1:0]];
  end

endmodule
