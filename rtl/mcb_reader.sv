// ---------------------------------------------------------------------------
// mcb_reader.sv : reorder buffer reads and packet rebuild
// ---------------------------------------------------------------------------

module mcb_reader (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic         push_token,
  input  logic [1:0]   push_carrier,
  input  logic [5:0]   push_slot,
  input  logic [6:0]   push_length,
  input  logic         push_sop,
  input  logic         push_eop,
  output logic         queue_full,

  output logic [3:0]   ram_rd_en,
  output logic [35:0]  ram_rd_addr,
  input  logic [255:0] ram_rd_data,

  output logic [3:0]   release_valid,
  output logic [23:0]  release_slot,
  output logic [3:0]   reads_pending,

  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic [7:0]   word_keep,
  output logic         word_last,
  output logic         word_user,
  output logic         word_first,
  input  logic         word_take,

  input  logic         reply_valid,
  input  logic         reply_busy,
  output logic         at_boundary,
  output logic         reply_hold,

  output logic         reader_idle,
  output logic         packet_open,

  output logic         truncated,
  output logic         nosop_discard,

  output logic [255:0] capture_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       valid;
    logic [7:0] keep;
    logic       last;
    logic       user;
    logic       hold;
    logic       first;
  } word_tag_t;

  typedef struct packed {
    logic [1:0] carrier;
    word_tag_t  word;
  } read_tag_t;

  localparam int SKID_DEPTH = 6;

  logic         queue_token_q [4];
  logic [1:0]   queue_carrier_q [4];
  logic [5:0]   queue_slot_q [4];
  logic [6:0]   queue_length_q [4];
  logic         queue_sop_q [4];
  logic         queue_eop_q [4];
  logic [1:0]   queue_head_q;
  logic [2:0]   queue_count_q;
  logic [2:0]   queue_count_next;
  logic [1:0]   queue_tail;
  logic         queue_full_q;

  logic         head_valid;
  logic         head_token;
  logic [1:0]   head_carrier;
  logic [5:0]   head_slot;
  logic [6:0]   head_length;
  logic         head_sop;
  logic         head_eop;
  logic [2:0]   head_last_row;
  logic [2:0]   head_tail_bytes;
  logic [7:0]   head_keep;

  logic [2:0]   row_q;
  logic         packet_open_q;
  logic [2:0]   credit_q;
  logic         reply_stall;
  logic         credit_ok;
  logic         action_valid;
  logic         read_now;
  logic         discard_now;
  logic         token_now;
  logic         row_last;
  logic         pop;
  logic         fate_valid;
  logic         fate_close;

  logic [2:0]   inflight_q [4];
  logic [3:0]   release_valid_q;
  logic [23:0]  release_slot_q;
  logic [3:0]   ram_rd_en_q;
  logic [8:0]   ram_rd_addr_q [4];

  read_tag_t    read_tag;
  read_tag_t    addr_tag_q;
  read_tag_t    macro_tag_q;
  read_tag_t    capture_tag_q;
  word_tag_t    select_tag_q;
  word_tag_t    incoming_tag;
  logic [63:0]  capture_q [4];
  logic [63:0]  select_data_q;

  logic [63:0]  skid_data_q [SKID_DEPTH];
  logic [7:0]   skid_keep_q [SKID_DEPTH];
  logic         skid_last_q [SKID_DEPTH];
  logic         skid_user_q [SKID_DEPTH];
  logic         skid_first_q [SKID_DEPTH];
  logic         skid_hold_q [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_write_q;
  logic [SKID_DEPTH-1:0] skid_read_q;
  logic [2:0]   skid_count_q;
  logic         skid_empty;
  logic         head_hold;
  logic [63:0]  head_data;
  logic [7:0]   head_keep_word;
  logic         head_last;
  logic         head_user;
  logic         head_first;

  logic         truncated_q;
  logic         nosop_q;

  // A held word waits for the fate of its packet. The fate is applied in
  // place, wherever the word is, in the cycle that the next item is seen.
  function automatic word_tag_t apply_fate(input word_tag_t tag, input logic fate, input logic close);
    word_tag_t result;
    result = tag;
    if (tag.valid && tag.hold && fate) begin
      result.hold = 1'b0;
      result.last = close;
      result.user = close;
    end
    return result;
  endfunction


  // ---------------------------------------------------------------------------
  // Issue queue
  // ---------------------------------------------------------------------------

  // The head is the item being read. It stays in the queue until its last row
  // is issued, so the next item follows with no idle cycle.
  assign queue_tail = queue_head_q + queue_count_q[1:0];

  assign head_valid   = queue_count_q != 3'd0;
  assign head_token   = queue_token_q[queue_head_q];
  assign head_carrier = queue_carrier_q[queue_head_q];
  assign head_slot    = queue_slot_q[queue_head_q];
  assign head_length  = queue_length_q[queue_head_q];
  assign head_sop     = queue_sop_q[queue_head_q];
  assign head_eop     = queue_eop_q[queue_head_q];

  assign queue_count_next = queue_count_q + {2'd0, push} - {2'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_count_q <= '0;
      queue_full_q  <= 1'b0;
      for (int item = 0; item < 4; item++) begin
        queue_token_q[item]   <= 1'b0;
        queue_carrier_q[item] <= '0;
        queue_slot_q[item]    <= '0;
        queue_length_q[item]  <= '0;
        queue_sop_q[item]     <= 1'b0;
        queue_eop_q[item]     <= 1'b0;
      end
    end else begin
      queue_count_q <= queue_count_next;
      queue_full_q  <= queue_count_next == 3'd4;
      if (pop) begin
        queue_head_q <= queue_head_q + 2'd1;
      end
      if (push) begin
        queue_token_q[queue_tail]   <= push_token;
        queue_carrier_q[queue_tail] <= push_carrier;
        queue_slot_q[queue_tail]    <= push_slot;
        queue_length_q[queue_tail]  <= push_length;
        queue_sop_q[queue_tail]     <= push_sop;
        queue_eop_q[queue_tail]     <= push_eop;
      end
    end
  end

  assign queue_full = queue_full_q;

  // ---------------------------------------------------------------------------
  // Read sequencing
  // ---------------------------------------------------------------------------

  assign head_last_row   = 3'((head_length - 7'd1) >> 3);
  assign head_tail_bytes = 3'(head_length - 7'd1);
  assign head_keep       = 8'hFF >> (3'd7 - head_tail_bytes);

  // A closed packet is the only place where a reply may go out, so a waiting
  // reply stops the reader there until the egress has sent it.
  assign reply_stall  = !packet_open_q && (reply_valid || reply_busy);
  assign credit_ok    = credit_q <= 3'(SKID_DEPTH - 1);
  assign action_valid = head_valid && !reply_stall;
  assign row_last     = row_q == head_last_row;

  assign token_now   = action_valid && head_token;
  assign discard_now = action_valid && !head_token && !packet_open_q && !head_sop;
  assign read_now    = action_valid && !head_token && (packet_open_q || head_sop) && credit_ok;
  assign pop         = token_now || discard_now || (read_now && row_last);

  // An open packet at the start of an item always has its last word held.
  assign fate_valid = packet_open_q && (token_now || (read_now && row_q == 3'd0));
  assign fate_close = head_token || head_sop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_q         <= '0;
      packet_open_q <= 1'b0;
    end else begin
      if (read_now) begin
        row_q         <= row_last ? 3'd0 : row_q + 3'd1;
        packet_open_q <= !(row_last && head_eop);
      end else if (token_now) begin
        packet_open_q <= 1'b0;
      end
    end
  end

  // Words issued and not yet taken by the egress fit the skid buffer, so a
  // fall of m_axis_tready never loses a word already in the macro pipeline.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + {2'd0, read_now} - {2'd0, word_valid && word_take};
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder addresses and slot release
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_rd_en_q     <= '0;
      release_valid_q <= '0;
      release_slot_q  <= '0;
      for (int carrier = 0; carrier < 4; carrier++) begin
        ram_rd_addr_q[carrier] <= '0;
        inflight_q[carrier]    <= '0;
      end
    end else begin
      for (int carrier = 0; carrier < 4; carrier++) begin
        ram_rd_en_q[carrier]     <= read_now && head_carrier == 2'(carrier);
        release_valid_q[carrier] <= pop && !head_token && head_carrier == 2'(carrier);
        if (read_now && head_carrier == 2'(carrier)) begin
          ram_rd_addr_q[carrier] <= {head_slot, row_q};
        end
        if (pop && !head_token && head_carrier == 2'(carrier)) begin
          release_slot_q[6*carrier +: 6] <= head_slot;
        end
        inflight_q[carrier] <= inflight_q[carrier]
                             + {2'd0, push && !push_token && push_carrier == 2'(carrier)}
                             - {2'd0, pop && !head_token && head_carrier == 2'(carrier)};
      end
    end
  end

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_port
    assign ram_rd_addr[9*carrier +: 9] = ram_rd_addr_q[carrier];
    assign reads_pending[carrier]      = inflight_q[carrier] != 3'd0 || ram_rd_en_q[carrier] || release_valid_q[carrier];
  end

  assign ram_rd_en     = ram_rd_en_q;
  assign release_valid = release_valid_q;
  assign release_slot  = release_slot_q;

  // ---------------------------------------------------------------------------
  // Macro pipeline
  // ---------------------------------------------------------------------------

  always_comb begin
    read_tag            = '0;
    read_tag.carrier    = head_carrier;
    read_tag.word.valid = read_now;
    read_tag.word.keep  = row_last ? head_keep : 8'hFF;
    read_tag.word.last  = row_last && head_eop;
    read_tag.word.hold  = row_last && !head_eop;
    read_tag.word.first = row_q == 3'd0 && !read_tag.word.hold;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_tag_q    <= '0;
      macro_tag_q   <= '0;
      capture_tag_q <= '0;
      select_tag_q  <= '0;
    end else begin
      addr_tag_q            <= read_tag;
      macro_tag_q.carrier   <= addr_tag_q.carrier;
      macro_tag_q.word      <= apply_fate(addr_tag_q.word, fate_valid, fate_close);
      capture_tag_q.carrier <= macro_tag_q.carrier;
      capture_tag_q.word    <= apply_fate(macro_tag_q.word, fate_valid, fate_close);
      select_tag_q          <= apply_fate(capture_tag_q.word, fate_valid, fate_close);
    end
  end

  // The capture registers take a late clock in the layout. They load every
  // cycle straight from the macro pins, because the macro holds its output
  // until the next read.
  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_capture
    always_ff @(posedge clk) begin
      capture_q[carrier] <= ram_rd_data[64*carrier +: 64];
    end
  end

  always_ff @(posedge clk) begin
    select_data_q <= capture_q[capture_tag_q.carrier];
  end

  // The memory BIST compares the capture registers in the next cycle.
  assign capture_data = {capture_q[3], capture_q[2], capture_q[1], capture_q[0]};

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  // Every arriving word is written. When the buffer is empty the egress takes
  // the arriving word directly, and both pointers move in that cycle. The
  // pointers are one-hot, so the six entries need no range guard.
  assign incoming_tag = apply_fate(select_tag_q, fate_valid, fate_close);
  assign skid_empty   = skid_count_q == 3'd0;

  always_comb begin
    head_hold      = 1'b0;
    head_data      = '0;
    head_keep_word = '0;
    head_last      = 1'b0;
    head_user      = 1'b0;
    head_first     = 1'b0;
    for (int item = 0; item < SKID_DEPTH; item++) begin
      if (skid_read_q[item]) begin
        head_hold      = head_hold | skid_hold_q[item];
        head_data      = head_data | skid_data_q[item];
        head_keep_word = head_keep_word | skid_keep_q[item];
        head_last      = head_last | skid_last_q[item];
        head_user      = head_user | skid_user_q[item];
        head_first     = head_first | skid_first_q[item];
      end
    end
  end

  always_comb begin
    if (skid_empty) begin
      word_valid = incoming_tag.valid && !incoming_tag.hold;
      word_data  = select_data_q;
      word_keep  = incoming_tag.keep;
      word_last  = incoming_tag.last;
      word_user  = incoming_tag.user;
      word_first = incoming_tag.first;
    end else begin
      word_valid = !head_hold;
      word_data  = head_data;
      word_keep  = head_keep_word;
      word_last  = head_last;
      word_user  = head_user;
      word_first = head_first;
    end
  end

  for (genvar item = 0; item < SKID_DEPTH; item++) begin : g_skid
    always_ff @(posedge clk) begin
      if (incoming_tag.valid && skid_write_q[item]) begin
        skid_data_q[item]  <= select_data_q;
        skid_keep_q[item]  <= incoming_tag.keep;
        skid_first_q[item] <= incoming_tag.first;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_last_q[item] <= 1'b0;
        skid_user_q[item] <= 1'b0;
        skid_hold_q[item] <= 1'b0;
      end else if (incoming_tag.valid && skid_write_q[item]) begin
        skid_last_q[item] <= incoming_tag.last;
        skid_user_q[item] <= incoming_tag.user;
        skid_hold_q[item] <= incoming_tag.hold;
      end else if (skid_hold_q[item] && fate_valid) begin
        skid_last_q[item] <= fate_close;
        skid_user_q[item] <= fate_close;
        skid_hold_q[item] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write_q <= SKID_DEPTH'(1);
      skid_read_q  <= SKID_DEPTH'(1);
      skid_count_q <= '0;
    end else begin
      if (incoming_tag.valid) begin
        skid_write_q <= {skid_write_q[SKID_DEPTH-2:0], skid_write_q[SKID_DEPTH-1]};
      end
      if (word_valid && word_take) begin
        skid_read_q <= {skid_read_q[SKID_DEPTH-2:0], skid_read_q[SKID_DEPTH-1]};
      end
      skid_count_q <= skid_count_q + {2'd0, incoming_tag.valid} - {2'd0, word_valid && word_take};
    end
  end

  // ---------------------------------------------------------------------------
  // Status and events
  // ---------------------------------------------------------------------------

  assign at_boundary = !packet_open_q && credit_q == 3'd0;
  assign reply_hold  = reply_stall;
  assign packet_open = packet_open_q;

  assign reader_idle = queue_count_q == 3'd0 && !addr_tag_q.word.valid && !macro_tag_q.word.valid && !capture_tag_q.word.valid
                    && !select_tag_q.valid && (skid_empty || (skid_count_q == 3'd1 && head_hold));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      truncated_q <= 1'b0;
      nosop_q     <= 1'b0;
    end else begin
      truncated_q <= fate_valid && fate_close;
      nosop_q     <= discard_now;
    end
  end

  assign truncated     = truncated_q;
  assign nosop_discard = nosop_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks start one cycle after reset so that reset stays a pure
  // asynchronous net.
  logic checks_armed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed_q <= 1'b0;
    end else begin
      checks_armed_q <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_armed_q) !(push && queue_full_q));
  assert property (@(posedge clk) disable iff (!checks_armed_q)
    !(incoming_tag.valid && skid_count_q == 3'(SKID_DEPTH) && !(word_valid && word_take)));

endmodule
