// ---------------------------------------------------------------------------
// mcb_pktbuf.sv : packet buffer banks, slot bitmap, bank arbitration
// ---------------------------------------------------------------------------

module mcb_pktbuf (
  input  logic        clk,
  input  logic        rst_n,

  output logic        alloc_valid,
  output logic [6:0]  alloc_slot,
  input  logic        alloc_take,

  input  logic        wr_valid,
  input  logic [6:0]  wr_slot,
  input  logic [2:0]  wr_row,
  input  logic [63:0] wr_data,
  output logic        wr_ready,

  input  logic [3:0]  rd_req,
  input  logic [39:0] rd_addr,
  output logic [3:0]  rd_ack,
  output logic [3:0]  rd_valid,
  output logic [63:0] rd_data,

  input  logic [4:0]  release_valid,
  input  logic [34:0] release_slot,

  input  logic [1:0]   bist_en,
  input  logic [1:0]   bist_men,
  input  logic [1:0]   bist_write,
  input  logic [1:0]   bist_read,
  input  logic [17:0]  bist_addr,
  input  logic [127:0] bist_data,
  output logic [127:0] bank_data
);

  // ---------------------------------------------------------------------------
  // Read arbitration
  // ---------------------------------------------------------------------------

  // One read is granted per cycle, which covers four carriers at full rate
  // (8 rows in 35 stream words each). The grant is registered so that the
  // write path sees only a register when it checks for a bank conflict.
  logic       grant_valid_q;
  logic [1:0] grant_port_q;
  logic       grant_bank_q;
  logic [8:0] grant_addr_q;
  logic [1:0] round_robin_q;
  logic [3:0] candidates;
  logic       pick_valid;
  logic [1:0] pick_port;

  // Round robin, without the port acknowledged now
  always_comb begin
    candidates = rd_req;
    if (grant_valid_q) begin
      candidates[grant_port_q] = 1'b0;
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_port  = round_robin_q;
    for (int offset = 3; offset >= 0; offset--) begin
      if (candidates[2'(round_robin_q + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick_port  = 2'(round_robin_q + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_port_q  <= '0;
      grant_bank_q  <= 1'b0;
      grant_addr_q  <= '0;
      round_robin_q <= '0;
    end else begin
      grant_valid_q <= pick_valid;
      if (pick_valid) begin
        grant_port_q  <= pick_port;
        grant_bank_q  <= rd_addr[10*pick_port + 3];
        grant_addr_q  <= {rd_addr[10*pick_port + 4 +: 6], rd_addr[10*pick_port +: 3]};
        round_robin_q <= pick_port + 2'd1;
      end
    end
  end

  always_comb begin
    rd_ack = 4'b0000;
    if (grant_valid_q) begin
      rd_ack[grant_port_q] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Free slot bitmap and allocation
  // ---------------------------------------------------------------------------

  // Each bank keeps a registered candidate, the lowest free slot. A taken
  // candidate is found again a cycle later from the updated bitmap, and the
  // next segment meanwhile takes the other bank's candidate.
  logic [127:0] free_q;
  logic [127:0] free_next;
  logic [63:0]  free_bank [2];
  logic [1:0]   cand_valid_q;
  logic [5:0]   cand_index_q [2];
  logic [1:0]   any_free;
  logic [5:0]   lowest_free [2];
  logic         last_bank_q;
  logic         prefer_bank;
  logic         alloc_bank;
  logic [1:0]   taken;

  always_comb begin
    for (int s = 0; s < 64; s++) begin
      free_bank[0][s] = free_q[2*s];
      free_bank[1][s] = free_q[2*s + 1];
    end
  end

  // Tree encoders, because a plain loop builds a 64-deep priority chain.
  // The top bit of a byte never changes the index, only whether one is found.
  function automatic logic [2:0] lowest_in_byte(input logic [6:0] bits);
    logic [2:0] half;
    logic       pair_low;
    logic [2:0] index;
    index[2] = ~(|bits[3:0]);
    half     = index[2] ? bits[6:4] : bits[2:0];
    index[1] = ~(|half[1:0]);
    pair_low = index[1] ? half[2] : half[0];
    index[0] = ~pair_low;
    return index;
  endfunction

  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] inner [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      inner[g]     = lowest_in_byte(bits[8*g +: 7]);
    end
    group = lowest_in_byte(group_any[6:0]);
    return {|group_any, group, inner[group]};
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      {any_free[b], lowest_free[b]} = lowest_set(free_bank[b]);
    end
  end

  // A read granted in this cycle holds its bank at the pins next, so the
  // other bank is taken if it can be. Otherwise banks alternate to spread
  // the later reads.
  assign prefer_bank = grant_valid_q ? ~grant_bank_q : ~last_bank_q;
  assign alloc_bank  = cand_valid_q[prefer_bank] ? prefer_bank : ~prefer_bank;
  assign alloc_valid = |cand_valid_q;
  assign alloc_slot  = {cand_index_q[alloc_bank], alloc_bank};

  assign taken[0] = alloc_take & ~alloc_bank;
  assign taken[1] = alloc_take & alloc_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid_q    <= '0;
      cand_index_q[0] <= '0;
      cand_index_q[1] <= '0;
      last_bank_q     <= 1'b1;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (taken[b]) begin
          cand_valid_q[b] <= 1'b0;
        end else if (!cand_valid_q[b]) begin
          cand_valid_q[b] <= any_free[b];
          cand_index_q[b] <= lowest_free[b];
        end
      end
      if (alloc_take) begin
        last_bank_q <= alloc_bank;
      end
    end
  end

  // Takes and releases
  always_comb begin
    free_next = free_q;
    if (alloc_take) begin
      free_next[alloc_slot] = 1'b0;
    end
    for (int p = 0; p < 5; p++) begin
      if (release_valid[p]) begin
        free_next[release_slot[7*p +: 7]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= '1;
    end else begin
      free_q <= free_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro pin registers
  // ---------------------------------------------------------------------------

  logic        pin_en_q    [2];
  logic        pin_we_q    [2];
  logic [8:0]  pin_addr_q  [2];
  logic [63:0] pin_wdata_q [2];
  logic [1:0]  read_here;
  logic [1:0]  write_here;

  assign wr_ready = ~(grant_valid_q & (grant_bank_q == wr_slot[0]));

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_here[b]  = grant_valid_q & (grant_bank_q == 1'(b));
      write_here[b] = wr_valid & wr_ready & (wr_slot[0] == 1'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        pin_en_q[b]   <= 1'b0;
        pin_we_q[b]   <= 1'b0;
        pin_addr_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        pin_en_q[b] <= read_here[b] | write_here[b];
        pin_we_q[b] <= write_here[b];
        if (read_here[b]) begin
          pin_addr_q[b] <= grant_addr_q;
        end else if (write_here[b]) begin
          pin_addr_q[b] <= {wr_slot[6:1], wr_row};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (write_here[b]) begin
        pin_wdata_q[b] <= wr_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [63:0] bank_rdata [2];

  mcb_sram_1p_512x64 u_bank0 (
    .clk        (clk),
    .en         (pin_en_q[0]),
    .we         (pin_we_q[0]),
    .addr       (pin_addr_q[0]),
    .wdata      (pin_wdata_q[0]),
    .rdata      (bank_rdata[0]),
    .bist_en    (bist_en[0]),
    .bist_men   (bist_men[0]),
    .bist_write (bist_write[0]),
    .bist_read  (bist_read[0]),
    .bist_addr  (bist_addr[8:0]),
    .bist_data  (bist_data[63:0])
  );

  mcb_sram_1p_512x64 u_bank1 (
    .clk        (clk),
    .en         (pin_en_q[1]),
    .we         (pin_we_q[1]),
    .addr       (pin_addr_q[1]),
    .wdata      (pin_wdata_q[1]),
    .rdata      (bank_rdata[1]),
    .bist_en    (bist_en[1]),
    .bist_men   (bist_men[1]),
    .bist_write (bist_write[1]),
    .bist_read  (bist_read[1]),
    .bist_addr  (bist_addr[17:9]),
    .bist_data  (bist_data[127:64])
  );

  assign bank_data = {bank_rdata[1], bank_rdata[0]};

  // ---------------------------------------------------------------------------
  // Read return
  // ---------------------------------------------------------------------------

  logic       pin_read_q;
  logic       pin_bank_q;
  logic [1:0] pin_port_q;
  logic       macro_read_q;
  logic       macro_bank_q;
  logic [1:0] macro_port_q;
  logic       capture_valid_q;
  logic [1:0] capture_port_q;
  logic [63:0] capture_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_read_q      <= 1'b0;
      pin_bank_q      <= 1'b0;
      pin_port_q      <= '0;
      macro_read_q    <= 1'b0;
      macro_bank_q    <= 1'b0;
      macro_port_q    <= '0;
      capture_valid_q <= 1'b0;
      capture_port_q  <= '0;
    end else begin
      pin_read_q      <= grant_valid_q;
      pin_bank_q      <= grant_bank_q;
      pin_port_q      <= grant_port_q;
      macro_read_q    <= pin_read_q;
      macro_bank_q    <= pin_bank_q;
      macro_port_q    <= pin_port_q;
      capture_valid_q <= macro_read_q;
      capture_port_q  <= macro_port_q;
    end
  end

  // Macro data reaches this register through the bank select alone, because
  // the access time leaves well under a nanosecond of the period.
  always_ff @(posedge clk) begin
    if (macro_read_q) begin
      capture_data_q <= macro_bank_q ? bank_rdata[1] : bank_rdata[0];
    end
  end

  always_comb begin
    rd_valid = 4'b0000;
    if (capture_valid_q) begin
      rd_valid[capture_port_q] = 1'b1;
    end
  end

  assign rd_data = capture_data_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_take_free : assert property (@(posedge clk) alloc_take |-> free_q[alloc_slot]);

  generate
    for (genvar p = 0; p < 5; p++) begin : g_release_check
      a_release_used : assert property (@(posedge clk)
                                        release_valid[p] |-> !free_q[release_slot[7*p +: 7]]);
    end
  endgenerate

endmodule
