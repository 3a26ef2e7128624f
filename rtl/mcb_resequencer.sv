// ---------------------------------------------------------------------------
// mcb_resequencer.sv : expected sequence, skip rules and control
// ---------------------------------------------------------------------------

module mcb_resequencer #(
  parameter int SB_ENTRIES = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [19:0]           gap_timeout,

  input  logic                  expected_valid,
  input  logic [1:0]            expected_carrier,
  input  logic [5:0]            expected_slot,
  input  logic [6:0]            expected_length,
  input  logic                  expected_sop,
  input  logic                  expected_eop,
  input  logic [15:0]           expected_arrival,
  input  logic [1:0]            expected_age,
  input  logic                  entry_above_now,
  input  logic                  entry_above_next,
  input  logic [15:0]           now,

  input  logic [3:0]            write_hits_expected,
  input  logic [3:0]            floor_above_now,
  input  logic [3:0]            floor_above_next,
  input  logic [3:0]            excluded_next,
  input  logic [3:0]            candidate_valid,
  input  logic [63:0]           candidate_seq,
  input  logic [3:0]            segment_above_now,
  input  logic [3:0]            segment_above_next,

  input  logic                  queue_full,
  output logic                  push,
  output logic                  push_token,
  output logic [1:0]            push_carrier,
  output logic [5:0]            push_slot,
  output logic [6:0]            push_length,
  output logic                  push_sop,
  output logic                  push_eop,

  output logic [SB_ENTRIES-1:0] expected_onehot,
  output logic [15:0]           expected_seq,
  output logic [15:0]           expected_next,
  output logic                  issue,
  output logic                  advance,
  output logic                  sequence_run,
  output logic                  jump,

  output logic                  skip,
  output logic                  wait_valid,
  output logic [15:0]           wait_cycles
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // Ring codes SYNC 00, RUN 01, DRAIN 11, CLOSE 10. Every step changes one bit,
  // bit 0 alone marks the states that issue, and bit 1 with it marks DRAIN.
  localparam logic [1:0] STATE_SYNC  = 2'b00;
  localparam logic [1:0] STATE_RUN   = 2'b01;
  localparam logic [1:0] STATE_DRAIN = 2'b11;
  localparam logic [1:0] STATE_CLOSE = 2'b10;

  localparam logic [8:0] LAST_INDEX = 9'(SB_ENTRIES - 1);

  logic [1:0]            state_q;
  logic [1:0]            state_next;
  logic                  in_sync;
  logic                  in_run;
  logic                  in_drain;
  logic                  in_close;

  logic [SB_ENTRIES-1:0] onehot_q;
  logic [SB_ENTRIES-1:0] onehot_rotated;
  logic [SB_ENTRIES-1:0] onehot_jump;
  logic [15:0]           seq_q;
  logic [15:0]           next_q;

  logic                  room;
  logic                  hold_off;
  logic                  skip_allowed;
  logic                  skip_now;
  logic                  close_push;
  logic                  close_done;

  logic                  skip_floor_q;
  logic                  all_lost_q;
  logic                  later_now;
  logic                  later_next;
  logic                  gap_pending_q;
  logic                  gap_pending_next;
  logic [19:0]           gap_count_q;
  logic                  gap_hit_q;
  logic                  gap_counting;
  logic [19:0]           gap_count_inc;
  logic [8:0]            drain_left_q;
  logic                  drain_last_q;
  logic                  open_issue_q;

  logic                  candidate_valid_q;
  logic [15:0]           candidate_seq_q;
  logic                  candidate_any;
  logic [15:0]           candidate_pick;

  logic                  wait_issue_q;
  logic [15:0]           wait_arrival_q;
  logic [1:0]            wait_age_q;
  logic [15:0]           wait_now_q;
  logic [15:0]           wait_delta;
  logic                  wait_saturate;
  logic                  wait_valid_q;
  logic [15:0]           wait_cycles_q;
  logic                  skip_q;

  function automatic logic [15:0] seq_increment(input logic [15:0] value);
    logic [15:0] result;
    if (value[8:0] == LAST_INDEX) begin
      result = {value[15:9] + 7'd1, 9'd0};
    end else begin
      result = {value[15:9], value[8:0] + 9'd1};
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Advance decision
  // ---------------------------------------------------------------------------

  // Only registered terms meet the lookup result here. Floor flags, the gap
  // compare and the write hold-off were all resolved at the previous edge.
  assign in_sync  = state_q == STATE_SYNC;
  assign in_run   = state_q == STATE_RUN;
  assign in_drain = state_q == STATE_DRAIN;
  assign in_close = state_q == STATE_CLOSE;

  assign room         = !queue_full;
  assign hold_off     = |write_hits_expected;
  assign skip_allowed = !hold_off && (state_q[1] || skip_floor_q || gap_hit_q);

  assign issue    = state_q[0] && room && expected_valid;
  assign skip_now = state_q[0] && room && !expected_valid && skip_allowed;
  assign advance  = issue || skip_now;
  assign jump     = in_sync && candidate_valid_q;

  assign close_push = in_close && open_issue_q && room;
  assign close_done = !open_issue_q || room;

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------

  always_comb begin
    state_next = state_q;
    case (state_q)
      STATE_SYNC:  if (jump) state_next = STATE_RUN;
      STATE_RUN:   if (all_lost_q) state_next = STATE_DRAIN;
      STATE_DRAIN: if (advance && drain_last_q) state_next = STATE_CLOSE;
      default:     if (close_done) state_next = STATE_SYNC;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_SYNC;
    end else begin
      state_q <= state_next;
    end
  end

  assign sequence_run = in_run;

  // DRAIN steps E once round the whole window, so every entry that can be
  // valid is issued or skipped in order before E is set again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_left_q <= '0;
      drain_last_q <= 1'b0;
    end else if (in_run) begin
      drain_left_q <= LAST_INDEX;
      drain_last_q <= SB_ENTRIES == 1;
    end else if (in_drain && advance) begin
      drain_left_q <= drain_left_q - 9'd1;
      drain_last_q <= drain_left_q == 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Expected sequence
  // ---------------------------------------------------------------------------

  assign onehot_rotated = {onehot_q[SB_ENTRIES-2:0], onehot_q[SB_ENTRIES-1]};

  for (genvar entry = 0; entry < SB_ENTRIES; entry++) begin : g_jump
    assign onehot_jump[entry] = candidate_seq_q[8:0] == 9'(entry);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      onehot_q <= SB_ENTRIES'(1);
      seq_q    <= 16'd0;
      next_q   <= 16'd1;
    end else if (jump) begin
      onehot_q <= onehot_jump;
      seq_q    <= candidate_seq_q;
      next_q   <= seq_increment(candidate_seq_q);
    end else if (advance) begin
      onehot_q <= onehot_rotated;
      seq_q    <= next_q;
      next_q   <= seq_increment(next_q);
    end
  end

  assign expected_onehot = onehot_q;
  assign expected_seq    = seq_q;
  assign expected_next   = next_q;

  // ---------------------------------------------------------------------------
  // Rule 4 candidate
  // ---------------------------------------------------------------------------

  always_comb begin
    candidate_any  = |candidate_valid;
    candidate_pick = candidate_seq[15:0];
    for (int carrier = 3; carrier >= 0; carrier--) begin
      if (candidate_valid[carrier]) begin
        candidate_pick = candidate_seq[16*carrier +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid_q <= 1'b0;
      candidate_seq_q   <= '0;
    end else begin
      candidate_valid_q <= in_sync && !jump && candidate_any;
      candidate_seq_q   <= candidate_pick;
    end
  end

  // ---------------------------------------------------------------------------
  // Rule 2 terms for the next cycle
  // ---------------------------------------------------------------------------

  // Each carrier gives its floor compare against both E and E+1, and this
  // cycle's advance picks the one that matches the next E.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_floor_q <= 1'b0;
      all_lost_q   <= 1'b0;
    end else begin
      if (jump) begin
        skip_floor_q <= 1'b0;
      end else if (advance) begin
        skip_floor_q <= &(floor_above_next | excluded_next);
      end else begin
        skip_floor_q <= &(floor_above_now | excluded_next);
      end
      all_lost_q <= &excluded_next;
    end
  end

  // The gap timer counts while E is empty and a later segment is held, and
  // its compare is made for the count of the next cycle. An advance takes
  // the terms against E+1, so the entry issued now and a segment equal to
  // the new E are never counted.
  assign later_now        = entry_above_now || (|segment_above_now);
  assign later_next       = entry_above_next || (|segment_above_next);
  assign gap_pending_next = advance ? later_next : later_now;
  assign gap_counting     = in_run && !expected_valid && gap_pending_q;
  assign gap_count_inc    = gap_count_q + {19'd0, gap_count_q != 20'hFFFFF};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_pending_q <= 1'b0;
      gap_count_q   <= '0;
      gap_hit_q     <= 1'b0;
    end else begin
      gap_pending_q <= gap_pending_next;
      if (advance || !in_run) begin
        gap_count_q <= '0;
        gap_hit_q   <= gap_pending_next && gap_timeout == 20'd0;
      end else if (gap_counting) begin
        gap_count_q <= gap_count_inc;
        gap_hit_q   <= gap_pending_next && gap_count_inc >= gap_timeout;
      end else begin
        gap_hit_q   <= gap_pending_next && gap_count_q >= gap_timeout;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue queue push
  // ---------------------------------------------------------------------------

  // A skip or CLOSE pushes a close token only while the issued stream may have
  // a packet open. A token that finds no open packet is ignored by the reader.
  assign push         = issue || (skip_now && open_issue_q) || close_push;
  assign push_token   = !issue;
  assign push_carrier = expected_carrier;
  assign push_slot    = expected_slot;
  assign push_length  = expected_length;
  assign push_sop     = expected_sop;
  assign push_eop     = expected_eop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_issue_q <= 1'b0;
    end else if (issue) begin
      open_issue_q <= !expected_eop;
    end else if (skip_now || close_push) begin
      open_issue_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reorder wait
  // ---------------------------------------------------------------------------

  // Age 2 means the wait lies between 32,769 and 98,303 cycles, so a wrapped
  // difference of 32,768 or less can only be a wait past 65,535.
  assign wait_delta    = wait_now_q - wait_arrival_q;
  assign wait_saturate = wait_age_q == 2'd3 || (wait_age_q == 2'd2 && wait_delta <= 16'd32768);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_issue_q   <= 1'b0;
      wait_arrival_q <= '0;
      wait_age_q     <= '0;
      wait_now_q     <= '0;
      wait_valid_q   <= 1'b0;
      wait_cycles_q  <= '0;
      skip_q         <= 1'b0;
    end else begin
      wait_issue_q <= issue;
      if (issue) begin
        wait_arrival_q <= expected_arrival;
        wait_age_q     <= expected_age;
        wait_now_q     <= now;
      end
      wait_valid_q <= wait_issue_q;
      if (wait_issue_q) begin
        wait_cycles_q <= wait_saturate ? 16'hFFFF : wait_delta;
      end
      skip_q <= skip_now;
    end
  end

  assign skip        = skip_q;
  assign wait_valid  = wait_valid_q;
  assign wait_cycles = wait_cycles_q;

endmodule
