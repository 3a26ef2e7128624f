// ---------------------------------------------------------------------------
// mcb_segmenter.sv : packet words into slots and segment queue
// ---------------------------------------------------------------------------

module mcb_segmenter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_keep,
  input  logic        word_last,
  input  logic        word_first,
  output logic        word_ready,
  input  logic        cut,
  output logic        cut_used,
  output logic        seg_space,

  input  logic        alloc_valid,
  input  logic [6:0]  alloc_slot,
  output logic        alloc_take,
  output logic        wr_valid,
  output logic [6:0]  wr_slot,
  output logic [2:0]  wr_row,
  output logic [63:0] wr_data,
  input  logic        wr_ready,
  output logic        release_valid,
  output logic [6:0]  release_slot,

  output logic        seg_valid,
  output logic        seg_cut,
  output logic [6:0]  seg_slot,
  output logic [6:0]  seg_length,
  output logic        seg_sop,
  output logic        seg_eop,
  input  logic        seg_pop
);

  // ---------------------------------------------------------------------------
  // Segment queue
  // ---------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 4;

  logic [16:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_wr_ptr;
  logic [2:0]  queue_rd_ptr;
  logic        queue_full;
  logic        queue_push;
  logic [16:0] queue_push_entry;
  logic [16:0] queue_head;

  assign queue_full = (queue_wr_ptr[2] != queue_rd_ptr[2]) & (queue_wr_ptr[1:0] == queue_rd_ptr[1:0]);
  assign queue_head = queue_entry[queue_rd_ptr[1:0]];

  assign seg_valid  = queue_wr_ptr != queue_rd_ptr;
  assign seg_cut    = queue_head[16];
  assign seg_slot   = queue_head[15:9];
  assign seg_length = queue_head[8:2];
  assign seg_sop    = queue_head[1];
  assign seg_eop    = queue_head[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
    end else begin
      if (queue_push) begin
        queue_wr_ptr <= queue_wr_ptr + 3'd1;
      end
      if (seg_pop && seg_valid) begin
        queue_rd_ptr <= queue_rd_ptr + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_entry[i] <= '0;
      end
    end else if (queue_push) begin
      queue_entry[queue_wr_ptr[1:0]] <= queue_push_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Open segment
  // ---------------------------------------------------------------------------

  logic       seg_open_q;
  logic [6:0] seg_slot_q;
  logic [2:0] seg_row_q;
  logic       seg_sop_q;
  logic       packet_committed_q;
  logic       cut_pending_q;
  logic       need_slot;
  logic       closes;
  logic       queue_room;
  logic       accept;
  logic       commit;
  logic [2:0] last_byte;
  logic [6:0] commit_length;
  logic       commit_sop;

  assign need_slot  = ~seg_open_q;
  assign closes     = word_last | (seg_row_q == 3'd7);
  assign queue_room = ~queue_full & ~cut_pending_q;

  assign word_ready = (alloc_valid | ~need_slot) & wr_ready & (queue_room | ~closes);
  assign accept     = word_valid & word_ready;
  assign commit     = accept & closes;
  assign alloc_take = accept & need_slot;

  assign wr_valid = word_valid & (alloc_valid | ~need_slot) & (queue_room | ~closes);
  assign wr_slot  = need_slot ? alloc_slot : seg_slot_q;
  assign wr_row   = seg_row_q;
  assign wr_data  = word_data;

  // Last byte of a contiguous tkeep
  assign last_byte[2] = word_keep[4];
  assign last_byte[1] = word_keep[6] | (word_keep[2] & ~word_keep[4]);
  assign last_byte[0] = word_keep[7] | (word_keep[5] & ~word_keep[6]) | (word_keep[3] & ~word_keep[4])
                      | (word_keep[1] & ~word_keep[2]);

  assign commit_length = {1'b0, seg_row_q, last_byte} + 7'd1;
  assign commit_sop    = need_slot ? word_first : seg_sop_q;

  // A cut entry uses up one sequence number and goes in ahead of any later
  // segment, so the far end truncates the open packet.
  assign queue_push       = commit | (cut_pending_q & ~queue_full);
  assign queue_push_entry = commit ? {1'b0, wr_slot, commit_length, commit_sop, word_last}
                                   : {1'b1, 7'd0, 7'd0, 1'b0, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_open_q         <= 1'b0;
      seg_slot_q         <= '0;
      seg_row_q          <= '0;
      seg_sop_q          <= 1'b0;
      packet_committed_q <= 1'b0;
      cut_pending_q      <= 1'b0;
    end else begin
      cut_pending_q <= (cut_pending_q & queue_full) | (cut & packet_committed_q);

      if (cut) begin
        seg_open_q         <= 1'b0;
        seg_row_q          <= '0;
        packet_committed_q <= 1'b0;
      end else if (accept) begin
        if (need_slot) begin
          seg_slot_q <= alloc_slot;
          seg_sop_q  <= word_first;
        end
        if (closes) begin
          seg_open_q         <= 1'b0;
          seg_row_q          <= '0;
          packet_committed_q <= ~word_last;
        end else begin
          seg_open_q <= 1'b1;
          seg_row_q  <= seg_row_q + 3'd1;
        end
      end
    end
  end

  assign cut_used = packet_committed_q;

  // ---------------------------------------------------------------------------
  // Slot of a cut segment
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_slot  <= '0;
    end else begin
      release_valid <= cut & seg_open_q;
      release_slot  <= seg_slot_q;
    end
  end

  // Room for the next packet ends discard mode.
  assign seg_space = alloc_valid & ~queue_full & ~cut_pending_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_keep_contiguous : assert property (@(posedge clk) word_valid |-> word_keep[0] && ((word_keep & (word_keep + 8'd1)) == 8'd0));
  a_cut_idle        : assert property (@(posedge clk) cut |-> !word_valid);
  a_first_opens     : assert property (@(posedge clk) (word_valid && word_first) |-> need_slot);

endmodule
