#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# scan_shift.sh : scan chain flush simulation of a netlist
# ---------------------------------------------------------------------------
set -uo pipefail

# Words: [--case FILE | --cases] [NETLIST]. A netlist may also be given as a
# layout database (.odb) or DEF, which the router writes out as Verilog.

root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_WORK:-$root/build/scan}
threads=${SCAN_THREADS:-2}
time_limit=${SCAN_TIME_LIMIT:-600}
flow_build=${FLOW_BUILD:-$root/build/mcb}
testbench=$root/tb/scan_shift_tb.sv
chains=16

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "SCAN_THREADS '$threads' is not a thread count"
[[ $time_limit =~ ^[1-9][0-9]*$ ]] || fail "SCAN_TIME_LIMIT '$time_limit' is not a number of seconds"

case_file=""
self_test=0
netlist=""
while [ $# -gt 0 ]; do
    case $1 in
        --case)  [ $# -ge 2 ] || fail "--case needs a file"; case_file=$2; shift 2 ;;
        --cases) self_test=1; shift ;;
        -*)      fail "unknown option $1" ;;
        *)       [ -z "$netlist" ] || fail "more than one netlist"; netlist=$1; shift ;;
    esac
done
[ $self_test -eq 0 ] || [ -z "$case_file" ] || fail "--case and --cases exclude each other"

# ---------------------------------------------------------------------------
# Damaged copies
# ---------------------------------------------------------------------------

# Runs the real netlist, then every case of tests/cases, each of which must
# fail with the line that its expect comment names.
if [ $self_test -eq 1 ]; then
    cases=("$root"/tests/cases/scan_shift_*.case)
    [ -f "${cases[0]}" ] || fail "no case in tests/cases"
    mkdir -p "$work" || fail "cannot make $work"
    netlist_word=()
    [ -z "$netlist" ] || netlist_word=("$(realpath "$netlist")")
    status=0
    if SCAN_WORK=$work/real bash "$0" "${netlist_word[@]}" > "$work/real.log" 2>&1; then
        echo "scan_shift: real netlist passes ($(grep -m1 'scan_shift: PASS' "$work/real.log"))"
    else
        echo "scan_shift: real netlist fails"
        tail -20 "$work/real.log"
        status=1
    fi
    for case_path in "${cases[@]}"; do
        name=$(basename "$case_path" .case)
        expect=$(sed -n 's/^# expect: //p' "$case_path")
        [ -n "$expect" ] || { echo "scan_shift: $name names no expected failure"; status=1; continue; }
        SCAN_WORK=$work/$name bash "$0" --case "$case_path" "${netlist_word[@]}" > "$work/$name.log" 2>&1
        code=$?
        if [ $code -ne 1 ]; then
            echo "scan_shift: $name ended with $code, a failure (1) on '$expect' was expected"
            status=1
        elif ! grep -qF "scan_shift: FAIL $expect" "$work/$name.log"; then
            echo "scan_shift: $name failed, but not on '$expect'"
            grep "scan_shift: FAIL" "$work/$name.log" | head -5
            status=1
        else
            echo "scan_shift: $name fails on '$expect' as expected"
        fi
    done
    exit $status
fi

# ---------------------------------------------------------------------------
# Tools and inputs
# ---------------------------------------------------------------------------

for tool in poppy python3; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$testbench" ] || fail "no testbench $testbench"
[ -z "$case_file" ] || [ -f "$case_file" ] || fail "no case file $case_file"

# The final netlist, else the newest of the routed, clock tree and placed
# ones, else the newest of their databases
if [ -z "$netlist" ]; then
    if [ -f "$flow_build/6_final.v" ]; then
        netlist=$flow_build/6_final.v
    else
        netlist=$(ls -t "$flow_build"/{5_route,4_cts,3_place}.v 2>/dev/null | head -1)
        [ -n "$netlist" ] || netlist=$(ls -t "$flow_build"/{5_route,4_cts,3_place}.odb 2>/dev/null | head -1)
        [ -n "$netlist" ] || fail "no netlist or database in $flow_build (6_final.v, 5_route, 4_cts, 3_place)"
    fi
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
netlist=$(realpath "$netlist")
echo "scan_shift: netlist $netlist"

