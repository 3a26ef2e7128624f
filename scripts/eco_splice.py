#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_splice.py : the routed nets of the held routing session into a DEF
# ---------------------------------------------------------------------------
"""Copy the wiring of the named nets from the routing session's DEF into the
stage's DEF, with any cells that routing added.

Usage: eco_splice.py STAGE.def ROUTED.def NAMES.txt [NAMES.txt ...] OUT.def NEW_CELLS.txt

STAGE.def is the DEF that the routing session read; ROUTED.def is the DEF
that it wrote, in which every held net is special wiring. Each NAMES file
lists nets whose statement in the NETS section of OUT.def is taken from
ROUTED.def (name first on a line, '#' starts a comment). Every other line of
OUT.def is that of STAGE.def, except the cells that ROUTED.def adds, which
join the COMPONENTS section and are listed in NEW_CELLS.txt. The script
stops with exit 1 on a net missing from either DEF, on a routing session
that removed a cell or changed a held net's connections, and on any section
that it cannot read.
"""

import sys


def fail(text):
    print(f"eco_splice: FAIL, {text}")
    sys.exit(1)


def read_sections(path):
    """Lines of the file, and the statements of COMPONENTS and NETS by name."""
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    sections = {}
    current = None
    statement = None
    for number, line in enumerate(lines):
        words = line.split()
        if current is None:
            if len(words) == 3 and words[0] in ("COMPONENTS", "NETS") and words[2] == ";":
                current = words[0]
                sections[current] = {"head": number, "declared": int(words[1]), "order": [], "text": {},
                                     "pins": {}}
            continue
        section = sections[current]
        if words[:2] == ["END", current]:
            if statement is not None:
                fail(f"{path}:{number + 1}: statement without ';' before END {current}")
            section["end"] = number
            current = None
            continue
        if not words:
            continue
        if statement is None:
            if words[0] != "-" or len(words) < 2:
                fail(f"{path}:{number + 1}: expected '- NAME' in {current}")
            statement = {"name": words[1], "first": number, "words": []}
        statement["words"].extend(words)
        if words[-1] == ";":
            name = statement["name"]
            if name in section["text"]:
                fail(f"{path}: {current} names {name} twice")
            section["order"].append(name)
            section["text"][name] = lines[statement["first"]:number + 1]
            if current == "NETS":
                tokens = statement["words"]
                pins = []
                at = 2
                while at + 3 < len(tokens) and tokens[at] == "(" and tokens[at + 3] == ")":
                    pins.append((tokens[at + 1], tokens[at + 2]))
                    at += 4
                section["pins"][name] = frozenset(pins)
            statement = None
    for name in ("COMPONENTS", "NETS"):
        if name not in sections or "end" not in sections[name]:
            fail(f"{path}: no complete {name} section")
        if len(sections[name]["order"]) != sections[name]["declared"]:
            fail(f"{path}: {name} declares {sections[name]['declared']}, {len(sections[name]['order'])} were read")
    return lines, sections


def read_names(path):
    names = []
    try:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    names.append(line.split()[0])
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    return names


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        sys.exit(2)
    stage_path, routed_path = sys.argv[1:3]
    name_paths = sys.argv[3:-2]
    out_path, cells_path = sys.argv[-2:]

    stage_lines, stage = read_sections(stage_path)
    _, routed = read_sections(routed_path)
    names = []
    for path in name_paths:
        names += read_names(path)
    splice = set(names)
    if not splice:
        fail("no net to splice")

    # Cells: the routing session may add cells (antenna diodes), never remove
    stage_cells = set(stage["COMPONENTS"]["order"])
    routed_cells = set(routed["COMPONENTS"]["order"])
    removed = stage_cells - routed_cells
    if removed:
        fail(f"the routing session removed {len(removed)} cells, among them {sorted(removed)[0]}")
    added = [name for name in routed["COMPONENTS"]["order"] if name not in stage_cells]

    # Nets: the spliced ones from the session, the rest as they were. A
    # held net is special wiring in the session's DEF and keeps its lines.
    stage_nets = stage["NETS"]
    routed_nets = routed["NETS"]
    for name in splice:
        if name not in stage_nets["text"]:
            fail(f"net {name} is not in {stage_path}")
        if name not in routed_nets["text"]:
            fail(f"net {name} is not among the routed nets of {routed_path}")
    added_cells = set(added)
    for name, pins in routed_nets["pins"].items():
        if name not in stage_nets["pins"]:
            fail(f"the routing session added net {name}")
        if name in splice:
            extra = {pin for pin in pins - stage_nets["pins"][name] if pin[0] not in added_cells}
            if extra or stage_nets["pins"][name] - pins:
                fail(f"the routing session changed the connections of {name}")
        elif pins != stage_nets["pins"][name]:
            fail(f"the routing session changed the connections of held net {name}")

    out = []
    components = stage["COMPONENTS"]
    nets = stage_nets
    number = 0
    while number < len(stage_lines):
        if number == components["head"]:
            out.append(f"COMPONENTS {components['declared'] + len(added)} ;\n")
            for name in components["order"]:
                out.extend(components["text"][name])
            for name in added:
                out.extend(routed["COMPONENTS"]["text"][name])
            number = components["end"]
            continue
        if number == nets["head"]:
            out.append(stage_lines[number])
            for name in nets["order"]:
                out.extend(routed_nets["text"][name] if name in splice else nets["text"][name])
            number = nets["end"]
            continue
        out.append(stage_lines[number])
        number += 1
    with open(out_path, "w") as handle:
        handle.writelines(out)
    with open(cells_path, "w") as handle:
        for name in added:
            handle.write(name + "\n")
    print(f"eco_splice: {len(splice)} nets spliced from {routed_path}, {len(added)} cells added, "
          f"{len(nets['order']) - len(splice)} nets kept as they were")


if __name__ == "__main__":
    main()
