// ---------------------------------------------------------------------------
// mcb_mbist.sv : March C- memory BIST controller and lanes
// ---------------------------------------------------------------------------

module mcb_mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [9:0]   mbist_fail,

  input  logic         s_axis_tvalid,
  input  logic         core_s_axis_tready,
  output logic         s_axis_tready,
  input  logic         core_m_axis_tvalid,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [3:0]   core_mod_valid,
  output logic [3:0]   mod_valid,
  input  logic [3:0]   mod_ready,

  output logic [1:0]   bank_bist_en,
  output logic [1:0]   bank_bist_men,
  output logic [1:0]   bank_bist_write,
  output logic [1:0]   bank_bist_read,
  output logic [17:0]  bank_bist_addr,
  output logic [127:0] bank_bist_data,
  input  logic [127:0] bank_read_data,

  output logic [7:0]   reorder_bist_en,
  output logic [7:0]   reorder_bist_write,
  output logic [7:0]   reorder_bist_read,
  output logic [71:0]  reorder_bist_addr,
  output logic [255:0] reorder_bist_data,
  input  logic [255:0] reorder_read_data
);

  // ---------------------------------------------------------------------------
  // Port blocking
  // ---------------------------------------------------------------------------

  logic blocked_q;

  assign s_axis_tready = core_s_axis_tready & ~blocked_q;
  assign m_axis_tvalid = core_m_axis_tvalid & ~blocked_q;
  assign mod_valid     = core_mod_valid & ~{4{blocked_q}};

  // ---------------------------------------------------------------------------
  // Start acceptance
  // ---------------------------------------------------------------------------

  logic start_prev_q;
  logic seen_q;
  logic active_q;
  logic rise;
  logic transfer;
  logic offered;
  logic accept;
  logic accept_q;

  assign rise     = mbist_start & ~start_prev_q;
  assign transfer = (s_axis_tvalid & s_axis_tready) | (m_axis_tvalid & m_axis_tready) | (|(mod_valid & mod_ready));
  assign offered  = core_m_axis_tvalid | (|core_mod_valid);

  // A start is refused on a block that has moved or offered a word, because
  // blocking the ports would then cut or withdraw a handshake.
  assign accept = rise & ~test_mode & ~active_q & (blocked_q | (~seen_q & ~transfer & ~offered));

  // The previous value resets to 1, so that a start held high across a
  // reset is not taken as an edge. The acceptance reaches the sequence and
  // the lanes a cycle later, from accept_q, because it comes from the
  // streams' ports late in the cycle and every lane is far from them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_prev_q <= 1'b1;
      seen_q       <= 1'b0;
      blocked_q    <= 1'b0;
      accept_q     <= 1'b0;
    end else begin
      start_prev_q <= mbist_start;
      seen_q       <= seen_q | transfer;
      blocked_q    <= blocked_q | accept;
      accept_q     <= accept;
    end
  end

  // ---------------------------------------------------------------------------
  // March sequence
  // ---------------------------------------------------------------------------

  logic       busy_q;
  logic       background_q;
  logic [2:0] element_q;
  logic       half_q;
  logic [8:0] address_q;
  logic       single;
  logic       down;
  logic       write_now;
  logic       value;
  logic [8:0] address_now;
  logic       even_now;
  logic       odd_now;
  logic       address_step;
  logic       element_end;
  logic       run_end;

  // Elements 0 (w0) and 5 (r0) take one operation an address, the others a
  // read then a write. Elements 3 and 4 run downward.
  assign single      = element_q == 3'd0 || element_q == 3'd5;
  assign down        = element_q == 3'd3 || element_q == 3'd4;
  assign write_now   = element_q == 3'd0 || (element_q != 3'd5 && half_q);
  assign value       = write_now ? element_q[0] : ~element_q[0];
  assign address_now = address_q ^ {9{down}};

  // Solid background, then checkerboard by bit and by address
  assign even_now = value ^ (background_q & address_now[0]);
  assign odd_now  = even_now ^ background_q;

  assign address_step = single | half_q;
  assign element_end  = address_step && address_q == 9'd511;
  assign run_end      = element_end && element_q == 3'd5 && background_q;

  // The counters wrap to zero at the end of every run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q       <= 1'b0;
      background_q <= 1'b0;
      element_q    <= '0;
      half_q       <= 1'b0;
      address_q    <= '0;
    end else if (accept_q) begin
      busy_q <= 1'b1;
    end else if (busy_q) begin
      half_q <= ~single & ~half_q;
      if (address_step) begin
        address_q <= address_q + 9'd1;
      end
      if (element_end) begin
        element_q    <= element_q == 3'd5 ? 3'd0 : element_q + 3'd1;
        background_q <= background_q ^ (element_q == 3'd5);
      end
      if (run_end) begin
        busy_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operation register
  // ---------------------------------------------------------------------------

  logic       op_en_q;
  logic       op_write_q;
  logic       op_read_q;
  logic [8:0] op_addr_q;
  logic       op_even_q;
  logic       op_odd_q;
  logic       op_last_q;

  // BIST_EN is raised one cycle ahead of the first operation and dropped one
  // cycle after the last, with the memory enables low. The macro switches its
  // clock with BIST_EN, and an edge made by the switch then finds no access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_en_q    <= 1'b0;
      op_write_q <= 1'b0;
      op_read_q  <= 1'b0;
      op_addr_q  <= '0;
      op_even_q  <= 1'b0;
      op_odd_q   <= 1'b0;
      op_last_q  <= 1'b0;
    end else if (accept_q) begin
      op_en_q    <= 1'b1;
      op_write_q <= 1'b0;
      op_read_q  <= 1'b0;
    end else if (busy_q) begin
      op_en_q    <= 1'b1;
      op_write_q <= write_now;
      op_read_q  <= ~write_now;
      op_addr_q  <= address_now;
      op_even_q  <= even_now;
      op_odd_q   <= odd_now;
      op_last_q  <= run_end;
    end else begin
      op_en_q    <= op_last_q;
      op_write_q <= 1'b0;
      op_read_q  <= 1'b0;
      op_last_q  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Expected data and completion
  // ---------------------------------------------------------------------------

  // Two stages here and one in each lane cover the lane pin register, the
  // macro access and the read register.
  logic check1_q;
  logic even1_q;
  logic odd1_q;
  logic last1_q;
  logic check2_q;
  logic even2_q;
  logic odd2_q;
  logic last2_q;
  logic last3_q;
  logic done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_q <= 1'b0;
      even1_q  <= 1'b0;
      odd1_q   <= 1'b0;
      last1_q  <= 1'b0;
      check2_q <= 1'b0;
      even2_q  <= 1'b0;
      odd2_q   <= 1'b0;
      last2_q  <= 1'b0;
      last3_q  <= 1'b0;
    end else begin
      check1_q <= op_read_q;
      even1_q  <= op_even_q;
      odd1_q   <= op_odd_q;
      last1_q  <= op_last_q;
      check2_q <= check1_q;
      even2_q  <= even1_q;
      odd2_q   <= odd1_q;
      last2_q  <= last1_q;
      last3_q  <= last2_q;
    end
  end

  // Done rises with the last compare's fail update. The acceptance sets
  // active_q and clears done_q from accept_q, as it clears the lanes' fail
  // bits, since accept comes late in the cycle from ports on both die edges.
  // No second start can be accepted before active_q is set: an accepted
  // edge has mbist_start high, so start_prev_q is high at the next edge and
  // no rise can be seen there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      done_q   <= 1'b0;
    end else if (accept_q) begin
      active_q <= 1'b1;
      done_q   <= 1'b0;
    end else if (last3_q) begin
      active_q <= 1'b0;
      done_q   <= 1'b1;
    end
  end

  assign mbist_done = done_q;

  // ---------------------------------------------------------------------------
  // Packet buffer lanes
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    mcb_mbist_lane #(
      .WIDTH   (64),
      .CAPTURE (1)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (accept_q),
      .op_en       (op_en_q),
      .op_write    (op_write_q),
      .op_read     (op_read_q),
      .op_addr     (op_addr_q),
      .op_even     (op_even_q),
      .op_odd      (op_odd_q),
      .check       (check2_q),
      .expect_even (even2_q),
      .expect_odd  (odd2_q),
      .bist_en     (bank_bist_en[bank]),
      .bist_men    (bank_bist_men[bank]),
      .bist_write  (bank_bist_write[bank]),
      .bist_read   (bank_bist_read[bank]),
      .bist_addr   (bank_bist_addr[9*bank +: 9]),
      .bist_data   (bank_bist_data[64*bank +: 64]),
      .read_data   (bank_read_data[64*bank +: 64]),
      .fail        (mbist_fail[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Reorder buffer lanes
  // ---------------------------------------------------------------------------

  // Lane 2n is carrier n's low macro and 2n+1 its high one. Their read data
  // is the reader's capture register.
  logic [7:0] unused_reorder_men;

  for (genvar lane = 0; lane < 8; lane++) begin : g_reorder
    mcb_mbist_lane #(
      .WIDTH   (32),
      .CAPTURE (0)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .clear       (accept_q),
      .op_en       (op_en_q),
      .op_write    (op_write_q),
      .op_read     (op_read_q),
      .op_addr     (op_addr_q),
      .op_even     (op_even_q),
      .op_odd      (op_odd_q),
      .check       (check2_q),
      .expect_even (even2_q),
      .expect_odd  (odd2_q),
      .bist_en     (reorder_bist_en[lane]),
      .bist_men    (unused_reorder_men[lane]),
      .bist_write  (reorder_bist_write[lane]),
      .bist_read   (reorder_bist_read[lane]),
      .bist_addr   (reorder_bist_addr[9*lane +: 9]),
      .bist_data   (reorder_bist_data[32*lane +: 32]),
      .read_data   (reorder_read_data[32*lane +: 32]),
      .fail        (mbist_fail[2 + lane])
    );
  end

endmodule
