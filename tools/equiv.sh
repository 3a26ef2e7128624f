#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# equiv.sh : equivalence of a netlist with the RTL
# ---------------------------------------------------------------------------
set -euo pipefail

# Words: netlist, synthesis stages folder or "none", work folder, entries
netlist=$(realpath "$1")
stages=$2
work=$3
entries=${4:?equiv: the scoreboard entries are not given}
threads=${EQUIV_THREADS:-8}
root=$(pwd)

platform_dir=$FLOW_HOME/platforms/ihp-sg13g2
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
libs=(
    "$platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
    "$sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
    "$sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# ---------------------------------------------------------------------------
# Reference and candidate
# ---------------------------------------------------------------------------

lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# A netlist with stitched chains drives scan_out, which the RTL ties low, so
# both sides lose that output and the chains are compared with scan_en low.
remove_words=()
if grep -q "sg13g2_sdfrbp" "$netlist"; then
    remove_words=(--remove-port scan_out)
    python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
head = text.index("module mcb")
end = text.index(");", head)
ports = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[head:end], count=1)
text = text[:head] + ports + text[end:]
text, count = re.subn(r"^(\s*)output\s+\[15:0\]\s+scan_out\s*;", r"\1wire [15:0] scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("equiv: no scan_out declaration in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON
else
    cp "$netlist" "$work/in/net.v"
fi

gatesyn ref --top mcb -G "SB_ENTRIES=$entries" "${lib_words[@]}" "${remove_words[@]}" \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
    $(ls "$root"/rtl/*.sv | sort) > "$work/ref.log" 2>&1

hints=""
if [ "$stages" != "none" ]; then
    cp -r "$(realpath "$stages")" "$work/in/st"
    hints="hints: ['in/st']"
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

# The five clocks are asynchronous, so the pulse guard is off and crossings
# are left to the sign-off crossing check. Scan enable is held low. Both
# designs start from all resets held, without which no register relation
# is found.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'mcb'
verilog_design2_top: 'mcb'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_rx0', 'clk_rx1', 'clk_rx2', 'clk_rx3']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_rx0_n: 0, rst_rx1_n: 0, rst_rx2_n: 0, rst_rx3_n: 0}
reset_cycles: 4
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
EOF

cd "$work"
eqcheck --config job.yaml
