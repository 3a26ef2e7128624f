// ---------------------------------------------------------------------------
// mcb_tb.sv : self-checking top-level testbench of the bonding block
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module mcb_tb;

  import mcb_model::*;

  // =========================================================================
  // Random numbers
  // =========================================================================

  // Own generator, so that every simulator and every netlist start state
  // sees the same stimulus for one seed.
  logic [63:0] rng_state = 64'h1;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % $unsigned(high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return random_range(0, 999) < permille;
  endfunction

  // =========================================================================
  // Run settings
  // =========================================================================

  localparam int CARRIERS = 4;
  localparam int REORDER_BOUND_SEGMENTS = 60;

  string       test_name   = "workload";
  int unsigned seed        = 1;
  real         core_period = 7.692;
  // Entry count of the design's default build. The bench cannot read the
  // design's parameter, so this follows rtl/mcb.sv, and a run at another
  // size passes +sb_entries. A mismatch shows as an index beyond the count
  // or as numbers that were never sent.
  int          sb_entries  = 320;
  real         rx_period [CARRIERS] = '{25.0, 25.0, 25.0, 25.0};
  real         run_limit_us = 900.0;
  // Trace bits of +verbose: 1 modulator words, 4 egress words, 8 ingress
  // words, 32 egress stalls, 64 commands and replies
  int          verbose = 0;
  // Segments beyond the reorder buffer bound for the DR7 phase
  int          dr7_extra = 0;
  bit          settings_done = 0;

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.692;
    if (!$value$plusargs("sb_entries=%d", sb_entries))
      sb_entries = 320;
    if (!$value$plusargs("verbose=%d", verbose))
      verbose = 0;
    if (!$value$plusargs("dr7_extra=%d", dr7_extra))
      dr7_extra = 0;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    settings_done = 1;
  end

  // =========================================================================
  // Errors and end of run
  // =========================================================================

  int error_count = 0;

  function automatic string time_text();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void error(string text);
    error_count++;
    if (error_count <= 40)
      $display("[%s] ERROR %s", time_text(), text);
    else if (error_count == 41)
      $display("[%s] ERROR further errors are not printed", time_text());
  endfunction

  function automatic void note(string text);
    $display("[%s] %s", time_text(), text);
  endfunction


  // Watchdog
  bit limit_set = 0;

  initial begin
    wait (limit_set);
    #(run_limit_us * 1000.0);
    error($sformatf("watchdog: test %s still running after %0.0f us", test_name, run_limit_us));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Bench time in whole nanoseconds, truncated alike in every simulator. The
  // sign-off simulator truncates $realtime to the time unit wherever it stands
  // in an integer expression, so the time is read into a real variable first
  // and truncated here, and the stimulus follows the same times everywhere.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return 1000 * longint'($floor(now_ns + 1.0e-6));
  endfunction

  // Time to the picosecond, for the phases of the counter bound checks
  function automatic longint exact_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_rx [CARRIERS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic rst_rx_n [CARRIERS] = '{1'b0, 1'b0, 1'b0, 1'b0};

  initial begin
    #1;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // A shift lengthens the next half period once, to set the phase of a
  // receiver clock against clk_core
  real rx_shift [CARRIERS] = '{0.0, 0.0, 0.0, 0.0};

  // Next falling edge of each receiver clock, and the last edge at which its
  // demodulator driver has run
  longint rx_fall_ps [CARRIERS] = '{-1, -1, -1, -1};
  longint dem_driven_ps [CARRIERS] = '{-1, -1, -1, -1};

  for (genvar c = 0; c < CARRIERS; c++) begin : g_rx_clock
    initial begin
      real shift;
      #(1.3 + 2.9 * c);
      forever begin
        shift = rx_shift[c];
        rx_shift[c] = 0.0;
        if (clk_rx[c])
          rx_fall_ps[c] = exact_ps() + longint'((rx_period[c] / 2.0 + shift) * 1000.0);
        #(rx_period[c] / 2.0 + shift);
        clk_rx[c] = ~clk_rx[c];
      end
    end
  end

  // Reset state as the checks see it
  bit core_reset_seen = 0;
  longint core_release_ps = 0;
  int core_reset_cycles = 0;
  int core_epoch = 0;

  // clk_core edges since the release of rst_core_n
  int core_release_edges = 0;
  bit tready_risen = 0;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_release_edges = 0;
      tready_risen = 0;
    end else begin
      core_release_edges++;
    end
  end

  // =========================================================================
  // Design
  // =========================================================================

  logic [63:0] s_axis_tdata = '0;
  logic [7:0]  s_axis_tkeep = '0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;

  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;

  logic [15:0] mod_data [CARRIERS];
  logic        mod_start [CARRIERS];
  logic        mod_valid [CARRIERS];
  logic        mod_ready [CARRIERS] = '{1'b0, 1'b0, 1'b0, 1'b0};

  logic [15:0] dem_data [CARRIERS] = '{16'h0, 16'h0, 16'h0, 16'h0};
  logic        dem_start [CARRIERS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        dem_valid [CARRIERS] = '{1'b0, 1'b0, 1'b0, 1'b0};

  logic [15:0] scan_out;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic [9:0]  mbist_fail;
  logic        test_mode = 1'b0;

  // Values for the inputs above. Bench procedures set these, and only
  // module-level code below drives the design's inputs, so that the
  // simulator schedules every input change.
  logic [63:0] s_tdata_drive = '0;
  logic [7:0]  s_tkeep_drive = '0;
  logic        s_tlast_drive = 1'b0;
  logic        s_tvalid_drive = 1'b0;
  logic        m_tready_drive = 1'b0;
  logic        mod_ready_drive [CARRIERS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [15:0] dem_data_drive [CARRIERS] = '{16'h0, 16'h0, 16'h0, 16'h0};
  logic        dem_start_drive [CARRIERS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        dem_valid_drive [CARRIERS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        rst_core_drive = 1'b0;
  logic        rst_rx_drive [CARRIERS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  event        reset_update;

  always @(reset_update) begin
    rst_core_n = rst_core_drive;
    for (int c = 0; c < CARRIERS; c++)
      rst_rx_n[c] = rst_rx_drive[c];
  end

  mcb dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_rx0       (clk_rx[0]),
    .clk_rx1       (clk_rx[1]),
    .clk_rx2       (clk_rx[2]),
    .clk_rx3       (clk_rx[3]),
    .rst_rx0_n     (rst_rx_n[0]),
    .rst_rx1_n     (rst_rx_n[1]),
    .rst_rx2_n     (rst_rx_n[2]),
    .rst_rx3_n     (rst_rx_n[3]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .mod0_data     (mod_data[0]),
    .mod0_start    (mod_start[0]),
    .mod0_valid    (mod_valid[0]),
    .mod0_ready    (mod_ready[0]),
    .mod1_data     (mod_data[1]),
    .mod1_start    (mod_start[1]),
    .mod1_valid    (mod_valid[1]),
    .mod1_ready    (mod_ready[1]),
    .mod2_data     (mod_data[2]),
    .mod2_start    (mod_start[2]),
    .mod2_valid    (mod_valid[2]),
    .mod2_ready    (mod_ready[2]),
    .mod3_data     (mod_data[3]),
    .mod3_start    (mod_start[3]),
    .mod3_valid    (mod_valid[3]),
    .mod3_ready    (mod_ready[3]),
    .dem0_data     (dem_data[0]),
    .dem0_start    (dem_start[0]),
    .dem0_valid    (dem_valid[0]),
    .dem1_data     (dem_data[1]),
    .dem1_start    (dem_start[1]),
    .dem1_valid    (dem_valid[1]),
    .dem2_data     (dem_data[2]),
    .dem2_start    (dem_start[2]),
    .dem2_valid    (dem_valid[2]),
    .dem3_data     (dem_data[3]),
    .dem3_start    (dem_start[3]),
    .dem3_valid    (dem_valid[3]),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // =========================================================================
  // Memory faults
  // =========================================================================

  localparam int MACROS = mcb_fault_pkg::MACROS;

  // Edges from the accepting clk_core edge to the edge at which mbist_done
  // rises. The acceptance reaches the sequence one edge later, the first
  // operation is in the lane registers three edges after the accept edge and
  // 10,240 operations follow. The last read then takes the macro edge, the
  // capture register and the compare cycle.
  localparam int MBIST_RUN_CYCLES = 10245;

  // The core leaves reset at the second edge after rst_core_n rises, and the
  // previous-value register then samples mbist_start, so the fourth edge is the
  // first at which a start can be seen as a rising edge.
  localparam int MBIST_EARLIEST_EDGE = 4;

  function automatic string macro_name(int macro);
    string names [MACROS] = '{"packet buffer bank 0", "packet buffer bank 1", "reorder 0 low",
                              "reorder 0 high", "reorder 1 low", "reorder 1 high", "reorder 2 low",
                              "reorder 2 high", "reorder 3 low", "reorder 3 high"};
    return names[macro];
  endfunction

  // =========================================================================
  // Memory BIST state as the checks see it
  // =========================================================================

  typedef enum int {
    START_ACCEPTED,
    START_IGNORED
  } start_outcome_t;

  logic        mbist_start_drive = 1'b0;
  logic        test_mode_drive = 1'b0;
  bit          mbist_start_last = 0;
  // Outcome the bench expects of the next rising edge of mbist_start
  start_outcome_t mbist_expect = START_IGNORED;
  bit          mbist_blocked = 0;
  bit          mbist_running = 0;
  bit          mbist_finished = 0;
  bit          mbist_ran = 0;
  longint      mbist_accept_cycle = 0;
  int          mbist_cycles = -1;
  logic [9:0]  mbist_expected_fail = '0;
  // Outputs that the accept edge must leave as they were
  logic        mbist_kept_done = 1'b0;
  logic [9:0]  mbist_kept_fail = '0;
  // Fail bits expected of the next accepted run
  logic [9:0]  mbist_next_fail = '0;
  int          mbist_runs = 0;
  int          mbist_starts_ignored = 0;
  int          mbist_first_offer_edge = -1;
  longint      mbist_rise_cycle = -1;
  // Samples in which s_axis_tready must be high, to show an ignored start
  int          mbist_ready_watch = 0;
  // BIST_EN changes that the macro models had counted at the last accept
  int          mbist_en_changes [MACROS];

  // The macro models skip a BIST_EN change that a core reset made
  always @(negedge rst_core_n)
    mcb_fault_pkg::core_resets++;

  // =========================================================================
  // Bench records
  // =========================================================================

  typedef enum int {
    FATE_DELIVERED,
    FATE_DROPPED,
    FATE_CORRUPTED,
    FATE_TRUNCATED,
    FATE_BAD_LENGTH,
    FATE_SILENCED,
    FATE_LATE
  } fate_t;

  class segment_record;
    int          carrier;
    longint      pos;
    logic [15:0] seq;
    bit          sop;
    bit          eop;
    bit          marker;
    int          length;
    byte_queue_t payload;
    fate_t       fate;
    longint      mod_ps;
    longint      dem_ps;
    int          epoch;
  endclass

  class expected_reply;
    byte_queue_t bytes;
    logic [15:0] address;
    bit          counter_read;
    bit          value_known;
    logic [31:0] low;
    string       what;
  endclass

  class ingress_packet;
    int unsigned   id;
    byte_queue_t   data;
    bit            is_config;
    bit            expect_drop;
    bit            has_reply;
    expected_reply reply;
    int            epoch;
    int            phase;
    longint        accepted_ps;
    bit            matched;
    longint        first_pos;
    bit_queue_t    seen;
    bit_queue_t    present;
  endclass

  class egress_packet;
    byte_queue_t data;
    bit          tuser;
    longint      first_ps;
    longint      last_ps;
    int          phase;
    int          words;
  endclass

  class line_word;
    logic [15:0]   data;
    bit            start;
    longint        due_ps;
    bit            last;
    bit            has_record;
    segment_record record;
  endclass

  typedef enum int {
    MOD_READY_RATE,
    MOD_READY_STUCK,
    MOD_READY_ALWAYS
  } mod_ready_mode_t;

  class carrier_state;
    // modulator side
    mod_ready_mode_t ready_mode;
    int              ready_hold_permille;
    real             credit;
    bit              ready;
    word_queue_t     words;
    longint          word_ps[$];
    int              expected_words;
    bit              last_valid;
    bit              last_ready;
    logic [15:0]     last_data;
    bit              last_start;
    longint          last_pos;
    bit              have_last;
    longint          floor_pos;
    int              sent;
    int              data_segments;
    bit              off_idle;
    longint          data_bytes;
    // channel
    longint          delay_ps;
    bit              silent;
    int              loss_permille;
    int              corrupt_permille;
    int              truncate_permille;
    line_word        line[$];
    segment_record   last_delivered;
    // demodulator side
    int              gap_permille;
    longint          last_dem_ps;
    int              crc_injected;
    int              drop_injected;
    int              late_injected;
    int              delivered_data;
    int              delivered_markers;
    longint          dem_pos;
    bit              dem_has_pos;

    function new();
      ready_mode = MOD_READY_RATE;
      ready_hold_permille = 0;
      credit = 0.0;
      ready = 0;
      expected_words = -1;
      last_valid = 0;
      last_ready = 0;
      last_data = 16'h0;
      last_start = 0;
      last_pos = 0;
      have_last = 0;
      floor_pos = -(longint'(1) << 40);
      sent = 0;
      data_segments = 0;
      off_idle = 0;
      data_bytes = 0;
      delay_ps = 3000000;
      silent = 0;
      loss_permille = 0;
      corrupt_permille = 0;
      truncate_permille = 0;
      last_delivered = null;
      gap_permille = 0;
      last_dem_ps = 0;
      crc_injected = 0;
      drop_injected = 0;
      late_injected = 0;
      delivered_data = 0;
      delivered_markers = 0;
      dem_pos = 0;
      dem_has_pos = 0;
    endfunction
  endclass

  carrier_state carrier [CARRIERS];

  initial begin
    for (int c = 0; c < CARRIERS; c++)
      carrier[c] = new();
  end

  // =========================================================================
  // Bench state
  // =========================================================================

  register_model registers = new();

  // Ingress
  ingress_packet ingress_queue[$];
  ingress_packet ingress_log[$];
  ingress_packet ingress_current = null;
  bit            ingress_busy = 0;
  int            ingress_word = 0;
  int            ingress_gap_permille = 0;
  bit            ingress_hold = 0;
  // Word of the current packet that the driver holds back, -1 for none
  int            ingress_stop_word = -1;
  bit            s_fire = 0;
  int unsigned   next_packet_id = 1;
  int            config_accepted = 0;
  int            data_accepted = 0;

  // Egress
  typedef enum int {
    M_READY_ALWAYS,
    M_READY_RANDOM,
    M_READY_LOW,
    M_READY_BURSTS
  } m_ready_mode_t;

  m_ready_mode_t m_ready_mode = M_READY_ALWAYS;
  int            m_ready_permille = 500;
  int            m_burst_left = 0;
  egress_packet  egress_data[$];
  egress_packet  egress_replies[$];
  byte_queue_t   egress_bytes;
  bit            egress_open = 0;
  longint        egress_first_ps = 0;
  int            egress_words = 0;
  longint        last_m_valid_ps = 0;
  bit            last_m_valid = 0;
  bit            last_m_ready = 0;
  logic [63:0]   last_m_data = '0;
  logic [7:0]    last_m_keep = '0;
  bit            last_m_last = 0;
  bit            last_m_user = 0;
  int            egress_truncated = 0;
  int            egress_packets = 0;
  int            reply_packets = 0;

  // Throughput window
  bit            measure_on = 0;
  longint        measure_bytes = 0;

  // Bubble watch
  bit            bubble_watch = 0;
  bit            bubble_started = 0;
  int            bubble_count = 0;
  int            bubble_words = 0;

  // Replies
  expected_reply expected_replies[$];
  int            replies_owed = 0;
  bit            diagnostic_read = 0;
  logic [31:0]   last_reply_value = '0;
  logic [31:0]   diagnostic_values[$];

  // Mapper and channel bookkeeping
  segment_record seg_by_pos [longint];
  longint        epoch_reference = 0;
  bit            epoch_has_reference = 0;
  longint        match_last_pos = -(longint'(1) << 40);
  int            match_packet = 0;
  ingress_packet match_current = null;

  int     drop_next_sop = 0;
  int     drop_next_eop = 0;
  int     drop_next_middle = 0;
  int     drop_next_any = 0;
  int     corrupt_next = 0;
  int     truncate_next = 0;
  int     bad_length_next = 0;
  int     rule_mask = 4'hF;
  longint renumber_offset = 0;
  longint late_below_pos = -(longint'(1) << 40);
  longint far_next_pos = 0;

  // Phase
  int  phase_number = 0;
  bit  phase_strict = 1;
  bit  phase_allow_unsent = 0;
  int  phase_first_packet = 0;
  int  phase_first_egress = 0;
  longint phase_far_start = 0;
  int  phase_delivered = 0;

  // Expected counters
  longint expected_counter [int];
  bit     counters_known = 1;
  int     expected_lost [CARRIERS] = '{0, 0, 0, 0};

  // Core cycle count, and the last cycle whose inputs are driven
  longint core_cycle = 0;
  longint driven_cycle = 0;
  longint last_mod_data_ps = 0;

  // Carriers switched off by ENABLE, as the bench has commanded them
  logic [3:0] cut_allowed = 4'h0;
  logic [3:0] carrier_off = 4'h0;
  logic [3:0] enable_seen = 4'hF;

  // =========================================================================
  // Bench procedures
  // =========================================================================

  typedef logic [15:0] address_queue_t[$];
  typedef logic [31:0] value_queue_t[$];
  typedef longint      count_queue_t[$];

  // Procedures sit in a class so that the simulator compiles each of them
  // once instead of expanding it at every call.
  class bench_procedures;

    task finish_run();
      check_replies_done();
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      end
      $finish;
    endtask

    // =======================================================================
    // Ingress driver
    // =======================================================================

    function void drive_ingress_word();
      int base;
      int remaining;
      logic [63:0] data;
      logic [7:0] keep;
      base = 8 * ingress_word;
      remaining = ingress_current.data.size() - base;
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (lane < remaining) begin
          data[8 * lane +: 8] = ingress_current.data[base + lane];
          keep[lane] = 1'b1;
        end
      end
      s_tdata_drive  = data;
      s_tkeep_drive  = keep;
      s_tlast_drive  = remaining <= 8;
      s_tvalid_drive = 1'b1;
    endfunction

    function void ingress_accepted(ingress_packet packet);
      packet.accepted_ps = now_ps();
      packet.epoch = core_epoch;
      packet.phase = phase_number;
      if (packet.is_config) begin
        config_accepted++;
        bump_counter(ADDR_CONFIG_PACKETS);
      end else begin
        data_accepted++;
        ingress_log.push_back(packet);
        if (!packet.expect_drop)
          bump_counter(ADDR_PACKETS_IN);
        else
          bump_counter(ADDR_INGRESS_DROPS);
      end
    endfunction

    // The design may act on a command, and reply to it, once the word that
    // holds byte 21 is in, before the rest of a long packet.
    function void command_seen(ingress_packet packet);
      if (packet.data[14] == OPCODE_WRITE && {packet.data[16], packet.data[17]} == ADDR_ENABLE) begin
        cut_allowed = cut_allowed | ~packet.data[21][3:0];
        carrier_off = carrier_off & ~packet.data[21][3:0];
        enable_seen = packet.data[21][3:0];
      end
      if (!packet.has_reply)
        return;
      // A read of CONFIG_PACKETS may or may not count its own packet
      if (packet.reply.counter_read && counter_is_known(packet.reply.address)) begin
        packet.reply.value_known = 1;
        packet.reply.low = 32'(expected_counter[packet.reply.address]);
      end
      expected_replies.push_back(packet.reply);
    endfunction

    function void ingress_update();
      if (s_fire) begin
        ingress_word++;
        if (ingress_current.is_config && ingress_word == 3 && ingress_current.data.size() >= COMMAND_BYTES)
          command_seen(ingress_current);
        if (8 * ingress_word >= ingress_current.data.size()) begin
          if (verbose[6] && ingress_current.is_config)
          note($sformatf("command %0d accepted: %s", ingress_current.id, bytes_text(ingress_current.data, 22)));
        ingress_accepted(ingress_current);
          ingress_current = null;
          ingress_busy = 0;
        end
        s_tvalid_drive = 1'b0;
      end
      s_fire = 0;

      // A packet cut by a core reset is abandoned, since the design has lost it
      if (!rst_core_n && ingress_busy && ingress_word > 0) begin
        ingress_current = null;
        ingress_busy = 0;
        s_tvalid_drive = 1'b0;
      end

      if (!ingress_busy && !ingress_hold && ingress_queue.size() > 0) begin
        ingress_busy = 1;
        ingress_current = ingress_queue.pop_front();
        ingress_word = 0;
      end

      if (ingress_busy && !s_tvalid_drive && ingress_word != ingress_stop_word) begin
        if (!chance(ingress_gap_permille))
          drive_ingress_word();
      end
      if (!ingress_busy) begin
        s_tvalid_drive = 1'b0;
        s_tlast_drive  = 1'b0;
        s_tkeep_drive  = 8'h00;
        s_tdata_drive  = {random32(), random32()};
      end
    endfunction

    function void ingress_sample();
      if (core_reset_seen && core_reset_cycles > 1 && s_axis_tready === 1'b1)
        error("s_axis_tready is high while rst_core_n is asserted");

      // First rise after a core reset, at the third or fourth edge
      if (core_reset_seen && rst_core_n && !tready_risen
          && (s_axis_tready === 1'b1 || core_release_edges > 4)) begin
        tready_risen = 1;
        if (s_axis_tready !== 1'b1)
          error("s_axis_tready is still low four clk_core edges after the release of rst_core_n");
        else if (core_release_edges < 3)
          error($sformatf("s_axis_tready rose at clk_core edge %0d after the release of rst_core_n",
                          core_release_edges));
      end

      if (s_tvalid_drive && s_axis_tready === 1'b1 && rst_core_n)
        s_fire = 1;
      if (verbose[3] && s_fire)
        note($sformatf("s_axis word %0d of packet %0d: %h keep %h last %0d", ingress_word,
                       ingress_current.id, s_axis_tdata, s_axis_tkeep, s_axis_tlast));
    endfunction

    // =======================================================================
    // Egress monitor
    // =======================================================================

    function void m_ready_update();
      case (m_ready_mode)
        M_READY_ALWAYS: m_tready_drive = 1'b1;
        M_READY_LOW:    m_tready_drive = 1'b0;
        M_READY_RANDOM: m_tready_drive = chance(m_ready_permille);
        M_READY_BURSTS: begin
          if (m_burst_left <= 0) begin
            m_tready_drive = ~m_tready_drive;
            m_burst_left = m_tready_drive ? random_range(1, 40) : random_range(1, 60);
          end
          m_burst_left--;
        end
        default: m_tready_drive = 1'b1;
      endcase
    endfunction

    function void egress_finish(bit tuser);
      egress_packet packet;
      packet = new();
      packet.data = egress_bytes;
      packet.tuser = tuser;
      packet.first_ps = egress_first_ps;
      packet.last_ps = now_ps();
      packet.phase = phase_number;
      packet.words = egress_words;
      if (is_config_packet(packet.data) && !tuser) begin
        reply_packets++;
        check_reply(packet);
      end else begin
        egress_packets++;
        bump_counter(ADDR_PACKETS_OUT);
        if (tuser) begin
          egress_truncated++;
          bump_counter(ADDR_TRUNCATED);
        end
        egress_data.push_back(packet);
      end
      egress_bytes.delete();
      egress_open = 0;
      egress_words = 0;
    endfunction

    function void egress_sample();
      bit valid;
      bit fire;
      int count;
      valid = (m_axis_tvalid === 1'b1);

      if (!core_reset_seen)
        return;
      if (!rst_core_n) begin
        if (core_reset_cycles > 1 && m_axis_tvalid !== 1'b0)
          error("m_axis_tvalid is not low while rst_core_n is asserted");
        if (egress_open) begin
          note($sformatf("egress packet of %0d bytes cut by the core reset", egress_bytes.size()));
          egress_bytes.delete();
          egress_open = 0;
          egress_words = 0;
        end
        last_m_valid = 0;
        return;
      end

      if (m_axis_tvalid === 1'bx || (valid && ($isunknown(m_axis_tlast) || $isunknown(m_axis_tkeep))))
        error("m_axis control output is unknown after reset");

      // Stable while stalled
      if (last_m_valid && !last_m_ready) begin
        if (!valid)
          error("m_axis_tvalid fell before the word was accepted");
        else if (m_axis_tdata !== last_m_data || m_axis_tkeep !== last_m_keep
                 || m_axis_tlast !== last_m_last || (m_axis_tlast && m_axis_tuser !== last_m_user))
          error("m_axis word changed while m_axis_tready was low");
      end
      last_m_valid = valid;
      last_m_ready = m_tready_drive;
      last_m_data  = m_axis_tdata;
      last_m_keep  = m_axis_tkeep;
      last_m_last  = m_axis_tlast;
      last_m_user  = m_axis_tuser;
      if (valid)
        last_m_valid_ps = now_ps();

      // No bubble inside a burst of present segments
      if (bubble_watch && m_tready_drive) begin
        if (valid)
          bubble_started = 1;
        if (bubble_started && bubble_words > 0 && !valid)
          bubble_count++;
      end

      fire = valid && m_tready_drive;
      if (verbose[5] && valid)
        note($sformatf("m_axis valid, ready %0d mode %0d", m_tready_drive, m_ready_mode));
      if (!fire)
        return;

      if (bubble_watch && bubble_words > 0)
        bubble_words--;

      if (!m_axis_tlast && m_axis_tkeep !== 8'hFF)
        error($sformatf("m_axis_tkeep %h is not all ones on a word without tlast", m_axis_tkeep));
      if (m_axis_tlast) begin
        bit ended;
        ended = 0;
        for (int lane = 0; lane < 8; lane++) begin
          if (!m_axis_tkeep[lane])
            ended = 1;
          else if (ended)
            error($sformatf("m_axis_tkeep %h on the tlast word is not contiguous", m_axis_tkeep));
        end
        if (!m_axis_tkeep[0])
          error("m_axis_tkeep is zero on the tlast word");
      end

      if (!egress_open) begin
        egress_open = 1;
        egress_first_ps = now_ps();
      end
      egress_words++;
      count = 0;
      for (int lane = 0; lane < 8; lane++) begin
        if (m_axis_tkeep[lane]) begin
          egress_bytes.push_back(m_axis_tdata[8 * lane +: 8]);
          count++;
        end
      end
      if (measure_on)
        measure_bytes += count;
      if (verbose[2])
        note($sformatf("m_axis %h keep %h last %0d user %0d", m_axis_tdata, m_axis_tkeep,
                       m_axis_tlast, m_axis_tuser));
      if (m_axis_tlast)
        egress_finish(m_axis_tuser === 1'b1);
    endfunction

    // =======================================================================
    // Configuration replies
    // =======================================================================

    function void check_reply(egress_packet packet);
      expected_reply reply;
      logic [31:0] value;
      if (verbose[6])
        note($sformatf("reply %s, %0d expected", bytes_text(packet.data, 22), expected_replies.size()));
      if (expected_replies.size() == 0) begin
        error($sformatf("unexpected configuration reply of %0d bytes, opcode %h status %h",
                        packet.data.size(), packet.data.size() > 15 ? packet.data[14] : 8'h0,
                        packet.data.size() > 15 ? packet.data[15] : 8'h0));
        return;
      end
      reply = expected_replies.pop_front();
      replies_owed--;
      if (packet.data.size() != REPLY_BYTES) begin
        error($sformatf("reply to %s is %0d bytes, expected %0d", reply.what, packet.data.size(),
                        REPLY_BYTES));
        return;
      end
      value = {packet.data[18], packet.data[19], packet.data[20], packet.data[21]};
      for (int index = 0; index < REPLY_BYTES; index++) begin
        if (index >= 18 && index < 22 && reply.counter_read)
          continue;
        if (packet.data[index] != reply.bytes[index]) begin
          error($sformatf("reply to %s: byte %0d is %h, expected %h", reply.what, index,
                          packet.data[index], reply.bytes[index]));
          return;
        end
      end
      if (reply.counter_read && reply.value_known && !diagnostic_read) begin
        longint high;
        high = expected_counter[reply.address];
        if (value < reply.low || value > high)
          error($sformatf("reply to %s: counter %h reads %0d, expected %0d to %0d", reply.what,
                          reply.address, value, reply.low, high));
      end
      if (reply.address == ADDR_ENABLE && reply.bytes[14] == (OPCODE_WRITE | 8'h80)) begin
        // A later command may already have set the bit again
        carrier_off = ~reply.bytes[21][3:0] & ~enable_seen;
        cut_allowed = ~reply.bytes[21][3:0];
      end
      if (reply.counter_read && reply.address == ADDR_MAX_WAIT && value > 32'd65535)
        error($sformatf("MAX_WAIT reads %0d, above its 16-bit range", value));
      // No segment can have waited longer than the time since the core reset
      if (reply.counter_read && reply.address == ADDR_MAX_WAIT
          && real'(value) > real'(now_ps() - core_release_ps) / (1000.0 * core_period))
        error($sformatf("MAX_WAIT reads %0d, longer than the %0.0f cycles since the core reset", value,
                        real'(now_ps() - core_release_ps) / (1000.0 * core_period)));
      last_reply_value = value;
      if (diagnostic_read)
        diagnostic_values.push_back(value);
    endfunction

    function void check_replies_done();
      if (replies_owed != 0)
        error($sformatf("%0d configuration replies never came", replies_owed));
    endfunction

    // =======================================================================
    // Expected counters
    // =======================================================================

    function void clear_counters();
      expected_counter.delete();
      for (int c = 0; c < CARRIERS; c++)
        for (int kind = 0; kind <= COUNTER_LOST; kind++)
          expected_counter[carrier_counter_address(c, kind)] = 0;
      for (int address = ADDR_PACKETS_IN; address <= ADDR_NOSOP_DISCARDS; address++)
        expected_counter[address] = 0;
      // A reset inside a relaxed phase leaves the counts of that phase unknown
      counters_known = phase_strict;
    endfunction

    function void bump_counter(logic [15:0] address, longint amount = 1);
      if (expected_counter.exists(address))
        expected_counter[address] = expected_counter[address] + amount;
    endfunction

    // Counters that the bench follows exactly. The maximum wait depends on
    // the design's timing and is checked only where it saturates.
    function bit counter_is_known(logic [15:0] address);
      if (!expected_counter.exists(address))
        return 0;
      if (address == ADDR_MAX_WAIT)
        return 0;
      if (address >= ADDR_CARRIER_BASE && address < ADDR_PACKETS_IN) begin
        if (address[2:0] == 3'(COUNTER_SENT))
          return 1;
      end
      return counters_known;
    endfunction

    // =======================================================================
    // Modulator side of each carrier
    // =======================================================================

    function void mod_update(int c);
      carrier_state state;
      real rate;
      state = carrier[c];
      rate = core_period / rx_period[c];
      case (state.ready_mode)
        MOD_READY_STUCK: state.ready = 0;
        MOD_READY_ALWAYS: state.ready = 1;
        default: begin
          state.credit = state.credit + rate;
          if (state.credit > 2.0)
            state.credit = 2.0;
          state.ready = state.credit >= 1.0 && !chance(state.ready_hold_permille);
        end
      endcase
      mod_ready_drive[c] = state.ready;
    endfunction

    function void mod_sample(int c);
      carrier_state state;
      bit valid;
      state = carrier[c];
      valid = (mod_valid[c] === 1'b1);
      if (!core_reset_seen)
        return;
      if (!rst_core_n) begin
        if (core_reset_cycles > 1 && mod_valid[c] !== 1'b0)
          error($sformatf("mod%0d_valid is not low while rst_core_n is asserted", c));
        state.words.delete();
        state.word_ps.delete();
        state.expected_words = -1;
        state.last_valid = 0;
        return;
      end
      if (mod_valid[c] === 1'bx || (valid && mod_start[c] === 1'bx))
        error($sformatf("mod%0d control output is unknown after reset", c));

      if (verbose[0] && (valid || state.words.size() > 0))
        note($sformatf("mod%0d valid %0d ready %0d start %0d data %h", c, valid, state.ready,
                       mod_start[c], mod_data[c]));

      if (state.last_valid && !state.last_ready && !cut_allowed[c]) begin
        if (!valid)
          error($sformatf("mod%0d_valid fell before the word was accepted", c));
        else if (mod_data[c] !== state.last_data || mod_start[c] !== state.last_start)
          error($sformatf("mod%0d word changed while mod%0d_ready was low", c, c));
      end

      // Inside a segment the stream has no gap. Clearing the carrier's ENABLE
      // bit may end a segment early, and the partial segment goes to the far
      // end as it is.
      if (!valid && state.words.size() > 0) begin
        if (cut_allowed[c]) begin
          channel_cut(c);
        end else begin
          error($sformatf("mod%0d has a gap inside a segment after word %0d", c,
                          state.words.size()));
        end
      end

      if (!carrier_off[c])
        state.off_idle = 0;
      else if (!valid)
        state.off_idle = 1;
      state.last_valid = valid;
      state.last_ready = state.ready;
      state.last_data  = mod_data[c];
      state.last_start = mod_start[c];

      if (!(valid && state.ready))
        return;
      state.credit = state.credit - 1.0;

      if (mod_start[c] === 1'b1) begin
        if (state.words.size() > 0 && cut_allowed[c])
          channel_cut(c);
        if (state.words.size() > 0)
          error($sformatf("mod%0d segment cut short after %0d words, expected %0d", c,
                          state.words.size(), state.expected_words));
        if (carrier_off[c] && state.off_idle)
          error($sformatf("mod%0d starts a segment or marker while the carrier is disabled", c));
        state.words.delete();
        state.word_ps.delete();
        state.expected_words = -1;
        state.sent++;
        bump_counter(carrier_counter_address(c, COUNTER_SENT));
      end else if (state.words.size() == 0) begin
        error($sformatf("mod%0d word %h without mod%0d_start outside a segment", c, mod_data[c], c));
        return;
      end
      state.words.push_back(mod_data[c]);
      state.word_ps.push_back(now_ps());
      if (state.words.size() > 3)
        last_mod_data_ps = now_ps();
      if (state.words.size() == 2) begin
        logic [15:0] flags;
        flags = state.words[1];
        state.expected_words = flags[13] ? 3 : 3 + payload_word_count(int'(flags[6:0]));
      end
      if (state.expected_words > 0 && state.words.size() == state.expected_words)
        segment_done(c);
    endfunction

    // =======================================================================
    // Segment check at the modulator and channel fate
    // =======================================================================

    // Partial segment of a carrier switched off mid-segment
  function void channel_cut(int c);
    carrier_state state;
    state = carrier[c];
    for (int index = 0; index < state.words.size(); index++) begin
      line_word item;
      item = new();
      item.data = state.words[index];
      item.start = (index == 0);
      item.due_ps = state.word_ps[index] + state.delay_ps;
      item.last = 0;
      item.record = null;
      item.has_record = 0;
      state.line.push_back(item);
    end
    counters_known = 0;
    state.words.delete();
    state.word_ps.delete();
    state.expected_words = -1;
  endfunction

  function void segment_done(int c);
      carrier_state state;
      segment_record record;
      logic [15:0] seq;
      logic [15:0] flags;
      string where;
      state = carrier[c];
      seq = state.words[0];
      flags = state.words[1];
      record = new();
      record.carrier = c;
      record.seq = seq;
      record.sop = flags[15];
      record.eop = flags[14];
      record.marker = flags[13];
      record.length = int'(flags[6:0]);
      record.mod_ps = state.word_ps[0];
      record.dem_ps = 0;
      record.epoch = core_epoch;
      where = $sformatf("mod%0d seq %h (lap %0d index %0d)", c, seq, seq[15:9], seq[8:0]);

      // Header
      if (state.words[2] !== crc16(seq, flags))
        error($sformatf("%s: header CRC %h, expected %h", where, state.words[2], crc16(seq, flags)));
      if (flags[12:7] != 6'd0)
        error($sformatf("%s: reserved flag bits set (%h)", where, flags));
      if (int'(seq[8:0]) >= sb_entries)
        error($sformatf("%s: index beyond %0d entries", where, sb_entries));
      if (record.marker && (record.length != 0 || record.sop || record.eop))
        error($sformatf("%s: marker with flags %h", where, flags));
      if (!record.marker && (record.length < 1 || record.length > SEGMENT_BYTES))
        error($sformatf("%s: length %0d", where, record.length));

      // Payload
      for (int index = 0; index < payload_word_count(record.length); index++) begin
        logic [15:0] word;
        word = state.words[3 + index];
        for (int half = 0; half < 2; half++) begin
          int byte_index;
          byte_index = 2 * index + half;
          if (byte_index < record.length)
            record.payload.push_back(word[8 * half +: 8]);
          else if (word[8 * half +: 8] != 8'h00)
            error($sformatf("%s: byte %0d past the length is %h", where, byte_index,
                            word[8 * half +: 8]));
        end
      end

      // Position in the unwrapped numbering of this core epoch
      if (!epoch_has_reference) begin
        epoch_reference = seq_linear(seq, sb_entries);
        epoch_has_reference = 1;
      end
      record.pos = seq_unwrap(seq, epoch_reference, sb_entries);
      if (record.pos > epoch_reference)
        epoch_reference = record.pos;
      if (record.pos < 0)
        error($sformatf("%s: below {0, 0}, where numbering starts after a core reset", where));

      // Order on this carrier
      if (record.marker) begin
        if (state.have_last && record.pos <= state.last_pos)
          error($sformatf("%s: marker at or below the carrier's last segment (%0d)", where,
                          state.last_pos));
        if (record.pos < state.floor_pos)
          error($sformatf("%s: marker below the carrier's previous marker", where));
        state.floor_pos = record.pos;
      end else begin
        if (state.have_last && record.pos <= state.last_pos)
          error($sformatf("%s: not above the carrier's last segment (%0d)", where, state.last_pos));
        if (record.pos < state.floor_pos)
          error($sformatf("%s: below the carrier's last marker (%0d)", where, state.floor_pos));
        state.last_pos = record.pos;
        state.have_last = 1;
        state.data_segments++;
        state.data_bytes += record.length;
        if (seg_by_pos.exists(record.pos))
          error($sformatf("%s: number given twice (also carrier %0d)", where,
                          seg_by_pos[record.pos].carrier));
        else
          seg_by_pos[record.pos] = record;
      end

      channel_send(c, record, state.words, state.word_ps);
      state.words.delete();
      state.word_ps.delete();
      state.expected_words = -1;
    endfunction

    function fate_t choose_fate(int c, segment_record record);
      carrier_state state;
      state = carrier[c];
      if (state.silent)
        return FATE_SILENCED;
      if (record.marker)
        return FATE_DELIVERED;
      if (rule_mask[c]) begin
        if (drop_next_sop > 0 && record.sop && !record.eop) begin
          drop_next_sop--;
          return FATE_DROPPED;
        end
        if (drop_next_eop > 0 && record.eop && !record.sop) begin
          drop_next_eop--;
          return FATE_DROPPED;
        end
        if (drop_next_middle > 0 && !record.sop && !record.eop) begin
          drop_next_middle--;
          return FATE_DROPPED;
        end
        if (drop_next_any > 0) begin
          drop_next_any--;
          return FATE_DROPPED;
        end
        if (corrupt_next > 0) begin
          corrupt_next--;
          return FATE_CORRUPTED;
        end
        if (truncate_next > 0 && record.length > 8) begin
          truncate_next--;
          return FATE_TRUNCATED;
        end
        if (bad_length_next > 0) begin
          bad_length_next--;
          return FATE_BAD_LENGTH;
        end
      end
      if (chance(state.loss_permille))
        return FATE_DROPPED;
      if (chance(state.corrupt_permille))
        return FATE_CORRUPTED;
      if (record.length > 8 && chance(state.truncate_permille))
        return FATE_TRUNCATED;
      return FATE_DELIVERED;
    endfunction

    function void channel_send(int c, segment_record record, word_queue_t words,
                                         longint word_ps[$]);
      carrier_state state;
      word_queue_t frame;
      longint renumbered;
      int count;
      state = carrier[c];
      record.fate = choose_fate(c, record);
      if (record.fate == FATE_SILENCED || record.fate == FATE_DROPPED)
        return;

      frame = words;
      renumbered = record.pos + renumber_offset;
      if (renumber_offset != 0) begin
        frame[0] = seq_from_linear(renumbered, sb_entries);
        frame[2] = crc16(frame[0], frame[1]);
      end
      if (!record.marker && renumbered < late_below_pos && record.fate == FATE_DELIVERED) begin
        record.fate = FATE_LATE;
        state.late_injected++;
        bump_counter(carrier_counter_address(c, COUNTER_LATE));
      end

      count = frame.size();
      case (record.fate)
        FATE_CORRUPTED: begin
          int word_index;
          word_index = random_range(0, 2);
          frame[word_index] = frame[word_index] ^ (16'h1 << random_range(0, 15));
          state.crc_injected++;
          bump_counter(carrier_counter_address(c, COUNTER_CRC_ERROR));
        end
        FATE_TRUNCATED: begin
          count = random_range(4, frame.size() - 1);
          state.drop_injected++;
          bump_counter(carrier_counter_address(c, COUNTER_DROP));
        end
        FATE_BAD_LENGTH: begin
          frame[1] = {frame[1][15:14], 1'b0, 6'd0, chance(500) ? 7'd0 : 7'(random_range(65, 127))};
          frame[2] = crc16(frame[0], frame[1]);
          state.drop_injected++;
          bump_counter(carrier_counter_address(c, COUNTER_DROP));
        end
        default: begin
        end
      endcase

      if (!record.marker && (record.fate == FATE_DELIVERED || record.fate == FATE_LATE))
        bump_counter(carrier_counter_address(c, COUNTER_RECEIVED));
      if (record.fate == FATE_DELIVERED) begin
        if (record.marker) begin
          state.delivered_markers++;
          if (renumbered > far_next_pos)
            far_next_pos = renumbered;
        end else begin
          state.delivered_data++;
          state.last_delivered = record;
          phase_delivered++;
          if (renumbered + 1 > far_next_pos)
            far_next_pos = renumbered + 1;
        end
      end

      for (int index = 0; index < count; index++) begin
        line_word item;
        item = new();
        item.data = frame[index];
        item.start = (index == 0);
        item.due_ps = word_ps[index] + state.delay_ps;
        item.last = (index == count - 1);
        item.record = record;
        item.has_record = 1;
        state.line.push_back(item);
      end
    endfunction

    // Copy of an earlier segment, sent again so that it arrives behind the
    // expected number and must be discarded as late
    function bit inject_duplicate(int c);
      carrier_state state;
      segment_record record;
      word_queue_t frame;
      state = carrier[c];
      record = state.last_delivered;
      if (record == null)
        return 0;
      frame = segment_words(seq_from_linear(record.pos + renumber_offset, sb_entries), record.sop,
                           record.eop, 0, record.payload);
      for (int index = 0; index < frame.size(); index++) begin
        line_word item;
        item = new();
        item.data = frame[index];
        item.start = (index == 0);
        item.due_ps = now_ps() + state.delay_ps;
        item.last = (index == frame.size() - 1);
        item.record = null;
        item.has_record = 0;
        state.line.push_back(item);
      end
      state.late_injected++;
      bump_counter(carrier_counter_address(c, COUNTER_LATE));
      bump_counter(carrier_counter_address(c, COUNTER_RECEIVED));
      return 1;
    endfunction

    // =======================================================================
    // Frames injected at a demodulator port
    // =======================================================================

    // Words that no modulator sent go to the end of the channel, due at once
    function void inject_frame(int c, word_queue_t frame);
      for (int index = 0; index < frame.size(); index++) begin
        line_word item;
        item = new();
        item.data = frame[index];
        item.start = (index == 0);
        item.due_ps = now_ps();
        item.last = (index == frame.size() - 1);
        item.record = null;
        item.has_record = 0;
        carrier[c].line.push_back(item);
      end
    endfunction

    // Header of a full-length segment with one CRC bit inverted
    function word_queue_t crc_error_frame(logic [15:0] seq);
      word_queue_t frame;
      logic [15:0] flags;
      flags = flags_word(1, 1, 0, SEGMENT_BYTES);
      frame.push_back(seq);
      frame.push_back(flags);
      frame.push_back(crc16(seq, flags) ^ 16'h0001);
      return frame;
    endfunction

    // First two header words only, so the next start cuts the segment
    function word_queue_t cut_frame(logic [15:0] seq);
      word_queue_t frame;
      frame.push_back(seq);
      frame.push_back(flags_word(1, 1, 0, SEGMENT_BYTES));
      return frame;
    endfunction

    // Cut frames first and CRC errors after them, because a cut frame
    // counts only when the next start arrives
    function void inject_errors(int c, int cuts, int crc_errors);
      for (int index = 0; index < cuts; index++)
        inject_frame(c, cut_frame(16'(random32())));
      for (int index = 0; index < crc_errors; index++)
        inject_frame(c, crc_error_frame(16'(random32())));
      bump_counter(carrier_counter_address(c, COUNTER_DROP), cuts);
      bump_counter(carrier_counter_address(c, COUNTER_CRC_ERROR), crc_errors);
    endfunction

    function bit injected_pending(int c);
      foreach (carrier[c].line[index])
        if (!carrier[c].line[index].has_record)
          return 1;
      return 0;
    endfunction

    // The last injected word has left the port and its event has crossed
    task wait_injected(int c);
      while (injected_pending(c))
        wait_core(16);
      wait_us(1.0);
    endtask

    // =======================================================================
    // Demodulator side of each carrier
    // =======================================================================

    function void dem_update(int c);
      carrier_state state;
      state = carrier[c];
      if (state.line.size() > 0 && state.line[0].due_ps <= now_ps() && !chance(state.gap_permille)) begin
        line_word item;
        item = state.line.pop_front();
        dem_valid_drive[c] = 1'b1;
        dem_data_drive[c]  = item.data;
        dem_start_drive[c] = item.start;
        state.last_dem_ps = now_ps();
        if (item.last && item.has_record) begin
          item.record.dem_ps = now_ps();
          if (!item.record.marker) begin
            state.dem_pos = item.record.pos + renumber_offset;
            state.dem_has_pos = 1;
          end
        end
      end else begin
        dem_valid_drive[c] = 1'b0;
        dem_data_drive[c]  = 16'(random32());
        dem_start_drive[c] = random32() % 2;
      end
    endfunction

    // =======================================================================
    // Traffic helpers
    // =======================================================================

    function int packet_length(int long_permille);
      int pick;
      if (chance(long_permille))
        return random_range(1024, 1518);
      pick = random_range(0, 9);
      if (pick == 0)
        return random_range(1, 17);
      if (pick < 4)
        return random_range(60, 128);
      return random_range(18, 1518);
    endfunction

    function ingress_packet queue_data(int length, bit expect_drop = 0);
      ingress_packet packet;
      packet = new();
      packet.id = next_packet_id++;
      packet.data = data_packet(packet.id, length);
      packet.is_config = 0;
      packet.expect_drop = expect_drop;
      packet.reply = null;
      packet.has_reply = 0;
      packet.matched = 0;
      packet.first_pos = 0;
      ingress_queue.push_back(packet);
      return packet;
    endfunction

    function void queue_packets(int count, int long_permille);
      for (int index = 0; index < count; index++)
        void'(queue_data(packet_length(long_permille)));
    endfunction

    function void queue_command(logic [7:0] opcode, logic [15:0] address, logic [31:0] data,
                                          int length = 64);
      ingress_packet packet;
      expected_reply reply;
      logic [7:0] status;
      logic [31:0] reply_data;
      packet = new();
      packet.id = next_packet_id++;
      packet.is_config = 1;
      packet.expect_drop = 0;
      packet.data = command_packet(opcode, address, data, length, packet.id);
      packet.reply = null;
      packet.has_reply = 0;
      if (length >= COMMAND_BYTES) begin
        reply = new();
        registers.execute(opcode, address, data, 32'h0, status, reply_data);
        reply.bytes = reply_packet(packet.data, status, reply_data);
        reply.address = address;
        reply.counter_read = is_counter_address(address);
        reply.value_known = 0;
        reply.low = 0;
        reply.what = $sformatf("command %0d (opcode %h address %h data %h)", packet.id, opcode,
                               address, data);
        packet.reply = reply;
        packet.has_reply = 1;
        replies_owed++;
      end
      ingress_queue.push_back(packet);
    endfunction

    function void config_write(logic [15:0] address, logic [31:0] data);
      queue_command(OPCODE_WRITE, address, data);
    endfunction

    function void config_read(logic [15:0] address);
      queue_command(OPCODE_READ, address, 32'h0);
    endfunction

    // Returns after the core clock loop has driven the inputs of the last
    // cycle, because both wake at the same clock edge and a simulator may
    // run either first.
    task wait_core(int cycles);
      repeat (cycles) begin
        longint next_cycle;
        next_cycle = driven_cycle + 1;
        wait (driven_cycle >= next_cycle);
      end
    endtask

    task wait_us(real time_us);
      #(time_us * 1000.0);
    endtask

    // No data word is still on its way through a channel; markers do not count
    function bit lines_empty();
      for (int c = 0; c < CARRIERS; c++)
        foreach (carrier[c].line[index])
          if (!carrier[c].line[index].has_record)
            return 0;
          else if (!carrier[c].line[index].record.marker)
            return 0;
      return 1;
    endfunction

    task wait_ingress_idle(real limit_us = 200.0);
      longint deadline;
      deadline = now_ps() + longint'(limit_us * 1.0e6);
      while ((ingress_queue.size() > 0 || ingress_busy) && now_ps() < deadline)
        wait_core(1);
      if (ingress_queue.size() > 0 || ingress_busy)
        error($sformatf("ingress still holds %0d packets after %0.0f us (s_axis_tready stuck low?)",
                        ingress_queue.size() + int'(ingress_busy), limit_us));
    endtask

    task wait_replies(real limit_us = 100.0);
      longint deadline;
      deadline = now_ps() + longint'(limit_us * 1.0e6);
      while (replies_owed > 0 && now_ps() < deadline)
        wait_core(1);
      if (replies_owed > 0)
        error($sformatf("%0d configuration replies still owed after %0.0f us", replies_owed, limit_us));
    endtask

    // Everything sent has come out. A strict phase ends once every packet
    // that the model expects is out and the egress has been idle for the
    // quiet time. A relaxed phase ends once a probe packet sent after the
    // disturbance comes out whole, which shows that the link has recovered.
    task drain(real quiet_us, real limit_us = 150.0, bit use_probe = 1);
      longint deadline;
      longint quiet_ps;
      longint probe_ps;
      ingress_packet probes[$];
      bit recovered;
      m_ready_mode = M_READY_ALWAYS;
      wait_ingress_idle(limit_us);
      deadline = now_ps() + longint'(limit_us * 1.0e6);
      quiet_ps = longint'(quiet_us * 1.0e6);
      probe_ps = 0;
      recovered = 0;
      while (now_ps() < deadline) begin
        bit settled;
        settled = !ingress_busy && ingress_queue.size() == 0 && !egress_open && replies_owed == 0
                  && lines_empty() && now_ps() - last_mod_data_ps > 1000000;
        if (settled && phase_strict) begin
          int expected;
          expected = expected_egress_count();
          if (expected >= 0 && egress_data.size() - phase_first_egress >= expected
              && now_ps() - last_m_valid_ps > quiet_ps)
            break;
          // Packets that were never sent end the wait only where allowed
          if (expected < 0 && phase_allow_unsent && now_ps() - last_mod_data_ps > quiet_ps * 4
              && now_ps() - last_m_valid_ps > quiet_ps * 4)
            break;
        end else if (!phase_strict) begin
          // Once any probe is out whole the link has recovered, and the
          // probes still in flight come out before the egress falls quiet.
          int outstanding;
          outstanding = 0;
          recovered = 0;
          foreach (probes[k]) begin
            bit out;
            out = 0;
            for (int index = phase_first_egress; index < egress_data.size() && !out; index++)
              if (!egress_data[index].tuser && same_bytes(egress_data[index].data, probes[k].data))
                out = 1;
            if (out) begin
              recovered = 1;
              outstanding = 0;
            end else begin
              outstanding++;
            end
          end
          // Probes sent after the first one that came out must come out too
          if (settled && ((recovered && outstanding == 0) || !use_probe)
              && now_ps() - last_m_valid_ps > quiet_ps)
            break;
          if (settled && use_probe && !recovered && now_ps() - probe_ps > longint'(5.0e6)) begin
            probes.push_back(queue_data(64));
            probe_ps = now_ps();
          end
        end
        wait_core(16);
      end
      if (now_ps() >= deadline) begin
        error($sformatf("drain did not finish within %0.0f us (egress open %0d, replies owed %0d, phase %s)",
                        limit_us, egress_open, replies_owed, phase_strict ? "strict" : "relaxed"));
        dump_counters();
      end
    endtask

    // Counter values printed for diagnosis, without checks
    task dump_counters();
      string text;
      text = "";
      diagnostic_read = 1;
      for (int address = ADDR_CARRIER_BASE; address <= ADDR_NOSOP_DISCARDS; address++) begin
        if (is_counter_address(16'(address))) begin
          config_read(16'(address));
          wait_replies(20.0);
          text = {text, $sformatf(" %02h:%0d", address, last_reply_value)};
        end
      end
      diagnostic_read = 0;
      note($sformatf("counters at the failure:%s", text));
    endtask

    // Packets the model expects out of this phase, or -1 while some packet
    // has not been fully sent on the modulator ports
    function int expected_egress_count();
      int count;
      match_mapper();
      count = 0;
      for (int index = phase_first_packet; index < ingress_log.size(); index++) begin
        if (ingress_log[index].expect_drop)
          continue;
        if (!ingress_log[index].matched)
          return -1;
        foreach (ingress_log[index].seen[s])
          if (!ingress_log[index].seen[s])
            return -1;
        count += ingress_log[index].present[0];
      end
      return count;
    endfunction

    // =======================================================================
    // Phases and checks
    // =======================================================================

    function void begin_phase(bit strict, bit allow_unsent = 0);
      phase_number++;
      phase_strict = strict;
      phase_allow_unsent = allow_unsent;
      phase_first_packet = ingress_log.size();
      phase_first_egress = egress_data.size();
      phase_far_start = far_next_pos;
      phase_delivered = 0;
      if (!strict)
        counters_known = 0;
    endfunction

    function bit segment_matches(segment_record record, ingress_packet packet, int index);
      byte_queue_t slice;
      slice = segment_slice(packet.data, index);
      return same_bytes(slice, record.payload);
    endfunction

    // Attribute every numbered segment of this epoch to its packet
    function void match_mapper();
      longint keys[$];
      longint pos;
      if (seg_by_pos.first(pos)) begin
        do begin
          if (pos > match_last_pos)
            keys.push_back(pos);
        end while (seg_by_pos.next(pos));
      end
      foreach (keys[k]) begin
        segment_record record;
        int index;
        int count;
        string where;
        record = seg_by_pos[keys[k]];
        match_last_pos = keys[k];
        where = $sformatf("mapper: segment seq %h on mod%0d at %0.3f us", record.seq, record.carrier,
                          real'(record.mod_ps) / 1.0e6);
        if (record.sop) begin
          int found;
          found = -1;
          for (int j = match_packet; j < ingress_log.size() && j < match_packet + 256; j++) begin
            if (ingress_log[j].epoch != record.epoch || ingress_log[j].expect_drop)
              continue;
            if (segment_matches(record, ingress_log[j], 0)) begin
              found = j;
              break;
            end
          end
          if (found < 0) begin
            if (phase_strict)
              error($sformatf("%s: first segment of %0d bytes (%s) matches no accepted packet",
                              where, record.payload.size(), bytes_text(record.payload, 24)));
            match_current = null;
            continue;
          end
          for (int j = match_packet; j < found; j++) begin
            if (!ingress_log[j].expect_drop && ingress_log[j].epoch == record.epoch
                && !phase_allow_unsent && phase_strict)
              error($sformatf("mapper: packet %0d (%0d bytes) sent no first segment",
                              ingress_log[j].id, ingress_log[j].data.size()));
          end
          match_current = ingress_log[found];
          match_packet = found + 1;
          match_current.matched = 1;
          match_current.first_pos = record.pos;
          count = segment_count(match_current.data.size());
          match_current.seen.delete();
          match_current.present.delete();
          for (int s = 0; s < count; s++) begin
            match_current.seen.push_back(0);
            match_current.present.push_back(0);
          end
          index = 0;
        end else begin
          if (match_current == null) begin
            if (phase_strict && !phase_allow_unsent)
              error($sformatf("%s: segment without a packet start", where));
            continue;
          end
          index = int'(record.pos - match_current.first_pos);
          count = segment_count(match_current.data.size());
          if (index >= count) begin
            if (phase_strict && !phase_allow_unsent)
              error($sformatf("%s: beyond the end of packet %0d", where, match_current.id));
            match_current = null;
            continue;
          end
        end
        count = segment_count(match_current.data.size());
        if (!segment_matches(record, match_current, index))
          error($sformatf("%s: payload differs from packet %0d segment %0d at byte %0d", where,
                          match_current.id, index,
                          first_difference(record.payload, segment_slice(match_current.data, index))));
        if (record.eop != (index == count - 1) || record.sop != (index == 0))
          error($sformatf("%s: flags SOP %0d EOP %0d for segment %0d of %0d", where, record.sop,
                          record.eop, index, count));
        match_current.seen[index] = 1;
        match_current.present[index] = (record.fate == FATE_DELIVERED);
      end
    endfunction

    // Compare the egress of this phase with the model
    function void check_phase(string label);
      egress_packet got[$];
      ingress_packet sent[$];
      int skips;
      int nosop;
      int expected_out;
      match_mapper();
      for (int index = phase_first_egress; index < egress_data.size(); index++)
        got.push_back(egress_data[index]);
      for (int index = phase_first_packet; index < ingress_log.size(); index++)
        sent.push_back(ingress_log[index]);

      if (phase_strict) begin
        int cursor;
        cursor = 0;
        nosop = 0;
        expected_out = 0;
        foreach (sent[k]) begin
          packet_outcome outcome;
          ingress_packet packet;
          int present_count;
          packet = sent[k];
          if (packet.expect_drop)
            continue;
          if (!packet.matched) begin
            if (!phase_allow_unsent)
              error($sformatf("%s: packet %0d (%0d bytes) never reached a modulator", label,
                              packet.id, packet.data.size()));
            continue;
          end
          for (int s = 0; s < packet.seen.size(); s++)
            if (!packet.seen[s] && !phase_allow_unsent)
              error($sformatf("%s: packet %0d segment %0d (pos %0d) never reached a modulator", label,
                              packet.id, s, packet.first_pos + s));
          outcome = reassemble(packet.data, packet.present);
          present_count = 0;
          foreach (packet.present[s])
            present_count += packet.present[s];
          nosop += present_count - outcome.segments_out;
          if (!outcome.emitted)
            continue;
          expected_out++;
          if (cursor >= got.size()) begin
            error($sformatf("%s: packet %0d (%0d bytes%s) did not come out", label, packet.id,
                            packet.data.size(), outcome.truncated ? ", truncated" : ""));
            continue;
          end
          if (!same_bytes(got[cursor].data, outcome.data) || got[cursor].tuser != outcome.truncated) begin
            error($sformatf("%s: egress packet %0d at %0.3f us: %0d bytes tuser %0d, expected packet %0d with %0d bytes tuser %0d (first difference at byte %0d)",
                            label, cursor, real'(got[cursor].first_ps) / 1.0e6, got[cursor].data.size(),
                            got[cursor].tuser, packet.id, outcome.data.size(), outcome.truncated,
                            first_difference(got[cursor].data, outcome.data)));
          end
          cursor++;
        end
        if (cursor < got.size())
          error($sformatf("%s: %0d more egress packets than expected, first at %0.3f us with %0d bytes",
                          label, got.size() - cursor, real'(got[cursor].first_ps) / 1.0e6,
                          got[cursor].data.size()));
        skips = int'(far_next_pos - phase_far_start) - phase_delivered;
        if (skips < 0)
          skips = 0;
        bump_counter(ADDR_SKIPS, skips);
        bump_counter(ADDR_NOSOP_DISCARDS, nosop);
        note($sformatf("%s: %0d packets in, %0d out as expected (%0d skips, %0d without start)", label,
                       sent.size(), expected_out, skips, nosop));
      end else begin
        // Relaxed: what comes out is, in order, whole packets or truncated
        // prefixes of whole segments of the packets that went in.
        int cursor;
        int intact;
        int damaged;
        cursor = 0;
        intact = 0;
        damaged = 0;
        foreach (got[g]) begin
          int found;
          found = -1;
          for (int k = cursor; k < sent.size(); k++) begin
            if (sent[k].expect_drop)
              continue;
            if (!got[g].tuser && same_bytes(got[g].data, sent[k].data)) begin
              found = k;
              break;
            end
            if (got[g].tuser && is_segment_prefix(got[g].data, sent[k].data)) begin
              found = k;
              break;
            end
          end
          if (found < 0) begin
            error($sformatf("%s: egress packet at %0.3f us (%0d bytes, tuser %0d) matches no packet that went in, in order",
                            label, real'(got[g].first_ps) / 1.0e6, got[g].data.size(), got[g].tuser));
          end else begin
            cursor = found + 1;
            if (got[g].tuser)
              damaged++;
            else
              intact++;
          end
        end
        note($sformatf("%s: %0d packets in, %0d out whole, %0d truncated", label, sent.size(), intact,
                       damaged));
      end
    endfunction

    function string bytes_text(byte_queue_t data, int count);
    string text;
    text = "";
    for (int index = 0; index < count && index < data.size(); index++)
      text = {text, $sformatf("%02h", data[index])};
    return text;
  endfunction

  // Packets of a phase that must be intact, apart from an allowance
    function int phase_intact_count();
      int count;
      count = 0;
      for (int index = phase_first_egress; index < egress_data.size(); index++)
        if (!egress_data[index].tuser)
          count++;
      return count;
    endfunction

    function void new_epoch();
      match_mapper();
      seg_by_pos.delete();
        epoch_has_reference = 1;
      epoch_reference = 0;
      match_last_pos = -(longint'(1) << 40);
      match_current = null;
      match_packet = ingress_log.size();
      core_epoch++;
      for (int c = 0; c < CARRIERS; c++) begin
        carrier[c].have_last = 0;
        carrier[c].floor_pos = -(longint'(1) << 40);
        carrier[c].last_delivered = null;
      end
      renumber_offset = 0;
      late_below_pos = -(longint'(1) << 40);
      far_next_pos = 0;
    endfunction

    // =======================================================================
    // Resets
    // =======================================================================

    task core_reset(real length_ns);
      rst_core_drive = 1'b0;
      -> reset_update;
      core_reset_seen = 1;
      #(length_ns);
      rst_core_drive = 1'b1;
      -> reset_update;
      core_release_ps = now_ps();
      new_epoch();
      registers.reset();
      clear_counters();
      for (int c = 0; c < CARRIERS; c++) begin
        carrier[c].sent = 0;
      end
    endtask

    task rx_reset(int c, real length_ns);
      rst_rx_drive[c] = 1'b0;
      -> reset_update;
      #(length_ns);
      rst_rx_drive[c] = 1'b1;
      -> reset_update;
      counters_known = 0;
    endtask

    // Power-on: every reset asserted from time zero
    task power_on();
      rst_core_drive = 1'b0;
      -> reset_update;
      for (int c = 0; c < CARRIERS; c++)
        rst_rx_drive[c] = 1'b0;
        -> reset_update;
      core_reset_seen = 1;
      #(250.0);
      for (int c = 0; c < CARRIERS; c++)
        rst_rx_drive[c] = 1'b1;
        -> reset_update;
      #(3.0 * core_period);
      rst_core_drive = 1'b1;
      -> reset_update;
      core_release_ps = now_ps();
      new_epoch();
      registers.reset();
      clear_counters();
      // Restart handshake of every carrier
      wait_us(2.0);
    endtask

    // =======================================================================
    // Configuration helpers
    // =======================================================================

    int gap_cycles = 8448;
    int silence_cycles = 16384;
    int marker_cycles = 256;

    task set_timeouts(int gap, int silence, int marker);
      gap_cycles = gap;
      silence_cycles = silence;
      marker_cycles = marker;
      config_write(ADDR_GAP_TIMEOUT, gap);
      config_write(ADDR_SILENCE_TIMEOUT, silence);
      config_write(ADDR_MARKER_INTERVAL, marker);
      wait_replies();
    endtask

    function real gap_us();
      return real'(gap_cycles) * core_period / 1000.0;
    endfunction

    function real quiet_after_loss_us();
      return 2.0 * gap_us() + real'(marker_cycles) * core_period / 1000.0 + 2.0;
    endfunction

    function void set_delays_us(real d0, real d1, real d2, real d3);
      set_delay(0, d0);
      set_delay(1, d1);
      set_delay(2, d2);
      set_delay(3, d3);
    endfunction

    // A channel is first in, first out, so markers still queued behind a
    // long delay would hold back what follows a shorter one. They are
    // dropped when the delay falls, which a far end takes like any lost
    // marker.
    function void set_delay(int c, real delay_us);
      longint delay_ps;
      line_word kept[$];
      delay_ps = longint'(delay_us * 1.0e6);
      if (delay_ps < carrier[c].delay_ps) begin
        foreach (carrier[c].line[index]) begin
          if (!carrier[c].line[index].has_record)
            kept.push_back(carrier[c].line[index]);
          else if (!carrier[c].line[index].record.marker)
            kept.push_back(carrier[c].line[index]);
        end
        carrier[c].line = kept;
      end
      carrier[c].delay_ps = delay_ps;
    endfunction

    function void random_delays(real low_us, real high_us);
      for (int c = 0; c < CARRIERS; c++)
        carrier[c].delay_ps = longint'(low_us * 1.0e6)
                              + longint'(random_range(0, int'((high_us - low_us) * 1000.0))) * 1000;
    endfunction

    function void all_mod_ready(mod_ready_mode_t mode, int hold_permille = 0);
      for (int c = 0; c < CARRIERS; c++) begin
        carrier[c].ready_mode = mode;
        carrier[c].ready_hold_permille = hold_permille;
      end
    endfunction

    // Short timeouts, so that losses resolve within microseconds. The gap
    // timeout must still exceed the largest skew between carriers, which is
    // the channel delay difference plus a full transmit queue of four
    // segments and the one on the wire at the slowest carrier.
    task quick_link(real extra_skew_us = 0.0);
      real slowest;
      real skew_us;
      real gap_us;
      longint low;
      longint high;
      slowest = rx_period[0];
      low = carrier[0].delay_ps;
      high = carrier[0].delay_ps;
      for (int c = 1; c < CARRIERS; c++) begin
        if (rx_period[c] > slowest)
          slowest = rx_period[c];
        if (carrier[c].delay_ps < low)
          low = carrier[c].delay_ps;
        if (carrier[c].delay_ps > high)
          high = carrier[c].delay_ps;
      end
      skew_us = real'(high - low) / 1.0e6 + 5.0 * 35.0 * slowest / 1000.0 + extra_skew_us;
      gap_us = skew_us + 3.0;
      set_timeouts(int'(gap_us * 1000.0 / core_period), int'((gap_us + 6.0) * 1000.0 / core_period), 64);
    endtask

    // A strict phase of clean traffic, which every disturbance must be
    // followed by
    task clean_phase(string label, int packets, int long_permille = 300);
      begin_phase(1);
      queue_packets(packets, long_permille);
      drain(4.0 + real'(marker_cycles) * core_period / 1000.0);
      check_phase(label);
    endtask

    // Counter reads after a quiet phase
    task read_counters(string label);
      for (int c = 0; c < CARRIERS; c++)
        for (int kind = 0; kind <= COUNTER_LOST; kind++)
          config_read(carrier_counter_address(c, kind));
      for (int address = ADDR_PACKETS_IN; address <= ADDR_NOSOP_DISCARDS; address++)
        config_read(16'(address));
      wait_replies(200.0);
      note($sformatf("%s: counters read", label));
    endtask

    // =======================================================================
    // Counter snapshots
    // =======================================================================

    // SENT, CONFIG_PACKETS and MAX_WAIT are left out, because idle markers,
    // the reads themselves and the design's timing move them.
    function address_queue_t checked_counters();
      address_queue_t addresses;
      for (int c = 0; c < CARRIERS; c++)
        for (int kind = COUNTER_RECEIVED; kind <= COUNTER_LOST; kind++)
          addresses.push_back(carrier_counter_address(c, kind));
      for (int address = ADDR_PACKETS_IN; address <= ADDR_NOSOP_DISCARDS; address++)
        if (address != ADDR_CONFIG_PACKETS && address != ADDR_MAX_WAIT)
          addresses.push_back(16'(address));
      return addresses;
    endfunction

    // The design's counters and the bench's expected counts at one moment
    task counter_snapshot(output value_queue_t measured, output count_queue_t expected);
      address_queue_t addresses;
      addresses = checked_counters();
      diagnostic_values.delete();
      diagnostic_read = 1;
      foreach (addresses[k])
        config_read(addresses[k]);
      wait_replies(100.0);
      diagnostic_read = 0;
      measured = diagnostic_values;
      expected.delete();
      foreach (addresses[k])
        expected.push_back(expected_counter[addresses[k]]);
    endtask

    // Every counter moved by what the bench expects between two snapshots
    function void check_counter_moves(string label, value_queue_t measured_before,
                                      count_queue_t expected_before, value_queue_t measured_after,
                                      count_queue_t expected_after);
      address_queue_t addresses;
      int errors_before;
      addresses = checked_counters();
      if (measured_before.size() != addresses.size() || measured_after.size() != addresses.size()) begin
        error($sformatf("%s: %0d and %0d of %0d counters were read", label, measured_before.size(),
                        measured_after.size(), addresses.size()));
        return;
      end
      errors_before = error_count;
      foreach (addresses[k]) begin
        int moved;
        longint due;
        moved = int'(measured_after[k] - measured_before[k]);
        due = expected_after[k] - expected_before[k];
        if (longint'(moved) != due)
          error($sformatf("%s: counter %h moved by %0d (%0d to %0d), expected %0d", label,
                          addresses[k], moved, measured_before[k], measured_after[k], due));
      end
      if (error_count == errors_before)
        note($sformatf("%s: counters moved as expected", label));
    endfunction

    function int counter_index(logic [15:0] address);
      address_queue_t addresses;
      addresses = checked_counters();
      foreach (addresses[k])
        if (addresses[k] == address)
          return k;
      return 0;
    endfunction

    function logic [31:0] snapshot_value(value_queue_t measured, logic [15:0] address);
      if (counter_index(address) >= measured.size())
        return 32'hFFFF_FFFF;
      return measured[counter_index(address)];
    endfunction

    function real longest_delay_us();
      longint longest;
      longest = 0;
      for (int c = 0; c < CARRIERS; c++)
        if (carrier[c].delay_ps > longest)
          longest = carrier[c].delay_ps;
      return real'(longest) / 1.0e6;
    endfunction

    function void all_silent(bit silent);
      for (int c = 0; c < CARRIERS; c++)
        carrier[c].silent = silent;
    endfunction

    // =======================================================================
    // Tests
    // =======================================================================

    // Sustained load on all four carriers at 40 MHz
    task test_workload();
      real window_us;
      real mbps;
      longint start_ps;
      window_us = 40.0;
      set_delays_us(2.0, 2.6, 3.1, 3.7);
      begin_phase(1);
      queue_packets(16, 900);
      wait_us(10.0);
      measure_bytes = 0;
      measure_on = 1;
      start_ps = now_ps();
      while (now_ps() - start_ps < longint'(window_us * 1.0e6)) begin
        if (ingress_queue.size() < 8)
          queue_packets(8, 900);
        wait_core(64);
      end
      measure_on = 0;
      mbps = real'(measure_bytes) * 8.0 / (real'(now_ps() - start_ps) / 1.0e6);
      $display("FIGURE egress_mbps %0d", int'(mbps));
      if (mbps < 2000.0)
        error($sformatf("egress throughput %0.1f Mb/s is below 2000 Mb/s", mbps));
      drain(2.0);
      check_phase("workload");
      backlog_sweep();
    endtask

    // Backlogs of about 128 segments build up while m_axis_tready is low,
    // round after round, until they have covered every scoreboard entry. An
    // entry's fields must then never reach the egress while another entry
    // is issued.
    task backlog_sweep();
      longint sweep_start;
      int     round;
      sweep_start = far_next_pos;
      round = 0;
      while (far_next_pos - sweep_start < sb_entries + 128) begin
        longint round_start;
        begin_phase(1);
        m_ready_mode = M_READY_LOW;
        round_start = far_next_pos;
        while (far_next_pos - round_start < 128) begin
          if (ingress_queue.size() == 0 && !ingress_busy)
            queue_packets(1, 900);
          wait_core(32);
        end
        wait_us(longest_delay_us() + 1.0);
        drain(2.0);
        check_phase($sformatf("backlog round %0d", round));
        round++;
      end
    endtask

    // DR1, DR2, header CRC errors, truncated segments, DR3
    task test_loss();
      set_delays_us(2.0, 2.5, 3.0, 3.5);
      quick_link();

      // DR1: last segment lost, then idle; a reply must still get out
      begin_phase(1);
      drop_next_eop = 1;
      void'(queue_data(200));
      wait_ingress_idle();
      wait_us(6.0);
      config_read(ADDR_GAP_TIMEOUT);
      drain(2.0);
      check_phase("DR1 last segment lost then idle");

      // DR2: first segment lost
      begin_phase(1);
      drop_next_sop = 1;
      void'(queue_data(300));
      void'(queue_data(150));
      drain(2.0);
      check_phase("DR2 first segment lost");

      // Middle segments and any kind, under load
      begin_phase(1);
      drop_next_middle = 2;
      queue_packets(4, 500);
      wait_us(3.0);
      drop_next_any = 2;
      queue_packets(4, 500);
      drain(2.0);
      check_phase("lost segments under load");

      // Header CRC errors, truncated segments, bad lengths with a good CRC
      begin_phase(1);
      corrupt_next = 2;
      queue_packets(3, 500);
      wait_us(2.0);
      truncate_next = 2;
      queue_packets(3, 500);
      wait_us(2.0);
      bad_length_next = 2;
      queue_packets(3, 500);
      drain(2.0);
      check_phase("header errors and truncated segments");
      read_counters("loss counters");

      // Random loss on every carrier
      begin_phase(1);
      for (int c = 0; c < CARRIERS; c++) begin
        carrier[c].loss_permille = 20;
        carrier[c].corrupt_permille = 10;
        carrier[c].truncate_permille = 10;
      end
      queue_packets(8, 500);
      wait_ingress_idle();
      for (int c = 0; c < CARRIERS; c++) begin
        carrier[c].loss_permille = 0;
        carrier[c].corrupt_permille = 0;
        carrier[c].truncate_permille = 0;
      end
      drain(2.0);
      check_phase("random loss");

      // DR2: core reset while packets are in flight, so that E starts
      // mid-packet from segments still in the channels
      begin_phase(0);
      queue_packets(6, 800);
      wait_us(5.0);
      core_reset(40.0);
      quick_link();
      drain(2.0);
      check_phase("DR2 core reset mid-packet");
      clean_phase("after core reset", 4);

      dr3_sweep(4, 4);
      clean_phase("after DR3 sweep", 6, 900);

      // The gap timer cases run here too, because sign-off takes at most
      // twelve runs of the bench.
      test_gap_rules();
    endtask

    // DR3: segment E arrives in the cycle in which the gap timer runs out.
    // One carrier's delay is stepped across the gap timeout in steps of a
    // few core cycles so that some attempt writes entry E in that cycle.
    task dr3_sweep(int steps, int step_cycles);
      int late_carrier;
      real base_us;
      base_us = 2.0;
      set_delays_us(base_us, base_us, base_us, base_us);
      set_timeouts(64, 3000, 64);
      for (int step = 0; step < steps; step++) begin
        real extra_us;
        begin_phase(0);
        late_carrier = step % CARRIERS;
        extra_us = gap_us() + real'(step * step_cycles - steps * step_cycles / 2) * core_period / 1000.0;
        set_delay(late_carrier, base_us + extra_us);
        void'(queue_data(64 * 6));
        drain(gap_us() + 1.0, 60.0, 0);
        set_delay(late_carrier, base_us);
        check_phase($sformatf("DR3 step %0d", step));
      end
      quick_link();
    endtask

    // DR7, late and far-ahead segments, DR8
    task test_reorder();
      real bound_us;
      real hold_cap_us;
      set_delays_us(2.0, 2.0, 2.0, 2.0);
      quick_link();

      // DR8: segments already present leave the egress back to back
      begin_phase(1);
      m_ready_mode = M_READY_LOW;
      queue_packets(5, 1000);
      wait_ingress_idle();
      wait_us(5.0);
      bubble_count = 0;
      bubble_started = 0;
      bubble_words = 0;
      for (int index = phase_first_packet; index < ingress_log.size(); index++)
        bubble_words += (ingress_log[index].data.size() + 7) / 8;
      bubble_watch = 1;
      drain(2.0);
      bubble_watch = 0;
      if (bubble_count != 0)
        error($sformatf("DR8: %0d idle cycles on m_axis between segments that were present", bubble_count));
      check_phase("DR8 no bubble");

      // DR7: differential delay at the stated bound, with no loss
      bound_us = reorder_bound_us();
      hold_segments = REORDER_BOUND_SEGMENTS + dr7_extra;
      hold_numbers = sb_entries + dr7_extra;
      hold_cap_us = bound_us + real'(1 + dr7_extra) * segment_time_us();
      set_delays_us(2.0, 2.0, 2.0, 2.0 + hold_cap_us);
      quick_link();
      begin_phase(1);
      start_hold();
      note($sformatf("DR7: each segment of carrier 3 held for %0d segments of another carrier or %0d numbers",
                     hold_segments, hold_numbers));
      queue_packets(4, 1000);
      while (ingress_log.size() < phase_first_packet + 2)
        wait_core(64);

      // Load the link for as long as the bound lasts in full segments
      while (now_ps() - ingress_log[phase_first_packet].accepted_ps < longint'(bound_us * 1.0e6)) begin
        if (ingress_queue.size() < 2)
          queue_packets(2, 1000);
        release_held();
        wait_core(64);
      end
      finish_hold();
      drain(2.0);
      check_phase("DR7 differential delay at the bound");
      set_delays_us(2.0, 2.6, 2.3, 2.1);
      quick_link();

      // Late segments: copies of delivered segments arrive behind E
      begin_phase(1);
      queue_packets(3, 500);
      wait_ingress_idle();
      wait_us(5.0);
      for (int c = 0; c < CARRIERS; c++)
        void'(inject_duplicate(c));
      queue_packets(3, 500);
      drain(2.0);
      check_phase("late copies");

      // Window edges: the numbering jumps while the link is idle
      renumber_jump("just behind E", -1, 1);
      renumber_jump("last entry of the window", sb_entries - 1, 1);
      renumber_jump("first number past the window", sb_entries, 0);
      read_counters("reorder counters");
    endtask

    // Time of one 64-byte segment on the fastest carrier
    function real segment_time_us();
      real fastest_mbps;
      real carrier_mbps;
      fastest_mbps = 0.0;
      for (int c = 0; c < CARRIERS; c++) begin
        carrier_mbps = 16.0 * 1000.0 / rx_period[c] * 32.0 / 35.0;
        if (carrier_mbps > fastest_mbps)
          fastest_mbps = carrier_mbps;
      end
      return 512.0 / fastest_mbps;
    endfunction

    // Stated delay bound for 64-byte segments: the lesser of the scoreboard
    // window over the aggregate payload rate and the reorder buffer bound
    // over the fastest carrier
    function real reorder_bound_us();
      real total_mbps;
      real window_us;
      real slots_us;
      total_mbps = 0.0;
      for (int c = 0; c < CARRIERS; c++)
        total_mbps += 16.0 * 1000.0 / rx_period[c] * 32.0 / 35.0;
      window_us = real'(sb_entries) * 512.0 / total_mbps;
      slots_us = real'(REORDER_BOUND_SEGMENTS) * segment_time_us();
      return (window_us < slots_us) ? window_us : slots_us;
    endfunction

    // =======================================================================
    // DR7 hold of carrier 3
    // =======================================================================

    // Each data segment of carrier 3 waits in its channel until another
    // carrier has started hold_segments data segments since it started, or
    // until a segment numbered hold_numbers above it starts on another
    // carrier. It then reaches its demodulator together with that segment. A
    // segment for which neither happens leaves at the channel delay.
    int             hold_segments;
    int             hold_numbers;
    longint         hold_first_pos;
    longint         hold_base_ps;
    bit             hold_released [longint];
    int             hold_by_count;
    longint         hold_least_ps;
    longint         hold_most_ps;

    function void start_hold();
      longint pos;
      hold_first_pos = seg_by_pos.last(pos) ? pos + 1 : 0;
      hold_base_ps = carrier[0].delay_ps;
      hold_released.delete();
      hold_by_count = 0;
      hold_least_ps = 0;
      hold_most_ps = 0;
    endfunction

    function void release_held();
      segment_record others[$];
      longint pos;
      carrier_state late;

      // Data segments of the other carriers in this phase
      if (seg_by_pos.first(pos)) begin
        do begin
          if (pos >= hold_first_pos && seg_by_pos[pos].carrier < CARRIERS - 1)
            others.push_back(seg_by_pos[pos]);
        end while (seg_by_pos.next(pos));
      end

      late = carrier[CARRIERS - 1];
      foreach (late.line[index]) begin
        segment_record record;
        longint release_ps;
        if (!late.line[index].has_record || late.line[index].record.marker)
          continue;
        record = late.line[index].record;
        if (record.pos < hold_first_pos || hold_released.exists(record.pos))
          continue;

        // Start of segment hold_segments + 1 on the first carrier to reach it
        release_ps = -1;
        for (int c = 0; c < CARRIERS - 1; c++) begin
          int count;
          count = 0;
          foreach (others[k]) begin
            if (others[k].carrier != c || others[k].mod_ps < record.mod_ps)
              continue;
            if (count == hold_segments) begin
              if (release_ps < 0 || others[k].mod_ps < release_ps)
                release_ps = others[k].mod_ps;
              break;
            end
            count++;
          end
        end

        // The scoreboard window ends first at small entry counts
        foreach (others[k])
          if (others[k].pos >= record.pos + hold_numbers)
            if (release_ps < 0 || others[k].mod_ps < release_ps)
              release_ps = others[k].mod_ps;
        if (release_ps < 0)
          break;

        hold_released[record.pos] = 1;
        if (release_ps + hold_base_ps >= record.mod_ps + late.delay_ps)
          continue;
        // The 2 us channel delay of the other carriers covers the segment
        // that sets the release, which is seen only at its end, and the 64
        // cycles between calls
        if (release_ps + hold_base_ps < now_ps())
          error($sformatf("DR7: seq %h of carrier 3 was due at %0.3f us, before its release was found",
                          record.seq, real'(release_ps + hold_base_ps) / 1.0e6));
        for (int item = index; item < late.line.size() && late.line[item].record == record; item++)
          late.line[item].due_ps = late.line[item].due_ps - late.delay_ps - record.mod_ps
                                   + release_ps + hold_base_ps;

        // Markers ahead of it in the channel leave no later than it does
        for (int item = 0; item < index; item++)
          if (late.line[item].due_ps > late.line[index].due_ps)
            late.line[item].due_ps = late.line[index].due_ps;
        if (hold_by_count == 0 || release_ps - record.mod_ps < hold_least_ps)
          hold_least_ps = release_ps - record.mod_ps;
        if (release_ps - record.mod_ps > hold_most_ps)
          hold_most_ps = release_ps - record.mod_ps;
        hold_by_count++;
      end
    endfunction

    // Holds go on until carrier 3 has no data segment left in its channel
    task finish_hold(real limit_us = 150.0);
      longint deadline;
      bit holding;
      carrier_state late;
      late = carrier[CARRIERS - 1];
      deadline = now_ps() + longint'(limit_us * 1.0e6);
      do begin
        release_held();
        wait_core(64);
        holding = ingress_busy || ingress_queue.size() > 0 || now_ps() - last_mod_data_ps < 1000000;
        foreach (late.line[index])
          if (late.line[index].has_record && !late.line[index].record.marker)
            holding = 1;
      end while (holding && now_ps() < deadline);
      if (holding)
        error($sformatf("DR7: carrier 3 still holds data after %0.0f us", limit_us));
      if (hold_by_count == 0)
        error("DR7: no segment of carrier 3 was held up to the bound");
      else
        note($sformatf("DR7: %0d segments of carrier 3 released at the bound, %0.1f to %0.1f us late",
                       hold_by_count, real'(hold_least_ps) / 1.0e6, real'(hold_most_ps) / 1.0e6));
    endtask

    // Far end numbering moves by a jump between packets. Jumps inside the
    // window and a step back by one resolve without loss, apart from the
    // numbers that land behind E.
    task renumber_jump(string label, longint jump, bit strict);
      drain(2.0);
      begin_phase(strict);
      if (jump < 0)
        late_below_pos = far_next_pos;
      renumber_offset += jump;
      queue_packets(4, 300);
      drain(2.0);
      check_phase($sformatf("jump %0d (%s)", jump, label));
      if (!strict)
        clean_phase($sformatf("after jump %0d", jump), 4);
    endtask

    // Carrier loss and return, R2-1, DR6
    task test_carrier();
      real silence_us;
      set_delays_us(2.0, 2.4, 2.8, 3.2);
      quick_link(4.0);
      silence_us = real'(silence_cycles) * core_period / 1000.0;

      // Carrier 2 falls silent for longer than the silence timeout
      begin_phase(1);
      carrier[2].silent = 1;
      for (int burst = 0; burst < 5; burst++) begin
        queue_packets(1, 0);
        wait_us(silence_us / 3.0);
      end
      wait_ingress_idle();
      bump_counter(carrier_counter_address(2, COUNTER_LOST));
      carrier[2].silent = 0;
      drain(2.0);
      check_phase("carrier 2 silent");
      clean_phase("carrier 2 back", 6, 500);

      // R2-1: a lost carrier comes back with a longer delay
      begin_phase(0);
      carrier[1].silent = 1;
      queue_packets(2, 0);
      wait_us(silence_us + 4.0);
      carrier[1].delay_ps = carrier[1].delay_ps + 4000000;
      carrier[1].silent = 0;
      queue_packets(8, 600);
      drain(2.0);
      check_phase("R2-1 lost carrier rejoins with a longer delay");
      clean_phase("after R2-1", 6, 500);

      // DR6: far end numbering restarts
      begin_phase(0);
      renumber_offset += longint'(LAP_COUNT / 2) * sb_entries + random_range(0, sb_entries - 1);
      queue_packets(6, 500);
      drain(2.0, 200.0);
      check_phase("DR6 far end numbering restarts");
      clean_phase("after DR6", 6, 500);
      read_counters("carrier counters");
      silence_floor();
      descriptor_fifo_full(2);
      descriptor_fifo_full(0);
      resync_past_window();
      sign_of_life();
    endtask

    // The silence timeout acts no earlier than SILENCE_TIMEOUT cycles, so
    // carriers silent for 70% of it are not declared lost.
    task silence_floor();
      value_queue_t measured_before;
      value_queue_t measured_after;
      count_queue_t expected_before;
      count_queue_t expected_after;
      real          silence_us;
      silence_us = real'(silence_cycles) * core_period / 1000.0;
      counter_snapshot(measured_before, expected_before);
      all_silent(1);
      wait_us(0.7 * silence_us - 1.0);
      all_silent(0);
      wait_us(longest_delay_us() + real'(marker_cycles) * core_period / 1000.0 + 2.0);
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("every carrier silent for 70% of SILENCE_TIMEOUT", measured_before,
                          expected_before, measured_after, expected_after);
    endtask

    // A receiver keeps nine descriptors that the core side has
    // not taken and drops the rest. A segment two laps ahead of E holds the
    // core side of carriers first and first + 1 right after their receiver
    // resets, and the markers behind it fill the descriptor FIFO from a known
    // pointer. Then a one-word frame is cut in the cycle in which a marker is
    // refused, so that two drops meet in one receiver cycle.
    task descriptor_fifo_full(int first);
      value_queue_t measured_before;
      value_queue_t measured_after;
      count_queue_t expected_before;
      count_queue_t expected_after;
      byte_queue_t  no_payload;
      word_queue_t  one_word;
      logic [15:0]  next_seq;
      logic [15:0]  ahead_seq;
      for (int c = first; c < first + 2; c++)
        carrier[c].silent = 1;
      wait_us(longest_delay_us() + 1.0);
      rx_reset(first, 200.0);
      rx_reset(first + 1, 200.0);
      wait_us(2.0);
      counter_snapshot(measured_before, expected_before);

      next_seq = seq_from_linear(far_next_pos, sb_entries);
      ahead_seq = seq_from_linear(far_next_pos + 2 * sb_entries, sb_entries);
      one_word.push_back(next_seq);
      for (int c = first; c < first + 2; c++) begin
        for (int index = 0; index < 4; index++)
          inject_frame(c, segment_words(next_seq, 0, 0, 1, no_payload));
        inject_frame(c, segment_words(ahead_seq, 1, 1, 0, data_packet(next_packet_id++, SEGMENT_BYTES)));
        for (int index = 0; index < 14; index++)
          inject_frame(c, segment_words(next_seq, 0, 0, 1, no_payload));
        inject_frame(c, segment_words(next_seq, 0, 0, 1, no_payload));
        inject_frame(c, one_word);
        inject_frame(c, segment_words(next_seq, 0, 0, 1, no_payload));
        bump_counter(carrier_counter_address(c, COUNTER_RECEIVED));
        bump_counter(carrier_counter_address(c, COUNTER_DROP), 14 - 9 + 3);
      end
      wait_injected(first);
      wait_injected(first + 1);

      // The receiver resets flush the waiting segment before the gap timer
      // can skip E on its account.
      rx_reset(first, 200.0);
      rx_reset(first + 1, 200.0);
      for (int c = first; c < first + 2; c++)
        carrier[c].silent = 0;
      wait_us(2.0);
      counter_snapshot(measured_after, expected_after);
      check_counter_moves($sformatf("descriptor FIFOs of carriers %0d and %0d full", first, first + 1),
                          measured_before, expected_before, measured_after, expected_after);
    endtask

    // While E is unset, a descriptor whose index is SB_ENTRIES
    // or more must not set E. The segment is discarded and counted as late,
    // and the next valid number sets E. E is unset once every carrier has
    // been lost and the drain has run, and after a core reset.
    task resync_past_window();
      value_queue_t measured_before;
      value_queue_t measured_after;
      count_queue_t expected_before;
      count_queue_t expected_after;
      byte_queue_t  no_payload;
      logic [15:0]  bad_seq;
      real          silence_us;
      real          settle_us;
      real          marker_us;
      silence_us = real'(silence_cycles) * core_period / 1000.0;
      settle_us = longest_delay_us() + 2.0;
      marker_us = real'(marker_cycles) * core_period / 1000.0;
      counter_snapshot(measured_before, expected_before);

      // Every carrier silent, so each is declared lost once and the drain
      // skips the whole window
      all_silent(1);
      wait_us(settle_us + silence_us + 4.0);
      for (int c = 0; c < CARRIERS; c++)
        bump_counter(carrier_counter_address(c, COUNTER_LOST));
      bump_counter(ADDR_SKIPS, sb_entries);
      counter_snapshot(measured_after, expected_after);
      // Rule 2 has no live carrier left to hold E in the cycle after the
      // last carrier is declared lost, so one skip may come before the drain.
      if (snapshot_value(measured_after, ADDR_SKIPS) - snapshot_value(measured_before, ADDR_SKIPS)
          == 32'(sb_entries + 1)) begin
        note("resync: one skip by rule 2 before the drain");
        bump_counter(ADDR_SKIPS);
        expected_after[counter_index(ADDR_SKIPS)] += 1;
      end
      check_counter_moves("every carrier lost and drained", measured_before, expected_before,
                          measured_after, expected_after);
      measured_before = measured_after;
      expected_before = expected_after;

      // First arrival: a segment in the current lap with an index past the window
      bad_seq = seq_from_linear(far_next_pos, sb_entries);
      bad_seq[8:0] = 9'(random_range(sb_entries, 511));
      note($sformatf("resync: segment %h (lap %0d index %0d) on carrier 0 while E is unset", bad_seq,
                     bad_seq[15:9], bad_seq[8:0]));
      inject_frame(0, segment_words(bad_seq, 1, 1, 0, data_packet(next_packet_id++, SEGMENT_BYTES)));
      bump_counter(carrier_counter_address(0, COUNTER_RECEIVED));
      bump_counter(carrier_counter_address(0, COUNTER_LATE));
      wait_injected(0);
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("segment past the window while E is unset", measured_before,
                          expected_before, measured_after, expected_after);
      measured_before = measured_after;
      expected_before = expected_after;

      // The markers set E, and traffic then goes out whole and in order. The
      // far end first jumps to index 147, so that E is set in the middle of
      // the window with index bits 7, 4, 1 and 0 set.
      renumber_offset += (147 % sb_entries - far_next_pos % sb_entries + sb_entries) % sb_entries;
      all_silent(0);
      wait_us(settle_us + marker_us);
      begin_phase(1);
      queue_packets(6, 500);
      drain(2.0);
      check_phase("resynchronized after a segment past the window");
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("traffic after the resynchronization", measured_before, expected_before,
                          measured_after, expected_after);

      // After a core reset: a marker and then a segment with an index past
      // the window arrive before any valid number
      all_silent(1);
      wait_us(settle_us);
      begin_phase(1);
      core_reset(31.0);
      quick_link(4.0);
      wait_us(2.0);
      counter_snapshot(measured_before, expected_before);
      bad_seq = {7'd0, 9'(random_range(sb_entries, 511))};
      note($sformatf("resync: marker %h on carrier 3 after a core reset", bad_seq));
      inject_frame(3, segment_words(bad_seq, 0, 0, 1, no_payload));
      wait_injected(3);
      bad_seq = {7'd0, 9'(random_range(sb_entries, 511))};
      note($sformatf("resync: segment %h on carrier 1 after a core reset", bad_seq));
      inject_frame(1, segment_words(bad_seq, 1, 1, 0, data_packet(next_packet_id++, SEGMENT_BYTES)));
      bump_counter(carrier_counter_address(1, COUNTER_RECEIVED));
      bump_counter(carrier_counter_address(1, COUNTER_LATE));
      wait_injected(1);
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("marker and segment past the window after a core reset", measured_before,
                          expected_before, measured_after, expected_after);
      all_silent(0);
      wait_us(settle_us + marker_us);
      begin_phase(1);
      queue_packets(6, 500);
      drain(2.0);
      check_phase("resynchronized after a core reset");
      read_counters("resynchronization counters");
    endtask

    // The far end's numbering steps back by half a window while the link is
    // idle, so E stands above every later segment and marker, each of them
    // less than SB_ENTRIES behind it. Only a carrier's first late delivery
    // after E last moved restarts its silence timer, so every carrier must
    // still be declared lost, and the drain sets E again from the next
    // marker. Were every late delivery a sign of life, E would stand until
    // the numbering caught up with it.
    task sign_of_life();
      value_queue_t measured_before;
      value_queue_t measured_after;
      count_queue_t expected_before;
      count_queue_t expected_after;
      longint       step_ps;
      real          slowest;
      real          first_late_us;
      real          bound_us;
      counter_snapshot(measured_before, expected_before);

      // Late packets while E stands
      begin_phase(1);
      step_ps = now_ps();
      late_below_pos = far_next_pos;
      renumber_offset -= sb_entries / 2;
      for (int index = 0; index < 2; index++)
        void'(queue_data(random_range(200, 400)));
      drain(1.0);
      check_phase("late packets while E stands");

      // Lost SILENCE_TIMEOUT after the first late marker or segment, then
      // SB_ENTRIES + 1 skips, and E set again within the stated bound. The
      // first late arrival on a carrier ends at most a marker interval and
      // a full segment after the step, plus the channel.
      slowest = rx_period[0];
      for (int c = 1; c < CARRIERS; c++)
        if (rx_period[c] > slowest)
          slowest = rx_period[c];
      first_late_us = longest_delay_us() + real'(marker_cycles) * core_period / 1000.0
                      + 35.0 * slowest / 1000.0 + 0.5;
      bound_us = first_late_us + real'(silence_cycles + sb_entries + 8) * core_period / 1000.0;
      while (now_ps() - step_ps < longint'(bound_us * 1.0e6))
        wait_core(16);
      for (int c = 0; c < CARRIERS; c++)
        bump_counter(carrier_counter_address(c, COUNTER_LOST));
      bump_counter(ADDR_SKIPS, sb_entries + 1);
      late_below_pos = -(longint'(1) << 40);
      far_next_pos = epoch_reference + renumber_offset;

      // Whole packets once E is set again
      begin_phase(1);
      for (int index = 0; index < 4; index++)
        void'(queue_data(random_range(64, 256)));
      drain(2.0);
      check_phase("after E stood on late deliveries");
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("late deliveries while E stands", measured_before, expected_before,
                          measured_after, expected_after);
    endtask

    // Backpressure on every port, DR5, DR15, R2-2
    task test_backpressure();
      set_delays_us(2.0, 2.2, 2.9, 3.3);
      quick_link();

      // Every port throttled
      begin_phase(1);
      ingress_gap_permille = 200;
      all_mod_ready(MOD_READY_RATE, 150);
      m_ready_mode = M_READY_RANDOM;
      m_ready_permille = 450;
      queue_packets(6, 700);
      wait_ingress_idle();
      m_ready_mode = M_READY_BURSTS;
      queue_packets(5, 700);
      wait_ingress_idle();
      ingress_gap_permille = 0;
      all_mod_ready(MOD_READY_RATE, 0);
      drain(2.0);
      check_phase("backpressure on every port");

      // DR5: receiver reset while the egress is stalled
      begin_phase(0);
      m_ready_mode = M_READY_LOW;
      queue_packets(6, 800);
      wait_ingress_idle();
      wait_us(4.0);
      rx_reset(1, 200.0);
      wait_us(3.0);
      drain(2.0);
      check_phase("DR5 receiver reset with m_axis_tready low");
      clean_phase("after DR5", 3, 500);

      // DR5 again, once receiver 1 has restarted from slot 0, so that the
      // reset meets an issued read of that slot
      rx_reset(1, 200.0);
      wait_us(2.0);
      begin_phase(0);
      m_ready_mode = M_READY_LOW;
      queue_packets(3, 1000);
      wait_ingress_idle();
      wait_us(4.0);
      rx_reset(1, 200.0);
      wait_us(3.0);
      drain(2.0);
      check_phase("DR5 receiver reset with slot 0 of carrier 1 issued");
      clean_phase("after the second DR5", 3, 500);

      // DR15 and R2-2: egress stalled past the 16-bit arrival count
      begin_phase(1);
      m_ready_mode = M_READY_LOW;
      queue_packets(5, 800);
      wait_ingress_idle();
      // The demodulators run at 20 MHz through the stall, which is in their
      // range and halves the cost of simulating it
      for (int c = 0; c < CARRIERS; c++)
        rx_period[c] = 50.0;
      wait_core(66000);
      drain(2.0);
      check_phase("DR15 long egress stall");
      config_read(ADDR_MAX_WAIT);
      wait_replies();
      if (last_reply_value != 32'd65535)
        error($sformatf("DR15: MAX_WAIT reads %0d after a stall of 66000 cycles, expected 65535",
                        last_reply_value));
    endtask

    // DR4, DR12, R2-3, R2-4
    task test_mapper();
      value_queue_t measured_before;
      value_queue_t measured_after;
      count_queue_t expected_before;
      count_queue_t expected_after;
      int           segments_before [CARRIERS];
      set_delays_us(2.0, 2.3, 2.6, 2.9);
      quick_link();

      // DR4: modulator 3 stuck; the other carriers carry on
      begin_phase(0, 1);
      carrier[3].ready_mode = MOD_READY_STUCK;
      queue_packets(10, 400);
      wait_ingress_idle(100.0);
      drain(2.0);
      check_phase("DR4 modulator 3 stuck");
      if (phase_intact_count() < 5)
        error($sformatf("DR4: only %0d of %0d packets came out whole with modulator 3 stuck",
                        phase_intact_count(), ingress_log.size() - phase_first_packet));

      // Disabling carrier 3 flushes its queue; then it comes back
      begin_phase(0, 1);
      config_write(ADDR_ENABLE, 32'h7);
      wait_replies();
      carrier[3].ready_mode = MOD_READY_RATE;
      queue_packets(4, 400);
      drain(2.0);
      check_phase("DR4 carrier 3 disabled");
      config_write(ADDR_ENABLE, 32'hF);
      wait_replies();
      wait_us(2.0);
      clean_phase("DR4 carrier 3 enabled again", 6, 500);

      // DR4: every carrier disabled; data is dropped, configuration still works.
      // A disabled carrier sends no markers, so the silence timeout is raised
      // meanwhile to keep the lost counts still.
      set_timeouts(gap_cycles, 100000, marker_cycles);
      counter_snapshot(measured_before, expected_before);
      begin_phase(1);
      config_write(ADDR_ENABLE, 32'h0);
      wait_replies();
      for (int index = 0; index < 4; index++)
        void'(queue_data(packet_length(300), 1));
      void'(queue_data(5, 1));
      void'(queue_data(12, 1));
      config_read(ADDR_ENABLE);
      wait_replies();
      config_write(ADDR_ENABLE, 32'hF);
      wait_replies();
      wait_us(2.0);
      for (int c = 0; c < CARRIERS; c++)
        segments_before[c] = carrier[c].data_segments;
      queue_packets(4, 300);
      void'(queue_data(16 * SEGMENT_BYTES));
      drain(2.0);
      check_phase("DR4 all carriers disabled, then enabled");
      for (int c = 0; c < CARRIERS; c++)
        if (carrier[c].data_segments == segments_before[c])
          error($sformatf("DR4: carrier %0d sent no data segment after ENABLE was set again", c));
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("DR4 all carriers disabled", measured_before, expected_before, measured_after,
                          expected_after);
      measured_before = measured_after;
      expected_before = expected_after;

      // Every weight zero acts as no carrier enabled
      begin_phase(1);
      for (int c = 0; c < CARRIERS; c++)
        config_write(ADDR_WEIGHT0 + 16'(c), 0);
      wait_replies();
      for (int index = 0; index < 3; index++)
        void'(queue_data(packet_length(300), 1));
      for (int c = 0; c < CARRIERS; c++)
        config_write(ADDR_WEIGHT0 + 16'(c), 64);
      wait_replies();
      wait_us(2.0);
      queue_packets(3, 300);
      drain(2.0);
      check_phase("all weights zero");
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("all weights zero", measured_before, expected_before, measured_after,
                          expected_after);
      quick_link();
      read_counters("mapper counters");

      dr12_split();

      // R2-3: every modulator stalled; the full timeout starts discarding
      // and configuration stays reachable
      begin_phase(0, 1);
      config_write(ADDR_FULL_TIMEOUT, 300);
      wait_replies();
      all_mod_ready(MOD_READY_STUCK);
      queue_packets(8, 800);
      wait_us(12.0);
      config_read(ADDR_FULL_TIMEOUT);
      wait_replies(30.0);
      all_mod_ready(MOD_READY_RATE);
      drain(2.0);
      check_phase("R2-3 stalled modulators");
      config_write(ADDR_FULL_TIMEOUT, 65535);
      wait_replies();
      clean_phase("after R2-3", 6, 500);

      r24_sweep(4);
      full_timeout_floor();
      weight_bits();
    endtask

    // The full timeout acts no earlier than FULL_TIMEOUT cycles, so an
    // ingress stall of a fifth of it discards nothing.
    task full_timeout_floor();
      set_timeouts(gap_cycles, 100000, marker_cycles);
      config_write(ADDR_FULL_TIMEOUT, 10000);
      wait_replies();
      begin_phase(1);
      all_mod_ready(MOD_READY_STUCK);
      queue_packets(4, 1000);
      wait_core(3000);
      all_mod_ready(MOD_READY_RATE);
      drain(2.0);
      check_phase("ingress stall shorter than FULL_TIMEOUT");
      config_write(ADDR_FULL_TIMEOUT, 65535);
      wait_replies();
      quick_link();
    endtask

    // Every weight bit takes part in the split. All four weights hold the
    // same single bit, so each carrier must get a share of the segments. A
    // round carries enough segments to outlast the deficit left by the
    // previous round, which holds at most the previous weight.
    task weight_bits();
      int segments_before [CARRIERS];
      int total;
      begin_phase(1);
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        int round_segments;
        longint deadline;
        round_segments = 16 + (1 << bit_index) / 16;
        for (int c = 0; c < CARRIERS; c++)
          config_write(ADDR_WEIGHT0 + 16'(c), 32'(1) << bit_index);
        wait_replies();
        for (int c = 0; c < CARRIERS; c++)
          segments_before[c] = carrier[c].data_segments;
        for (int index = 0; index < round_segments / 16; index++)
          void'(queue_data(16 * SEGMENT_BYTES));
        deadline = now_ps() + longint'(200.0e6);
        total = 0;
        while (total < (round_segments / 16) * 16 && now_ps() < deadline) begin
          wait_core(16);
          total = 0;
          for (int c = 0; c < CARRIERS; c++)
            total += carrier[c].data_segments - segments_before[c];
        end
        for (int c = 0; c < CARRIERS; c++)
          if (carrier[c].data_segments - segments_before[c] < round_segments / 8)
            error($sformatf("weights of %0d: carrier %0d got %0d of %0d segments", 1 << bit_index, c,
                            carrier[c].data_segments - segments_before[c], total));
      end
      for (int c = 0; c < CARRIERS; c++)
        config_write(ADDR_WEIGHT0 + 16'(c), 64);
      wait_replies();
      drain(2.0);
      check_phase("one weight bit on every carrier");
    endtask

    // DR12: a burst with every carrier ineligible, then uneven weights.
    // The carriers run at rates in proportion to their weights and the load
    // stays under their capacity, so that all stay eligible, and the bytes
    // given to carrier c must be n x WEIGHTc within 4,160 bytes.
    task dr12_split();
      logic [11:0] weight [4];
      real run_periods [CARRIERS];
      longint start_bytes [CARRIERS];
      real low_n;
      real high_n;
      begin_phase(1);
      all_mod_ready(MOD_READY_STUCK);
      // Shorter than the silence timeout, so that no carrier is declared lost
      queue_packets(5, 1000);
      wait_us(6.0);
      all_mod_ready(MOD_READY_RATE);
      drain(2.0);
      check_phase("DR12 burst");

      weight = '{12'd64, 12'd56, 12'd40, 12'd32};
      run_periods = rx_period;
      rx_period[0] = 25.0;
      rx_period[1] = 28.6;
      rx_period[2] = 40.0;
      rx_period[3] = 50.0;
      for (int c = 0; c < CARRIERS; c++)
        config_write(ADDR_WEIGHT0 + 16'(c), 32'(weight[c]));
      wait_replies();
      quick_link();
      begin_phase(1);
      for (int c = 0; c < CARRIERS; c++)
        start_bytes[c] = carrier[c].data_bytes;
      ingress_gap_permille = 820;
      queue_packets(12, 1000);
      drain(2.0);
      ingress_gap_permille = 0;
      check_phase("DR12 uneven weights");
      low_n = 0.0;
      high_n = 1.0e12;
      for (int c = 0; c < CARRIERS; c++) begin
        real bytes;
        bytes = real'(carrier[c].data_bytes - start_bytes[c]);
        if ((bytes - 4160.0) / real'(weight[c]) > low_n)
          low_n = (bytes - 4160.0) / real'(weight[c]);
        if ((bytes + 4160.0) / real'(weight[c]) < high_n)
          high_n = (bytes + 4160.0) / real'(weight[c]);
      end
      note($sformatf("DR12: bytes per carrier %0d %0d %0d %0d for weights 64 56 40 32",
                     carrier[0].data_bytes - start_bytes[0], carrier[1].data_bytes - start_bytes[1],
                     carrier[2].data_bytes - start_bytes[2], carrier[3].data_bytes - start_bytes[3]));
      if (low_n > high_n)
        error("DR12: the split is not n x WEIGHTc within 4160 bytes for any n");
      for (int c = 0; c < CARRIERS; c++)
        config_write(ADDR_WEIGHT0 + 16'(c), 64);
      wait_replies();
      // Back to the run's own clocks, so that the later cases do not wait on
      // the 20 MHz carrier
      rx_period = run_periods;
    endtask

    // R2-4: after an idle spell a single packet must arrive whole. The
    // packet starts at offsets across the marker interval, so that some
    // attempt lands on the cycle in which a marker starts.
    task r24_sweep(int steps);
      for (int step = 0; step < steps; step++) begin
        begin_phase(1);
        wait_core(marker_cycles + step * marker_cycles / steps + step);
        void'(queue_data(random_range(60, 200)));
        drain(1.0);
        check_phase($sformatf("R2-4 step %0d", step));
      end
    endtask

    // Registers, counters, bad commands, changes under traffic, DR13
    task test_config();
      logic [31:0] value;

      // Reset values
      for (int address = 0; address <= ADDR_FULL_TIMEOUT; address++)
        config_read(16'(address));
      wait_replies();

      // Every setting written and read back
      for (int address = 0; address <= ADDR_FULL_TIMEOUT; address++) begin
        if (address != ADDR_ENABLE) begin
          value = random32();
          config_write(16'(address), value | 32'h40);
          config_read(16'(address));
        end
      end
      wait_replies();
      for (int c = 0; c < CARRIERS; c++)
        config_write(ADDR_WEIGHT0 + 16'(c), 64);
      config_write(ADDR_FULL_TIMEOUT, 65535);
      config_write(ADDR_ENABLE, 32'h5);
      config_read(ADDR_ENABLE);
      config_write(ADDR_ENABLE, 32'hF);
      set_delays_us(2.0, 2.4, 2.2, 2.8);
      quick_link();

      // Bad commands, short and long command packets
      queue_command(8'h03, ADDR_GAP_TIMEOUT, 32'h1234);
      queue_command(8'h00, ADDR_GAP_TIMEOUT, 32'h1234);
      queue_command(8'h82, ADDR_PACKETS_IN, 32'h1234);
      config_read(16'h0009);
      config_read(16'h0016);
      config_read(16'h0038);
      config_read(16'hFFFF);
      config_write(ADDR_PACKETS_IN, 32'h5);
      config_write(ADDR_MAX_WAIT, 32'h5);
      config_write(16'h0100, 32'h5);
      queue_command(OPCODE_READ, ADDR_ENABLE, 32'h0, 21);
      queue_command(OPCODE_READ, ADDR_ENABLE, 32'h0, 14);
      queue_command(OPCODE_READ, ADDR_ENABLE, 32'h0, 22);
      queue_command(OPCODE_READ, ADDR_ENABLE, 32'h0, 1500);
      queue_command(OPCODE_READ, ADDR_CONFIG_PACKETS, 32'h0, 300);
      wait_replies();
      clean_phase("config clean traffic", 8, 500);
      read_counters("config counters after clean traffic");

      // Changes under traffic, with replies among the data packets (DR13)
      begin_phase(1);
      for (int round = 0; round < 8; round++) begin
        queue_packets(2, 500);
        case (round % 4)
          0: config_write(ADDR_WEIGHT0 + 16'(round % 4), random_range(32, 96));
          1: config_read(ADDR_PACKETS_IN);
          2: config_write(ADDR_MARKER_INTERVAL, random_range(48, 128));
          default: config_read(carrier_counter_address(round % 4, COUNTER_SENT));
        endcase
      end
      drain(2.0);
      check_phase("DR13 replies among data packets");
      for (int c = 0; c < CARRIERS; c++)
        config_write(ADDR_WEIGHT0 + 16'(c), 64);
      quick_link();
      latency_check();
      read_counters("config counters at the end");
      counter_reset_check();
      counter_bound_check();
      drop_bound_check();
    endtask

    // A receiver reset leaves its carrier's counters unchanged.
    // Receiver 2 is reset with CRC and drop counts of 37 and 20, and then
    // with both at 255, where the Gray count falls back to 0 by one step.
    task counter_reset_check();
      value_queue_t measured_before;
      value_queue_t measured_after;
      count_queue_t expected_before;
      count_queue_t expected_after;
      int c;
      c = 2;
      // The injected frames hold back the carrier's markers for tens of
      // microseconds, so the silence timeout is raised meanwhile.
      set_timeouts(gap_cycles, 1000000, marker_cycles);
      counter_snapshot(measured_before, expected_before);

      // Counts of 37 and 20, then a reset
      inject_errors(c, 20, 37);
      wait_injected(c);
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("37 CRC errors and 20 drops on receiver 2", measured_before, expected_before,
                          measured_after, expected_after);
      measured_before = measured_after;
      expected_before = expected_after;
      rx_reset(c, 200.0);
      wait_us(3.0);
      counter_snapshot(measured_after, expected_after);
      note($sformatf("receiver 2 reset: CRC %0d to %0d, drops %0d to %0d",
                     snapshot_value(measured_before, carrier_counter_address(c, COUNTER_CRC_ERROR)),
                     snapshot_value(measured_after, carrier_counter_address(c, COUNTER_CRC_ERROR)),
                     snapshot_value(measured_before, carrier_counter_address(c, COUNTER_DROP)),
                     snapshot_value(measured_after, carrier_counter_address(c, COUNTER_DROP))));
      check_counter_moves("receiver 2 reset at counts of 37 and 20", measured_before, expected_before,
                          measured_after, expected_after);
      measured_before = measured_after;
      expected_before = expected_after;

      // Counts of exactly 255 since that reset, then a reset
      inject_errors(c, 255, 255);
      wait_injected(c);
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("255 CRC errors and 255 drops on receiver 2", measured_before,
                          expected_before, measured_after, expected_after);
      measured_before = measured_after;
      expected_before = expected_after;
      rx_reset(c, 200.0);
      wait_us(3.0);
      counter_snapshot(measured_after, expected_after);
      note($sformatf("receiver 2 reset: CRC %0d to %0d, drops %0d to %0d",
                     snapshot_value(measured_before, carrier_counter_address(c, COUNTER_CRC_ERROR)),
                     snapshot_value(measured_after, carrier_counter_address(c, COUNTER_CRC_ERROR)),
                     snapshot_value(measured_before, carrier_counter_address(c, COUNTER_DROP)),
                     snapshot_value(measured_after, carrier_counter_address(c, COUNTER_DROP))));
      check_counter_moves("receiver 2 reset at counts of 255", measured_before, expected_before,
                          measured_after, expected_after);
      measured_before = measured_after;
      expected_before = expected_after;

      // The next event of each kind counts as one
      inject_errors(c, 1, 1);
      wait_injected(c);
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("first CRC error and drop after the reset", measured_before, expected_before,
                          measured_after, expected_after);

      quick_link();
      clean_phase("after the receiver 2 resets", 4);
    endtask

    // =======================================================================
    // Counter read bound of the receiver events
    // =======================================================================

    // A receiver event is in every read whose third word is accepted one
    // clk_rx cycle plus four clk_core cycles plus this allowance after the
    // edge that samples the deciding word.
    localparam longint COUNTER_ALLOWANCE_PS = 2000;

    longint      bound_core_edge_ps;
    longint      bound_core_cycle_ps;
    longint      bound_rx_cycle_ps;
    logic [15:0] bound_deciding_word;
    logic        bound_deciding_start;

    function longint next_core_edge(longint time_ps);
      longint cycles;
      cycles = (time_ps - bound_core_edge_ps + bound_core_cycle_ps - 1) / bound_core_cycle_ps;
      return bound_core_edge_ps + cycles * bound_core_cycle_ps;
    endfunction

    // Counter read that stops before its third word, the one holding byte 21
    task start_held_read(logic [15:0] address, int length);
      longint deadline;
      wait_replies();
      wait_ingress_idle();
      diagnostic_values.delete();
      ingress_stop_word = 2;
      queue_command(OPCODE_READ, address, 32'h0, length);
      deadline = exact_ps() + 2000000;
      while (!(ingress_busy && ingress_word == 2) && exact_ps() < deadline)
        wait_core(1);
      if (!(ingress_busy && ingress_word == 2))
        error("counter bound: the first two words of a read were not accepted");
      // The configuration block takes both words before the third arrives
      wait_core(6);
    endtask

    // The third word is driven in the cycle before the edge and must be
    // accepted at it
    task release_held_read(longint edge_ps);
      longint wait_ps;
      wait_ps = edge_ps - bound_core_cycle_ps - exact_ps();
      if (wait_ps < 0) begin
        error($sformatf("counter bound: a read due at %0.3f us was released too late", edge_ps / 1.0e6));
        ingress_stop_word = -1;
      end else begin
        #(real'(wait_ps) / 1000.0);
        ingress_stop_word = -1;
        #(real'(bound_core_cycle_ps) / 1000.0);
        if (!s_fire || ingress_word != 2)
          error($sformatf("counter bound: the third word of a read was not accepted at %0.3f us",
                          edge_ps / 1.0e6));
      end
    endtask

    task held_read_value(output logic [31:0] value);
      wait_replies();
      value = 32'hFFFF_FFFF;
      if (diagnostic_values.size() != 1)
        error($sformatf("counter bound: %0d replies to one read", diagnostic_values.size()));
      else
        value = diagnostic_values[0];
    endtask

    // Receiver clock shifted so that the clk_rx edge that loads the count,
    // load_cycles after the one sampling injected word decide_index, comes
    // phase_ps after a clk_core edge. Returns at the rising edge where the
    // frame is to be injected.
    task align_receiver(int c, longint phase_ps, int decide_index, int load_cycles, output longint decide_ps);
      longint rx_edge_ps;
      longint load_ps;
      longint shift_ps;
      @(posedge clk_core);
      bound_core_edge_ps = exact_ps();
      @(posedge clk_core);
      bound_core_cycle_ps = exact_ps() - bound_core_edge_ps;
      @(posedge clk_rx[c]);
      rx_edge_ps = exact_ps();
      @(posedge clk_rx[c]);
      bound_rx_cycle_ps = exact_ps() - rx_edge_ps;
      rx_edge_ps = exact_ps();

      // A shift set inside the high phase delays the next rising edge. The
      // frame goes in at that edge and its first word is sampled one cycle
      // later.
      #1;
      load_ps = rx_edge_ps + (2 + decide_index + load_cycles) * bound_rx_cycle_ps;
      shift_ps = (phase_ps - (load_ps - bound_core_edge_ps)) % bound_core_cycle_ps;
      if (shift_ps < 0)
        shift_ps += bound_core_cycle_ps;
      rx_shift[c] = real'(shift_ps) / 1000.0;
      decide_ps = rx_edge_ps + (2 + decide_index) * bound_rx_cycle_ps + shift_ps;
      @(posedge clk_rx[c]);
    endtask

    // A CRC error, or a cut segment and a CRC error. The third word decides
    // the event that the check reads in both cases.
    function void inject_counter_event(int c, bit drop);
      word_queue_t frame;
      frame = crc_error_frame(16'h0000);
      if (drop) begin
        inject_frame(c, cut_frame(16'h0000));
        bump_counter(carrier_counter_address(c, COUNTER_DROP));
        bound_deciding_word = frame[0];
      end else begin
        bound_deciding_word = frame[2];
      end
      bound_deciding_start = drop;
      inject_frame(c, frame);
      bump_counter(carrier_counter_address(c, COUNTER_CRC_ERROR));
    endfunction

    task check_deciding_word(int c, longint decide_ps);
      #(real'(decide_ps - exact_ps() - 100) / 1000.0);
      @(posedge clk_rx[c]);
      if (exact_ps() != decide_ps || dem_valid[c] !== 1'b1 || dem_start[c] !== bound_deciding_start
          || dem_data[c] !== bound_deciding_word)
        error($sformatf("counter bound: the deciding word of carrier %0d was not sampled at %0.3f us",
                        c, decide_ps / 1.0e6));
    endtask

    // A read taken at the deciding edge must not show the event. A read at
    // the bound must show it and the event before it.
    task counter_bound_point(int c, bit drop, longint phase_ps, inout logic [31:0] count);
      logic [15:0] address;
      longint decide_ps;
      longint edge_ps;
      logic [31:0] value;
      string event_name;
      string label;
      address = carrier_counter_address(c, drop ? COUNTER_DROP : COUNTER_CRC_ERROR);
      if (drop)
        event_name = "cut segment";
      else
        event_name = "CRC error";
      label = $sformatf("counter bound, %s on carrier %0d at %0.0f MHz, phase %0.2f ns", event_name, c,
                        1000.0 / rx_period[c], phase_ps / 1000.0);

      start_held_read(address, 64);
      align_receiver(c, phase_ps, 2, 1, decide_ps);
      inject_counter_event(c, drop);
      edge_ps = next_core_edge(decide_ps);
      fork
        check_deciding_word(c, decide_ps);
        release_held_read(edge_ps);
      join
      held_read_value(value);
      if (value != count)
        error($sformatf("%s: a read at the deciding edge reads %0d, expected %0d", label, value, count));

      start_held_read(address, COMMAND_BYTES);
      align_receiver(c, phase_ps, 2, 1, decide_ps);
      inject_counter_event(c, drop);
      edge_ps = next_core_edge(decide_ps + bound_rx_cycle_ps + 4 * bound_core_cycle_ps + COUNTER_ALLOWANCE_PS);
      fork
        check_deciding_word(c, decide_ps);
        release_held_read(edge_ps);
      join
      held_read_value(value);
      if (value != count + 32'd2)
        error($sformatf("%s: a read %0.2f ns after the deciding edge reads %0d, expected %0d", label,
                        (edge_ps - decide_ps) / 1000.0, value, count + 32'd2));
      count = count + 32'd2;
    endtask

    // CRC errors and cut segments on carrier 2 at 40 and 20 MHz, swept over
    // the phase between its clock and clk_core
    task counter_bound_check();
      real         rates [2] = '{25.0, 50.0};
      real         fractions [6] = '{0.05, 0.26, 0.5, 0.72, 0.86, 0.96};
      logic [31:0] counts [2];
      real         run_period;
      int          errors_before;
      int          c;
      c = 2;
      run_period = rx_period[c];

      // Nothing else on the carrier, which must not be declared lost meanwhile
      set_timeouts(gap_cycles, 1000000, marker_cycles);
      carrier[c].silent = 1;
      while (carrier[c].line.size() > 0)
        wait_core(16);

      diagnostic_read = 1;
      for (int kind = 0; kind < 2; kind++) begin
        diagnostic_values.delete();
        config_read(carrier_counter_address(c, kind == 1 ? COUNTER_DROP : COUNTER_CRC_ERROR));
        held_read_value(counts[kind]);
      end

      foreach (rates[r]) begin
        rx_period[c] = rates[r];
        wait_core(20);
        errors_before = error_count;
        foreach (fractions[p]) begin
          longint phase_ps;
          phase_ps = longint'(fractions[p] * core_period * 1000.0);
          counter_bound_point(c, 0, phase_ps, counts[0]);
          counter_bound_point(c, 1, phase_ps, counts[1]);
          // The cut segment is followed by a CRC error
          counts[0] = counts[0] + 32'd2;
        end
        if (error_count == errors_before)
          note($sformatf("counter bound at %0.0f MHz: every event in the reads at the bound, none at the deciding edge (%0d phases)",
                         1000.0 / rates[r], $size(fractions)));
      end
      diagnostic_read = 0;

      carrier[c].silent = 0;
      rx_period[c] = run_period;
      quick_link();
    endtask

    // Drop events: bad length, no free slot, refused descriptor, and a
    // refused marker cut in the same receiver cycle
    localparam int DROP_LENGTH  = 0;
    localparam int DROP_SLOT    = 1;
    localparam int DROP_REFUSED = 2;
    localparam int DROP_PAIR    = 3;

    function string drop_event_name(int kind);
      case (kind)
        DROP_LENGTH:  return "length out of range";
        DROP_SLOT:    return "no free slot";
        DROP_REFUSED: return "descriptor refused";
        default:      return "refused marker and cut";
      endcase
    endfunction

    int bound_frame_sizes [$];

    // Frames of one drop event back to back, their sizes in
    // bound_frame_sizes, and the index of the deciding word
    function word_queue_t drop_event_stream(int c, int kind, output int decide_index);
      word_queue_t stream;
      word_queue_t frame;
      byte_queue_t no_payload;
      byte_queue_t payload;
      logic [15:0] seq;
      logic [15:0] flags;
      seq = seq_from_linear(far_next_pos, sb_entries);
      case (kind)
        DROP_LENGTH: begin
          flags = flags_word(1, 1, 0, chance(500) ? 0 : random_range(65, 127));
          stream.push_back(seq);
          stream.push_back(flags);
          stream.push_back(crc16(seq, flags));
          decide_index = 2;
        end
        DROP_SLOT: begin
          for (int index = 0; index < 8; index++)
            payload.push_back(8'(random32()));
          stream = segment_words(seq_from_linear(far_next_pos + 100, sb_entries), 0, 0, 0, payload);
          decide_index = 3;
        end
        DROP_REFUSED: begin
          stream = segment_words(seq, 0, 0, 1, no_payload);
          decide_index = 2;
        end
        default: begin
          stream = segment_words(seq, 0, 0, 1, no_payload);
          stream.push_back(seq);
          frame = crc_error_frame(seq);
          foreach (frame[index])
            stream.push_back(frame[index]);
          bump_counter(carrier_counter_address(c, COUNTER_CRC_ERROR));
          decide_index = 4;
        end
      endcase
      bound_frame_sizes.delete();
      if (kind == DROP_PAIR) begin
        bound_frame_sizes.push_back(3);
        bound_frame_sizes.push_back(1);
      end
      bound_frame_sizes.push_back(stream.size() - (kind == DROP_PAIR ? 4 : 0));
      bump_counter(carrier_counter_address(c, COUNTER_DROP), kind == DROP_PAIR ? 2 : 1);
      bound_deciding_word = stream[decide_index];
      bound_deciding_start = (kind == DROP_PAIR);
      return stream;
    endfunction

    // One drop event read at load_cycles clk_rx cycles after its deciding
    // edge plus four clk_core cycles and the allowance, or at the deciding
    // edge when load_cycles is negative
    task drop_bound_read(int c, int kind, longint phase_ps, int load_cycles, output logic [31:0] value,
                         output longint offset_ps);
      word_queue_t stream;
      int decide_index;
      int first;
      longint decide_ps;
      longint edge_ps;
      start_held_read(carrier_counter_address(c, COUNTER_DROP), COMMAND_BYTES);
      stream = drop_event_stream(c, kind, decide_index);
      align_receiver(c, phase_ps, decide_index, load_cycles < 0 ? 1 : load_cycles, decide_ps);
      first = 0;
      foreach (bound_frame_sizes[f]) begin
        inject_frame(c, stream[first:first + bound_frame_sizes[f] - 1]);
        first += bound_frame_sizes[f];
      end
      if (load_cycles < 0)
        edge_ps = next_core_edge(decide_ps);
      else
        edge_ps = next_core_edge(decide_ps + load_cycles * bound_rx_cycle_ps + 4 * bound_core_cycle_ps
                                 + COUNTER_ALLOWANCE_PS);
      fork
        check_deciding_word(c, decide_ps);
        release_held_read(edge_ps);
      join
      held_read_value(value);
      offset_ps = edge_ps - decide_ps;
    endtask

    // A refused descriptor counts three clk_rx cycles after its deciding
    // edge and the others one. A pair is read at the first count's bound,
    // where it may show one or both, and one clk_rx cycle later.
    task drop_bound_point(int c, int kind, longint phase_ps, bit sanity, inout logic [31:0] count);
      logic [31:0] value;
      longint offset_ps;
      string label;
      int load_cycles;
      label = $sformatf("counter bound, %s on carrier %0d at %0.0f MHz, phase %0.2f ns", drop_event_name(kind), c,
                        1000.0 / rx_period[c], phase_ps / 1000.0);
      load_cycles = (kind == DROP_REFUSED) ? 3 : 1;

      if (sanity) begin
        drop_bound_read(c, kind, phase_ps, -1, value, offset_ps);
        if (value != count)
          error($sformatf("%s: a read at the deciding edge reads %0d, expected %0d", label, value, count));
        count += (kind == DROP_PAIR) ? 32'd2 : 32'd1;
      end

      drop_bound_read(c, kind, phase_ps, load_cycles, value, offset_ps);
      if (kind == DROP_PAIR) begin
        if (value != count + 32'd1 && value != count + 32'd2)
          error($sformatf("%s: a read %0.2f ns after the deciding edge reads %0d, expected %0d or %0d", label,
                          offset_ps / 1000.0, value, count + 32'd1, count + 32'd2));
        count += 32'd2;
        drop_bound_read(c, kind, phase_ps, load_cycles + 1, value, offset_ps);
        if (value != count + 32'd2)
          error($sformatf("%s: a read %0.2f ns after the deciding edge reads %0d, expected %0d", label,
                          offset_ps / 1000.0, value, count + 32'd2));
        count += 32'd2;
      end else begin
        if (value != count + 32'd1)
          error($sformatf("%s: a read %0.2f ns after the deciding edge reads %0d, expected %0d", label,
                          offset_ps / 1000.0, value, count + 32'd1));
        count += 32'd1;
      end
    endtask

    // One drop event at 40 and 20 MHz, three phases each
    task drop_bound_sweep(int c, int kind, inout logic [31:0] count);
      real rates [2] = '{25.0, 50.0};
      real fractions [3] = '{0.05, 0.5, 0.96};
      int  errors_before;
      foreach (rates[r]) begin
        rx_period[c] = rates[r];
        wait_core(20);
        errors_before = error_count;
        foreach (fractions[p])
          drop_bound_point(c, kind, longint'(fractions[p] * core_period * 1000.0), p == 0, count);
        if (error_count == errors_before)
          note($sformatf("counter bound, %s at %0.0f MHz: in every read at the bound (%0d phases)",
                         drop_event_name(kind), 1000.0 / rates[r], $size(fractions)));
      end
    endtask

    // 64 segments without SOP behind an empty E hold every slot, and a
    // segment two laps ahead of E, right after a receiver reset, holds the
    // core side so that the descriptor FIFO stays full. The gap timeout is
    // at its largest meanwhile, so that E is not skipped.
    task drop_bound_check();
      logic [31:0] count;
      byte_queue_t no_payload;
      byte_queue_t payload;
      logic [15:0] next_seq;
      real         run_period;
      int          c;
      c = 2;
      run_period = rx_period[c];
      set_timeouts(20'hFFFFF, 1000000, marker_cycles);
      carrier[c].silent = 1;
      while (carrier[c].line.size() > 0)
        wait_core(16);
      diagnostic_read = 1;
      diagnostic_values.delete();
      config_read(carrier_counter_address(c, COUNTER_DROP));
      held_read_value(count);

      // Running receiver
      drop_bound_sweep(c, DROP_LENGTH, count);

      // Slots held
      rx_period[c] = run_period;
      for (int index = 0; index < 8; index++)
        payload.push_back(8'(random32()));
      for (int index = 1; index <= 64; index++)
        inject_frame(c, segment_words(seq_from_linear(far_next_pos + index, sb_entries), 0, 0, 0, payload));
      bump_counter(carrier_counter_address(c, COUNTER_RECEIVED), 64);
      wait_injected(c);
      drop_bound_sweep(c, DROP_SLOT, count);

      // A short gap timeout skips the empty E, and the reader discards the
      // 64 segments for lacking SOP. The far end then numbers on from E.
      rx_period[c] = run_period;
      config_write(ADDR_GAP_TIMEOUT, 16);
      wait_replies();
      wait_us(2.0);
      config_write(ADDR_GAP_TIMEOUT, 20'hFFFFF);
      wait_replies();
      bump_counter(ADDR_SKIPS);
      bump_counter(ADDR_NOSOP_DISCARDS, 64);
      renumber_offset += 65;
      far_next_pos += 65;

      // Descriptor FIFO full
      rx_reset(c, 200.0);
      wait_us(2.0);
      next_seq = seq_from_linear(far_next_pos, sb_entries);
      for (int index = 0; index < 4; index++)
        inject_frame(c, segment_words(next_seq, 0, 0, 1, no_payload));
      inject_frame(c, segment_words(seq_from_linear(far_next_pos + 2 * sb_entries, sb_entries), 1, 1, 0,
                                    data_packet(next_packet_id++, SEGMENT_BYTES)));
      for (int index = 0; index < 10; index++)
        inject_frame(c, segment_words(next_seq, 0, 0, 1, no_payload));
      bump_counter(carrier_counter_address(c, COUNTER_RECEIVED));
      bump_counter(carrier_counter_address(c, COUNTER_DROP));
      count += 32'd1;
      wait_injected(c);
      drop_bound_sweep(c, DROP_REFUSED, count);
      drop_bound_sweep(c, DROP_PAIR, count);
      diagnostic_read = 0;

      rx_period[c] = run_period;
      rx_reset(c, 200.0);
      carrier[c].silent = 0;
      wait_us(2.0);
      quick_link();
      read_counters("counters after the drop bounds");
    endtask

    // End-to-end latency of single segments on an idle egress, from the
    // sampling of the last word on demN to the first word on m_axis
    task latency_check();
      real worst_ns;
      real bound_ns;
      real slowest;
      worst_ns = 0.0;
      slowest = rx_period[0];
      for (int c = 1; c < CARRIERS; c++)
        if (rx_period[c] > slowest)
          slowest = rx_period[c];
      bound_ns = 6.0 * slowest + 16.0 * core_period;
      for (int index = 0; index < 6; index++) begin
        ingress_packet packet;
        segment_record record;
        begin_phase(1);
        packet = queue_data(random_range(20, 64));
        drain(1.0);
        check_phase($sformatf("latency %0d", index));
        // No continue here: the simulator mishandled it in a task loop
        if (packet.matched && egress_data.size() > phase_first_egress) begin
          real latency_ns;
          record = seg_by_pos[packet.first_pos];
          // First word seen at the sample point, a quarter period after the
          // edge that launched it; the last word was driven half an rx
          // period before the edge that sampled it.
          latency_ns = real'(egress_data[phase_first_egress].first_ps - record.dem_ps) / 1000.0
                       - 0.75 * core_period - 0.5 * rx_period[record.carrier];
          if (latency_ns > worst_ns)
            worst_ns = latency_ns;
        end
      end
      note($sformatf("latency: worst %0.1f ns from the last demodulator word to the first egress word (bound %0.1f ns)",
                     worst_ns, bound_ns));
      if (worst_ns > bound_ns)
        error($sformatf("latency %0.1f ns exceeds %0.1f ns", worst_ns, bound_ns));
    endtask

    // A reset at a swept offset after the last word of a segment reached its
    // demodulator port, so that it lands in each cycle of the crossing
    task reset_in_crossing(int step, bit core);
      segment_record record;
      int c;
      real offset_ns;
      bit found;
      begin_phase(0);
      void'(queue_data(64));
      found = 0;
      for (int wait_step = 0; wait_step < 20000 && !found; wait_step++) begin
        wait_core(1);
        for (int k = 0; k < CARRIERS; k++) begin
          if (carrier[k].line.size() > 0 && !found) begin
            if (carrier[k].line[$].has_record) begin
              if (!carrier[k].line[$].record.marker && carrier[k].line[$].last) begin
                record = carrier[k].line[$].record;
                found = 1;
              end
            end
          end
        end
      end
      if (!found) begin
        error("reset sweep: the probe segment never reached a channel");
        return;
      end
      c = record.carrier;
      while (record.dem_ps == 0)
        wait_core(1);
      offset_ns = real'(step) * rx_period[c] / 2.0 + 1.0;
      #(offset_ns);
      if (core) begin
        core_reset(31.0);
        quick_link();
      end else begin
        rx_reset(c, 200.0);
      end
      drain(2.0);
      check_phase($sformatf("%s reset %0.1f ns after the last word on dem%0d", core ? "core" : "receiver",
                            offset_ns, c));
      clean_phase($sformatf("after reset step %0d", step), 3);
    endtask

    // Each reset alone and together, at minimum length, in mid-traffic and in
    // the cycles of a crossing, with an access right after each release
    task test_resets();
      set_delays_us(2.0, 2.3, 2.7, 3.1);
      quick_link();

      // Each receiver reset alone, in mid-traffic, at its minimum length
      for (int c = 0; c < CARRIERS; c++) begin
        begin_phase(0);
        queue_packets(4, 600);
        wait_us(real'(random_range(3, 5)));
        rx_reset(c, 200.0);
        queue_packets(2, 300);
        drain(2.0);
        check_phase($sformatf("receiver %0d reset in traffic", c));
      end
      clean_phase("after the receiver resets", 4);

      // Core reset alone at its minimum length, with a command waiting on
      // s_axis as the reset ends; the reply must show the reset value
      begin_phase(0);
      queue_packets(4, 700);
      wait_us(real'(random_range(3, 5)));
      ingress_hold = 1;
      wait_core(1);
      core_reset(31.0);
      config_read(ADDR_GAP_TIMEOUT);
      ingress_queue.push_front(ingress_queue.pop_back());
      ingress_hold = 0;
      wait_replies();
      quick_link();
      drain(2.0);
      check_phase("core reset in traffic");
      clean_phase("after core reset", 4);

      // Every reset together at minimum length
      begin_phase(0);
      queue_packets(4, 700);
      wait_us(4.0);
      fork
        core_reset(31.0);
        rx_reset(0, 200.0);
        rx_reset(1, 200.0);
        rx_reset(2, 200.0);
        rx_reset(3, 200.0);
      join
      quick_link();
      drain(2.0);
      check_phase("all resets together");
      clean_phase("after all resets", 4);

      long_core_reset();

      // Resets in the cycles of a crossing; the two seeds take turns
      for (int step = seed % 2; step < 8; step += 4)
        reset_in_crossing(step, step >= 4);
    endtask

    // A core reset of 1 us outlasts a receiver's restart, so every receiver
    // raises rx_up again during it and keeps it high. Each core side then
    // waits 64 cycles with core_ack low before it acknowledges, and a
    // segment that starts on dem0 56 cycles after the release must be
    // ignored without a count.
    task long_core_reset();
      value_queue_t measured;
      count_queue_t expected;
      value_queue_t measured_zero;
      count_queue_t expected_zero;
      all_silent(1);
      wait_us(longest_delay_us() + 1.0);
      begin_phase(1);
      core_reset(1000.0);
      #(56.0 * core_period);
      inject_frame(0, segment_words(seq_from_linear(0, sb_entries), 1, 1, 0,
                                    data_packet(next_packet_id++, SEGMENT_BYTES)));
      wait_injected(0);
      all_silent(0);
      quick_link();
      counter_snapshot(measured, expected);
      foreach (measured[k]) begin
        measured_zero.push_back(32'd0);
        expected_zero.push_back(0);
      end
      check_counter_moves("segment on dem0 during the restart after a long core reset", measured_zero,
                          expected_zero, measured, expected);
      drain(2.0);
      check_phase("segment on dem0 during the restart after a long core reset");
      clean_phase("after the long core reset", 4);
    endtask

    // Every reset at its minimum length, returning at the later release.
    // With core_last set the core's reset is asserted 169 ns after the
    // receivers' and all five are released together. Otherwise all five are
    // asserted together and the core's is released first.
    task every_reset(bit core_last);
      fork
        rx_reset(0, 200.0);
        rx_reset(1, 200.0);
        rx_reset(2, 200.0);
        rx_reset(3, 200.0);
        begin
          if (core_last)
            #(169.0);
          core_reset(31.0);
        end
      join
    endtask

    function int modulator_segments();
      int count;
      count = 0;
      for (int c = 0; c < CARRIERS; c++)
        count += carrier[c].data_segments;
      return count;
    endfunction

    // A second reset of every domain at clk_core falling edge offset + 1
    // after the later release of the first, then traffic from 1 us after the
    // later release of the second
    task reset_pair(int offset, bit core_last);
      string  label;
      string  order;
      int     carried [CARRIERS];
      int     segments;
      int     packets;
      longint deadline;
      order = "first";
      if (core_last)
        order = "last";
      label = $sformatf("second reset %0d cycles into the restart at clk_rx %0.0f ns, core released %s",
                        offset, rx_period[0], order);

      // A marker numbered before the resets that arrives after the restart
      // sets E above the new numbering, and only the silence timeout and the
      // drain of section 8.4 recover from it. The channel is therefore silent
      // until the last release, and its delay is shorter than the two resets.
      all_silent(1);
      every_reset(core_last);
      wait_core(offset + 1);
      every_reset(core_last);
      all_silent(0);
      wait_us(1.0);

      // The first arrival sets E, so one packet goes alone and the others
      // follow once it has left its modulator. Sent together, a shorter
      // segment on another carrier could arrive first and make it late.
      begin_phase(1);
      for (int c = 0; c < CARRIERS; c++)
        carried[c] = carrier[c].delivered_data;
      segments = modulator_segments();
      void'(queue_data(random_range(1, 8)));
      deadline = now_ps() + longint'(3.0e6);
      while (modulator_segments() == segments && now_ps() < deadline)
        wait_core(1);
      packets = 6;
      for (int index = 1; index < packets; index++)
        void'(queue_data(random_range(1, 8)));

      // Every packet out, or a deadline well past the last one's arrival
      deadline = now_ps() + longint'(6.0e6);
      while (egress_data.size() - phase_first_egress < packets && now_ps() < deadline)
        wait_core(4);
      check_phase(label);
      for (int c = 0; c < CARRIERS; c++)
        if (carrier[c].delivered_data == carried[c])
          error($sformatf("%s: carrier %0d carried no segment", label, c));
    endtask

    // Second resets in each clk_core cycle of the restart that follows a
    // first one, at 40 and 20 MHz on every receiver, the two release orders
    // taking turns. Every carrier is up about nine receiver cycles after the
    // release, and the sweep runs to twelve.
    task test_reset_sweep();
      set_delays_us(0.1, 0.1, 0.1, 0.1);
      for (int pass = 0; pass < 2; pass++) begin
        int last_offset;
        for (int c = 0; c < CARRIERS; c++)
          rx_period[c] = pass == 0 ? 25.0 : 50.0;
        last_offset = int'($ceil(12.0 * rx_period[0] / core_period));
        for (int offset = 0; offset <= last_offset; offset++)
          reset_pair(offset, offset % 2);
      end
      first_arrival_after_reset();
      stale_number_after_reset();
    endtask

    // Three segments of one packet leave together after a core reset, two
    // full ones on carriers 0 and 1 and a short last one on carrier 2. The
    // short one arrives first and sets E to its own number, so the two full
    // ones are late and the packet is lost. Its last segment is issued and
    // discarded for lacking SOP.
    task first_arrival_after_reset();
      value_queue_t measured;
      count_queue_t expected;
      value_queue_t measured_zero;
      count_queue_t expected_zero;
      all_silent(1);
      wait_us(longest_delay_us() + 1.0);
      core_reset(31.0);
      all_silent(0);
      wait_us(1.0);

      begin_phase(1);
      late_below_pos = 2;
      phase_far_start = 2;
      void'(queue_data(2 * SEGMENT_BYTES + random_range(1, 8)));
      drain(1.0, 40.0);
      check_phase("short last segment first after a core reset");
      late_below_pos = -(longint'(1) << 40);

      begin_phase(1);
      for (int index = 0; index < 4; index++)
        void'(queue_data(random_range(1, 200)));
      drain(1.0, 40.0);
      check_phase("after the short last segment");
      counter_snapshot(measured, expected);
      foreach (measured[k]) begin
        measured_zero.push_back(32'd0);
        expected_zero.push_back(0);
      end
      check_counter_moves("short last segment first after a core reset", measured_zero, expected_zero,
                          measured, expected);
    endtask

    // A marker numbered before a core reset reaches dem3 after the restart
    // and sets E two laps above the new numbering. Packets numbered after
    // the reset are late and none restarts a silence timer, so every carrier
    // is declared lost SILENCE_TIMEOUT cycles after E was set, and E is set
    // again after the drain. Packets sent from then on must come out whole.
    task stale_number_after_reset();
      value_queue_t measured;
      count_queue_t expected;
      value_queue_t measured_zero;
      count_queue_t expected_zero;
      byte_queue_t  no_payload;
      logic [15:0]  stale_seq;
      longint       stale_ps;
      real          bound_us;
      all_silent(1);
      wait_us(longest_delay_us() + 1.0);
      core_reset(31.0);
      wait_us(1.0);
      quick_link();

      stale_seq = seq_from_linear(2 * sb_entries + random_range(0, sb_entries - 1), sb_entries);
      note($sformatf("marker %h (lap %0d index %0d) from before the core reset on carrier 3", stale_seq,
                     stale_seq[15:9], stale_seq[8:0]));
      stale_ps = now_ps();
      inject_frame(3, segment_words(stale_seq, 0, 0, 1, no_payload));
      wait_injected(3);
      all_silent(0);

      // Lost while E stands
      begin_phase(1);
      late_below_pos = longint'(1) << 40;
      for (int index = 0; index < 3; index++)
        void'(queue_data(random_range(64, 256)));
      drain(1.0, 40.0);
      // E stands above these numbers, so none of them is skipped
      phase_far_start = far_next_pos;
      check_phase("packets behind a number from before the core reset");

      // Packets sent at the stated bound after the marker's last word on dem3
      // reach the core side after E must have been set again
      bound_us = 3.0 * rx_period[3] / 1000.0
                 + real'(silence_cycles + sb_entries + 8) * core_period / 1000.0;
      while (now_ps() - stale_ps < longint'(bound_us * 1.0e6))
        wait_core(16);
      for (int c = 0; c < CARRIERS; c++)
        bump_counter(carrier_counter_address(c, COUNTER_LOST));
      bump_counter(ADDR_SKIPS, sb_entries + 1);
      late_below_pos = -(longint'(1) << 40);
      far_next_pos = epoch_reference + renumber_offset;

      // Whole packets once E is set again
      begin_phase(1);
      for (int index = 0; index < 4; index++)
        void'(queue_data(random_range(64, 256)));
      drain(1.0, 40.0);
      check_phase("after the drain that follows a number from before the core reset");
      counter_snapshot(measured, expected);
      foreach (measured[k]) begin
        measured_zero.push_back(32'd0);
        expected_zero.push_back(0);
      end
      check_counter_moves("number from before the core reset", measured_zero, expected_zero,
                          measured, expected);
    endtask

    // Directed cases from the protocol models' counterexamples
    task test_models();
      set_delays_us(2.0, 2.0, 2.0, 2.0);
      quick_link();
      dr3_sweep(14, 1);
      clean_phase("after DR3 sweep", 6, 900);
      r24_sweep(10);
      pm1_late_markers();
      pm2_flush_sweep();
      upper_slot_bits();
    endtask

    task set_weights(int w0, int w1, int w2, int w3);
      config_write(ADDR_WEIGHT0, w0);
      config_write(ADDR_WEIGHT0 + 16'd1, w1);
      config_write(ADDR_WEIGHT0 + 16'd2, w2);
      config_write(ADDR_WEIGHT0 + 16'd3, w3);
      wait_replies();
    endtask

    // PM1: carrier 0 carries no data, and all it delivers for three silence
    // timeouts are markers one to three numbers behind the last segment seen
    // on dem1, so each one is late on arrival. Carrier 0 must stay live. It
    // then carries data again 1.5 us behind carrier 1, whose segments
    // overtake its own, and those must be waited for, not skipped.
    task pm1_late_markers();
      value_queue_t measured_before;
      value_queue_t measured_after;
      count_queue_t expected_before;
      count_queue_t expected_after;
      byte_queue_t  no_payload;
      real          silence_us;
      longint       start_ps;
      longint       marker_ps;
      int           markers;
      int           queued;
      int           carried_before;
      set_delays_us(2.0, 2.0, 2.0, 2.0);
      set_timeouts(1000, 2000, 64);
      silence_us = real'(silence_cycles) * core_period / 1000.0;
      set_weights(0, 64, 0, 0);
      wait_us(longest_delay_us() + 1.0);
      counter_snapshot(measured_before, expected_before);

      // Late markers only on carrier 0
      begin_phase(1);
      carrier[0].silent = 1;
      start_ps = now_ps();
      marker_ps = start_ps;
      markers = 0;
      queued = 0;
      carried_before = carrier[1].delivered_data;
      while (now_ps() - start_ps < longint'(3.2 * silence_us * 1.0e6)) begin
        // Eight segments of backlog at most, so that the load ends with the loop
        if (queued - (carrier[1].delivered_data - carried_before) < 8 && ingress_queue.size() == 0) begin
          void'(queue_data(8 * SEGMENT_BYTES));
          queued += 8;
        end
        if (carrier[1].dem_has_pos && now_ps() - marker_ps > longint'(1.5e6)) begin
          inject_frame(0, segment_words(seq_from_linear(carrier[1].dem_pos - 1 - markers % 3, sb_entries),
                                        0, 0, 1, no_payload));
          marker_ps = now_ps();
          markers++;
        end
        wait_core(8);
      end

      // Carrier 0 back with data on a longer delay
      set_delay(0, 3.5);
      carrier[0].silent = 0;
      config_write(ADDR_WEIGHT0, 64);
      for (int index = 0; index < 4; index++)
        void'(queue_data(4 * SEGMENT_BYTES + random_range(-40, 40)));
      drain(2.0);
      check_phase($sformatf("PM1 carrier 0 live on %0d late markers", markers));
      counter_snapshot(measured_after, expected_after);
      check_counter_moves("PM1 late markers and overtaken segments", measured_before, expected_before,
                          measured_after, expected_after);
      set_weights(64, 64, 64, 64);
      set_delays_us(2.0, 2.0, 2.0, 2.0);
      quick_link();
    endtask

    // PM2: with the egress stalled, a packet of four segments on carrier 0
    // fills the issue queue, and the first segment of the next packet, the
    // first that receiver 1 has stored since its restart (slot 0), waits at
    // E. Receiver 1 is then reset and the egress takes four words 0 to 8
    // core cycles after the reset edge, which moves the issue of that entry
    // across the first cycles of the flush. The egress stalls again while
    // the rest of the packet reaches receiver 1. The old segment must come
    // out with its own payload or be cut off with tuser, never with new data
    // from slot 0. Carriers 2 and 3 carry markers only.
    task pm2_flush_sweep();
      longint first_pos;
      longint deadline;
      int     sent_before;
      set_weights(64, 64, 0, 0);
      for (int offset = 0; offset <= 8; offset++) begin
        config_write(ADDR_ENABLE, 32'hD);
        wait_replies();
        rx_reset(1, 200.0);
        wait_us(1.2);
        begin_phase(0);
        m_ready_mode = M_READY_LOW;
        first_pos = far_next_pos;
        sent_before = carrier[0].data_segments;
        void'(queue_data(4 * SEGMENT_BYTES));
        deadline = now_ps() + longint'(40.0e6);
        while (carrier[0].data_segments < sent_before + 4 && now_ps() < deadline)
          wait_core(4);

        // Its reply waits behind the stalled packet
        config_write(ADDR_ENABLE, 32'hE);
        void'(queue_data(6 * SEGMENT_BYTES));
        while (!(carrier[1].dem_has_pos && carrier[1].dem_pos >= first_pos + 4) && now_ps() < deadline)
          wait_core(4);
        if (now_ps() >= deadline)
          error("PM2: the first segment on carrier 1 did not arrive within 40 us");
        wait_us(0.5);

        fork
          rx_reset(1, 200.0);
          begin
            #(real'(offset) * core_period);
            m_ready_mode = M_READY_ALWAYS;
            wait_core(4);
            m_ready_mode = M_READY_LOW;
          end
        join
        wait_us(5.0);
        config_write(ADDR_ENABLE, 32'hF);
        drain(2.0);
        check_phase($sformatf("PM2 egress released %0d cycles after the receiver 1 reset", offset));
      end
      set_weights(64, 64, 64, 64);
      clean_phase("after PM2", 4, 500);
    endtask

    // Receiver 0 restarts from slot 0, and carrier 0 alone then carries 48
    // segments from index 252. Entries 284 to 299 thus hold slots 32 to 47,
    // so the upper slot bit is stored and read back in the upper entries.
    task upper_slot_bits();
      longint jump;
      real    run_period;
      // Carrier 0 carries the case alone, so it runs at 40 MHz
      run_period = rx_period[0];
      rx_period[0] = 25.0;
      set_weights(64, 0, 0, 0);
      wait_us(longest_delay_us() + 1.0);
      rx_reset(0, 200.0);
      wait_us(2.0);
      begin_phase(1);
      jump = (252 - (far_next_pos % sb_entries) + sb_entries) % sb_entries;
      renumber_offset += jump;
      for (int index = 0; index < 3; index++)
        void'(queue_data(16 * SEGMENT_BYTES));
      drain(2.0);
      check_phase("carrier 0 alone from index 252 after its receiver reset");
      set_weights(64, 64, 64, 64);
      rx_period[0] = run_period;
    endtask

    // Index and lap wrap and window edges, for builds at other entry counts
    task test_wrap();
      longint lap_space;
      set_delays_us(2.0, 2.4, 2.8, 3.2);
      quick_link();

      // Index wrap under traffic
      begin_phase(1);
      while (far_next_pos < 2 * sb_entries + 10) begin
        if (ingress_queue.size() < 6)
          queue_packets(6, 900);
        wait_core(64);
      end
      drain(2.0);
      check_phase("index wrap");

      // Lap wrap: jumps inside the window carry the numbering to the end of
      // the lap space, then traffic crosses it
      lap_space = longint'(LAP_COUNT) * sb_entries;
      while (((far_next_pos + renumber_offset) % lap_space) < lap_space - 3 * sb_entries) begin
        renumber_offset += sb_entries - 1;
        wait_us(3.0 + real'(marker_cycles) * core_period / 1000.0);
      end
      begin_phase(1);
      while (((far_next_pos + renumber_offset) % lap_space) > sb_entries) begin
        if (ingress_queue.size() < 6)
          queue_packets(6, 900);
        wait_core(64);
      end
      drain(2.0);
      check_phase("lap wrap");

      renumber_jump("just behind E", -1, 1);
      renumber_jump("last entry of the window", sb_entries - 1, 1);
      renumber_jump("first number past the window", sb_entries, 0);

      // Differential delay that puts one carrier close to a window behind
      set_delays_us(2.0, 2.0, 2.0, 2.0 + 0.945 * reorder_bound_us());
      quick_link();
      begin_phase(1);
      queue_packets(20, 900);
      drain(2.0, 300.0);
      check_phase("one carrier near a window behind");
    endtask

    // =======================================================================
    // Gap timer rules
    // =======================================================================

    typedef byte_queue_t packet_list_t[$];

    // Core reset with every channel silent, so that only injected frames
    // reach the demodulator ports. SILENCE_TIMEOUT at its largest value
    // keeps every carrier live for the whole case.
    task gap_start(int gap);
      all_silent(1);
      m_ready_mode = M_READY_ALWAYS;
      for (int c = 0; c < CARRIERS; c++) begin
        carrier[c].gap_permille = 0;
        while (carrier[c].line.size() > 0)
          wait_core(16);
      end
      begin_phase(1);
      core_reset(31.0);
      wait_us(2.0);
      set_timeouts(gap, 20'hFFFFF, marker_cycles);
    endtask

    // A marker on dem0 sets E, and one more numbered E on every carrier
    // puts each floor at E with nothing later held
    task gap_floors_at(logic [15:0] expected);
      byte_queue_t no_payload;
      inject_frame(0, segment_words(expected, 0, 0, 1, no_payload));
      wait_injected(0);
      for (int c = 0; c < CARRIERS; c++)
        inject_frame(c, segment_words(expected, 0, 0, 1, no_payload));
      while (injected_pending(0) || injected_pending(1) || injected_pending(2) || injected_pending(3))
        wait_core(16);
      wait_us(1.0);
    endtask

    // Packet of one segment, with SOP and EOP
    function byte_queue_t gap_segment(int c, logic [15:0] seq, int length);
      byte_queue_t packet;
      packet = data_packet(next_packet_id++, length);
      inject_frame(c, segment_words(seq, 1, 1, 0, packet));
      bump_counter(carrier_counter_address(c, COUNTER_RECEIVED));
      return packet;
    endfunction

    task gap_wait_egress(int count);
      longint deadline;
      deadline = now_ps() + longint'(5.0e6);
      while (egress_data.size() < count && now_ps() < deadline)
        wait_core(16);
    endtask

    function void gap_check_egress(string label, int first, packet_list_t expected);
      for (int k = 0; k < expected.size(); k++) begin
        if (first + k >= egress_data.size())
          error($sformatf("%s: packet %0d (%0d bytes) did not come out", label, k, expected[k].size()));
        else if (!same_bytes(egress_data[first + k].data, expected[k]) || egress_data[first + k].tuser)
          error($sformatf("%s: egress packet %0d has %0d bytes tuser %0d, expected %0d bytes tuser 0",
                          label, k, egress_data[first + k].data.size(), egress_data[first + k].tuser,
                          expected[k].size()));
      end
      if (egress_data.size() > first + expected.size())
        error($sformatf("%s: %0d more egress packets than expected", label,
                        egress_data.size() - first - expected.size()));
    endfunction

    // Every checked counter starts from zero at the core reset of the case
    task gap_check_counters(string label);
      value_queue_t measured;
      count_queue_t expected;
      value_queue_t zero_values;
      count_queue_t zero_counts;
      counter_snapshot(measured, expected);
      foreach (measured[k]) begin
        zero_values.push_back(32'd0);
        zero_counts.push_back(0);
      end
      check_counter_moves(label, zero_values, zero_counts, measured, expected);
    endtask

    function longint gap_base();
      return longint'(random_range(0, LAP_COUNT - 1)) * sb_entries + random_range(16, sb_entries - 16);
    endfunction

    // GAP_TIMEOUT 0: E + 1 on dem1 skips the empty E at once. Once E + 1 is
    // issued nothing later is held, so E + 2 must wait for its segment,
    // which comes on dem2 after an idle spell.
    task gap_zero_after_issue();
      packet_list_t packets;
      longint       base;
      int           first;
      int           idle;
      string        label;
      base = gap_base();
      idle = random_range(20, 500);
      label = $sformatf("GAP_TIMEOUT 0, E + 2 after %0d idle cycles", idle);
      gap_start(0);
      gap_floors_at(seq_from_linear(base, sb_entries));
      first = egress_data.size();
      packets.push_back(gap_segment(1, seq_from_linear(base + 1, sb_entries), random_range(1, SEGMENT_BYTES)));
      bump_counter(ADDR_SKIPS);
      gap_wait_egress(first + 1);
      wait_core(idle);
      packets.push_back(gap_segment(2, seq_from_linear(base + 2, sb_entries), random_range(1, SEGMENT_BYTES)));
      wait_injected(2);
      gap_wait_egress(first + 2);
      gap_check_egress(label, first, packets);
      gap_check_counters(label);
    endtask

    // GAP_TIMEOUT 0: a late segment lies behind E and is not a later
    // segment, so it is discarded and E waits for its own segment
    task gap_zero_late_segment();
      packet_list_t packets;
      longint       base;
      int           first;
      int           idle;
      string        label;
      base = gap_base();
      idle = random_range(100, 400);
      label = $sformatf("GAP_TIMEOUT 0, late E - 3 and E %0d cycles later", idle);
      gap_start(0);
      gap_floors_at(seq_from_linear(base, sb_entries));
      first = egress_data.size();
      void'(gap_segment(3, seq_from_linear(base - 3, sb_entries), random_range(1, SEGMENT_BYTES)));
      bump_counter(carrier_counter_address(3, COUNTER_LATE));
      while (carrier[3].line.size() > 0)
        wait_core(4);
      wait_core(idle);
      packets.push_back(gap_segment(0, seq_from_linear(base, sb_entries), random_range(1, SEGMENT_BYTES)));
      wait_injected(0);
      gap_wait_egress(first + 1);
      gap_check_egress(label, first, packets);
      gap_check_counters(label);
    endtask

    // E + 1 on dem1, its last word sampled 1 ns after a clk_core edge so that
    // the crossing takes the same cycles in every run. Returns the falling
    // clk_core edges from that sample to the first with m_axis_tvalid high.
    task gap_timed_segment(longint base, byte_queue_t packet, output int cycles);
      word_queue_t frame;
      longint      decide_ps;
      bit          seen;
      frame = segment_words(seq_from_linear(base + 1, sb_entries), 1, 1, 0, packet);
      align_receiver(1, 1000, frame.size() - 1, 0, decide_ps);
      inject_frame(1, frame);
      bump_counter(carrier_counter_address(1, COUNTER_RECEIVED));
      #(real'(decide_ps - exact_ps() - 100) / 1000.0);
      @(posedge clk_rx[1]);
      if (exact_ps() != decide_ps || dem_valid[1] !== 1'b1 || dem_data[1] !== frame[frame.size() - 1])
        error($sformatf("gap timer: the last word of E + 1 was not sampled at %0.3f us", decide_ps / 1.0e6));
      cycles = 0;
      seen = 0;
      while (!seen && cycles < 2000) begin
        @(negedge clk_core);
        cycles++;
        seen = (m_axis_tvalid === 1'b1);
      end
    endtask

    // GAP_TIMEOUT 16: the gap timer counts only cycles in which a segment
    // above E is held. Five late segments that pass while E is empty and
    // nothing later is held must not move it, so the skip of E, seen as the
    // first egress word of E + 1, comes as many cycles after E + 1 arrives
    // as in a reference run without them. E + 1 cannot be held before its
    // last word is sampled, so that wait is GAP_TIMEOUT cycles at least.
    task gap_late_segments();
      int     latency [2];
      longint base;
      int     length;
      base = gap_base();
      length = random_range(1, SEGMENT_BYTES);
      for (int run = 0; run < 2; run++) begin
        packet_list_t packets;
        byte_queue_t  packet;
        int           first;
        string        label;
        label = run ? "GAP_TIMEOUT 16, five late segments before E + 1" : "GAP_TIMEOUT 16, reference";
        gap_start(16);
        gap_floors_at(seq_from_linear(base, sb_entries));
        first = egress_data.size();
        if (run == 1) begin
          for (int back = 5; back >= 1; back--)
            void'(gap_segment(3, seq_from_linear(base - back, sb_entries), random_range(1, 16)));
          bump_counter(carrier_counter_address(3, COUNTER_LATE), 5);
        end
        wait_us(4.0);
        if (carrier[3].line.size() > 0)
          error($sformatf("%s: the late segments are still on dem3", label));
        packet = data_packet(next_packet_id++, length);
        packets.push_back(packet);
        bump_counter(ADDR_SKIPS);
        gap_timed_segment(base, packet, latency[run]);
        gap_wait_egress(first + 1);
        gap_check_egress(label, first, packets);
        gap_check_counters(label);
        note($sformatf("%s: E + 1 out %0d clk_core cycles after its last word", label, latency[run]));
        if (latency[run] < 16)
          error($sformatf("%s: E + 1 out %0d cycles after its last word, before the gap timeout of 16",
                          label, latency[run]));
      end
      if (latency[1] != latency[0])
        error($sformatf("GAP_TIMEOUT 16: five late segments moved the skip of E by %0d cycles (%0d against %0d)",
                        latency[0] - latency[1], latency[1], latency[0]));
    endtask

    // GAP_TIMEOUT 16: once E - 1 is issued nothing later is held, so the
    // gap timer must stay at zero through the idle spell that follows. The
    // skip of E then comes as many cycles after E + 1 arrives as in a
    // reference run in which markers alone put E in place.
    task gap_idle_after_issue();
      int     latency [2];
      longint base;
      int     length;
      int     idle;
      base = gap_base();
      length = random_range(1, SEGMENT_BYTES);
      idle = random_range(20, 500);
      for (int run = 0; run < 2; run++) begin
        packet_list_t packets;
        byte_queue_t  packet;
        int           first;
        string        label;
        label = run ? $sformatf("GAP_TIMEOUT 16, E - 1 issued, then %0d idle cycles", idle)
                    : "GAP_TIMEOUT 16, E set by markers";
        gap_start(16);
        if (run == 1) begin
          gap_floors_at(seq_from_linear(base - 1, sb_entries));
          first = egress_data.size();
          packets.push_back(gap_segment(0, seq_from_linear(base - 1, sb_entries), random_range(1, SEGMENT_BYTES)));
          gap_wait_egress(first + 1);
        end else begin
          gap_floors_at(seq_from_linear(base, sb_entries));
          first = egress_data.size();
        end
        wait_core(idle);
        if (m_axis_tvalid !== 1'b0)
          error($sformatf("%s: egress busy before E + 1", label));

        packet = data_packet(next_packet_id++, length);
        packets.push_back(packet);
        bump_counter(ADDR_SKIPS);
        gap_timed_segment(base, packet, latency[run]);
        gap_wait_egress(first + packets.size());
        gap_check_egress(label, first, packets);
        gap_check_counters(label);
        note($sformatf("%s: E + 1 out %0d clk_core cycles after its last word", label, latency[run]));
        if (latency[run] < 16)
          error($sformatf("%s: E + 1 out %0d cycles after its last word, before the gap timeout of 16",
                          label, latency[run]));
      end
      if (latency[1] != latency[0])
        error($sformatf("GAP_TIMEOUT 16: E + 1 out %0d cycles after its last word when E - 1 was issued, %0d when markers set E",
                        latency[1], latency[0]));
    endtask

    task test_gap_rules();
      gap_zero_after_issue();
      gap_zero_late_segment();
      gap_late_segments();
      gap_idle_after_issue();
    endtask

    // =======================================================================
    // Memory BIST
    // =======================================================================

    function void miss(string text);
      error(text);
      $error("%s", text);
    endfunction

    function bit ports_quiet();
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
        return 0;
      for (int c = 0; c < CARRIERS; c++)
        if (mod_valid[c] !== 1'b0)
          return 0;
      return 1;
    endfunction

    function bit word_offered();
      if (m_axis_tvalid === 1'b1)
        return 1;
      for (int c = 0; c < CARRIERS; c++)
        if (mod_valid[c] === 1'b1)
          return 1;
      return 0;
    endfunction

    // Called once a cycle after the outputs settle
    function void mbist_sample();
      bit rise;
      while (mcb_fault_pkg::pin_errors.size() > 0)
        miss(mcb_fault_pkg::pin_errors.pop_front());
      if (!core_reset_seen)
        return;
      rise = mbist_start === 1'b1 && !mbist_start_last;
      mbist_start_last = mbist_start === 1'b1;

      if (!rst_core_n) begin
        if (core_reset_cycles > 1 && (mbist_done !== 1'b0 || mbist_fail !== 10'h000))
          miss($sformatf("mbist_done %b and mbist_fail %b are not cleared while rst_core_n is asserted",
                         mbist_done, mbist_fail));
        mbist_blocked = 0;
        mbist_running = 0;
        mbist_finished = 0;
        mbist_ran = 0;
        mbist_rise_cycle = -1;
        mbist_first_offer_edge = -1;
        return;
      end

      // First word offered after the release
      if (mbist_first_offer_edge < 0 && word_offered())
        mbist_first_offer_edge = core_release_edges;

      // Outcome of the rising edge sampled at the last clk_core edge
      if (mbist_rise_cycle >= 0 && core_cycle == mbist_rise_cycle + 1) begin
        mbist_rise_cycle = -1;
        if (mbist_expect == START_ACCEPTED) begin
          if (!ports_quiet())
            miss("mbist start not accepted: a port still offers or takes a transfer after the start edge");
          mbist_kept_done = mbist_finished;
          mbist_kept_fail = mbist_finished ? mbist_expected_fail : 10'h000;
          mbist_blocked = 1;
          mbist_running = 1;
          mbist_finished = 0;
          mbist_ran = 1;
          mbist_accept_cycle = core_cycle;
          mbist_expected_fail = mbist_next_fail;
          mbist_en_changes = mcb_fault_pkg::en_changes;
          mbist_runs++;
        end else begin
          mbist_starts_ignored++;
        end
        mbist_expect = START_IGNORED;
      end
      if (rise)
        mbist_rise_cycle = core_cycle;

      // Ports blocked from an accepted start until the next core reset
      if (mbist_blocked && !ports_quiet())
        miss($sformatf("port active during the BIST: s_axis_tready %b m_axis_tvalid %b mod_valid %b%b%b%b",
                       s_axis_tready, m_axis_tvalid, mod_valid[3], mod_valid[2], mod_valid[1],
                       mod_valid[0]));

      if (mbist_ready_watch > 0) begin
        mbist_ready_watch--;
        if (s_axis_tready !== 1'b1)
          miss($sformatf("s_axis_tready is %b at clk_core edge %0d after the release, after an ignored start",
                         s_axis_tready, core_release_edges));
      end

      // The earlier run's result, or zero with no run since the core reset,
      // stays at the accept edge, and the edge after it clears both outputs.
      if (mbist_running) begin
        if (core_cycle == mbist_accept_cycle) begin
          if (mbist_done !== mbist_kept_done || mbist_fail !== mbist_kept_fail)
            miss($sformatf("mbist_done %b mbist_fail %b at the accept edge, expected %b %b as before it",
                           mbist_done, mbist_fail, mbist_kept_done, mbist_kept_fail));
        end else if (core_cycle == mbist_accept_cycle + 1) begin
          if (mbist_done !== 1'b0 || mbist_fail !== 10'h000)
            miss($sformatf("mbist_done %b mbist_fail %b are not cleared at the edge after the accept edge",
                           mbist_done, mbist_fail));
        end else if (mbist_done === 1'b1) begin
          mbist_cycles = int'(core_cycle - mbist_accept_cycle);
          mbist_running = 0;
          mbist_finished = 1;
          note($sformatf("BIST run %0d done %0d clk_core cycles after the start edge, mbist_fail %b",
                         mbist_runs, mbist_cycles, mbist_fail));
          if (mbist_cycles != MBIST_RUN_CYCLES)
            miss($sformatf("BIST run took %0d cycles, expected %0d", mbist_cycles, MBIST_RUN_CYCLES));
          // A wrong fail word is reported once, and then held to its value
          if (mbist_fail !== mbist_expected_fail) begin
            miss($sformatf("mbist_fail is %b at mbist_done, expected %b", mbist_fail, mbist_expected_fail));
            mbist_expected_fail = mbist_fail;
          end
        end else if (mbist_done !== 1'b0) begin
          miss($sformatf("mbist_done is %b during a run", mbist_done));
        end else if (core_cycle - mbist_accept_cycle > MBIST_RUN_CYCLES + 64) begin
          miss($sformatf("mbist_done still low %0d cycles after the start edge",
                         core_cycle - mbist_accept_cycle));
          mbist_running = 0;
        end
      end else if (mbist_finished) begin
        if (mbist_done !== 1'b1 || mbist_fail !== mbist_expected_fail)
          miss($sformatf("mbist_done %b mbist_fail %b changed after the end of the run", mbist_done,
                         mbist_fail));
      end else begin
        if (mbist_done !== 1'b0)
          miss($sformatf("mbist_done is %b with no run finished since the core reset", mbist_done));
        if (!mbist_ran && mbist_fail !== 10'h000)
          miss($sformatf("mbist_fail is %b with no run since the core reset", mbist_fail));
      end
    endfunction

    // Every reset at its minimum length, the core's released last. Data
    // waits 1 us after it for the restart of every carrier (Interface
    // Specification, section 9.2).
    task chip_reset();
      fork
        rx_reset(0, 200.0);
        rx_reset(1, 200.0);
        rx_reset(2, 200.0);
        rx_reset(3, 200.0);
        begin
          #(169.0);
          core_reset(31.0);
        end
      join
    endtask

    // mbist_start takes the level at the negedge after next, and the
    // design samples it at the edge that follows
    task start_level(bit level);
      @(negedge clk_core);
      #(core_period * 0.3);
      mbist_start_drive = level;
    endtask

    // mbist_start first sampled high at this edge after rst_core_n rises
    task start_at_edge(int edge_number, start_outcome_t outcome);
      do
        @(negedge clk_core);
      while (core_release_edges < edge_number - 2);
      if (core_release_edges != edge_number - 2 || !rst_core_n)
        miss($sformatf("start at release edge %0d could not be placed (at edge %0d)", edge_number,
                       core_release_edges));
      #(core_period * 0.3);
      mbist_expect = outcome;
      mbist_start_drive = 1'b1;
    endtask

    task start_now(start_outcome_t outcome);
      @(negedge clk_core);
      #(core_period * 0.3);
      mbist_expect = outcome;
      mbist_start_drive = 1'b1;
      wait_core(3);
      mbist_start_drive = 1'b0;
      wait_core(2);
    endtask

    task wait_release_edge(int edge_number);
      do
        @(negedge clk_core);
      while (core_release_edges < edge_number);
    endtask

    task wait_mbist_done();
      longint deadline;
      deadline = core_cycle + MBIST_RUN_CYCLES + 200;
      while (mbist_running && core_cycle < deadline)
        wait_core(16);
      if (!mbist_finished)
        miss("the BIST run did not finish");
      wait_core(8);

      // BIST_EN rose and fell once on every BIST port of every macro
      for (int macro = 0; macro < MACROS; macro++)
        if (mcb_fault_pkg::en_changes[macro] - mbist_en_changes[macro] != (macro < 2 ? 2 : 4))
          miss($sformatf("%s: %0d BIST_EN changes in the run, expected %0d", macro_name(macro),
                         mcb_fault_pkg::en_changes[macro] - mbist_en_changes[macro], macro < 2 ? 2 : 4));
    endtask

    function void clear_faults();
      mcb_fault_pkg::clear();
    endfunction

    function void stuck_fault(int macro, int address, int index, bit value);
      mcb_fault_pkg::set_stuck(macro, address, index, value);
    endfunction

    function void rise_fault(int macro, int aggressor, int victim, int index);
      mcb_fault_pkg::set_rise(macro, aggressor, victim, index);
    endfunction

    function void bridge_fault(int macro, int address, int index);
      mcb_fault_pkg::set_bridge(macro, address, index);
    endfunction

    function void coupling_fault(int macro, int aggressor, int victim, int index);
      mcb_fault_pkg::set_coupling(macro, aggressor, victim, index);
    endfunction

    // Starts, port blocking, resets and a good run
    task test_mbist();
      longint deadline;
      int     window;
      set_delays_us(2.0, 2.2, 2.4, 2.6);
      quick_link();

      // Start after transfers since the reset, with nothing offered
      clean_phase("before the first start", 3);
      deadline = core_cycle + 2000;
      do
        @(negedge clk_core);
      while (word_offered() && core_cycle < deadline);
      #(core_period * 0.3);
      mbist_expect = START_IGNORED;
      mbist_start_drive = 1'b1;
      mbist_ready_watch = 6;
      wait_core(12);

      // Start held high across every reset
      chip_reset();
      wait_release_edge(3);
      mbist_ready_watch = 12;
      wait_core(14);
      start_level(0);

      // Start after the reset, with a command waiting on the ingress during
      // the run and one more start edge inside the run. The command reads a
      // register that the run leaves at its reset value.
      wait_core(4);
      mbist_next_fail = 10'h000;
      start_at_edge(core_release_edges + 3, START_ACCEPTED);
      wait_core(4);
      config_read(ADDR_ENABLE);
      start_level(0);

      // A segment on dem0 after the receivers' restart, whose writes the
      // macros must ignore during the run. The 400 cycles exceed the 1 us
      // restart of Interface Specification, section 9.2.
      wait_core(400);
      inject_frame(0, segment_words(seq_from_linear(0, sb_entries), 1, 1, 0,
                                    data_packet(next_packet_id++, SEGMENT_BYTES)));
      wait_core(200);
      start_now(START_IGNORED);
      wait_mbist_done();
      start_level(0);
      wait_core(20);

      // Chip sequence: reset, run, read, reset, then traffic
      chip_reset();
      wait_replies();
      // Carrier restart, Interface Specification, section 9.2
      wait_us(1.0);
      quick_link();
      clean_phase("traffic after a good BIST run and every reset", 3);

      // A start one edge before the earliest is not seen as an edge
      chip_reset();
      start_at_edge(MBIST_EARLIEST_EDGE - 1, START_IGNORED);
      wait_release_edge(3);
      mbist_ready_watch = 10;
      wait_core(12);
      start_level(0);

      // 3 us exceed the longest channel delay of 2.6 us, so every number
      // sent before the previous reset arrives before the next one
      // (Interface Specification, section 9.5)
      wait_us(3.0);

      // A start in the cycle of the first ingress transfer
      chip_reset();
      start_at_edge(MBIST_EARLIEST_EDGE, START_IGNORED);
      config_read(ADDR_ENABLE);
      @(negedge clk_core);
      #(core_period * 0.3);
      if (!(s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && mbist_start === 1'b1
            && core_release_edges == MBIST_EARLIEST_EDGE - 1))
        miss("the first ingress transfer is not at the start edge");
      mbist_ready_watch = 1;
      wait_core(6);
      start_level(0);
      wait_replies();
      // Carrier restart, Interface Specification, section 9.2
      wait_us(1.0);
      quick_link();
      clean_phase("start in the cycle of the first ingress transfer", 2);

      // Window before the first marker, with every modulator stalled so
      // that the marker stays offered without a transfer
      all_mod_ready(MOD_READY_STUCK);
      chip_reset();
      deadline = core_cycle + 1000;
      while (mbist_first_offer_edge < 0 && core_cycle < deadline)
        wait_core(1);
      window = mbist_first_offer_edge;
      note($sformatf("first word offered at clk_core edge %0d after rst_core_n rises", window));
      if (window < MBIST_EARLIEST_EDGE + 2)
        miss($sformatf("a word is offered at edge %0d after the release, before a start can be taken", window));

      // Refused while the marker is offered
      chip_reset();
      start_at_edge(window + 1, START_IGNORED);
      wait_core(8);
      if (mbist_first_offer_edge != window)
        miss($sformatf("the first word came at edge %0d after the release, %0d before", mbist_first_offer_edge,
                       window));
      start_level(0);

      // Accepted at the last edge before it, then a core reset mid-run
      chip_reset();
      mbist_next_fail = 10'h000;
      start_at_edge(window, START_ACCEPTED);
      wait_core(40);
      start_level(0);
      all_mod_ready(MOD_READY_RATE);

      // Earliest start, then a core reset in mid-run with a command waiting
      // on the ingress. A stuck bit in bank 1 sets its fail bit before the
      // reset, which must clear it.
      chip_reset();
      stuck_fault(1, 2, 40, 1'b1);
      mbist_next_fail = 10'h002;
      start_at_edge(MBIST_EARLIEST_EDGE, START_ACCEPTED);
      wait_core(4);
      start_level(0);
      config_read(ADDR_ENABLE);
      wait_core(3000);
      note($sformatf("mbist_fail %b before the core reset in mid-run", mbist_fail));
      clear_faults();
      deadline = mbist_accept_cycle + MBIST_RUN_CYCLES + 100;
      chip_reset();
      wait_replies();
      // Carrier restart, Interface Specification, section 9.2
      wait_us(1.0);
      quick_link();
      clean_phase("traffic after a core reset in mid-run", 3);

      // Starts in mid-traffic: egress stalled with a word offered
      begin_phase(1);
      m_ready_mode = M_READY_LOW;
      queue_packets(3, 300);
      while (m_axis_tvalid !== 1'b1 && core_cycle < deadline)
        wait_core(1);
      wait_core(3);
      if (m_axis_tvalid !== 1'b1)
        miss("no egress word offered for the start in mid-traffic");
      start_now(START_IGNORED);
      drain(2.0);
      check_phase("start with an egress word offered");

      // Modulator 2 stalled with a word offered
      begin_phase(1);
      carrier[2].ready_mode = MOD_READY_STUCK;
      queue_packets(3, 300);
      while (mod_valid[2] !== 1'b1 && core_cycle < deadline)
        wait_core(1);
      wait_core(2);
      if (mod_valid[2] !== 1'b1)
        miss("no mod2 word offered for the start in mid-traffic");
      start_now(START_IGNORED);
      carrier[2].ready_mode = MOD_READY_RATE;
      drain(2.0);
      check_phase("start with a mod2 word offered");

      // Ingress in mid-packet
      begin_phase(1);
      queue_packets(2, 1000);
      while (!(ingress_busy && ingress_word > 2) && core_cycle < deadline)
        wait_core(1);
      start_now(START_IGNORED);
      drain(2.0);
      check_phase("start in mid-packet on the ingress");

      // The stopped run must not end
      while (core_cycle < deadline)
        wait_core(64);

      test_mode_starts();
      segment_after_restart();
      if (mbist_runs != 4 || mbist_starts_ignored != 9)
        miss($sformatf("%0d starts accepted and %0d ignored, expected 4 and 9", mbist_runs,
                       mbist_starts_ignored));
    endtask

    // A start edge with test_mode high in its cycle is refused, and one with
    // test_mode low in its cycle is accepted. The channels are silent, so
    // that the segment injected during the run is the first arrival after
    // the reset and the core offers its words on the egress.
    task test_mode_starts();
      all_silent(1);
      wait_us(longest_delay_us() + 1.0);
      chip_reset();

      // test_mode high at the start edge alone, then low with mbist_start
      // still high, which makes no edge
      wait_release_edge(18);
      #(core_period * 0.3);
      test_mode_drive = 1'b1;
      mbist_expect = START_IGNORED;
      mbist_start_drive = 1'b1;
      @(negedge clk_core);
      #(core_period * 0.3);
      test_mode_drive = 1'b0;
      mbist_ready_watch = 16;
      wait_core(18);
      start_level(0);

      // test_mode high at the edge before the start edge
      wait_release_edge(44);
      #(core_period * 0.3);
      test_mode_drive = 1'b1;
      @(negedge clk_core);
      #(core_period * 0.3);
      test_mode_drive = 1'b0;
      mbist_next_fail = 10'h000;
      mbist_expect = START_ACCEPTED;
      mbist_start_drive = 1'b1;
      wait_core(4);
      start_level(0);

      // Egress word held with m_axis_tready low for the rest of the run.
      // The segment comes after the 1 us restart of Interface
      // Specification, section 9.2.
      m_ready_mode = M_READY_LOW;
      wait_us(1.0);
      inject_frame(0, segment_words(seq_from_linear(0, sb_entries), 1, 1, 0,
                                    data_packet(next_packet_id++, SEGMENT_BYTES)));
      wait_mbist_done();
      m_ready_mode = M_READY_ALWAYS;
    endtask

    // Header word 0 of the first segment on dem0 is sampled at the first
    // clk_rx0 edge 1 us or more after the later reset release, and must
    // come out whole (Interface Specification, section 9.2). The receiver
    // clocks run at 20 MHz, the slowest for which that holds. The channels
    // are still silent, so the segment is the first arrival.
    task segment_after_restart();
      longint      release_ps;
      longint      period_ps;
      longint      sample_ps;
      longint      deadline;
      int          first;
      byte_queue_t payload;
      real         periods [CARRIERS];
      periods = rx_period;
      for (int c = 0; c < CARRIERS; c++)
        rx_period[c] = 50.0;
      chip_reset();
      release_ps = now_ps();
      period_ps = longint'(rx_period[0] * 1000.0);
      first = egress_data.size();
      payload = data_packet(next_packet_id++, SEGMENT_BYTES);

      // Driven at the falling edge after this rising edge
      do
        @(posedge clk_rx[0]);
      while (now_ps() + period_ps < release_ps + 64'd1000000);
      sample_ps = now_ps() + period_ps;
      inject_frame(0, segment_words(seq_from_linear(0, sb_entries), 1, 1, 0, payload));

      deadline = now_ps() + 64'd10000000;
      while (egress_data.size() == first && now_ps() < deadline)
        wait_core(16);
      wait_core(64);
      note($sformatf("segment sampled on dem0 %0d ps after the later reset release, %0d egress packets",
                     sample_ps - release_ps, egress_data.size() - first));
      if (egress_data.size() != first + 1)
        miss($sformatf("%0d egress packets from the segment 1 us after the reset release, expected 1",
                       egress_data.size() - first));
      else if (egress_data[first].tuser || !same_bytes(egress_data[first].data, payload))
        miss($sformatf("the segment 1 us after the reset release came out as %0d bytes with tuser %0d",
                       egress_data[first].data.size(), egress_data[first].tuser));
      rx_period = periods;
      all_silent(0);
    endtask

    // Two runs with stuck bits in five macros each, then one run for each
    // macro with a coupling fault in that macro alone, so that every other
    // fail bit is seen low beside it. Bridges in bank 0 and reorder 3 high
    // check the checkerboard on both macro widths, and a rise-sets fault in
    // reorder 1 high checks the downward elements. Every run after the first
    // follows the run before without a reset.
    task test_mbist_faults();
      int stuck_run [MACROS]     = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
      int stuck_address [MACROS] = '{0, 511, 1, 510, 256, 255, 85, 426, 170, 341};
      int stuck_bit [MACROS]     = '{63, 0, 31, 0, 16, 15, 1, 30, 8, 23};
      int aggressor [MACROS]     = '{10, 511, 0, 400, 77, 201, 128, 450, 1, 333};
      int victim [MACROS]        = '{300, 0, 511, 12, 78, 200, 384, 50, 2, 222};
      int victim_bit [MACROS]    = '{33, 62, 5, 26, 13, 2, 31, 0, 20, 11};
      int bridge_run [MACROS]    = '{1, -1, -1, -1, -1, -1, -1, -1, -1, 0};
      int bridge_address [MACROS] = '{300, 0, 0, 0, 0, 0, 0, 0, 0, 77};
      int bridge_bit [MACROS]    = '{44, 0, 0, 0, 0, 0, 0, 0, 0, 30};
      set_delays_us(2.0, 2.2, 2.4, 2.6);
      for (int run = 0; run < 2 + MACROS; run++) begin
        logic [9:0] mask;
        clear_faults();
        mask = '0;
        for (int macro = 0; macro < MACROS; macro++) begin
          if (stuck_run[macro] == run) begin
            stuck_fault(macro, stuck_address[macro], stuck_bit[macro], 1'(macro + run));
            mask[macro] = 1'b1;
          end
          if (run == 2 + macro) begin
            coupling_fault(macro, aggressor[macro], victim[macro], victim_bit[macro]);
            mask[macro] = 1'b1;
          end
          if (bridge_run[macro] == run) begin
            bridge_fault(macro, bridge_address[macro], bridge_bit[macro]);
            mask[macro] = 1'b1;
          end
        end
        if (run == 0) begin
          rise_fault(5, 400, 100, 7);
          mask[5] = 1'b1;
        end
        mbist_next_fail = mask;

        if (run == 0) begin
          chip_reset();
          start_at_edge(MBIST_EARLIEST_EDGE + 8, START_ACCEPTED);
        end else begin
          wait_core(2);
          start_level(1);
          mbist_expect = START_ACCEPTED;
        end
        wait_core(4);
        start_level(0);

        // Run 1 sees a reset of receiver 1 in mid-run
        if (run == 1) begin
          wait_core(4000);
          rx_reset(1, 200.0);
        end
        wait_mbist_done();
        for (int macro = 0; macro < MACROS; macro++)
          if (mcb_fault_pkg::coupling_idle(macro))
            miss($sformatf("the coupling fault in %s never acted", macro_name(macro)));
        note($sformatf("fault run %0d: faults in %b, mbist_fail %b", run, mask, mbist_fail));
      end
      clear_faults();

      // Chip sequence ends with every reset, then traffic
      chip_reset();
      // Carrier restart, Interface Specification, section 9.2
      wait_us(1.0);
      quick_link();
      clean_phase("traffic after the fault runs and every reset", 4);
    endtask

  endclass

  bench_procedures bench = new();

  for (genvar c = 0; c < CARRIERS; c++) begin : g_dem
    initial begin
      wait (settings_done);
      forever begin
        @(negedge clk_rx[c]);
        bench.dem_update(c);
        dem_valid[c] = dem_valid_drive[c];
        dem_data[c]  = dem_data_drive[c];
        dem_start[c] = dem_start_drive[c];
        dem_driven_ps[c] = exact_ps();
      end
    end
  end

  // =========================================================================
  // Core clock loop
  // =========================================================================

  initial begin
    wait (settings_done);
    forever begin
      @(negedge clk_core);

      // Demodulator drivers go first where a receiver clock falls with
      // clk_core, since both draw from the one random generator
      for (int c = 0; c < CARRIERS; c++)
        if (rx_fall_ps[c] == exact_ps())
          wait (dem_driven_ps[c] == rx_fall_ps[c]);

      core_cycle++;
      if (!rst_core_n)
        core_reset_cycles++;
      else
        core_reset_cycles = 0;
      bench.ingress_update();
      bench.m_ready_update();
      for (int c = 0; c < CARRIERS; c++)
        bench.mod_update(c);

      // The main sequence is released here but resumes only once this loop
      // waits for the sampling point, after every input below is driven
      driven_cycle = core_cycle;
      s_axis_tdata  = s_tdata_drive;
      s_axis_tkeep  = s_tkeep_drive;
      s_axis_tlast  = s_tlast_drive;
      s_axis_tvalid = s_tvalid_drive;
      m_axis_tready = m_tready_drive;
      for (int c = 0; c < CARRIERS; c++)
        mod_ready[c] = mod_ready_drive[c];
      mbist_start = mbist_start_drive;
      test_mode = test_mode_drive;
      #(core_period * 0.25);
      bench.ingress_sample();
      bench.egress_sample();
      for (int c = 0; c < CARRIERS; c++)
        bench.mod_sample(c);
      bench.mbist_sample();
    end
  end

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    wait (settings_done);
    run_limit_us = (test_name == "backpressure" || test_name == "carrier" || test_name == "mapper"
                    || test_name == "models") ? 900.0 : 500.0;
    if (test_name == "wrap")
      run_limit_us = 20000.0;
    if (test_name == "mbist_faults")
      run_limit_us = 1300.0;
    if (test_name == "mbist")
      run_limit_us = 1800.0;
    limit_set = 1;
    // Demodulator clocks at 40 MHz in the workload, reorder and reset runs,
    // between 20 and 40 MHz in the carrier and backpressure runs, and
    // between 30 and 40 MHz elsewhere
    if (test_name == "carrier" || test_name == "backpressure") begin
      for (int c = 0; c < CARRIERS; c++)
        rx_period[c] = 25.0 + real'(random_range(0, 250)) / 10.0;
    end else if (test_name != "workload" && test_name != "reorder" && test_name != "resets") begin
      for (int c = 0; c < CARRIERS; c++)
        rx_period[c] = 25.0 + real'(random_range(0, 85)) / 10.0;
    end
    note($sformatf("test %s seed %0d clk_core %0.3f ns clk_rx %0.1f %0.1f %0.1f %0.1f ns entries %0d",
                   test_name, seed, core_period, rx_period[0], rx_period[1], rx_period[2],
                   rx_period[3], sb_entries));
    bench.power_on();
    case (test_name)
      "workload":     bench.test_workload();
      "loss":         bench.test_loss();
      "reorder":      bench.test_reorder();
      "carrier":      bench.test_carrier();
      "backpressure": bench.test_backpressure();
      "mapper":       bench.test_mapper();
      "config":       bench.test_config();
      "reset_sweep":  bench.test_reset_sweep();
      "resets":       bench.test_resets();
      "models":       bench.test_models();
      "wrap":         bench.test_wrap();
      "gap_rules":    bench.test_gap_rules();
      // The fault cases follow the good runs in one run, since sign-off
      // takes at most twelve runs of the patched bench.
      "mbist": begin
        bench.test_mbist();
        bench.test_mbist_faults();
      end
      "mbist_faults": bench.test_mbist_faults();
      default:        error($sformatf("unknown test %s", test_name));
    endcase
    bench.finish_run();
  end

endmodule
