// ---------------------------------------------------------------------------
// mcb_demapper.sv : core-side resequencing and packet rebuild
// ---------------------------------------------------------------------------

module mcb_demapper #(
  parameter int SB_ENTRIES = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   fifo_valid,
  input  logic [127:0] fifo_data,
  output logic [3:0]   fifo_pop,
  output logic [3:0]   fifo_clear,

  input  logic [3:0]   rx_up,
  input  logic [3:0]   slots_full,
  output logic [3:0]   core_ack,
  output logic [27:0]  release_gray,
  output logic [3:0]   receiver_up,

  output logic [3:0]   ram_rd_en,
  output logic [35:0]  ram_rd_addr,
  input  logic [255:0] ram_rd_data,

  input  logic [19:0]  gap_timeout,
  input  logic [19:0]  silence_timeout,

  input  logic         reply_valid,
  input  logic [63:0]  reply_data,
  input  logic [7:0]   reply_keep,
  input  logic         reply_last,
  output logic         reply_ready,

  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [3:0]   seg_received,
  output logic [3:0]   seg_late,
  output logic [3:0]   carrier_lost,
  output logic         skip,
  output logic         truncated,
  output logic         packet_out,
  output logic         nosop_discard,
  output logic         wait_valid,
  output logic [15:0]  wait_cycles,

  output logic [255:0] capture_data
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [SB_ENTRIES-1:0] expected_onehot;
  logic [15:0]           expected_seq;
  logic [15:0]           expected_next;
  logic                  issue;
  logic                  advance;
  logic                  sequence_run;
  logic                  jump;

  logic                  expected_valid;
  logic [1:0]            expected_carrier;
  logic [5:0]            expected_slot;
  logic [6:0]            expected_length;
  logic                  expected_sop;
  logic                  expected_eop;
  logic [15:0]           expected_arrival;
  logic [1:0]            expected_age;
  logic                  entry_above_now;
  logic                  entry_above_next;
  logic [15:0]           now;

  logic [3:0]            write_valid;
  logic [35:0]           write_index;
  logic [23:0]           write_slot;
  logic [27:0]           write_length;
  logic [3:0]            write_sop;
  logic [3:0]            write_eop;
  logic [3:0]            write_drop;
  logic [3:0]            write_hits_expected;
  logic [3:0]            flush;

  logic [3:0]            floor_above_now;
  logic [3:0]            floor_above_next;
  logic [3:0]            excluded_next;
  logic [3:0]            candidate_valid;
  logic [63:0]           candidate_seq;
  logic [3:0]            segment_above_now;
  logic [3:0]            segment_above_next;

  logic                  push;
  logic                  push_token;
  logic [1:0]            push_carrier;
  logic [5:0]            push_slot;
  logic [6:0]            push_length;
  logic                  push_sop;
  logic                  push_eop;
  logic                  queue_full;

  logic [3:0]            release_valid;
  logic [23:0]           release_slot;
  logic [3:0]            reads_pending;

  logic                  word_valid;
  logic [63:0]           word_data;
  logic [7:0]            word_keep;
  logic                  word_last;
  logic                  word_user;
  logic                  word_first;
  logic                  word_take;
  logic                  at_boundary;
  logic                  reply_busy;
  logic                  reply_hold;
  logic                  reader_idle;
  logic                  packet_open;
  logic                  out_first;

  // ---------------------------------------------------------------------------
  // Carrier cores
  // ---------------------------------------------------------------------------

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_carrier
    mcb_carrier_core #(
      .SB_ENTRIES (SB_ENTRIES)
    ) u_carrier_core (
      .clk                 (clk),
      .rst_n               (rst_n),
      .fifo_valid          (fifo_valid[carrier]),
      .fifo_data           (fifo_data[32*carrier +: 32]),
      .fifo_pop            (fifo_pop[carrier]),
      .fifo_clear          (fifo_clear[carrier]),
      .rx_up               (rx_up[carrier]),
      .slots_full          (slots_full[carrier]),
      .core_ack            (core_ack[carrier]),
      .release_gray        (release_gray[7*carrier +: 7]),
      .receiver_up         (receiver_up[carrier]),
      .silence_timeout     (silence_timeout),
      .expected_seq        (expected_seq),
      .expected_next       (expected_next),
      .advance             (advance),
      .sequence_run        (sequence_run),
      .jump                (jump),
      .queue_full          (queue_full),
      .release_valid       (release_valid[carrier]),
      .release_slot        (release_slot[6*carrier +: 6]),
      .reads_pending       (reads_pending[carrier]),
      .write_valid         (write_valid[carrier]),
      .write_index         (write_index[9*carrier +: 9]),
      .write_slot          (write_slot[6*carrier +: 6]),
      .write_length        (write_length[7*carrier +: 7]),
      .write_sop           (write_sop[carrier]),
      .write_eop           (write_eop[carrier]),
      .write_drop          (write_drop[carrier]),
      .write_hits_expected (write_hits_expected[carrier]),
      .flush               (flush[carrier]),
      .floor_above_now     (floor_above_now[carrier]),
      .floor_above_next    (floor_above_next[carrier]),
      .excluded_next       (excluded_next[carrier]),
      .candidate_valid     (candidate_valid[carrier]),
      .candidate_seq       (candidate_seq[16*carrier +: 16]),
      .segment_above_now   (segment_above_now[carrier]),
      .segment_above_next  (segment_above_next[carrier]),
      .seg_received        (seg_received[carrier]),
      .seg_late            (seg_late[carrier]),
      .carrier_lost        (carrier_lost[carrier])
    );
  end

  // ---------------------------------------------------------------------------
  // Scoreboard and resequencer
  // ---------------------------------------------------------------------------

  mcb_scoreboard #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_scoreboard (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_index      (write_index),
    .write_slot       (write_slot),
    .write_length     (write_length),
    .write_sop        (write_sop),
    .write_eop        (write_eop),
    .write_drop       (write_drop),
    .expected_onehot  (expected_onehot),
    .issue            (issue),
    .flush            (flush),
    .expected_valid   (expected_valid),
    .expected_carrier (expected_carrier),
    .expected_slot    (expected_slot),
    .expected_length  (expected_length),
    .expected_sop     (expected_sop),
    .expected_eop     (expected_eop),
    .expected_arrival (expected_arrival),
    .expected_age     (expected_age),
    .entry_above_now  (entry_above_now),
    .entry_above_next (entry_above_next),
    .now              (now)
  );

  mcb_resequencer #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_resequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .gap_timeout         (gap_timeout),
    .expected_valid      (expected_valid),
    .expected_carrier    (expected_carrier),
    .expected_slot       (expected_slot),
    .expected_length     (expected_length),
    .expected_sop        (expected_sop),
    .expected_eop        (expected_eop),
    .expected_arrival    (expected_arrival),
    .expected_age        (expected_age),
    .entry_above_now     (entry_above_now),
    .entry_above_next    (entry_above_next),
    .now                 (now),
    .write_hits_expected (write_hits_expected),
    .floor_above_now     (floor_above_now),
    .floor_above_next    (floor_above_next),
    .excluded_next       (excluded_next),
    .candidate_valid     (candidate_valid),
    .candidate_seq       (candidate_seq),
    .segment_above_now   (segment_above_now),
    .segment_above_next  (segment_above_next),
    .queue_full          (queue_full),
    .push                (push),
    .push_token          (push_token),
    .push_carrier        (push_carrier),
    .push_slot           (push_slot),
    .push_length         (push_length),
    .push_sop            (push_sop),
    .push_eop            (push_eop),
    .expected_onehot     (expected_onehot),
    .expected_seq        (expected_seq),
    .expected_next       (expected_next),
    .issue               (issue),
    .advance             (advance),
    .sequence_run        (sequence_run),
    .jump                (jump),
    .skip                (skip),
    .wait_valid          (wait_valid),
    .wait_cycles         (wait_cycles)
  );

  // ---------------------------------------------------------------------------
  // Reader and egress
  // ---------------------------------------------------------------------------

  mcb_reader u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (push),
    .push_token    (push_token),
    .push_carrier  (push_carrier),
    .push_slot     (push_slot),
    .push_length   (push_length),
    .push_sop      (push_sop),
    .push_eop      (push_eop),
    .queue_full    (queue_full),
    .ram_rd_en     (ram_rd_en),
    .ram_rd_addr   (ram_rd_addr),
    .ram_rd_data   (ram_rd_data),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .reads_pending (reads_pending),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_keep     (word_keep),
    .word_last     (word_last),
    .word_user     (word_user),
    .word_first    (word_first),
    .word_take     (word_take),
    .reply_valid   (reply_valid),
    .reply_busy    (reply_busy),
    .at_boundary   (at_boundary),
    .reply_hold    (reply_hold),
    .reader_idle   (reader_idle),
    .packet_open   (packet_open),
    .truncated     (truncated),
    .nosop_discard (nosop_discard),
    .capture_data  (capture_data)
  );

  mcb_egress u_egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_keep     (word_keep),
    .word_last     (word_last),
    .word_user     (word_user),
    .word_first    (word_first),
    .word_take     (word_take),
    .at_boundary   (at_boundary),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data),
    .reply_keep    (reply_keep),
    .reply_last    (reply_last),
    .reply_ready   (reply_ready),
    .reply_busy    (reply_busy),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .out_first     (out_first),
    .packet_out    (packet_out)
  );

  // ---------------------------------------------------------------------------
  // Latency bound
  // ---------------------------------------------------------------------------

  // A segment written at entry E while the reader holds nothing but a held
  // word, and which will be sent (it has SOP or continues an open packet),
  // must show its first word on m_axis within 7 cycles of the write edge.
  // A cycle with m_axis_tready low or a reply in the way ends the check. The
  // window opens one sample late so that a word left in the output register
  // from before the write is not taken for the new one.
  logic [3:0] latency_write;
  logic       latency_start;

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_latency
    assign latency_write[carrier] = write_valid[carrier] && !write_drop[carrier] && write_hits_expected[carrier]
                                 && (write_sop[carrier] || packet_open);
  end

  assign latency_start = (|latency_write) && reader_idle && sequence_run && !reply_valid && !reply_busy;

  logic       latency_met;
  logic [3:0] checks_age_q;

  // The check looks eight samples back, so it waits eight cycles after reset
  // for a defined history.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_age_q <= '0;
    end else if (!checks_age_q[3]) begin
      checks_age_q <= checks_age_q + 4'd1;
    end
  end

  assign latency_met = (m_axis_tvalid && out_first) || !m_axis_tready || reply_hold || reply_busy;

  assert property (@(posedge clk) disable iff (!checks_age_q[3])
    !($past(latency_start, 8) && !$past(latency_met, 6) && !$past(latency_met, 5) && !$past(latency_met, 4)
      && !$past(latency_met, 3) && !$past(latency_met, 2) && !$past(latency_met, 1) && !latency_met));

  // ---------------------------------------------------------------------------
  // Restart against issue
  // ---------------------------------------------------------------------------

  // The acknowledgement of a receiver restart never falls in a cycle that
  // issues a read of that carrier, or the restarted receiver could overwrite
  // the slot before the reader has read it.
  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_restart
    assert property (@(posedge clk) disable iff (!checks_age_q[3])
      $fell(core_ack[carrier]) |-> !$past(push && !push_token && push_carrier == 2'(carrier)));
  end

endmodule
