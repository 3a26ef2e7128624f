// ---------------------------------------------------------------------------
// mcb_scoreboard.sv : segment entries by sequence index
// ---------------------------------------------------------------------------

module mcb_scoreboard #(
  parameter int SB_ENTRIES = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [3:0]            write_valid,
  input  logic [35:0]           write_index,
  input  logic [23:0]           write_slot,
  input  logic [27:0]           write_length,
  input  logic [3:0]            write_sop,
  input  logic [3:0]            write_eop,
  output logic [3:0]            write_drop,

  input  logic [SB_ENTRIES-1:0] expected_onehot,
  input  logic                  issue,
  input  logic [3:0]            flush,

  output logic                  expected_valid,
  output logic [1:0]            expected_carrier,
  output logic [5:0]            expected_slot,
  output logic [6:0]            expected_length,
  output logic                  expected_sop,
  output logic                  expected_eop,
  output logic [15:0]           expected_arrival,
  output logic [1:0]            expected_age,

  output logic                  entry_above_now,
  output logic                  entry_above_next,
  output logic [15:0]           now
);

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  logic [15:0]           now_q;
  logic                  age_tick;

  logic [7:0]            decode_high [4];
  logic [7:0]            decode_middle [4];
  logic [7:0]            decode_low [4];
  logic [SB_ENTRIES-1:0] port_decode [4];
  logic [SB_ENTRIES-1:0] port_select [4];
  logic [3:0]            entry_taken;
  logic [3:0]            same_index;
  logic [3:0]            write_keep;

  logic [SB_ENTRIES-1:0] valid_q;
  logic [SB_ENTRIES-1:0] entry_write;
  logic [SB_ENTRIES-1:0] entry_clear;
  logic [SB_ENTRIES-1:0] entry_flushed;
  logic [SB_ENTRIES-1:0] entry_later;
  logic [SB_ENTRIES-1:0] expected_rotated;

  logic [SB_ENTRIES-1:0] record_bits [35];
  logic [34:0]           expected_record;

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  // Each entry counts half-periods of the time base (saturating at 3), so a
  // wait of 65,536 cycles or more is still seen after the arrival has wrapped.
  assign age_tick = now_q[14:0] == 15'h7FFF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 16'd1;
    end
  end

  assign now = now_q;

  // ---------------------------------------------------------------------------
  // Write port decode
  // ---------------------------------------------------------------------------

  for (genvar port = 0; port < 4; port++) begin : g_port
    always_comb begin
      decode_high[port]   = 8'd1 << write_index[9*port+6 +: 3];
      decode_middle[port] = 8'd1 << write_index[9*port+3 +: 3];
      decode_low[port]    = 8'd1 << write_index[9*port +: 3];
    end

    for (genvar entry = 0; entry < SB_ENTRIES; entry++) begin : g_decode
      assign port_decode[port][entry] = decode_high[port][entry / 64] && decode_middle[port][(entry / 8) % 8] && decode_low[port][entry % 8];
    end

    assign entry_taken[port] = |(port_decode[port] & valid_q);
  end

  // A write to an entry that is already valid, or to the index that a lower
  // port writes in the same cycle, is refused. Only a duplicate sequence
  // number can cause this, and refusing it keeps the stored slot released
  // exactly once.
  always_comb begin
    same_index[0] = 1'b0;
    for (int port = 1; port < 4; port++) begin
      same_index[port] = 1'b0;
      for (int lower = 0; lower < port; lower++) begin
        if (write_valid[lower] && write_index[9*lower +: 9] == write_index[9*port +: 9]) begin
          same_index[port] = 1'b1;
        end
      end
    end
  end

  assign write_drop = write_valid & (entry_taken | same_index);
  assign write_keep = write_valid & ~write_drop;

  for (genvar port = 0; port < 4; port++) begin : g_select
    assign port_select[port] = port_decode[port] & {SB_ENTRIES{write_keep[port]}};
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  for (genvar entry = 0; entry < SB_ENTRIES; entry++) begin : g_entry
    logic        gated_clk;
    logic [3:0]  hit;
    logic [1:0]  carrier_q;
    logic [5:0]  slot_q;
    logic [6:0]  length_q;
    logic        sop_q;
    logic        eop_q;
    logic [15:0] arrival_q;
    logic [1:0]  age_q;
    logic [34:0] record;

    assign record = {age_q, arrival_q, eop_q, sop_q, length_q, slot_q, carrier_q};

    assign hit = {port_select[3][entry], port_select[2][entry], port_select[1][entry], port_select[0][entry]};

    assign entry_write[entry]   = |hit;
    assign entry_flushed[entry] = flush[carrier_q];
    assign entry_clear[entry]   = (issue && expected_onehot[entry]) || entry_flushed[entry];

    mcb_clock_gate u_clock_gate (
      .clk     (clk),
      .en      (entry_write[entry]),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    // Fields are loaded only through the gate and are read only while valid.
    always_ff @(posedge gated_clk) begin
      carrier_q <= {hit[3] || hit[2], hit[3] || hit[1]};
      slot_q    <= ({6{hit[0]}} & write_slot[5:0])     | ({6{hit[1]}} & write_slot[11:6])
                 | ({6{hit[2]}} & write_slot[17:12])   | ({6{hit[3]}} & write_slot[23:18]);
      length_q  <= ({7{hit[0]}} & write_length[6:0])   | ({7{hit[1]}} & write_length[13:7])
                 | ({7{hit[2]}} & write_length[20:14]) | ({7{hit[3]}} & write_length[27:21]);
      sop_q     <= |(hit & write_sop);
      eop_q     <= |(hit & write_eop);
      arrival_q <= now_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[entry] <= 1'b0;
        age_q          <= '0;
      end else begin
        valid_q[entry] <= entry_write[entry] || (valid_q[entry] && !entry_clear[entry]);
        if (entry_write[entry]) begin
          age_q <= {1'b0, age_tick};
        end else if (age_tick && age_q != 2'd3) begin
          age_q <= age_q + 2'd1;
        end
      end
    end

    // Each field bit is masked by the one-hot expected number here and
    // reduced across entries below.
    for (genvar bit_index = 0; bit_index < 35; bit_index++) begin : g_mask
      assign record_bits[bit_index][entry] = record[bit_index] && expected_onehot[entry];
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup of entry E
  // ---------------------------------------------------------------------------

  // An OR reduction per bit, which synthesis builds as a balanced tree.
  for (genvar bit_index = 0; bit_index < 35; bit_index++) begin : g_lookup
    assign expected_record[bit_index] = |record_bits[bit_index];
  end

  assign expected_valid   = |(valid_q & expected_onehot);
  assign expected_carrier = expected_record[1:0];
  assign expected_slot    = expected_record[7:2];
  assign expected_length  = expected_record[14:8];
  assign expected_sop     = expected_record[15];
  assign expected_eop     = expected_record[16];
  assign expected_arrival = expected_record[32:17];
  assign expected_age     = expected_record[34:33];

  // ---------------------------------------------------------------------------
  // Later entries for the gap timer
  // ---------------------------------------------------------------------------

  // Entry E and the entries being flushed are left out, because the
  // resequencer registers these terms for the next cycle. The second term
  // also leaves out E+1, for a cycle that advances. Neither term depends on
  // this cycle's issue, so both reductions stay off the E loop.
  assign expected_rotated = {expected_onehot[SB_ENTRIES-2:0], expected_onehot[SB_ENTRIES-1]};
  assign entry_later      = valid_q & ~entry_flushed & ~expected_onehot;

  assign entry_above_now  = |entry_later;
  assign entry_above_next = |(entry_later & ~expected_rotated);

endmodule
