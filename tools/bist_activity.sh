#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# bist_activity.sh : netlist dump of one BIST run in the simulator
# ---------------------------------------------------------------------------
set -uo pipefail

# Words: NETLIST SOURCES DUMP. The bench of the sources (SOURCES, the project
# root) runs +test=mbist on the netlist, and scripts/bist_window.sv dumps the
# design from the first run's acceptance to its done.

root=$(cd "$(dirname "$0")/.." && pwd)
threads=${BIST_THREADS:-4}
time_limit=${BIST_TIME_LIMIT:-1800}

fail() {
    echo "bist_activity: FAIL $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: bist_activity.sh NETLIST SOURCES DUMP"
netlist=$1
sources=$2
dump=$3
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "BIST_THREADS '$threads' is not a thread count"
[[ $time_limit =~ ^[1-9][0-9]*$ ]] || fail "BIST_TIME_LIMIT '$time_limit' is not a number of seconds"

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------

for tool in poppy python3 timeout; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cell_models=("$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v")
bench_files=(
    "$root/model/mcb_model.sv"
    "$sources/tb/mcb_sram_models.sv"
    "$netlist"
    "$sources/tb/mcb_tb.sv"
    "$root/scripts/bist_window.sv"
)
for file in "${cell_models[@]}" "${bench_files[@]}" "$sources/design.json"; do
    [ -f "$file" ] || fail "no file $file"
done

period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    "$sources/design.json") || fail "no clock period in $sources/design.json"
[ -n "$period" ] || fail "no clock period in $sources/design.json"

work=$(dirname "$dump")
mkdir -p "$work" || fail "cannot make $work"
log=${dump%.*}.log
rm -f "$dump" "$log"

# ---------------------------------------------------------------------------
# File list
# ---------------------------------------------------------------------------

# The bench's own SRAM models take the place of the kit's, as at sign-off,
# since the BIST test arms faults in them. The cells are library files.
{
    echo "-I$sources/tb"
    printf '%s\n' "${bench_files[@]}"
    printf -- '-v %s\n' "${cell_models[@]}"
} > "$work/bist_files.f"

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

start=$(date +%s)
(cd "$root" && timeout "$time_limit" poppy sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
    -f "$work/bist_files.f" --top mcb_tb --top bist_window --seed 1 \
    --threads "$threads" --build-threads "$threads" \
    +test=mbist "+period_ns=$period" "+window_dump=$dump") > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

# The window module ends the run at the first done. The run passes only with
# its WINDOW PASS line, no error of the bench and a dump that was written.
grep -E "ERROR|^BENCH|^WINDOW" "$log" | head -20
[ $code -ne 124 ] || fail "the simulator passed the time limit of $time_limit s (log $log)"
if [ $code -ne 0 ]; then
    tail -10 "$log"
    fail "the simulator ended with $code after $seconds s (log $log)"
fi
! grep -q "ERROR" "$log" || fail "the bench reported errors (log $log)"
! grep -q "^BENCH FAIL" "$log" || fail "$(grep -m1 '^BENCH FAIL' "$log") (log $log)"
grep -q "^WINDOW PASS$" "$log" || fail "no WINDOW PASS line (log $log)"
[ -s "$dump" ] || fail "no dump $dump"
echo "bist_activity: PASS, $(grep -m1 '^WINDOW start_ns' "$log" | cut -d' ' -f2-) in $seconds s"
