// ---------------------------------------------------------------------------
// mcb_tx.sv : carrier transmitter, header, prefetch and markers
// ---------------------------------------------------------------------------

module mcb_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic [15:0] marker_interval,
  input  logic [15:0] next_seq,

  input  logic        push,
  input  logic [47:0] push_desc,
  output logic        queue_full,

  output logic        rd_req,
  output logic [6:0]  rd_slot,
  output logic [2:0]  rd_row,
  input  logic        rd_ack,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        release_valid,
  output logic [6:0]  release_slot,

  output logic [15:0] mod_data,
  output logic        mod_start,
  output logic        mod_valid,
  input  logic        mod_ready,

  output logic        seg_sent
);

  // A row arrives at most ten cycles after the pop that frees its place (two
  // to issue the request, three waiting for the grant, five through the
  // packet buffer), and the three rows still buffered last twelve cycles.
  // A segment therefore has no gap once it starts.
  localparam int ROWS = 4;

  // ---------------------------------------------------------------------------
  // Marker CRC
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] marker_crc(input logic [15:0] number);
    logic [31:0] bits;
    logic [15:0] crc;
    logic        feedback;
    bits = {number, 16'h2000};
    crc  = 16'hFFFF;
    for (int i = 31; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------

  // Entry fields: last row 50:48, header CRC 47:32, sop 31, eop 30, length
  // 29:23, slot 22:16, sequence 15:0. The last row is formed at the push to
  // keep the subtraction off the send and fetch paths.
  logic [50:0] desc_q [4];
  logic [2:0]  push_last_row;
  logic [2:0]  wr_ptr_q;
  logic [2:0]  fetch_ptr_q;
  logic [2:0]  send_ptr_q;
  logic        flushing_q;
  logic        queue_empty;

  assign queue_empty = wr_ptr_q == send_ptr_q;
  assign queue_full  = flushing_q | ((wr_ptr_q[2] != send_ptr_q[2]) & (wr_ptr_q[1:0] == send_ptr_q[1:0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        desc_q[i] <= '0;
      end
    end else if (push) begin
      desc_q[wr_ptr_q[1:0]] <= {push_last_row, push_desc};
    end
  end

  assign push_last_row = 3'((push_desc[29:23] - 7'd1) >> 3);

  // ---------------------------------------------------------------------------
  // Row fetch
  // ---------------------------------------------------------------------------

  logic [6:0]  fetch_slot;
  logic [2:0]  fetch_last;
  logic [2:0]  fetch_row_q;
  logic        req_q;
  logic [2:0]  reserved_q;
  logic        acked;
  logic        at_last_row;
  logic [2:0]  next_fetch_ptr;
  logic [2:0]  next_fetch_row;
  logic        issue;
  logic        row_pop;
  logic        flush_quiet;
  logic        flush_release;
  logic        flush_clear;
  logic [2:0]  row_count_q;

  assign fetch_slot  = desc_q[fetch_ptr_q[1:0]][22:16];
  assign fetch_last  = desc_q[fetch_ptr_q[1:0]][50:48];
  assign acked       = req_q & rd_ack;
  assign at_last_row = fetch_row_q == fetch_last;

  assign next_fetch_ptr = (acked & at_last_row) ? fetch_ptr_q + 3'd1 : fetch_ptr_q;
  assign next_fetch_row = acked ? (at_last_row ? 3'd0 : fetch_row_q + 3'd1) : fetch_row_q;

  // Reserved rows count requests, reads in flight and buffered rows, and a
  // row is requested only while fewer than ROWS are reserved.
  assign issue = ~flushing_q & (~req_q | acked) & (next_fetch_ptr != wr_ptr_q) & (reserved_q < 3'(ROWS));

  assign rd_req  = req_q;
  assign rd_slot = fetch_slot;
  assign rd_row  = fetch_row_q;

  // A disabled carrier waits until no read of its own is in flight, then
  // releases the slot of every descriptor not yet fully read.
  assign flush_quiet   = flushing_q & ~req_q & (reserved_q == row_count_q);
  assign flush_release = flush_quiet & (fetch_ptr_q != wr_ptr_q);
  assign flush_clear   = flush_quiet & (fetch_ptr_q == wr_ptr_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q       <= 1'b0;
      fetch_ptr_q <= '0;
      fetch_row_q <= '0;
    end else if (flush_release) begin
      fetch_ptr_q <= fetch_ptr_q + 3'd1;
      fetch_row_q <= '0;
    end else begin
      req_q       <= issue | (req_q & ~rd_ack);
      fetch_ptr_q <= next_fetch_ptr;
      fetch_row_q <= next_fetch_row;
    end
  end

  // The pop is counted a cycle late to keep the send state off this counter.
  // The count is then high for a cycle, which only delays a request.
  logic row_pop_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pop_q  <= 1'b0;
      reserved_q <= '0;
    end else if (flush_clear) begin
      row_pop_q  <= 1'b0;
      reserved_q <= '0;
    end else begin
      row_pop_q  <= row_pop;
      reserved_q <= reserved_q + 3'(issue) - 3'(row_pop_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_slot  <= '0;
    end else begin
      release_valid <= (acked & at_last_row) | flush_release;
      release_slot  <= fetch_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Row buffer
  // ---------------------------------------------------------------------------

  logic [63:0]     row_data [ROWS];
  logic [ROWS-1:0] row_clk;
  logic [1:0]      row_wr_q;
  logic [1:0]      row_rd_q;

  generate
    for (genvar i = 0; i < ROWS; i++) begin : g_row
      mcb_clock_gate u_gate (
        .clk     (clk),
        .en      (rd_valid & (row_wr_q == 2'(i))),
        .test_en (scan_en),
        .gclk    (row_clk[i])
      );

      logic [63:0] row_q;

      always_ff @(posedge row_clk[i]) begin
        row_q <= rd_data;
      end

      assign row_data[i] = row_q;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_wr_q    <= '0;
      row_rd_q    <= '0;
      row_count_q <= '0;
    end else if (flush_clear) begin
      row_wr_q    <= '0;
      row_rd_q    <= '0;
      row_count_q <= '0;
    end else begin
      if (rd_valid) begin
        row_wr_q <= row_wr_q + 2'd1;
      end
      if (row_pop) begin
        row_rd_q <= row_rd_q + 2'd1;
      end
      row_count_q <= row_count_q + 3'(rd_valid) - 3'(row_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Stream sequencing
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    S_IDLE,
    S_HEADER1,
    S_HEADER2,
    S_PAYLOAD
  } state_t;

  state_t      state_q;
  logic        marker_q;
  logic [15:0] flags_q;
  logic [15:0] crc_q;
  logic [15:0] marker_seq_q;
  logic [2:0]  last_row_q;
  logic [2:0]  row_index_q;
  logic [1:0]  word_q;
  logic [15:0] idle_count_q;
  logic [15:0] head_seq;
  logic [15:0] head_flags;
  logic [15:0] head_crc;
  logic        interval_reached_q;
  logic [2:0]  head_last;
  logic        segment_ready;
  logic        marker_due;
  logic        word_avail;
  logic [15:0] word_next;
  logic        start_next;
  logic [15:0] start_flags;
  logic        skid_valid_q;
  logic        advance;
  logic        send_done;

  assign head_seq      = desc_q[send_ptr_q[1:0]][15:0];
  assign head_flags    = {desc_q[send_ptr_q[1:0]][31:30], 7'b0000000, desc_q[send_ptr_q[1:0]][29:23]};
  assign head_crc      = desc_q[send_ptr_q[1:0]][47:32];
  assign head_last     = desc_q[send_ptr_q[1:0]][50:48];
  assign segment_ready = ~queue_empty & ((row_count_q == 3'(ROWS)) | (row_count_q > head_last));
  assign marker_due    = enable & queue_empty & interval_reached_q;
  assign start_flags   = segment_ready ? head_flags : 16'h2000;

  // Next word
  always_comb begin
    word_avail = 1'b0;
    word_next  = '0;
    start_next = 1'b0;
    case (state_q)
      S_IDLE: begin
        word_avail = segment_ready | marker_due;
        word_next  = segment_ready ? head_seq : next_seq;
        start_next = 1'b1;
      end
      S_HEADER1: begin
        word_avail = 1'b1;
        word_next  = flags_q;
      end
      S_HEADER2: begin
        word_avail = 1'b1;
        word_next  = crc_q;
      end
      S_PAYLOAD: begin
        word_avail = row_count_q != 3'd0;
        word_next  = row_data[row_rd_q][16*word_q +: 16];
      end
      default: begin
        word_avail = 1'b0;
      end
    endcase
  end

  // The sequence runs ahead into the output skid, so mod_ready reaches only
  // the port registers.
  assign advance   = word_avail & ~flushing_q & ~skid_valid_q;
  assign row_pop   = advance & (state_q == S_PAYLOAD) & (word_q == 2'd3);
  assign send_done = row_pop & (row_index_q == last_row_q);

  // The segment fields load in every idle cycle, so that only the state and
  // the counters wait for a word to go out. A marker CRC is formed from the
  // captured number while word 1 waits, which keeps the tree off the long
  // route from the scheduler.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_q     <= 1'b0;
      flags_q      <= '0;
      crc_q        <= '0;
      marker_seq_q <= '0;
      last_row_q   <= '0;
    end else if (state_q == S_IDLE) begin
      marker_q     <= ~segment_ready;
      flags_q      <= start_flags;
      crc_q        <= head_crc;
      marker_seq_q <= next_seq;
      last_row_q   <= head_last;
    end else if (state_q == S_HEADER1 && marker_q) begin
      crc_q <= marker_crc(marker_seq_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= S_IDLE;
      row_index_q <= '0;
      word_q      <= '0;
    end else if (flushing_q) begin
      state_q <= S_IDLE;
    end else if (state_q == S_IDLE) begin
      row_index_q <= '0;
      word_q      <= '0;
      if (advance) begin
        state_q <= S_HEADER1;
      end
    end else if (advance) begin
      case (state_q)
        S_HEADER1: begin
          state_q <= S_HEADER2;
        end
        S_HEADER2: begin
          state_q <= marker_q ? S_IDLE : S_PAYLOAD;
        end
        S_PAYLOAD: begin
          word_q <= word_q + 2'd1;
          if (word_q == 2'd3) begin
            row_index_q <= row_index_q + 3'd1;
          end
          if (send_done) begin
            state_q <= S_IDLE;
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // Queue pointers and flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr_q   <= '0;
      send_ptr_q <= '0;
      flushing_q <= 1'b0;
    end else begin
      if (push) begin
        wr_ptr_q <= wr_ptr_q + 3'd1;
      end
      if (flush_clear) begin
        send_ptr_q <= wr_ptr_q;
      end else if (send_done) begin
        send_ptr_q <= send_ptr_q + 3'd1;
      end
      if (!enable) begin
        flushing_q <= 1'b1;
      end else if (flush_clear) begin
        flushing_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Marker timer
  // ---------------------------------------------------------------------------

  logic idle_counting;

  assign idle_counting = enable & ~flushing_q & queue_empty & (state_q == S_IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count_q <= '0;
    end else if (!idle_counting) begin
      idle_count_q <= '0;
    end else if (idle_count_q != 16'hFFFF) begin
      idle_count_q <= idle_count_q + 16'd1;
    end
  end

  // The compare is registered to keep the interval register off the send
  // path, so a marker starts one cycle after the interval is reached.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_reached_q <= 1'b0;
    end else begin
      interval_reached_q <= idle_counting & (idle_count_q >= marker_interval);
    end
  end

  // ---------------------------------------------------------------------------
  // Modulator port
  // ---------------------------------------------------------------------------

  // The port is driven straight from these registers, and mod_ready only
  // moves a word from the skid or the sequence into them, because the
  // modulator keeps 3.8 ns of each side.
  logic        port_free;
  logic [15:0] skid_data_q;
  logic        skid_start_q;

  assign port_free = ~mod_valid | mod_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_data     <= '0;
      mod_start    <= 1'b0;
      mod_valid    <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (port_free) begin
      mod_valid    <= skid_valid_q | advance;
      mod_start    <= skid_valid_q ? skid_start_q : (advance & start_next);
      skid_valid_q <= 1'b0;
      if (skid_valid_q) begin
        mod_data <= skid_data_q;
      end else if (advance) begin
        mod_data <= word_next;
      end
    end else if (advance) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data_q  <= '0;
      skid_start_q <= 1'b0;
    end else if (advance) begin
      skid_data_q  <= word_next;
      skid_start_q <= start_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_sent <= 1'b0;
    end else begin
      seg_sent <= mod_valid & mod_ready & mod_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_no_overflow : assert property (@(posedge clk) push |-> !queue_full);
  a_row_room    : assert property (@(posedge clk) rd_valid |-> row_count_q < 3'(ROWS));
  a_no_gap      : assert property (@(posedge clk)
                                   (state_q == S_PAYLOAD && !flushing_q) |-> row_count_q != 3'd0);

endmodule
