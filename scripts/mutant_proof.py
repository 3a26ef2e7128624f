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


def write_top(json_path, top_path, clocking_path):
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
            clocks.add(tuple(cell["connections"]["CLK"]))
    multiclock = latches or len(clocks) > 1
    clock_ports = set()
    for name, port in ports.items():
        for bits in clocks:
            if set(port["bits"]) & set(bits):
                clock_ports.add(name)

    lines = ["module mutant_proof_top ("]
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    declarations = []
    for name in inputs:
        width = len(ports[name]["bits"])
        declarations.append(f"  input wire [{width - 1}:0] {name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    for name in outputs:
        width = len(ports[name]["bits"])
        lines.append(f"  wire [{width - 1}:0] gold_{name};")
        lines.append(f"  wire [{width - 1}:0] gate_{name};")
    lines.append("")
    for side in ("gold", "gate"):
        connections = [f"    .{name}({name})" for name in inputs]
        connections += [f"    .{name}({side}_{name})" for name in outputs]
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
        lines.append(f"    assert (gold_{name} == gate_{name});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    open(top_path, "w").write("\n".join(lines) + "\n")

    with open(clocking_path, "w") as handle:
        handle.write("multi\n" if multiclock else "single\n")
        handle.write(" ".join(resets) + "\n")
        handle.write(" ".join(sorted(clock_ports)) + "\n")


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
    model, _, clock_ports = open(clocking_path).read().split("\n")[:3]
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
                if other in values and int(values[name] or "0", 2) != int(values[other] or "0", 2):
                    differing.append(f"{name[5:]} {show(values[name])}/{show(values[other])}")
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
        write_top(sys.argv[2], sys.argv[3], sys.argv[4])
    elif sys.argv[1] == "trace":
        write_trace(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5])
    else:
        sys.exit("mutant_proof.py: top JSON TOP CLOCKING | trace VCD TEXT TOP CLOCKING")
