#!/bin/bash
# ---------------------------------------------------------------------------
# sizes.sh : wrap cases at the smallest and largest entry counts
# ---------------------------------------------------------------------------
#
# The bench may not override the design's parameters, so each size is built
# from a copy of rtl/mcb.sv with its SB_ENTRIES default changed. Usage:
#   tests/sizes.sh [BUILD_DIR]        (default build/sizes, from the project root)

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/sizes}
sizes="64 320"
jobs=2

fail() {
  echo "sizes: FAIL: $*"
  exit 1
}

# ---------------------------------------------------------------------------
# Tools and kit files
# ---------------------------------------------------------------------------

# The bench's own SRAM models stand for the macros, as at sign-off, since the
# bench imports their fault package.

command -v verilator > /dev/null || fail "verilator not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v "$root/tb/mcb_sram_models.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
[ -f "$root/rtl/mcb.sv" ] || fail "missing rtl/mcb.sv"
grep -q "parameter int SB_ENTRIES *= *[0-9]*" "$root/rtl/mcb.sv" || fail "no SB_ENTRIES default in rtl/mcb.sv"

mkdir -p "$build" || fail "cannot make $build"

# Kit cells that the RTL instantiates, taken from the kit's model at run time.
# The simulator needs a name on each primitive instance, so one is added.
cell_file=$build/kit_cells.v
: > "$cell_file"
for cell in $(grep -ho "\bsg13g2_[a-z0-9_]*" "$root"/rtl/*.sv | sort -u); do
  awk -v name="$cell" '$1 == "module" && $2 == name { on = 1 } on { print } on && /^endmodule/ { on = 0 }' \
      "$cells/sg13g2_stdcell.v" |
    awk '{ if ($0 ~ /^[ \t]+ihp_[a-z_]+ \(/) { n++; sub(/\(/, "u_primitive" n " (") } print }' >> "$cell_file"
  grep -q "^module $cell " "$cell_file" || fail "kit cell $cell not found"
done
cat "$cells/sg13g2_udp.v" >> "$cell_file"

# ---------------------------------------------------------------------------
# Build and run each size
# ---------------------------------------------------------------------------

status=0
for entries in $sizes; do
  dir=$build/sb$entries
  mkdir -p "$dir/rtl"
  cp "$root"/rtl/*.sv "$dir/rtl/"
  sed -i "s/parameter int SB_ENTRIES *= *[0-9]*/parameter int SB_ENTRIES = $entries/" "$dir/rtl/mcb.sv"
  grep -q "parameter int SB_ENTRIES = $entries\b" "$dir/rtl/mcb.sv" || fail "default not changed for $entries"

  if ! verilator --binary --timing -Wno-fatal -j $jobs -DFUNCTIONAL --top-module mcb_tb \
         --Mdir "$dir/obj" -o bench \
         "$root/model/mcb_model.sv" "$root/tb/mcb_sram_models.sv" "$root/tb/mcb_tb.sv" "$dir"/rtl/*.sv \
         "$cell_file" \
         > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    fail "build at $entries entries"
  fi

  (cd "$root" && timeout 600 "$dir/obj/bench" +test=wrap +sb_entries=$entries +period_ns=7.692) \
      > "$dir/run.log" 2>&1
  code=$?
  last=$(grep -v "^- " "$dir/run.log" | tail -1)
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error" "$dir/run.log"; then
    grep "ERROR\|BENCH\|%Error" "$dir/run.log" | head -20
    echo "sizes: $entries entries: FAIL (exit $code, log $dir/run.log)"
    status=1
  else
    echo "sizes: $entries entries: PASS"
  fi
done

[ $status -eq 0 ] && echo "sizes: PASS" || echo "sizes: FAIL"
exit $status
