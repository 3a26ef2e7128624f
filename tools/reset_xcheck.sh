#!/bin/bash
# ---------------------------------------------------------------------------
# reset_xcheck.sh : four-state check of control outputs after reset
# ---------------------------------------------------------------------------
#
# Runs the Poppy simulator in four states from an all-unknown start, applies
# every reset at its minimum length, and fails when a control output of mcb
# (every output but m_axis_tdata and modN_data) is X or Z once the reset
# sequence is over. Usage, from the project root:
#   tools/reset_xcheck.sh [RTL_DIR] [BUILD_DIR]
# RTL_DIR defaults to rtl; a copy with a fault can be given to see it fail.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" 2> /dev/null && pwd) || { echo "reset_xcheck: FAIL: no RTL folder ${1:-}"; exit 1; }
build=${2:-$root/build/reset_xcheck}
seed=1

fail() {
  echo "reset_xcheck: FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$rtl/mcb.sv" ] || fail "missing $rtl/mcb.sv"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
            $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
            $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
            $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$build" || fail "cannot make $build"

# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

# Resets are asserted from time zero, released at their minimum lengths
# (200 ns for the receivers, 31 ns later for the core), and the outputs are
# judged 3 us after the last release, past the restart of every carrier.
# Every ready input is held low, so that a register that lost its reset and
# loads only on a handshake keeps its unknown value and shows.
# The BIST ports of revision 1.1, where the RTL has them, are held and judged
# too: the start low, as the chip holds it outside a test.
defines=()
grep -q "mbist_start" "$rtl/mcb.sv" && defines=(-DMCB_MBIST)

cat > "$build/reset_xcheck_tb.sv" << 'EOF'
`timescale 1ns/1ps
module tb;
  logic clk_core = 0;
  logic rst_core_n = 0;
  logic [3:0] clk_rx = '0;
  logic [3:0] rst_rx_n = '0;
  wire [63:0] m_tdata;
  wire [7:0]  m_tkeep;
  wire        m_tlast, m_tuser, m_tvalid, s_tready;
  wire [15:0] mod_data [4];
  wire [3:0]  mod_start, mod_valid;
  wire [15:0] scan_out;
  wire        mbist_done;
  wire [9:0]  mbist_fail;
  int         unknown = 0;

  always #3.846 clk_core = ~clk_core;
  always #12.5  clk_rx[0] = ~clk_rx[0];
  always #12.5  clk_rx[1] = ~clk_rx[1];
  always #12.5  clk_rx[2] = ~clk_rx[2];
  always #12.5  clk_rx[3] = ~clk_rx[3];

  mcb dut (
    .clk_core (clk_core), .rst_core_n (rst_core_n),
    .clk_rx0 (clk_rx[0]), .clk_rx1 (clk_rx[1]), .clk_rx2 (clk_rx[2]), .clk_rx3 (clk_rx[3]),
    .rst_rx0_n (rst_rx_n[0]), .rst_rx1_n (rst_rx_n[1]), .rst_rx2_n (rst_rx_n[2]), .rst_rx3_n (rst_rx_n[3]),
    .s_axis_tdata (64'h0), .s_axis_tkeep (8'h0), .s_axis_tlast (1'b0), .s_axis_tvalid (1'b0),
    .s_axis_tready (s_tready),
    .m_axis_tdata (m_tdata), .m_axis_tkeep (m_tkeep), .m_axis_tlast (m_tlast), .m_axis_tuser (m_tuser),
    .m_axis_tvalid (m_tvalid), .m_axis_tready (1'b0),
    .mod0_data (mod_data[0]), .mod0_start (mod_start[0]), .mod0_valid (mod_valid[0]), .mod0_ready (1'b0),
    .mod1_data (mod_data[1]), .mod1_start (mod_start[1]), .mod1_valid (mod_valid[1]), .mod1_ready (1'b0),
    .mod2_data (mod_data[2]), .mod2_start (mod_start[2]), .mod2_valid (mod_valid[2]), .mod2_ready (1'b0),
    .mod3_data (mod_data[3]), .mod3_start (mod_start[3]), .mod3_valid (mod_valid[3]), .mod3_ready (1'b0),
    .dem0_data (16'h0), .dem0_start (1'b0), .dem0_valid (1'b0),
    .dem1_data (16'h0), .dem1_start (1'b0), .dem1_valid (1'b0),
    .dem2_data (16'h0), .dem2_start (1'b0), .dem2_valid (1'b0),
    .dem3_data (16'h0), .dem3_start (1'b0), .dem3_valid (1'b0),
`ifdef MCB_MBIST
    .mbist_start (1'b0), .mbist_done (mbist_done), .mbist_fail (mbist_fail),
`endif
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (16'h0), .scan_out (scan_out));

  task automatic judge(string name, logic [63:0] value, int width);
    for (int index = 0; index < width; index++)
      if (value[index] !== 1'b0 && value[index] !== 1'b1) begin
        $display("XCHECK unknown %s[%0d] = %b at %0t", name, index, value[index], $time);
        unknown++;
        break;
      end
  endtask

  task automatic judge_all();
    judge("s_axis_tready", 64'(s_tready), 1);
    judge("m_axis_tvalid", 64'(m_tvalid), 1);
    judge("m_axis_tlast", 64'(m_tlast), 1);
    judge("m_axis_tuser", 64'(m_tuser), 1);
    judge("m_axis_tkeep", 64'(m_tkeep), 8);
    judge("mod_valid", 64'(mod_valid), 4);
    judge("mod_start", 64'(mod_start), 4);
    judge("scan_out", 64'(scan_out), 16);
`ifdef MCB_MBIST
    judge("mbist_done", 64'(mbist_done), 1);
    judge("mbist_fail", 64'(mbist_fail), 10);
`endif
  endtask

  initial begin
    #200;
    rst_rx_n = 4'hF;
    #31;
    rst_core_n = 1;
    #3000;
    // Sampled at several points over two microseconds of idle operation
    repeat (20) begin
      judge_all();
      #100;
    end
    if (unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown control outputs", unknown);
    $finish;
  end
endmodule
EOF

{
  ls "$rtl"/*.sv
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "-v $cells/sg13g2_stdcell.v"
  echo "-v $cells/sg13g2_udp.v"
  echo "$build/reset_xcheck_tb.sv"
} > "$build/files.f"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

(cd "$build" && timeout 900 poppy sim -DFUNCTIONAL "${defines[@]}" -nospecify -f files.f --top tb --seed $seed) \
    > "$build/sim.log" 2>&1
code=$?
grep "XCHECK" "$build/sim.log" | head -40
if [ $code -ne 0 ]; then
  tail -20 "$build/sim.log"
  fail "simulator exit $code (log $build/sim.log)"
fi
grep -q "^XCHECK PASS" "$build/sim.log" || fail "control outputs unknown after reset (log $build/sim.log)"
echo "reset_xcheck: PASS"
