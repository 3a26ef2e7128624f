#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# mutant_proof.sh : sequential proof of a mutant against the RTL
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
helper=$root/scripts/mutant_proof.py

usage() {
    echo "usage: scripts/mutant_proof.sh [--eco] [--source DIR] [--instance PATH] [--boxes] [--address PIN=MASK]..." >&2
    echo "                               [--budget SECONDS] [--work DIR] NUMBER|PATCH" >&2
    exit 2
}

draw=release
source=$root
instance=""
boxes=0
addresses=()
budget=600
work=$root/build/mutant_proof
while [ $# -gt 1 ]; do
    case $1 in
        --eco)      draw=eco; source=$root/build/eco/src; shift ;;
        --source)   source=$(realpath "$2"); shift 2 ;;
        --instance) instance=$2; shift 2 ;;
        --boxes)    boxes=1; shift ;;
        --address)  addresses+=("$2"); shift 2 ;;
        --budget)   budget=$2; shift 2 ;;
        --work)     work=$(realpath -m "$2"); shift 2 ;;
        *)          usage ;;
    esac
done
[ $# -eq 1 ] || usage
[ -f "$source/design.json" ] || { echo "no design.json in $source (make eco-src builds the patched copy)"; exit 1; }
[ ${#addresses[@]} -eq 0 ] || [ $boxes -eq 1 ] || { echo "--address needs --boxes"; exit 1; }

# ---------------------------------------------------------------------------
# Mutant and its smallest enclosing instance
# ---------------------------------------------------------------------------

# Survivors of the 1.0 release's draw
declare -A release_home=(
    [11]=u_mapper.u_segmenter
    [15]=u_reset_rx0
    [16]=u_fifo2.u_rd_gray_sync
    [25]=u_rx2
    [98]=u_mapper.u_tx1
)
declare -A release_patch=(
    [11]=mutant_11
    [15]=mutant_15
    [16]=mutant_16
    [25]=mutant_25
    [98]=mutant_98
)

# Survivors of the ECO's draw on the patched copy. Survivors 13, 17, 18 and 98
# are the changes of the release's survivors 11, 15, 16 and 98, whose patches
# apply to the patched copy with line offsets.
declare -A eco_home=(
    [11]=u_mapper.u_pktbuf
    [13]=u_mapper.u_segmenter
    [17]=u_reset_rx0
    [18]=u_fifo2.u_rd_gray_sync
    [98]=u_mapper.u_tx1
)
declare -A eco_patch=(
    [11]=mutant_eco_11
    [13]=mutant_11
    [17]=mutant_15
    [18]=mutant_16
    [98]=mutant_98
)

if [[ $1 =~ ^[0-9]+$ ]]; then
    number=$1
    if [ "$draw" = "eco" ]; then
        patch=$root/tests/cases/${eco_patch[$number]:-mutant_eco_$number}.patch
        label="ECO mutant $number"
        instance=${instance:-${eco_home[$number]:-}}
    else
        patch=$root/tests/cases/${release_patch[$number]:-mutant_$number}.patch
        label="mutant $number"
        instance=${instance:-${release_home[$number]:-}}
    fi
else
    patch=$(realpath "$1")
    label=$(basename "$patch" .patch)
fi
[ -f "$patch" ] || { echo "$label: undecided, no patch $patch"; exit 1; }
[ -n "$instance" ] || { echo "$label: undecided, no instance given"; exit 1; }

[ "$draw" = "release" ] || work=$work/$draw
run=$work/$(basename "$patch" .patch)_${instance//[^A-Za-z0-9_]/_}
[ $boxes -eq 0 ] || run=${run}_boxes
rm -rf "$run"
mkdir -p "$run"

# ---------------------------------------------------------------------------
# Original and mutated copies
# ---------------------------------------------------------------------------

for side in gold gate; do
    mkdir -p "$run/$side"
    cp -r "$source/rtl" "$source/design.json" "$run/$side/"
done
if ! (cd "$run/gate" && patch -p1 -s < "$patch") > "$run/patch.log" 2>&1; then
    echo "$label: undecided, the patch does not apply (see $run/patch.log)"
    exit 1
fi

# Kit cells by function
cat > "$run/cells.v" <<'EOF'
module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_q;
  always @* if (!CLK) enable_q = GATE | SCE;
  assign GCLK = CLK & enable_q;
endmodule
EOF

# SRAM macros by function, with BIST_EN selecting the BIST pins as in the
# bench's own models of revision 1.1. Memories start at zero like every
# other register. With --boxes the macros are left empty and their pins
# become ports of the instance, so each macro output is a free input that
# both copies share.
if [ $boxes -eq 1 ]; then
    cat >> "$run/cells.v" <<'EOF'

(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, input [8:0] A_ADDR, input [63:0] A_DIN, A_BM,
  output [63:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, A_BIST_BM);
endmodule

(* blackbox *)
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, input [8:0] A_ADDR, input [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, A_BIST_BM,
  input B_CLK, B_MEN, B_WEN, B_REN, B_DLY, input [8:0] B_ADDR, input [31:0] B_DIN, B_BM,
  output [31:0] B_DOUT,
  input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input [8:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, B_BIST_BM);
endmodule
EOF
else
    cat >> "$run/cells.v" <<'EOF'

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, input [8:0] A_ADDR, input [63:0] A_DIN, A_BM,
  output reg [63:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [8:0] A_BIST_ADDR, input [63:0] A_BIST_DIN, A_BIST_BM);
  reg [63:0] memory [0:511];
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);
  always @(posedge clock) begin
    if (enable && write) memory[address] <= merged;
    if (enable && write && read) A_DOUT <= merged;
    else if (enable && read) A_DOUT <= memory[address];
  end
endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, input [8:0] A_ADDR, input [31:0] A_DIN, A_BM,
  output [31:0] A_DOUT,
  input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, A_BIST_BM,
  input B_CLK, B_MEN, B_WEN, B_REN, B_DLY, input [8:0] B_ADDR, input [31:0] B_DIN, B_BM,
  output reg [31:0] B_DOUT,
  input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN,
  input [8:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, B_BIST_BM);
  reg [31:0] memory [0:511];
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_write = A_BIST_EN ? A_BIST_MEN & A_BIST_WEN : A_MEN & A_WEN;
  wire [8:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_read = B_BIST_EN ? B_BIST_MEN & B_BIST_REN : B_MEN & B_REN;
  wire [8:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  // Every wrapper ties off the reads of port A and the writes of port B.
  assign A_DOUT = 32'd0;
  always @(posedge a_clock) if (a_write) memory[a_address] <= (memory[a_address] & ~a_mask) | (a_data & a_mask);
  always @(posedge b_clock) if (b_read) B_DOUT <= memory[b_address];
endmodule
EOF
fi

# ---------------------------------------------------------------------------
# Instance module of each copy
# ---------------------------------------------------------------------------

# Each instance elaborates to a module of its own, named after its path,
# so the parameters of the instance are those of the full design.
# design.json names its files from the project's root, so a patched copy's
# names are taken relative to its own folder.
for side in gold gate; do
    files=$(python3 -c "import json, os; print(' '.join(os.path.join('$run/$side', os.path.relpath(os.path.join('$root', f), '$source')) for f in json.load(open('$run/$side/design.json'))['files']))")
    yosys -q -l "$run/$side.log" -p "
        read_verilog $run/cells.v
        read_slang --ignore-assertions --keep-hierarchy --top mcb $files
        tee -q -o $run/$side.modules ls
    " > /dev/null 2>&1 || { echo "$label: undecided, the $side copy does not elaborate (see $run/$side.log)"; exit 1; }

    if [ "$instance" = "mcb" ]; then
        module=mcb
    else
        module=$(awk -v tail="\$mcb.$instance" '{ if (length($1) > length(tail) && substr($1, length($1) - length(tail) + 1) == tail) print $1 }' "$run/$side.modules")
    fi
    [ -n "$module" ] || { echo "$label: undecided, no instance $instance"; exit 1; }
    type=${module%%\$*}

    # The folding of constants removes a macro's clock select where its
    # wrapper ties both clocks to one net, so the instance keeps one clock.
    evert=""
    [ $boxes -eq 0 ] || evert="expose -evert t:RM_IHPSG13_*"
    yosys -q -l "$run/$side.log" -p "
        read_verilog $run/cells.v
        read_slang --ignore-assertions --keep-hierarchy --top mcb $files
        hierarchy -top $module
        rename $module $side
        proc
        flatten
        hierarchy -top $side
        $evert
        opt_expr
        opt_clean
        write_rtlil $run/$side.il
    " > /dev/null 2>&1 || { echo "$label: undecided, $instance of the $side copy does not build (see $run/$side.log)"; exit 1; }
done

# ---------------------------------------------------------------------------
# Miter
# ---------------------------------------------------------------------------

yosys -q -p "read_rtlil $run/gold.il; write_json $run/gold.json" > /dev/null
python3 "$helper" top "$run/gold.json" "$run/top.sv" "$run/clocking" ${addresses[@]+"${addresses[@]}"} \
    || { echo "$label: undecided, no miter (see the message above)"; exit 1; }
clocking=$(head -1 "$run/clocking")
model="$clocking clock model"
[ $boxes -eq 0 ] || model="$model, macros as boxes"
for address in ${addresses[@]+"${addresses[@]}"}; do
    model="$model, ${address%%=*} inverted by ${address#*=} at each access"
done

# One clock: each step is a clock cycle and an asynchronous reset acts at
# once. Several clocks or a gated clock: every clock is a free input sampled
# on one global step, so edges of the clocks come in any order and rate.
if [ "$clocking" = "multi" ]; then
    clock_model="clk2fflogic"
    global_step="on"
else
    clock_model="async2sync"
    global_step="off"
fi

cat > "$run/proof.sby" <<EOF
[options]
mode prove
multiclock $global_step
depth 200

[engines]
abc pdr
smtbmc yices

[script]
read_rtlil gold.il
read_rtlil gate.il
read_verilog -formal top.sv
prep -top mutant_proof_top
flatten
memory_map
$clock_model
techmap
opt -fast
setundef -zero -init
opt_clean

[files]
$run/gold.il
$run/gate.il
$run/top.sv
EOF

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

start=$(date +%s)
set +e
(cd "$run" && timeout --kill-after=30 "$budget" sby -f proof.sby > sby.log 2>&1)
set -e
spent=$(( $(date +%s) - start ))
status=$(awk 'NR == 1 { print $1 }' "$run/proof/status" 2>/dev/null || true)

case $status in
    PASS)
        echo "$label: proved equal at $type ($instance), $model, ${spent} s"
        exit 0
        ;;
    FAIL)
        # A PDR trace can be longer than needed. A bounded run to the failing
        # step gives the shortest one, which is shown instead if it ends
        # within two minutes.
        vcd=$(ls "$run"/proof/engine_*/trace.vcd 2>/dev/null | head -1)
        depth=$(sed -n 's/.*failed assertion .* step \([0-9]*\).*/\1/p' "$run/sby.log" | head -1)
        if [ -n "$depth" ]; then
            sed -e '/^depth /d' -e 's/^mode prove$/mode bmc\ndepth '$((depth + 1))'/' \
                -e '/^abc pdr$/d' "$run/proof.sby" > "$run/shortest.sby"
            (cd "$run" && timeout --kill-after=30 $(( budget < 120 ? budget : 120 )) sby -f shortest.sby > shortest.log 2>&1) || true
            if [ -f "$run/shortest/engine_0/trace.vcd" ]; then
                vcd=$run/shortest/engine_0/trace.vcd
            fi
        fi
        if [ -z "$vcd" ]; then
            echo "$label: differs at $type ($instance), no trace written (see $run/sby.log)"
            exit 1
        fi
        if ! trace=$(python3 "$helper" trace "$vcd" "$run/trace.txt" "$run/top.sv" "$run/clocking"); then
            echo "$label: differs at $type ($instance), but its trace shows no output difference ($vcd)"
            exit 1
        fi
        echo "$label: differs at $type ($instance), $model, trace $trace (table in $run/trace.txt)"
        exit 1
        ;;
    *)
        # How far the bounded search and PDR got, which is no proof
        reached=$(sed -n 's/.*basecase: .*Checking assertions in step \([0-9]*\).*/\1/p' "$run/sby.log" | tail -1)
        frame=$(sed -n 's/.*engine_0: *\([0-9][0-9]*\) : .*/\1/p' "$run/sby.log" | tail -1)
        echo "$label: undecided at $type ($instance) after ${spent} s, $model, no difference in the first ${reached:-0} steps, PDR at frame ${frame:-0} (see $run/sby.log)"
        exit 1
        ;;
esac
