#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# quick_bench.sh : one testbench run in the four-state simulator
# ---------------------------------------------------------------------------
set -uo pipefail

# Words: TEST [PLUSARG ...]. The bench of design.json runs from the project
# root with +test=TEST, the plusargs given and the first clock's period last,
# in the order that sign-off gives them.

root=$(cd "$(dirname "$0")/.." && pwd)
work=${QUICK_WORK:-$root/build/quick_bench}
threads=${QUICK_THREADS:-2}
time_limit=${QUICK_TIME_LIMIT:-600}

fail() {
    echo "quick_bench: FAIL $*"
    exit 1
}

[ $# -ge 1 ] && [ -n "$1" ] || fail "no test named (make quick-bench TEST=NAME)"
test_name=$1
shift
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "QUICK_THREADS '$threads' is not a thread count"
[[ $time_limit =~ ^[1-9][0-9]*$ ]] || fail "QUICK_TIME_LIMIT '$time_limit' is not a number of seconds"

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------

for tool in poppy python3 timeout; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$root/design.json" ] || fail "no design.json in $root"

# The bench's own SRAM models take the place of the kit's, as at sign-off,
# since the BIST test arms faults in them.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macro_models=("$root/tb/mcb_sram_models.sv")
cell_models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
for model in "${macro_models[@]}" "${cell_models[@]}"; do
    [ -f "$model" ] || fail "no model $model"
done

mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")

# Run name as sign-off writes it, from the plusargs without their plus signs
name="test=$test_name"
for word in "$@"; do
    name="$name,${word#+}"
done
name=${name//\//_}
log=$work/$name.log
rm -f "$log"

# ---------------------------------------------------------------------------
# File list
# ---------------------------------------------------------------------------

# The design and bench files, include folders and defines come from
# design.json. The kit's cells are library files, so only the ones that the
# RTL instantiates are compiled.
settings=$(python3 - "$root/design.json" "$work/files.f" "${macro_models[@]}" -- "${cell_models[@]}" <<'PYTHON'
import json
import sys

design_path, list_path = sys.argv[1], sys.argv[2]
split = sys.argv.index("--")
macro_models, cell_models = sys.argv[3:split], sys.argv[split + 1:]

design = json.load(open(design_path))
bench = design["bench"]
lines = []
for folder in (design.get("inc") or []) + (bench.get("inc") or []):
    lines.append("-I" + folder)
for define in (design.get("defines") or []) + (bench.get("defines") or []):
    lines.append("-D" + define)
lines += design["files"] + bench["files"] + macro_models
lines += ["-v " + model for model in cell_models]
with open(list_path, "w") as out:
    out.write("\n".join(lines) + "\n")

print(bench["top"], bench.get("timescale") or "1ns/1ps", design["clocks"][0]["period_ns"])
PYTHON
) || fail "no file list from design.json"
read -r top timescale period <<< "$settings"
[ -n "$period" ] || fail "design.json names no bench top, time scale or clock period"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

start=$(date +%s)
(cd "$root" && timeout "$time_limit" poppy sim -DFUNCTIONAL -nospecify --timescale "$timescale" \
    -f "$work/files.f" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
    "+test=$test_name" "$@" "+period_ns=$period") > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

# The simulator ends with 0 after BENCH FAIL, so the exit code alone passes a
# failed run. The run passes only when its last line is BENCH PASS and no
# line says BENCH FAIL, as sign-off judges it.
grep -E "ERROR|^BENCH" "$log" | head -20
[ $code -ne 124 ] || fail "$name: the simulator passed the time limit of $time_limit s (log $log)"
if [ $code -ne 0 ]; then
    tail -10 "$log"
    fail "$name: the simulator ended with $code after $seconds s (log $log)"
fi
verdict=$(grep -m1 "^BENCH FAIL" "$log")
[ -z "$verdict" ] || fail "$name: $verdict (log $log)"
last=$(grep -v "^[[:space:]]*$" "$log" | tail -1)
[ "$last" = "BENCH PASS" ] || fail "$name: no verdict, the last line is '$last' (log $log)"
echo "quick_bench: PASS $name in $seconds s"