mkdir -p "$work" || fail "cannot make $work"
work=$(realpath "$work")
rm -f "$work"/{netlist.v,chains.f,files.f,sim.log,write_netlist.tcl,write_netlist.log}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
)
for model in "${cell_models[@]}"; do
    [ -f "$model" ] || fail "no cell model $model"
done

# ---------------------------------------------------------------------------
# Netlist from a layout database
# ---------------------------------------------------------------------------

case $netlist in
    *.odb|*.def)
        command -v laypnr > /dev/null || fail "no laypnr on PATH"
        [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
        platform_dir=$FLOW_HOME/platforms/ihp-sg13g2
        sram_dir=$kit/sg13g2_sram
        if [ "${netlist##*.}" = odb ]; then
            read_line="read_db $netlist"
        else
            read_line="read_def $netlist"
        fi
        cat > "$work/write_netlist.tcl" <<EOF
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $sram_dir/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
$read_line
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $work/netlist.v
EOF
        laypnr -threads "$threads" -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
            || { tail -5 "$work/write_netlist.log"; fail "the router could not write a netlist from $netlist"; }
        [ -s "$work/netlist.v" ] || fail "the router wrote no netlist from $netlist"
        netlist=$work/netlist.v
        ;;
esac

# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

# The lengths come from the netlist itself, so a chain that a later stage
# changed is measured as it stands. The trace walks from each scan output
# back through repeaters and scan flops (Q or Q_N to the next SCD) to its
# scan input, and every scan flop must lie on exactly one chain.
python3 - "$netlist" "$work" "$chains" "$case_file" <<'PYTHON' || fail "netlist trace"
import re
import sys

netlist_path, work, chain_count, case_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]

NAME = r"(?:\\\S+\s(?:\s*\[\d+\])?|[A-Za-z_][\w$]*(?:\[\d+\])?)"
statement_pattern = re.compile(r"(?:\\\S+\s|[^;\\])+;")
instance_pattern = re.compile(r"\s*(\w+)\s+(" + NAME + r")\s*\((.*)\)\s*;\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*(" + NAME + r"|\{(?:\\\S+\s|[^}\\])*\}|1'b[01])?\s*\)", re.S)
alias_pattern = re.compile(r"\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;\s*$", re.S)
declaration_pattern = re.compile(r"\s*(module|input|output|inout|wire|supply0|supply1)\b", re.S)

# Output pins of the kit's cells
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}

def stop(message):
    print("scan_shift: FAIL " + message)
    sys.exit(1)

# ---------------------------------------------------------------------------
# Netlist statements
# ---------------------------------------------------------------------------

def parse(text):
    head = re.search(r"^\s*module\s+mcb\s*\(", text, re.M)
    if head is None:
        stop("trace: no module mcb in the netlist")
    end = text.find("endmodule", head.start())
    if end < 0:
        stop("trace: module mcb has no end")
    cells = {}
    spans = {}
    aliases = {}
    for match in statement_pattern.finditer(text, head.start(), end):
        words = match.group(0)
        if declaration_pattern.match(words):
            continue
        alias = alias_pattern.match(words)
        if alias:
            aliases[re.sub(r"\s+\[", "[", alias.group(1).strip())] = re.sub(r"\s+\[", "[", alias.group(2).strip())
            continue
        instance = instance_pattern.match(words)
        if instance is None:
            stop("trace: statement not understood: " + " ".join(words.split())[:120])
        name = instance.group(2).strip()
        pins = {}
        for pin, net in pin_pattern.findall(instance.group(3)):
            # A bit of an escaped bus is written "\\name [3]"
            pins[pin] = re.sub(r"\s+\[", "[", net.strip())
        cells[name] = (instance.group(1), pins)
        spans[name] = (match.start(), match.end())
    return cells, spans, aliases

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

