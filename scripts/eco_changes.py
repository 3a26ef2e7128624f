#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_changes.py : change list of the ECO against release 1.0
# ---------------------------------------------------------------------------
"""Compare two synthesized netlists of the top and write the change list.

Usage: eco_changes.py BASE.v ECO.v OUT.rst [NEW_PREFIX]

The ECO may add ports and registers under NEW_PREFIX only, and may remove no
port or register of the base. Any other difference stops the script with
exit 1, after the list is written.
"""

import collections
import re
import sys

PORT_RE = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);")
INST_RE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\(")
REGISTER_RE = re.compile(r"^sg13g2_(s?df|dl)")
MACRO_RE = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
TIE_RE = re.compile(r"^\s*sg13g2_tie(lo|hi)\s+\S+\s*\(\s*\.L_(?:LO|HI)\(\s*(\\\S+\s|[^\s)]+)\s*\)", re.M)
PIN_RE = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def macro_pins(path):
    """Each macro pin bit and what drives it: 0, 1 or a signal name."""
    text = open(path).read()
    ties = {net.strip(): value for value, net in
            ((("0" if kind == "lo" else "1"), net) for kind, net in TIE_RE.findall(text))}
    pins = {}
    for master, name, body in MACRO_RE.findall(text):
        name = name.lstrip("\\")
        for pin, value in PIN_RE.findall(body):
            value = value.strip()
            bits = [v.strip() for v in value.strip("{}").split(",")] if value.startswith("{") else [value]
            width = len(bits)
            for index, net in enumerate(bits):
                bit = width - 1 - index
                key = (name, f"{pin}[{bit}]" if width > 1 else pin)
                if net in ("1'b0", "1'h0"):
                    pins[key] = "0"
                elif net in ("1'b1", "1'h1"):
                    pins[key] = "1"
                else:
                    pins[key] = ties.get(net, "signal")
    return pins


def read_netlist(path):
    ports = {}
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = PORT_RE.match(line)
            if match:
                direction, _, msb, lsb, names = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for name in names.split(","):
                    ports[name.strip()] = (direction, width)
                continue
            match = INST_RE.match(line)
            if match:
                master, name = match.groups()
                cells[name.lstrip("\\")] = master
    if not cells:
        sys.exit(f"eco_changes: no cells read from {path}")
    return ports, cells


def registers(cells):
    return {name: master for name, master in cells.items() if REGISTER_RE.match(master)}


def group_of(name):
    # Register name without its bit indices and synthesis suffix
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[]", base)


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    base_path, eco_path, out_path = sys.argv[1:4]
    prefix = sys.argv[4] if len(sys.argv) == 5 else "u_mbist."

    base_ports, base_cells = read_netlist(base_path)
    eco_ports, eco_cells = read_netlist(eco_path)
    base_regs = registers(base_cells)
    eco_regs = registers(eco_cells)

    added_ports = sorted(set(eco_ports) - set(base_ports))
    removed_ports = sorted(set(base_ports) - set(eco_ports))
    changed_ports = sorted(p for p in set(base_ports) & set(eco_ports) if base_ports[p] != eco_ports[p])
    added_regs = sorted(set(eco_regs) - set(base_regs))
    removed_regs = sorted(set(base_regs) - set(eco_regs))
    stray_regs = [r for r in added_regs if not r.startswith(prefix)]

    base_pins = macro_pins(base_path)
    eco_pins = macro_pins(eco_path)
    if not base_pins:
        sys.exit(f"eco_changes: no macro pins read from {base_path}")
    pin_changes = collections.Counter()
    pin_errors = []
    for key in sorted(set(base_pins) | set(eco_pins)):
        before = base_pins.get(key, "missing")
        after = eco_pins.get(key, "missing")
        if before == after:
            continue
        pin = re.sub(r"\[\d+\]$", "", key[1])
        pin_changes[(key[0], pin, before, after)] += 1
        if before == "signal" or "missing" in (before, after):
            pin_errors.append(f"{key[0]}/{key[1]}: {before} to {after}")

    base_count = collections.Counter(base_cells.values())
    eco_count = collections.Counter(eco_cells.values())
    masters = sorted(set(base_count) | set(eco_count))

    errors = []
    if removed_ports:
        errors.append(f"{len(removed_ports)} base ports removed")
    if changed_ports:
        errors.append(f"{len(changed_ports)} base ports changed direction or width")
    if removed_regs:
        errors.append(f"{len(removed_regs)} base registers removed")
    if stray_regs:
        errors.append(f"{len(stray_regs)} new registers outside {prefix}")
    if not added_regs:
        errors.append("no register added")
    if pin_errors:
        errors.append(f"{len(pin_errors)} macro pin bits changed from a 1.0 signal or lost")

    lines = []
    title = "ECO change list against release 1.0"
    lines += [title, "=" * len(title), ""]
    lines += [f"Generated by scripts/eco_changes.py from ``{base_path}`` (base) and ``{eco_path}`` (ECO).", ""]
    lines += ["Summary", "-------", ""]
    lines += [f"{'Item':<32} {'Base':>8} {'ECO':>8} {'Change':>8}"]
    summary = [
        ("cells", len(base_cells), len(eco_cells)),
        ("registers", len(base_regs), len(eco_regs)),
        ("ports", len(base_ports), len(eco_ports)),
        ("tie cells", sum(base_count[m] for m in masters if m.startswith("sg13g2_tie")),
         sum(eco_count[m] for m in masters if m.startswith("sg13g2_tie"))),
    ]
    for item, base, eco in summary:
        lines.append(f"{item:<32} {base:>8} {eco:>8} {eco - base:>+8}")
    lines.append("")

    lines += ["New ports", "---------", ""]
    for port in added_ports:
        direction, width = eco_ports[port]
        lines.append(f"- ``{port}`` {direction}, {width} bit{'s' if width > 1 else ''}")
    lines.append("")

    lines += ["New registers by group", "----------------------", ""]
    groups = collections.Counter(group_of(r) for r in added_regs)
    for group, count in sorted(groups.items()):
        lines.append(f"- ``{group}``: {count}")
    lines.append("")

    lines += ["Macro pins", "----------", ""]
    lines += ["Macro pins whose connection changes, by pin, from a constant (0 or 1) to",
              "a signal or to the other constant. In the 1.0 layout every tied pin has a",
              "tie cell of its own, named after the macro, which the ECO removes where the",
              "pin becomes a signal and turns over where it changes constant.", ""]
    lines += [f"{'Macro':<34} {'Pin':<14} {'From':>6} {'To':>8} {'Bits':>5}"]
    tie_removed = 0
    tie_swapped = 0
    for (macro, pin, before, after), count in sorted(pin_changes.items()):
        lines.append(f"{macro:<34} {pin:<14} {before:>6} {after:>8} {count:>5}")
        if before in ("0", "1") and after == "signal":
            tie_removed += count
        elif before in ("0", "1") and after in ("0", "1"):
            tie_swapped += count
    lines += ["", f"Tie cells removed in the 1.0 layout: {tie_removed}. "
              f"Tie cells turned over: {tie_swapped}.", ""]

    lines += ["Cells by master", "---------------", ""]
    lines += [f"{'Master':<32} {'Base':>8} {'ECO':>8} {'Change':>8}"]
    for master in masters:
        if base_count[master] != eco_count[master]:
            lines.append(f"{master:<32} {base_count[master]:>8} {eco_count[master]:>8} "
                         f"{eco_count[master] - base_count[master]:>+8}")
    lines.append("")

    lines += ["Result", "------", ""]
    if errors:
        lines += [f"- FAIL: {error}" for error in errors]
        for name in removed_ports + changed_ports + removed_regs + stray_regs + pin_errors:
            lines.append(f"  - ``{name}``")
    else:
        lines.append("- PASS: ports and registers of the base are kept, and every new register is under "
                     f"``{prefix.rstrip('.')}``")
    lines.append("")

    with open(out_path, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines[-(len(errors) + 2):]))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
