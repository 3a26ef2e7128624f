// ---------------------------------------------------------------------------
// mcb_carrier_core.sv : per-carrier window check, floor and restart
// ---------------------------------------------------------------------------

module mcb_carrier_core #(
  parameter int SB_ENTRIES = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_valid,
  input  logic [31:0] fifo_data,
  output logic        fifo_pop,
  output logic        fifo_clear,

  input  logic        rx_up,
  input  logic        slots_full,
  output logic        core_ack,
  output logic [6:0]  release_gray,
  output logic        receiver_up,

  input  logic [19:0] silence_timeout,

  input  logic [15:0] expected_seq,
  input  logic [15:0] expected_next,
  input  logic        advance,
  input  logic        sequence_run,
  input  logic        jump,
  input  logic        queue_full,

  input  logic        release_valid,
  input  logic [5:0]  release_slot,
  input  logic        reads_pending,

  output logic        write_valid,
  output logic [8:0]  write_index,
  output logic [5:0]  write_slot,
  output logic [6:0]  write_length,
  output logic        write_sop,
  output logic        write_eop,
  input  logic        write_drop,
  output logic        write_hits_expected,
  output logic        flush,

  output logic        floor_above_now,
  output logic        floor_above_next,
  output logic        excluded_next,
  output logic        candidate_valid,
  output logic [15:0] candidate_seq,
  output logic        segment_above_now,
  output logic        segment_above_next,

  output logic        seg_received,
  output logic        seg_late,
  output logic        carrier_lost
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    LINK_FLUSH_START,
    LINK_FLUSH_WAIT,
    LINK_WAIT_DOWN,
    LINK_WAIT_UP,
    LINK_RUN
  } link_state_t;

  localparam logic [8:0] LAST_INDEX = 9'(SB_ENTRIES - 1);

  link_state_t link_state_q;
  link_state_t link_state_next;
  logic        core_ack_q;
  logic        rx_up_sync;
  logic        slots_full_sync;
  logic        link_run;
  logic [5:0]  ack_low_q;
  logic        ack_low_done;

  logic        check_valid_q;
  logic [31:0] check_desc_q;
  logic        check_legal_q;
  logic        check_marker;
  logic [15:0] check_seq;
  logic [6:0]  check_lap;
  logic [8:0]  check_index;
  logic        check_active;
  logic        check_moves;

  logic [6:0]  lap_delta;
  logic        index_ge;
  logic        index_eq;
  logic        index_legal;
  logic        hits_now;
  logic        hits_next;
  logic        in_window;
  logic        waiting;
  logic        near_late;
  logic        at_or_above;
  logic        in_reach;
  logic        above_expected;

  logic        stage_valid_q;
  logic        stage_marker_q;
  logic        stage_write_q;
  logic        stage_hit_q;
  logic        stage_late_q;
  logic        stage_floor_q;
  logic [8:0]  stage_index_q;
  logic [15:0] stage_after_q;
  logic [5:0]  stage_slot_q;
  logic [6:0]  stage_length_q;
  logic        stage_sop_q;
  logic        stage_eop_q;
  logic        stage_discard;

  logic [15:0] floor_q;
  logic        floor_valid_q;
  logic [15:0] floor_next;
  logic        floor_valid_next;
  logic        floor_from_check;
  logic        floor_from_stage;

  logic [19:0] silence_q;
  logic        lost_q;
  logic        lost_next;
  logic        silence_restart;
  logic        rejoin;
  logic        declare_lost;
  logic        silence_count;
  logic        alive;
  logic        moved_q;

  logic [63:0] done_q;
  logic [63:0] done_set;
  logic [63:0] done_next;
  logic [6:0]  release_count_q;
  logic        release_step;
  logic [6:0]  release_count_next;
  logic [6:0]  release_gray_q;

  logic        received_q;
  logic        late_q;
  logic        lost_event_q;

  // ---------------------------------------------------------------------------
  // Sequence arithmetic
  // ---------------------------------------------------------------------------

  // The index runs to SB_ENTRIES - 1 and the lap is counted modulo 128.
  function automatic logic [15:0] seq_increment(input logic [15:0] value);
    logic [15:0] result;
    if (value[8:0] == LAST_INDEX) begin
      result = {value[15:9] + 7'd1, 9'd0};
    end else begin
      result = {value[15:9], value[8:0] + 9'd1};
    end
    return result;
  endfunction

  function automatic logic seq_above(input logic [15:0] value, input logic [15:0] reference);
    logic [6:0] laps;
    logic       result;
    laps = value[15:9] - reference[15:9];
    if (laps == 7'd0) begin
      result = value[8:0] > reference[8:0];
    end else begin
      result = laps < 7'd64;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Receiver handshake
  // ---------------------------------------------------------------------------

  mcb_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({slots_full, rx_up}),
    .q     ({slots_full_sync, rx_up_sync})
  );

  always_comb begin
    link_state_next = link_state_q;
    case (link_state_q)
      LINK_FLUSH_START: link_state_next = LINK_FLUSH_WAIT;
      LINK_FLUSH_WAIT:  if (!reads_pending) link_state_next = LINK_WAIT_DOWN;
      LINK_WAIT_DOWN:   if (!rx_up_sync || ack_low_done) link_state_next = LINK_WAIT_UP;
      LINK_WAIT_UP:     if (rx_up_sync) link_state_next = LINK_RUN;
      LINK_RUN:         if (!rx_up_sync) link_state_next = LINK_FLUSH_START;
      default:          link_state_next = LINK_FLUSH_START;
    endcase
  end

  // A receiver that raised rx_up before a core reset waits for the
  // acknowledgement and never drops rx_up again, so the wait for a low rx_up
  // also ends after 64 cycles of low core_ack. That is longer than a running
  // receiver at 20 MHz needs to see the fall and drop rx_up.
  assign ack_low_done = ack_low_q == 6'd63;

  // The acknowledgement stays high through the flush, so a running receiver
  // only sees it fall after the last issued read of this carrier is gone.
  // FLUSH_START never lowers it, because the scoreboard can still issue an
  // entry of this carrier in that cycle and the reader counts the read only
  // from the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_state_q <= LINK_FLUSH_START;
      core_ack_q   <= 1'b0;
      ack_low_q    <= '0;
    end else begin
      link_state_q <= link_state_next;
      if (link_state_q == LINK_WAIT_DOWN) begin
        ack_low_q <= ack_low_q + 6'd1;
      end else begin
        ack_low_q <= '0;
      end
      if (link_state_q == LINK_FLUSH_WAIT && !reads_pending) begin
        core_ack_q <= 1'b0;
      end else if (link_state_q == LINK_WAIT_UP && rx_up_sync) begin
        core_ack_q <= 1'b1;
      end
    end
  end

  assign link_run    = link_state_q == LINK_RUN;
  assign core_ack    = core_ack_q;
  assign fifo_clear  = !link_run;
  assign flush       = !link_run;
  assign receiver_up = rx_up_sync;

  // ---------------------------------------------------------------------------
  // Check stage
  // ---------------------------------------------------------------------------

  assign fifo_pop = link_run && !check_valid_q && fifo_valid;

  assign check_marker = check_desc_q[31];
  assign check_seq    = check_desc_q[15:0];
  assign check_lap    = check_desc_q[15:9];
  assign check_index  = check_desc_q[8:0];

  assign lap_delta   = check_lap - expected_seq[15:9];
  assign index_ge    = check_index >= expected_seq[8:0];
  assign index_eq    = check_index == expected_seq[8:0];
  assign index_legal = check_index <= LAST_INDEX;
  assign hits_next   = check_seq == expected_next;

  assign in_window = index_legal && ((lap_delta == 7'd0 && index_ge) || (lap_delta == 7'd1 && !index_ge));
  assign waiting   = index_legal && ((lap_delta == 7'd1 && index_ge) || (lap_delta >= 7'd2 && lap_delta <= 7'd63));
  assign near_late = index_legal && ((lap_delta == 7'd0 && !index_ge) || (lap_delta == 7'd127 && index_ge && !index_eq));
  assign hits_now  = in_window && lap_delta == 7'd0 && index_eq;

  assign at_or_above    = in_window || waiting;
  assign in_reach       = at_or_above || near_late;
  assign above_expected = at_or_above && !hits_now;

  // A segment far ahead stays here and stalls the FIFO. A marker never waits.
  // An index past the scoreboard leaves in every control state, as a late
  // segment or an ignored marker, because E set from it would point at no
  // entry and the window would never issue again. Its flag is registered at
  // the pop, so the floor and skip terms behind check_active get no deeper.
  assign check_active = check_valid_q && link_run && (sequence_run || !check_legal_q);
  assign check_moves  = check_active && (check_marker || !waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
      check_desc_q  <= '0;
      check_legal_q <= 1'b0;
    end else begin
      if (!link_run) begin
        check_valid_q <= 1'b0;
      end else if (fifo_pop) begin
        check_valid_q <= 1'b1;
        check_desc_q  <= fifo_data;
        check_legal_q <= fifo_data[8:0] <= LAST_INDEX;
      end else if (check_moves) begin
        check_valid_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  // The flags are resolved against the expected number of the next cycle,
  // which is E or E+1 depending on this cycle's advance. The resequencer then
  // holds off a skip of E from registers alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q  <= 1'b0;
      stage_marker_q <= 1'b0;
      stage_write_q  <= 1'b0;
      stage_hit_q    <= 1'b0;
      stage_late_q   <= 1'b0;
      stage_floor_q  <= 1'b0;
      stage_index_q  <= '0;
      stage_after_q  <= '0;
      stage_slot_q   <= '0;
      stage_length_q <= '0;
      stage_sop_q    <= 1'b0;
      stage_eop_q    <= 1'b0;
    end else begin
      stage_valid_q <= check_moves;
      if (check_moves) begin
        stage_marker_q <= check_marker;
        stage_write_q  <= !check_marker && in_window && !(hits_now && advance);
        stage_hit_q    <= !check_marker && (advance ? hits_next : hits_now);
        stage_late_q   <= !check_marker && (!in_window || (hits_now && advance));
        stage_floor_q  <= !check_marker && in_reach;
        stage_index_q  <= check_index;
        stage_after_q  <= seq_increment(check_seq);
        stage_slot_q   <= check_desc_q[21:16];
        stage_length_q <= check_desc_q[28:22];
        stage_sop_q    <= check_desc_q[30];
        stage_eop_q    <= check_desc_q[29];
      end
    end
  end

  assign write_valid         = stage_valid_q && stage_write_q && link_run;
  assign write_index         = stage_index_q;
  assign write_slot          = stage_slot_q;
  assign write_length        = stage_length_q;
  assign write_sop           = stage_sop_q;
  assign write_eop           = stage_eop_q;
  assign write_hits_expected = stage_valid_q && stage_write_q && stage_hit_q;

  // Late segments and writes refused by the scoreboard give their slot back.
  assign stage_discard = link_run && stage_valid_q && !stage_marker_q && (stage_late_q || (stage_write_q && write_drop));

  // ---------------------------------------------------------------------------
  // Floor
  // ---------------------------------------------------------------------------

  // Every descriptor less than SB_ENTRIES behind E moves the floor, late ones
  // included, so that a carrier which sends only slightly late markers keeps
  // a current floor. A floor left unchanged for 64 laps would alias above E.
  // The check stage holds a later descriptor than the write stage, so it wins.
  assign floor_from_check = check_active && ((check_marker && in_reach) || (!check_marker && waiting));
  assign floor_from_stage = link_run && stage_valid_q && stage_floor_q;

  // A rejoining carrier may hold a floor from before it was lost, so the floor
  // is withdrawn until its own segment reaches the write stage a cycle later.
  always_comb begin
    floor_next = floor_q;
    floor_valid_next = floor_valid_q;
    if (floor_from_check) begin
      floor_next = check_seq;
      floor_valid_next = 1'b1;
    end else if (floor_from_stage) begin
      floor_next = stage_after_q;
      floor_valid_next = 1'b1;
    end
    if (rejoin && !floor_from_check) begin
      floor_valid_next = 1'b0;
    end
    if (jump || !link_run) begin
      floor_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_q       <= '0;
      floor_valid_q <= 1'b0;
    end else begin
      floor_q       <= floor_next;
      floor_valid_q <= floor_valid_next;
    end
  end

  assign floor_above_now  = floor_valid_next && seq_above(floor_next, expected_seq);
  assign floor_above_next = floor_valid_next && seq_above(floor_next, expected_next);

  // ---------------------------------------------------------------------------
  // Silence timer and lost flag
  // ---------------------------------------------------------------------------

  // A delivery behind E counts as a sign of life only if E has moved since
  // the last one. The markers of a slow idle carrier arrive a few numbers late
  // while E moves, but after a far-end restart of the numbering the new
  // numbers can land less than SB_ENTRIES behind a stuck E, and they must not
  // keep the carrier alive, or rule 4 never sets E again.
  assign alive           = at_or_above || (near_late && moved_q);
  assign silence_restart = check_active && alive;
  assign rejoin          = check_active && lost_q && alive;
  assign silence_count   = sequence_run && link_run && !lost_q && !queue_full && !slots_full_sync;
  assign declare_lost    = silence_count && !silence_restart && silence_q >= silence_timeout;

  always_comb begin
    lost_next = lost_q;
    if (jump || !link_run || rejoin) begin
      lost_next = 1'b0;
    end else if (declare_lost) begin
      lost_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silence_q    <= '0;
      lost_q       <= 1'b0;
      lost_event_q <= 1'b0;
      moved_q      <= 1'b0;
    end else begin
      lost_q       <= lost_next;
      lost_event_q <= declare_lost && !jump;
      if (jump || !link_run) begin
        moved_q <= 1'b0;
      end else if (advance) begin
        moved_q <= 1'b1;
      end else if (check_active && near_late) begin
        moved_q <= 1'b0;
      end
      if (jump || !link_run || silence_restart || rejoin) begin
        silence_q <= '0;
      end else if (silence_count && silence_q != 20'hFFFFF) begin
        silence_q <= silence_q + 20'd1;
      end
    end
  end

  assign excluded_next = (link_state_next != LINK_RUN) || lost_next;

  assign candidate_valid = check_valid_q && link_run && check_legal_q;
  assign candidate_seq   = check_seq;

  // Gap timer terms, against E and against E+1 for a cycle that advances. A
  // late segment and the segment numbered E do not count as later segments.
  assign segment_above_now  = check_active && !check_marker && above_expected;
  assign segment_above_next = segment_above_now && !hits_next;

  // ---------------------------------------------------------------------------
  // In-order slot release
  // ---------------------------------------------------------------------------

  always_comb begin
    done_set = '0;
    if (release_valid) begin
      done_set[release_slot] = 1'b1;
    end
    if (stage_discard) begin
      done_set[stage_slot_q] = 1'b1;
    end
  end

  assign release_step       = done_q[release_count_q[5:0]];
  assign release_count_next = release_count_q + {6'd0, release_step};

  always_comb begin
    done_next = done_q | done_set;
    if (release_step) begin
      done_next[release_count_q[5:0]] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_q          <= '0;
      release_count_q <= '0;
      release_gray_q  <= '0;
    end else if (!link_run) begin
      done_q          <= '0;
      release_count_q <= '0;
      release_gray_q  <= '0;
    end else begin
      done_q          <= done_next;
      release_count_q <= release_count_next;
      release_gray_q  <= release_count_next ^ (release_count_next >> 1);
    end
  end

  assign release_gray = release_gray_q;

  // ---------------------------------------------------------------------------
  // Counter events
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_q <= 1'b0;
      late_q     <= 1'b0;
    end else begin
      received_q <= fifo_pop && !fifo_data[31];
      late_q     <= stage_discard;
    end
  end

  assign seg_received = received_q;
  assign seg_late     = late_q;
  assign carrier_lost = lost_event_q;

endmodule