def resolve(aliases, net):
    for _ in range(16):
        if net not in aliases:
            return net
        net = aliases[net]
    stop("trace: assignments of " + net + " form a loop")

def drivers(cells, aliases):
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[resolve(aliases, net)] = (name, pin)
    return driver

def trace(cells, aliases):
    driver = drivers(cells, aliases)
    scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    if not scan_flops:
        stop("trace: the netlist holds no scan flop")
    on_chain = {}
    chains = []
    faults = []
    for chain in range(chain_count):
        net = resolve(aliases, "scan_out[%d]" % chain)
        members = []
        invert = 0
        while True:
            if re.fullmatch(r"scan_in\[\d+\]", net):
                if net != "scan_in[%d]" % chain:
                    faults.append("chain %d trace: starts at %s" % (chain, net))
                break
            if net not in driver:
                faults.append("chain %d trace: net '%s' after %d flops has no driver" % (chain, net, len(members)))
                break
            name, pin = driver[net]
            master, pins = cells[name]
            if "SCD" in pins:
                if name in on_chain:
                    faults.append("chain %d trace: %s is on chain %d too" % (chain, name, on_chain[name]))
                    break
                on_chain[name] = chain
                members.append(name)
                invert ^= pin == "Q_N"
                net = resolve(aliases, pins.get("SCD", ""))
            elif re.match(r"sg13g2_(buf|dlygate)", master):
                net = resolve(aliases, pins.get("A", ""))
            elif re.match(r"sg13g2_inv", master):
                invert ^= 1
                net = resolve(aliases, pins.get("A", ""))
            else:
                faults.append("chain %d trace: %s (%s) after %d flops" % (chain, name, master, len(members)))
                break
        members.reverse()
        chains.append((members, invert))

    unchained = sorted(scan_flops - set(on_chain))
    if unchained:
        faults.append("trace: %d scan flops on no chain, first %s" % (len(unchained), unchained[0]))
    if faults:
        for fault in faults:
            print("scan_shift: FAIL " + fault)
        sys.exit(1)
    return chains

text = open(netlist_path).read()
cells, spans, aliases = parse(text)
chains = trace(cells, aliases)

# ---------------------------------------------------------------------------
# Case damage
# ---------------------------------------------------------------------------

# A case names one damage and one chain. The damage lands on the chain's
# middle flop, and the damaged copy is traced again like any netlist, or it
# lands on the expected length.
damage = None
if case_path:
    for line in open(case_path):
        words = line.split()
        if words and words[0] == "damage":
            if damage is not None or len(words) != 3:
                stop("case: " + case_path + " needs exactly one line 'damage KIND CHAIN'")
            damage = (words[1], int(words[2]))
    if damage is None:
        stop("case: " + case_path + " names no damage")

def rewire(text, spans, edits):
    targets = [target for target, pin, net in edits]
    if len(set(targets)) != len(targets):
        stop("case: one flop is rewired twice")
    for target, pin, net in sorted(edits, key=lambda edit: spans[edit[0]][0], reverse=True):
        first, last = spans[target]
        # An escaped name ends at white space
        connection = "." + pin + "(" + net + (" )" if net.startswith("\\") else ")")
        words, count = re.subn(r"\." + pin + r"\(\s*(?:" + NAME + r"|1'b[01])?\s*\)",
                               lambda match: connection, text[first:last])
        if count != 1:
            stop("case: %s has no single pin %s" % (target, pin))
        text = text[:first] + words + text[last:]
        print("scan_shift: case connects %s of %s to '%s'" % (pin, target, net))
    return text

