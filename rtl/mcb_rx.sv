// ---------------------------------------------------------------------------
// mcb_rx.sv : carrier receiver, delineation and reorder writes
// ---------------------------------------------------------------------------

module mcb_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [15:0] dem_data,
  input  logic        dem_start,
  input  logic        dem_valid,

  output logic        ram_wr_en,
  output logic [8:0]  ram_wr_addr,
  output logic [63:0] ram_wr_data,

  output logic        fifo_push,
  output logic [31:0] fifo_data,
  input  logic        fifo_full,
  output logic        fifo_wr_clear,

  output logic        rx_up,
  input  logic        core_ack,
  input  logic [6:0]  release_gray,
  output logic        slots_full,

  output logic [7:0]  crc_error_gray,
  output logic [7:0]  drop_gray
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    PARSE_IDLE,
    PARSE_WORD1,
    PARSE_WORD2,
    PARSE_PAYLOAD
  } parse_state_t;

  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  logic [15:0]  in_data_q;
  logic         in_start_q;
  logic         in_valid_q;

  logic         core_ack_sync;
  logic [6:0]   release_sync;
  logic [6:0]   release_bin;
  logic [6:0]   release_bin_q;
  logic [6:0]   slots_used;
  logic         slots_full_q;

  logic         rx_up_q;
  logic         run_q;
  logic [1:0]   low_count_q;
  logic         link_down;

  parse_state_t parse_state_q;
  logic [15:0]  seq_q;
  logic [2:0]   flags_q;
  logic [6:0]   length_q;
  logic [15:0]  crc_q;
  logic [1:0]   word_q;
  logic [2:0]   row_q;
  logic [2:0]   last_row_q;
  logic [47:0]  row_hold_q;
  logic [6:0]   write_count_q;

  logic         word_in;
  logic         start_in;
  logic         in_segment;
  logic         header_sop;
  logic         header_eop;
  logic         header_marker;
  logic [6:0]   header_length;
  logic         crc_match;
  logic         length_bad;
  logic         marker_ok;
  logic         data_ok;
  logic         first_payload;
  logic         slot_refused;
  logic         header_word;
  logic         cut_short;
  logic         header_refused;
  logic         row_done;
  logic         segment_done;

  logic         ram_wr_en_q;
  logic [8:0]   ram_wr_addr_q;
  logic [63:0]  ram_wr_data_q;
  logic         push_pending_q;
  logic [31:0]  push_desc_q;
  logic         push_q;
  logic         push_accept;
  logic         push_refused;

  logic         crc_event;
  logic [1:0]   drop_events;
  logic [7:0]   crc_bin_q;
  logic [7:0]   crc_bin_next;
  logic [7:0]   crc_gray_q;
  logic [7:0]   drop_bin_q;
  logic [7:0]   drop_bin_next;
  logic [7:0]   drop_gray_q;
  logic [1:0]   drop_owed_q;
  logic [2:0]   drop_total;

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [15:0] word);
    logic [15:0] next;
    next = crc;
    for (int i = 15; i >= 0; i--) begin
      if (next[15] ^ word[i]) begin
        next = {next[14:0], 1'b0} ^ CRC_POLY;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

  function automatic logic [7:0] bin_to_gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray_to_bin7(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int i = 5; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // The demodulator inputs arrive late in the period, so nothing but a flop
  // is placed behind the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_q  <= '0;
      in_start_q <= 1'b0;
      in_valid_q <= 1'b0;
    end else begin
      in_data_q  <= dem_data;
      in_start_q <= dem_start;
      in_valid_q <= dem_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side synchronizers
  // ---------------------------------------------------------------------------

  mcb_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (core_ack_sync)
  );

  mcb_sync #(.WIDTH(7)) u_release_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (release_gray),
    .q     (release_sync)
  );

  assign release_bin = gray_to_bin7(release_sync);
  assign slots_used  = write_count_q - release_bin_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_bin_q <= '0;
      slots_full_q  <= 1'b0;
    end else begin
      release_bin_q <= release_bin;
      slots_full_q  <= (slots_used >= 7'd64);
    end
  end

  // ---------------------------------------------------------------------------
  // Restart handshake
  // ---------------------------------------------------------------------------

  // rx_up stays low for at least four cycles so that the core always sees
  // the restart, even when its acknowledge is already low.
  assign link_down = run_q & ~core_ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_up_q     <= 1'b0;
      run_q       <= 1'b0;
      low_count_q <= '0;
    end else if (run_q) begin
      if (!core_ack_sync) begin
        rx_up_q     <= 1'b0;
        run_q       <= 1'b0;
        low_count_q <= '0;
      end
    end else if (rx_up_q) begin
      if (core_ack_sync) begin
        run_q <= 1'b1;
      end
    end else if (core_ack_sync) begin
      low_count_q <= '0;
    end else if (low_count_q == 2'd3) begin
      rx_up_q <= 1'b1;
    end else begin
      low_count_q <= low_count_q + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Delineation and header check
  // ---------------------------------------------------------------------------

  assign word_in       = in_valid_q & run_q & ~link_down;
  assign start_in      = word_in & in_start_q;
  assign in_segment    = (parse_state_q != PARSE_IDLE);

  assign header_sop    = flags_q[2];
  assign header_eop    = flags_q[1];
  assign header_marker = flags_q[0];
  assign header_length = length_q;

  assign crc_match     = (in_data_q == crc_q);
  assign length_bad    = (header_length == 7'd0) | (header_length > 7'd64);
  assign marker_ok     = header_marker & (header_length == 7'd0);
  assign data_ok       = ~header_marker & ~length_bad;

  assign header_word    = word_in & ~in_start_q & (parse_state_q == PARSE_WORD2);
  assign cut_short      = start_in & in_segment;
  assign header_refused = header_word & crc_match & ~marker_ok & ~data_ok;

  assign first_payload = word_in & ~in_start_q & (parse_state_q == PARSE_PAYLOAD) &
                         (row_q == 3'd0) & (word_q == 2'd0);
  assign slot_refused  = first_payload & slots_full_q;
  assign row_done      = word_in & ~in_start_q & (parse_state_q == PARSE_PAYLOAD) &
                         (word_q == 2'd3);
  assign segment_done  = row_done & (row_q == last_row_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state_q <= PARSE_IDLE;
      seq_q         <= '0;
      flags_q       <= '0;
      length_q      <= '0;
      crc_q         <= '0;
      word_q        <= '0;
      row_q         <= '0;
      last_row_q    <= '0;
      row_hold_q    <= '0;
    end else if (!run_q || link_down) begin
      parse_state_q <= PARSE_IDLE;
    end else if (start_in) begin
      parse_state_q <= PARSE_WORD1;
      seq_q         <= in_data_q;
      crc_q         <= crc16_word(CRC_INIT, in_data_q);
    end else if (word_in) begin
      case (parse_state_q)
        PARSE_WORD1: begin
          parse_state_q <= PARSE_WORD2;
          flags_q       <= in_data_q[15:13];
          length_q      <= in_data_q[6:0];
          crc_q         <= crc16_word(crc_q, in_data_q);
        end

        PARSE_WORD2: begin
          if (crc_match && data_ok) begin
            parse_state_q <= PARSE_PAYLOAD;
          end else begin
            parse_state_q <= PARSE_IDLE;
          end
          word_q     <= '0;
          row_q      <= '0;
          last_row_q <= 3'((header_length - 7'd1) >> 3);
        end

        PARSE_PAYLOAD: begin
          if (slot_refused || segment_done) begin
            parse_state_q <= PARSE_IDLE;
          end
          case (word_q)
            2'd0:    row_hold_q[15:0]  <= in_data_q;
            2'd1:    row_hold_q[31:16] <= in_data_q;
            2'd2:    row_hold_q[47:32] <= in_data_q;
            default: row_q             <= row_q + 3'd1;
          endcase
          word_q <= word_q + 2'd1;
        end

        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder buffer writes
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wr_en_q   <= 1'b0;
      ram_wr_addr_q <= '0;
      ram_wr_data_q <= '0;
    end else begin
      ram_wr_en_q <= row_done & ~slot_refused;
      if (row_done) begin
        ram_wr_addr_q <= {write_count_q[5:0], row_q};
        ram_wr_data_q <= {in_data_q, row_hold_q};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor push
  // ---------------------------------------------------------------------------

  // A data descriptor is pushed one cycle after its last row leaves the
  // write register, so the macro has taken the row before the core can see
  // the descriptor.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pending_q <= 1'b0;
      push_desc_q    <= '0;
      push_q         <= 1'b0;
    end else if (!run_q || link_down) begin
      push_pending_q <= 1'b0;
      push_q         <= 1'b0;
    end else begin
      push_q <= push_pending_q;
      if (segment_done && !slot_refused) begin
        push_pending_q <= 1'b1;
        push_desc_q    <= {1'b0, header_sop, header_eop, header_length, write_count_q[5:0], seq_q};
      end else if (header_word && crc_match && marker_ok) begin
        push_pending_q <= 1'b1;
        push_desc_q    <= {1'b1, header_sop, header_eop, 7'd0, 6'd0, seq_q};
      end else begin
        push_pending_q <= 1'b0;
      end
    end
  end

  assign push_accept  = push_q & ~fifo_full;
  assign push_refused = push_q & fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count_q <= '0;
    end else if (!run_q) begin
      write_count_q <= '0;
    end else if (push_accept && !push_desc_q[31]) begin
      write_count_q <= write_count_q + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  assign crc_event = header_word & ~crc_match;

  // A refused push can meet a parse drop in the same cycle. The Gray count
  // still moves one step per cycle, and the second event is owed to the next.
  assign drop_events = 2'(cut_short) + 2'(header_refused) + 2'(slot_refused) + 2'(push_refused);
  assign drop_total  = 3'(drop_events) + 3'(drop_owed_q);

  assign crc_bin_next  = crc_bin_q + 8'd1;
  assign drop_bin_next = drop_bin_q + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_bin_q   <= '0;
      crc_gray_q  <= '0;
      drop_bin_q  <= '0;
      drop_gray_q <= '0;
      drop_owed_q <= '0;
    end else begin
      if (crc_event) begin
        crc_bin_q  <= crc_bin_next;
        crc_gray_q <= bin_to_gray8(crc_bin_next);
      end
      if (drop_total != 3'd0) begin
        drop_bin_q  <= drop_bin_next;
        drop_gray_q <= bin_to_gray8(drop_bin_next);
        if (drop_total > 3'd3) begin
          drop_owed_q <= 2'd3;
        end else begin
          drop_owed_q <= 2'(drop_total - 3'd1);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign ram_wr_en      = ram_wr_en_q;
  assign ram_wr_addr    = ram_wr_addr_q;
  assign ram_wr_data    = ram_wr_data_q;
  assign fifo_push      = push_accept;
  assign fifo_data      = push_desc_q;
  assign fifo_wr_clear  = ~run_q;
  assign rx_up          = rx_up_q;
  assign slots_full     = slots_full_q;
  assign crc_error_gray = crc_gray_q;
  assign drop_gray      = drop_gray_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic checks_armed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed_q <= 1'b0;
    end else begin
      checks_armed_q <= 1'b1;
    end
  end

  // The slot check and the slot number rely on the previous push being done
  push_done_before_slot_check: assert property (
    @(posedge clk) disable iff (!checks_armed_q) first_payload |-> !push_pending_q && !push_q);

  single_push_in_flight: assert property (
    @(posedge clk) disable iff (!checks_armed_q) !(push_pending_q && push_q));

endmodule
