// ---------------------------------------------------------------------------
// scan_shift_tb.sv : scan chain flush of the mcb netlist
// ---------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_LENGTH = 8192;
  localparam real PERIOD     = 20.0;

  localparam int SIGNATURE_BITS = 8;
  localparam int NUMBER_BITS    = 8;
  localparam int WALK_BITS      = 128;
  localparam int PATTERN_BITS   = SIGNATURE_BITS + NUMBER_BITS + WALK_BITS;

  // =========================================================================
  // Chain lengths
  // =========================================================================

  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("scan_shift: FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan_shift: FAIL chain %0d length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 1'b0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + PATTERN_BITS;
  end

  // =========================================================================
  // Pattern
  // =========================================================================

  // Bit t of the stream that enters a chain, 0 once the pattern has passed.
  // 0011 0101 holds every pair of neighbouring values, the chain number and
  // its complement tell chains of equal length apart, and the walking one
  // and walking zero put a lone value in every position of a byte.
  function automatic bit stream_bit(int chain, int t);
    bit [7:0] signature;
    bit [7:0] number;
    int walk;
    signature = 8'b0011_0101;
    number = {4'(chain), ~4'(chain)};
    if (t < 0)
      return 1'b0;
    if (t < SIGNATURE_BITS)
      return signature[SIGNATURE_BITS - 1 - t];
    if (t < SIGNATURE_BITS + NUMBER_BITS)
      return number[NUMBER_BITS - 1 - (t - SIGNATURE_BITS)];
    if (t < PATTERN_BITS) begin
      walk = t - SIGNATURE_BITS - NUMBER_BITS;
      if (walk < WALK_BITS / 2)
        return (walk % 8) == (walk / 8);
      walk = walk - WALK_BITS / 2;
      return (walk % 8) != (walk / 8);
    end
    return 1'b0;
  endfunction

  // =========================================================================
  // Design
  // =========================================================================

  logic        clock_core;
  logic [3:0]  clock_rx;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // Shift mode with resets held inactive and functional inputs at 0
  mcb u_mcb (
    .clk_core      (clock_core),
    .rst_core_n    (1'b1),
    .clk_rx0       (clock_rx[0]),
    .clk_rx1       (clock_rx[1]),
    .clk_rx2       (clock_rx[2]),
    .clk_rx3       (clock_rx[3]),
    .rst_rx0_n     (1'b1),
    .rst_rx1_n     (1'b1),
    .rst_rx2_n     (1'b1),
    .rst_rx3_n     (1'b1),
    .s_axis_tdata  (64'd0),
    .s_axis_tkeep  (8'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .m_axis_tdata  (),
    .m_axis_tkeep  (),
    .m_axis_tlast  (),
    .m_axis_tuser  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .mod0_data     (),
    .mod0_start    (),
    .mod0_valid    (),
    .mod0_ready    (1'b0),
    .mod1_data     (),
    .mod1_start    (),
    .mod1_valid    (),
    .mod1_ready    (1'b0),
    .mod2_data     (),
    .mod2_start    (),
    .mod2_valid    (),
    .mod2_ready    (1'b0),
    .mod3_data     (),
    .mod3_start    (),
    .mod3_valid    (),
    .mod3_ready    (1'b0),
    .dem0_data     (16'd0),
    .dem0_start    (1'b0),
    .dem0_valid    (1'b0),
    .dem1_data     (16'd0),
    .dem1_start    (1'b0),
    .dem1_valid    (1'b0),
    .dem2_data     (16'd0),
    .dem2_start    (1'b0),
    .dem2_valid    (1'b0),
    .dem3_data     (16'd0),
    .dem3_start    (1'b0),
    .dem3_valid    (1'b0),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // =========================================================================
  // Clocks
  // =========================================================================

  // Each clock rises at 15 ns and every 20 ns after, clk_rxN another N + 1
  // ns later. A chain that wrongly passes from clk_core into a receiver
  // domain then loses a bit, because the later flop takes the new value.
  localparam real FIRST_EDGE = 15.0;

  initial begin
    clock_core = 1'b0;
    #(FIRST_EDGE);
    forever begin
      clock_core = 1'b1;
      #(PERIOD / 2.0);
      clock_core = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  for (genvar carrier = 0; carrier < 4; carrier++) begin : g_rx_clock
    initial begin
      clock_rx[carrier] = 1'b0;
      #(FIRST_EDGE + carrier + 1.0);
      forever begin
        clock_rx[carrier] = 1'b1;
        #(PERIOD / 2.0);
        clock_rx[carrier] = 1'b0;
        #(PERIOD / 2.0);
      end
    end
  end

  // =========================================================================
  // Shift
  // =========================================================================

  // Sample e is taken at 10 ns + 20 e ns, after e rising edges of every
  // clock, and scan_out must then show stream bit e - length. The scan
  // inputs change 5 ns before each sample.
  logic [1:0] sample [CHAINS][MAX_LENGTH + PATTERN_BITS + 1];

  initial begin
    scan_in = '0;
    wait (cycles > 0);
    #(PERIOD / 4.0);
    for (int edge_index = 0; edge_index <= cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, edge_index);
      end
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[chain][edge_index] = {$isunknown(scan_out[chain]), scan_out[chain] === 1'b1};
      end
      #(PERIOD * 0.75);
    end
    check_chains();
    $finish;
  end

  // =========================================================================
  // Checks
  // =========================================================================

  // Earliest edge count at which the whole pattern is seen, or -1
  function automatic int arrival(int chain);
    bit found;
    for (int delay = 0; delay + PATTERN_BITS <= cycles + 1; delay++) begin
      found = 1'b1;
      for (int t = 0; t < PATTERN_BITS && found; t++) begin
        if (sample[chain][delay + t] !== {1'b0, stream_bit(chain, t) ^ invert[chain]})
          found = 1'b0;
      end
      if (found)
        return delay;
    end
    return -1;
  endfunction

  task automatic check_chains();
    int failed;
    int unknown;
    int wrong;
    int seen;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong = 0;
      for (int u = length[chain]; u <= cycles; u++) begin
        if (sample[chain][u][1])
          unknown++;
        else if (sample[chain][u][0] != (stream_bit(chain, u - length[chain]) ^ invert[chain]))
          wrong++;
      end
      seen = arrival(chain);
      if (unknown == 0 && wrong == 0) begin
        $display("scan_shift: chain %2d length %4d ok", chain, length[chain]);
        continue;
      end
      failed++;
      if (unknown > 0)
        $display("scan_shift: FAIL chain %0d unknown: %0d samples after the flush of %0d edges",
                 chain, unknown, length[chain]);
      if (seen < 0)
        $display("scan_shift: FAIL chain %0d undelivered: the pattern never arrives (%0d known bits wrong)",
                 chain, wrong);
      else if (seen != length[chain])
        $display("scan_shift: FAIL chain %0d length: the pattern arrives after %0d edges, not %0d",
                 chain, seen, length[chain]);
      else if (wrong > 0)
        $display("scan_shift: FAIL chain %0d undelivered: %0d wrong bits", chain, wrong);
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS %0d chains after %0d edges", CHAINS, cycles);
  endtask

endmodule
