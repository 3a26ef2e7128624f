#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_touched.py : nets that the ECO must route
# ---------------------------------------------------------------------------
"""List the nets of an ECO DEF that are new or whose connections differ from
the base DEF, one name a line. Every other net keeps its base wiring.

Usage: eco_touched.py BASE.def ECO.def OUT.txt GROWN.txt

A net is compared by its set of connections as the NETS section writes
them. GROWN.txt lists the 1.0 nets of OUT.txt that only gained
connections: their 1.0 wiring still serves every 1.0 pin, so it stays in
place and the router only adds to it. Any line that cannot be read stops the script with exit 1, and so
does an ECO DEF in which no net is new or changed.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_wiring import Unreadable, read_nets  # noqa: E402


def main():
    if len(sys.argv) != 5:
        print(__doc__)
        sys.exit(2)
    base_path, eco_path, out_path, grown_path = sys.argv[1:]
    try:
        base = read_nets(base_path)
        eco = read_nets(eco_path)
    except Unreadable as error:
        print(f"eco_touched: FAIL, {error}")
        sys.exit(1)
    new = sorted(name for name in eco if name not in base)
    changed = sorted(name for name, net in eco.items()
                     if name in base and net["pins"] != base[name]["pins"])
    grown = [name for name in changed if eco[name]["pins"] > base[name]["pins"]]
    removed = sum(1 for name in base if name not in eco)
    if not new and not changed:
        print("eco_touched: FAIL, no net is new or changed")
        sys.exit(1)
    with open(out_path, "w") as handle:
        for name in new + changed:
            handle.write(name + "\n")
    with open(grown_path, "w") as handle:
        for name in grown:
            handle.write(name + "\n")
    print(f"eco_touched: {len(new)} new nets, {len(changed)} 1.0 nets with changed connections, "
          f"{len(grown)} of them only gained connections, {removed} 1.0 nets removed, {len(eco) - len(new) - len(changed)} held")


if __name__ == "__main__":
    main()
