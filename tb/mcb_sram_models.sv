// ---------------------------------------------------------------------------
// mcb_sram_models.sv : SRAM macro models with injected faults
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// ===========================================================================
// Fault settings
// ===========================================================================

// Faults act at the falling edge of the macro's clk_core clock, where no write
// lands during a BIST run. A stuck bit is written back at every such edge. A
// coupling fault inverts its victim bit one falling edge after the write
// inputs held the aggressor address. A rise of the aggressor's bit sets the
// same bit of the victim, which a March with upward elements alone misses when
// the aggressor lies above it. A bridge copies one bit into the next one up in
// the same word, which only a background with unequal neighbouring bits shows.
package mcb_fault_pkg;

  localparam int MACROS = 10;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_COUPLING,
    FAULT_BRIDGE,
    FAULT_RISE_SETS
  } fault_kind_t;

  fault_kind_t kind [MACROS] = '{default: FAULT_NONE};
  int          victim [MACROS] = '{default: 0};
  int          aggressor [MACROS] = '{default: 0};
  int          index [MACROS] = '{default: 0};
  bit          value [MACROS] = '{default: 1'b0};
  bit          armed [MACROS] = '{default: 1'b0};
  int          flips [MACROS] = '{default: 0};

  // Pin sequence seen by the models. The bench counts its core resets here,
  // and reads the errors and the BIST_EN changes of each macro.
  int          core_resets = 0;
  int          en_changes [MACROS] = '{default: 0};
  string       pin_errors [$];

  // Bit 0 of mbist_fail first. The names hold in the RTL and in a flat netlist.
  function automatic int macro_index(string path);
    string names [MACROS] = '{"u_bank0.", "u_bank1.", "u_reorder0_lo.", "u_reorder0_hi.",
                              "u_reorder1_lo.", "u_reorder1_hi.", "u_reorder2_lo.", "u_reorder2_hi.",
                              "u_reorder3_lo.", "u_reorder3_hi."};
    for (int macro = 0; macro < MACROS; macro++)
      for (int at = 0; at + names[macro].len() <= path.len(); at++)
        if (path.substr(at, at + names[macro].len() - 1) == names[macro])
          return macro;
    return -1;
  endfunction

  function automatic void clear();
    for (int macro = 0; macro < MACROS; macro++) begin
      kind[macro] = FAULT_NONE;
      armed[macro] = 1'b0;
      flips[macro] = 0;
    end
  endfunction

  function automatic void set_stuck(int macro, int address, int bit_index, bit stuck_value);
    kind[macro] = FAULT_STUCK;
    victim[macro] = address;
    index[macro] = bit_index;
    value[macro] = stuck_value;
  endfunction

  function automatic void set_coupling(int macro, int aggressor_address, int victim_address, int bit_index);
    kind[macro] = FAULT_COUPLING;
    aggressor[macro] = aggressor_address;
    victim[macro] = victim_address;
    index[macro] = bit_index;
    armed[macro] = 1'b0;
    flips[macro] = 0;
  endfunction

  // Armed from the start, so a bit already high at the first edge is no rise
  function automatic void set_rise(int macro, int aggressor_address, int victim_address, int bit_index);
    kind[macro] = FAULT_RISE_SETS;
    aggressor[macro] = aggressor_address;
    victim[macro] = victim_address;
    index[macro] = bit_index;
    armed[macro] = 1'b1;
    flips[macro] = 0;
  endfunction

  function automatic void set_bridge(int macro, int address, int bit_index);
    kind[macro] = FAULT_BRIDGE;
    victim[macro] = address;
    index[macro] = bit_index;
  endfunction

  function automatic void pin_error(int macro, string text);
    pin_errors.push_back($sformatf("macro %0d pins: %s", macro, text));
  endfunction

  // Checked at every BIST clock edge of one port. A change of BIST_EN must
  // find the BIST memory enables low at the edge before and at its own
  // edge. A change that a core reset made between the two edges is not
  // checked, because the reset clears the lane registers at once.
  function automatic void check_enable_change(int macro, string port, logic enable, logic busy,
                                              ref bit started, ref logic last_enable,
                                              ref logic last_busy, ref int last_resets);
    if (macro >= 0 && started && !$isunknown(enable) && !$isunknown(last_enable)
        && enable != last_enable && core_resets == last_resets) begin
      string edge_name;
      en_changes[macro]++;
      edge_name = "of the change";
      if (last_busy !== 1'b0)
        edge_name = "before";
      if (busy !== 1'b0 || last_busy !== 1'b0)
        pin_error(macro, $sformatf("%s_BIST_EN went to %b with a BIST memory enable high at the edge %s",
                                   port, enable, edge_name));
    end
    started = 1'b1;
    last_enable = enable;
    last_busy = busy;
    last_resets = core_resets;
  endfunction

  function automatic bit coupling_idle(int macro);
    return (kind[macro] == FAULT_COUPLING || kind[macro] == FAULT_RISE_SETS) && flips[macro] == 0;
  endfunction

  // Victim word after one falling edge, and the fault's state for the next
  function automatic logic [63:0] faulty_word(int macro, logic [63:0] word, logic [63:0] aggressor_word,
                                              bit aggressor_write);
    logic [63:0] result;
    result = word;
    case (kind[macro])
      FAULT_STUCK:
        result[index[macro]] = value[macro];
      FAULT_COUPLING: begin
        if (armed[macro]) begin
          result[index[macro]] = ~result[index[macro]];
          flips[macro]++;
        end
        armed[macro] = aggressor_write;
      end
      FAULT_RISE_SETS: begin
        if (!armed[macro] && aggressor_word[index[macro]] === 1'b1) begin
          result[index[macro]] = 1'b1;
          flips[macro]++;
        end
        armed[macro] = aggressor_word[index[macro]] === 1'b1;
      end
      FAULT_BRIDGE:
        result[index[macro] + 1] = result[index[macro]];
      default: ;
    endcase
    return result;
  endfunction

endpackage

// ===========================================================================
// Single-port 512x64 macro
// ===========================================================================

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data;
  logic [63:0] mask;
  logic [63:0] storage [512];
  logic [63:0] read_q;
  int          macro = -1;

  // Input select
  assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // Access, with the written word read through
  always @(posedge clock) begin
    logic [63:0] merged;
    merged = (storage[address] & ~mask) | (data & mask);
    if (enable === 1'b1 && write === 1'b1) begin
      storage[address] <= merged;
      if (read === 1'b1)
        read_q <= merged;
    end else if (enable === 1'b1 && read === 1'b1) begin
      read_q <= storage[address];
    end
  end

  assign A_DOUT = read_q;

  // BIST enables around a change of A_BIST_EN
  bit   bist_started = 1'b0;
  logic bist_en_last;
  logic bist_busy_last;
  int   resets_last;

  always @(posedge A_BIST_CLK) begin
    mcb_fault_pkg::check_enable_change(macro, "A", A_BIST_EN, A_BIST_MEN | A_BIST_WEN | A_BIST_REN,
                                       bist_started, bist_en_last, bist_busy_last, resets_last);
  end

  // Faults
  initial begin
    macro = mcb_fault_pkg::macro_index($sformatf("%m"));
    if (macro < 0)
      $error("memory model %m matches no macro of the fault list");
  end

  always @(negedge clock) begin
    int victim;
    int aggressor;
    if (macro >= 0 && mcb_fault_pkg::kind[macro] != mcb_fault_pkg::FAULT_NONE) begin
      victim = mcb_fault_pkg::victim[macro];
      aggressor = mcb_fault_pkg::aggressor[macro];
      storage[victim] <= 64'(mcb_fault_pkg::faulty_word(macro, storage[victim], storage[aggressor],
                                                        enable === 1'b1 && write === 1'b1
                                                        && address == 9'(aggressor)));
    end
  end

endmodule

// ===========================================================================
// Two-port 512x32 macro
// ===========================================================================

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,

  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [8:0]  a_address;
  logic [31:0] a_data;
  logic [31:0] a_mask;
  logic [31:0] a_read_q;

  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [8:0]  b_address;
  logic [31:0] b_data;
  logic [31:0] b_mask;
  logic [31:0] b_read_q;

  logic [31:0] storage [512];
  int          macro = -1;

  // Port A input select
  assign a_clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read    = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data    = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask    = A_BIST_EN ? A_BIST_BM : A_BM;

  // Port B input select
  assign b_clock   = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable  = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write   = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read    = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data    = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask    = B_BIST_EN ? B_BIST_BM : B_BM;

  // Port A access
  always @(posedge a_clock) begin
    logic [31:0] merged;
    merged = (storage[a_address] & ~a_mask) | (a_data & a_mask);
    if (a_enable === 1'b1 && a_write === 1'b1) begin
      storage[a_address] <= merged;
      if (a_read === 1'b1)
        a_read_q <= merged;
    end else if (a_enable === 1'b1 && a_read === 1'b1) begin
      a_read_q <= storage[a_address];
    end
  end

  // Port B access
  always @(posedge b_clock) begin
    logic [31:0] merged;
    merged = (storage[b_address] & ~b_mask) | (b_data & b_mask);
    if (b_enable === 1'b1 && b_write === 1'b1) begin
      storage[b_address] <= merged;
      if (b_read === 1'b1)
        b_read_q <= merged;
    end else if (b_enable === 1'b1 && b_read === 1'b1) begin
      b_read_q <= storage[b_address];
    end
  end

  assign A_DOUT = a_read_q;
  assign B_DOUT = b_read_q;

  // BIST enables around a change of each port's BIST_EN
  bit   a_bist_started = 1'b0;
  logic a_bist_en_last;
  logic a_bist_busy_last;
  int   a_resets_last;
  bit   b_bist_started = 1'b0;
  logic b_bist_en_last;
  logic b_bist_busy_last;
  int   b_resets_last;

  always @(posedge A_BIST_CLK) begin
    mcb_fault_pkg::check_enable_change(macro, "A", A_BIST_EN, A_BIST_MEN | A_BIST_WEN | A_BIST_REN,
                                       a_bist_started, a_bist_en_last, a_bist_busy_last, a_resets_last);
    if (macro >= 0 && A_BIST_EN === 1'b1 && A_BIST_MEN === 1'b1 && A_BIST_REN !== 1'b0)
      mcb_fault_pkg::pin_error(macro, "A_BIST_REN is not low at a BIST access of port A");
  end

  // Port B only reads in BIST, and its bit mask keeps the 1.0 tie of zero,
  // so a BIST write there would change nothing. It is reported instead.
  always @(posedge B_BIST_CLK) begin
    mcb_fault_pkg::check_enable_change(macro, "B", B_BIST_EN, B_BIST_MEN | B_BIST_WEN | B_BIST_REN,
                                       b_bist_started, b_bist_en_last, b_bist_busy_last, b_resets_last);
    if (macro >= 0 && B_BIST_EN === 1'b1 && B_BIST_MEN === 1'b1 && B_BIST_WEN !== 1'b0)
      mcb_fault_pkg::pin_error(macro, "B_BIST_WEN is not low at a BIST access of port B");
  end

  // Faults
  initial begin
    macro = mcb_fault_pkg::macro_index($sformatf("%m"));
    if (macro < 0)
      $error("memory model %m matches no macro of the fault list");
  end

  // Port B's clock is clk_core in both modes, and BIST writes come through port A
  always @(negedge b_clock) begin
    int victim;
    int aggressor;
    if (macro >= 0 && mcb_fault_pkg::kind[macro] != mcb_fault_pkg::FAULT_NONE) begin
      victim = mcb_fault_pkg::victim[macro];
      aggressor = mcb_fault_pkg::aggressor[macro];
      storage[victim] <= 32'(mcb_fault_pkg::faulty_word(macro, 64'(storage[victim]), 64'(storage[aggressor]),
                                                        a_enable === 1'b1 && a_write === 1'b1
                                                        && a_address == 9'(aggressor)));
    end
  end

endmodule
