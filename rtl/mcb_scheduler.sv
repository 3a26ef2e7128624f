// ---------------------------------------------------------------------------
// mcb_scheduler.sv : deficit split and sequence numbering
// ---------------------------------------------------------------------------

module mcb_scheduler #(
  parameter int SB_ENTRIES = 256
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        seg_valid,
  input  logic        seg_cut,
  input  logic [6:0]  seg_slot,
  input  logic [6:0]  seg_length,
  input  logic        seg_sop,
  input  logic        seg_eop,
  output logic        seg_pop,

  input  logic [47:0] weight,
  input  logic [3:0]  enable,
  input  logic [3:0]  queue_full,

  output logic [3:0]  push,
  output logic [47:0] push_desc,
  output logic [15:0] next_seq
);

  localparam logic [8:0] INDEX_LAST = 9'(SB_ENTRIES - 1);

  // ---------------------------------------------------------------------------
  // Eligibility
  // ---------------------------------------------------------------------------

  logic signed [12:0] deficit_q [4];
  logic [11:0]        carrier_weight [4];
  logic [3:0]         usable_q;
  logic [3:0]         eligible;
  logic [3:0]         positive;
  logic [3:0]         contender;

  // A register change reaches the split one cycle late, which keeps the
  // configuration registers off the deficit paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usable_q <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        usable_q[n] <= enable[n] & (weight[12*n +: 12] != 12'd0);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      carrier_weight[n] = weight[12*n +: 12];
      eligible[n]       = usable_q[n] & ~queue_full[n];
      positive[n]       = deficit_q[n] > 13'sd0;
      contender[n]      = eligible[n] & positive[n];
    end
  end

  // ---------------------------------------------------------------------------
  // Largest deficit
  // ---------------------------------------------------------------------------

  // All six pairs are compared at once, so the choice is one compare deep.
  // On a tie the lower carrier wins.
  logic       at_least [4][4];
  logic [3:0] winner;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int m = 0; m < 4; m++) begin
        at_least[n][m] = deficit_q[n] >= deficit_q[m];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      winner[n] = contender[n];
      for (int m = 0; m < 4; m++) begin
        if (m < n) begin
          winner[n] = winner[n] & (~contender[m] | ~at_least[m][n]);
        end else if (m > n) begin
          winner[n] = winner[n] & (~contender[m] | at_least[n][m]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  // A choice is registered in one cycle and applied in the next, so the
  // compares and the deficit update each get a whole cycle. One segment in
  // two cycles is four times the ingress rate. Pushes happen only in the
  // second cycle, so a queue can fill in between only by a flush, which
  // follows a disable. A winner that was disabled meanwhile therefore takes
  // nothing, and the choice is made again.
  logic       decided_q;
  logic       assign_q;
  logic       refill_q;
  logic [3:0] winner_q;
  logic [3:0] eligible_q;
  logic [6:0] length_q;
  logic       choose;
  logic       assign_segment;
  logic       refill;
  logic       use_number;

  assign choose = ~decided_q & seg_valid & ~seg_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided_q  <= 1'b0;
      assign_q   <= 1'b0;
      refill_q   <= 1'b0;
      winner_q   <= '0;
      eligible_q <= '0;
      length_q   <= '0;
    end else begin
      decided_q  <= choose;
      assign_q   <= |contender;
      refill_q   <= ~(|contender) & (|eligible);
      winner_q   <= winner;
      eligible_q <= eligible;
      length_q   <= seg_length;
    end
  end

  assign assign_segment = decided_q & assign_q & (|(winner_q & usable_q));
  assign refill         = decided_q & refill_q;
  assign use_number     = assign_segment | (~decided_q & seg_valid & seg_cut);
  assign seg_pop        = use_number;

  // The header CRC is formed once here for all four transmitters, in the
  // cycle of the choice, when the number and the head no longer change.
  function automatic logic [15:0] header_crc(input logic [15:0] word0, input logic [15:0] word1);
    logic [31:0] bits;
    logic [15:0] crc;
    logic        feedback;
    bits = {word0, word1};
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

  logic [15:0] segment_flags;
  logic [15:0] segment_crc_q;

  assign segment_flags = {seg_sop, seg_eop, 7'b0000000, seg_length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_crc_q <= '0;
    end else begin
      segment_crc_q <= header_crc(next_seq, segment_flags);
    end
  end

  // Push to the winner
  assign push      = assign_segment ? winner_q : 4'b0000;
  assign push_desc = {segment_crc_q, seg_sop, seg_eop, seg_length, seg_slot, next_seq};

  // ---------------------------------------------------------------------------
  // Deficit counters
  // ---------------------------------------------------------------------------

  // The range -64 to 4095 holds without a clamp. A segment is taken only
  // from a positive deficit, so it leaves at least -63, and weights are added
  // only to deficits at or below zero, so they reach at most 4095.
  // The addend comes from registers alone, so the queue state only enables
  // the write.
  logic signed [12:0] addend [4];
  logic signed [12:0] updated [4];
  logic [3:0]         apply;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      addend[n]  = assign_q ? -signed'({6'd0, length_q}) : signed'({1'b0, carrier_weight[n]});
      updated[n] = deficit_q[n] + addend[n];
      apply[n]   = (assign_segment & winner_q[n]) | (refill & eligible_q[n]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        deficit_q[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (apply[n]) begin
          deficit_q[n] <= updated[n];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence number
  // ---------------------------------------------------------------------------

  logic [6:0] lap_q;
  logic [8:0] index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lap_q   <= '0;
      index_q <= '0;
    end else if (use_number) begin
      if (index_q == INDEX_LAST) begin
        index_q <= '0;
        lap_q   <= lap_q + 7'd1;
      end else begin
        index_q <= index_q + 9'd1;
      end
    end
  end

  assign next_seq = {lap_q, index_q};

  a_one_winner : assert property (@(posedge clk) $onehot0(push));

  generate
    for (genvar n = 0; n < 4; n++) begin : g_range_check
      a_deficit_range : assert property (@(posedge clk) apply[n] |-> (updated[n] >= -13'sd64) && (updated[n] <= 13'sd4095));
    end
  endgenerate

endmodule
