#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# mutant_proof.py : miter top and trace of a mutant proof
# ---------------------------------------------------------------------------

import json
import re
import sys


# ---------------------------------------------------------------------------
# Miter top
# ---------------------------------------------------------------------------

def reset_level(name):
    if "rst" not in name:
        return None
    return 0 if name.endswith("_n") else 1


# The pins of a boxed macro carry its instance path, which is no plain name.
def plain(name):
    return re.sub(r"\W", "_", name)


def pin(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# A macro address pin and the bits that the mutant inverts. The mutated
# copy's address must equal the original's with those bits inverted in every
# cycle in which the port is enabled and the BIST pins are not selected, and
# is free while the port is idle.
def address_rules(arguments, outputs):
    rules = {}
    for argument in arguments:
        name, _, mask = argument.partition("=")
        cell, _, address = name.rpartition(".")
        if not re.fullmatch(r"[AB]_ADDR", address) or not mask:
            sys.exit(f"mutant_proof.py: {argument} is no MACRO.A_ADDR=MASK or MACRO.B_ADDR=MASK")
        enable = f"{cell}.{address[0]}_MEN"
        select = f"{cell}.{address[0]}_BIST_EN"
        for needed in (name, enable, select):
            if needed not in outputs:
                sys.exit(f"mutant_proof.py: the instance has no macro pin {needed}")
        rules[name] = (enable, select, int(mask, 0))
    return rules


def write_top(json_path, top_path, clocking_path, arguments):
    design = json.load(open(json_path))
    gold = design["modules"]["gold"]
    ports = gold["ports"]

    # A descriptor FIFO has two clocks and a transmitter gates the clocks of
    # its row buffer through latches. Both need the global-step model.
    clocks = set()
    latches = False
    for cell in gold["cells"].values():
        kind = cell["type"]
        if "latch" in kind:
            latches = True
        elif "CLK" in cell["connections"]:
            # an asynchronous memory read has a constant clock
            bits = tuple(cell["connections"]["CLK"])
            if any(isinstance(bit, int) for bit in bits):
                clocks.add(bits)
    multiclock = latches or len(clocks) > 1
    clock_ports = set()
    for name, port in ports.items():
        for bits in clocks:
            if set(port["bits"]) & set(bits):
                clock_ports.add(name)

    lines = ["module mutant_proof_top ("]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    if len({plain(name) for name in inputs + outputs}) != len(inputs + outputs):
        sys.exit("mutant_proof.py: two ports of the instance have one plain name")
    rules = address_rules(arguments, outputs)
    declarations = []
    for name in inputs:
        width = len(ports[name]["bits"])
        declarations.append(f"  input wire [{width - 1}:0] {plain(name)}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    for name in outputs:
        width = len(ports[name]["bits"])
        lines.append(f"  wire [{width - 1}:0] gold_{plain(name)};")
        lines.append(f"  wire [{width - 1}:0] gate_{plain(name)};")
    lines.append("")
    for side in ("gold", "gate"):
        connections = [f"    .{pin(name)}({plain(name)})" for name in inputs]
        connections += [f"    .{pin(name)}({side}_{plain(name)})" for name in outputs]
        lines.append(f"  {side} u_{side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # Every reset is held in the first step, so both copies start from their
    # reset state, and is free afterwards.
    resets = []
    for name in inputs:
        level = reset_level(name)
        if level is not None:
            resets.append(name)
            lines.append(f"  initial assume ({name} == 1'b{level});")
    lines.append("")
    lines.append("  always @* begin")
    for name in outputs:
        if name in rules:
            enable, select, mask = rules[name]
            width = len(ports[name]["bits"])
            lines.append(f"    if (gold_{plain(enable)} && !gold_{plain(select)})")
            lines.append(f"      assert (gate_{plain(name)} == (gold_{plain(name)} ^ {width}'h{mask:x}));")
        else:
            lines.append(f"    assert (gold_{plain(name)} == gate_{plain(name)});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(top_path, "w").write("\n".join(lines) + "\n")

    with open(clocking_path, "w") as handle:
        handle.write("multi\n" if multiclock else "single\n")
        handle.write(" ".join(resets) + "\n")
        handle.write(" ".join(sorted(clock_ports)) + "\n")
        handle.write(" ".join(f"{plain(name)},{plain(enable)},{plain(select)},{mask}"
                              for name, (enable, select, mask) in rules.items()) + "\n")


# ---------------------------------------------------------------------------
# Trace
# ---------------------------------------------------------------------------

def read_vcd(path):
    # Steps are counted in smt_step, by smtbmc and by the replay of a PDR
    # witness alike.
    names = {}
    scope = []
    steps = []
    current = {}
    step_code = None
    step = None
    touched = False

    # The writer closes the trace with one more step number and no values.
    def assign(code, value):
        nonlocal step, touched
        if code == step_code:
            number = int(value, 2)
            if step is not None and number != step:
                steps.append(dict(current))
                touched = False
            step = number
        for name in names.get(code, []):
            current[name] = value
            touched = True

    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if words[4] == "smt_step":
                step_code = words[3]
            elif len(scope) == 1:
                # only the top scope holds the ports and both copies' outputs
                names.setdefault(words[3], []).append(words[4])
        elif words[0].startswith("b"):
            assign(words[1], words[0][1:])
        elif words[0][0] in "01xz" and len(words) == 1:
            assign(words[0][1:], words[0][0])
    if step is not None and touched:
        steps.append(dict(current))
    return steps


def show(value):
    if re.fullmatch(r"[01]+", value):
        number = int(value, 2)
        return str(number) if len(value) == 1 else hex(number)
    return value


def write_trace(vcd_path, text_path, top_path, clocking_path):
    ports = re.findall(r"input wire \[\d+:0\] (\w+)", open(top_path).read())
    model, _, clock_ports, rule_line = open(clocking_path).read().split("\n")[:4]
    rules = {}
    for rule in rule_line.split():
        name, enable, select, mask = rule.split(",")
        rules[name] = (enable, select, int(mask))
    if model == "single":
        # a step is a whole clock cycle, so the clock input carries nothing
        ports = [name for name in ports if name not in clock_ports.split()]
    steps = read_vcd(vcd_path)
    table = []
    summary = []
    previous = {}
    first_difference = None
    for index, values in enumerate(steps):
        changed = []
        for name in ports:
            if name in values and (index == 0 or values[name] != previous.get(name)):
                changed.append(f"{name}={show(values[name])}")
        differing = []
        for name in sorted(values):
            if name.startswith("gold_"):
                other = "gate_" + name[5:]
                if other not in values:
                    continue
                expected = int(values[name] or "0", 2)
                if name[5:] in rules:
                    enable, select, mask = rules[name[5:]]
                    if values.get("gold_" + enable) != "1" or values.get("gold_" + select) != "0":
                        continue
                    expected ^= mask
                if expected != int(values[other] or "0", 2):
                    difference = f"{name[5:]} {show(values[name])}/{show(values[other])}"
                    if name[5:] in rules:
                        difference += f", {hex(expected)} expected"
                    differing.append(difference)
        table.append(f"step {index:3d}  inputs: {' '.join(changed) or '-'}")
        if differing:
            table.append(f"          outputs original/mutant: {'; '.join(differing)}")
            if first_difference is None:
                first_difference = index
        summary.append(f"{index}: {' '.join(changed) or '-'}")
        previous = values
    with open(text_path, "w") as handle:
        handle.write("\n".join(table) + "\n")
    if first_difference is None:
        print("no output difference in the trace")
        sys.exit(1)
    shown = "; ".join(summary[:first_difference + 1])
    if len(summary) > 12:
        shown = f"{len(summary)} steps"
    difference = [line for line in table if "original/mutant" in line][0].split(": ", 1)[1]
    print(f"{shown}; at step {first_difference} original/mutant {difference}")


if __name__ == "__main__":
    if sys.argv[1] == "top":
        write_top(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif sys.argv[1] == "trace":
        write_trace(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        sys.exit("mutant_proof.py: top JSON TOP CLOCKING [PIN=MASK ...] | trace VCD TEXT TOP CLOCKING")