repin = {
    "scan_enable_low": ("SCE", "1'b0"),
    "clock_open": ("CLK", ""),
    "reset_low": ("RESET_B", "1'b0"),
    "scan_input_open": ("SCD", ""),
}
extra_length = [0] * chain_count
if damage is not None:
    kind, chain = damage
    if not 0 <= chain < chain_count:
        stop("case: no chain %d" % chain)
    middle = len(chains[chain][0]) // 2
    target = chains[chain][0][middle]
    if kind == "length":
        extra_length[chain] = 1
        print("scan_shift: case expects one flop more on chain %d" % chain)
    elif kind in repin:
        pin, net = repin[kind]
        text = rewire(text, spans, [(target, pin, net)])
    elif kind == "gate_enable_low":
        # The first flop from the middle on that sits behind a clock gate
        driver = drivers(cells, aliases)
        gate = None
        for name in chains[chain][0][middle:]:
            net = resolve(aliases, cells[name][1].get("CLK", ""))
            while gate is None and net in driver:
                source, pin = driver[net]
                if pin == "GCLK":
                    gate = source
                elif re.match(r"sg13g2_(buf|inv|dlygate)", cells[source][0]):
                    net = resolve(aliases, cells[source][1].get("A", ""))
                else:
                    break
            if gate is not None:
                break
        if gate is None:
            stop("case: no clock gate behind the second half of chain %d" % chain)
        text = rewire(text, spans, [(gate, "SCE", "1'b0")])
    elif kind == "cross_domain":
        # The middle flops of this chain and of a chain on another clock
        # trade places, so both chains keep their lengths.
        other = 0 if chain >= 12 else 12
        partner_middle = len(chains[other][0]) // 2
        partner = chains[other][0][partner_middle]
        after = chains[chain][0][middle + 1]
        partner_after = chains[other][0][partner_middle + 1]
        text = rewire(text, spans, [
            (target, "SCD", cells[partner][1]["SCD"]),
            (partner, "SCD", cells[target][1]["SCD"]),
            (after, "SCD", cells[partner_after][1]["SCD"]),
            (partner_after, "SCD", cells[after][1]["SCD"]),
        ])
    else:
        stop("case: unknown damage " + kind)
    if kind != "length":
        cells, spans, aliases = parse(text)
        chains = trace(cells, aliases)
lengths = [len(members) + extra for (members, invert), extra in zip(chains, extra_length)]

with open(work + "/netlist.v", "w") as out:
    out.write(text)

# Plusargs of the testbench
with open(work + "/chains.f", "w") as out:
    for chain, (members, invert) in enumerate(chains):
        out.write("+length%d=%d +invert%d=%d\n" % (chain, lengths[chain], chain, invert))
for chain, (members, invert) in enumerate(chains):
    print("scan_shift: chain %2d traced %4d flops%s" % (chain, len(members), ", inverted" if invert else ""))
print("scan_shift: %d scan flops on %d chains" % (sum(len(members) for members, invert in chains), chain_count))
PYTHON

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# The kit's own cell models run in four states with their timing left out,
# so any flop that the flush does not reach stays unknown at its output.
{
    printf '%s\n' "${cell_models[@]}"
    echo "$work/netlist.v"
    echo "$testbench"
    cat "$work/chains.f"
} > "$work/files.f"

start=$(date +%s)
timeout "$time_limit" poppy sim -f "$work/files.f" --top scan_shift_tb --seed 1 -nospecify \
    --threads "$threads" --build-threads "$threads" > "$work/sim.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
grep "^scan_shift:" "$work/sim.log"
[ $code -ne 124 ] || fail "the simulator passed the time limit of $time_limit s"
[ $code -eq 0 ] || { grep -v "^scan_shift:" "$work/sim.log" | tail -10; fail "the simulator ended with $code after $seconds s"; }

ok_lines=$(grep -c "^scan_shift: chain .* ok$" "$work/sim.log")
grep -q "^scan_shift: PASS $chains chains" "$work/sim.log" || fail "no pass line from the simulator"
[ "$ok_lines" -eq $chains ] || fail "$ok_lines of $chains chains reported"
echo "scan_shift: simulation took $seconds s"
