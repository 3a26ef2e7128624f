// ---------------------------------------------------------------------------
// mcb_desc_fifo.sv : descriptor FIFO from a receiver to the core
// ---------------------------------------------------------------------------

module mcb_desc_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_push,
  input  logic [31:0] wr_data,
  output logic        wr_full,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  input  logic        rd_pop,
  output logic        rd_valid,
  output logic [31:0] rd_data
);

  logic [31:0] entry_q [8];
  logic [3:0]  wr_bin_q;
  logic [3:0]  wr_gray_q;
  logic [3:0]  rd_gray_sync;
  logic        write_entry;
  logic [3:0]  wr_bin_next;
  logic        wr_open_q;

  logic [3:0]  rd_bin_q;
  logic [3:0]  rd_gray_q;
  logic [3:0]  wr_gray_sync;
  logic        wr_open_sync;
  logic        rd_valid_q;
  logic [31:0] rd_data_q;
  logic        entry_covered;
  logic        load_output;
  logic [3:0]  rd_bin_next;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  assign wr_full     = (wr_gray_q == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign write_entry = wr_push & ~wr_full & ~wr_clear;
  assign wr_bin_next = wr_bin_q + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_open_q <= 1'b0;
    end else begin
      wr_open_q <= ~wr_clear;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else if (write_entry) begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Storage has no reset because the read side copies an entry only after
  // the synchronized write pointer shows that it was written.
  always_ff @(posedge wr_clk) begin
    if (write_entry) begin
      entry_q[wr_bin_q[2:0]] <= wr_data;
    end
  end

  mcb_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // A write side reset moves the pointer to 0 at once. The pointer takes two
  // more stages than the open flag, so the flag has closed the read side
  // before the jump arrives and no stale entry is loaded.
  mcb_sync #(.WIDTH(1)) u_wr_open_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_open_q),
    .q     (wr_open_sync)
  );

  mcb_sync #(.WIDTH(4), .STAGES(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  // The output register loads an entry only once the synchronized write
  // pointer has passed it, so the storage is stable when it is sampled.
  assign entry_covered = wr_open_sync & (rd_gray_q != wr_gray_sync);
  assign load_output   = entry_covered & (~rd_valid_q | rd_pop);
  assign rd_bin_next   = rd_bin_q + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_q   <= '0;
      rd_gray_q  <= '0;
      rd_valid_q <= 1'b0;
      rd_data_q  <= '0;
    end else if (rd_clear) begin
      rd_bin_q   <= '0;
      rd_gray_q  <= '0;
      rd_valid_q <= 1'b0;
    end else if (load_output) begin
      rd_bin_q   <= rd_bin_next;
      rd_gray_q  <= rd_bin_next ^ (rd_bin_next >> 1);
      rd_valid_q <= 1'b1;
      rd_data_q  <= entry_q[rd_bin_q[2:0]];
    end else if (rd_pop) begin
      rd_valid_q <= 1'b0;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_data  = rd_data_q;

endmodule
