#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_wiring_damage.py : a routed DEF with one run of one net moved a track
# ---------------------------------------------------------------------------
"""Write a copy of a routed DEF in which the first straight run of the named
net lies one routing track further: a vertical run moves by the x pitch and
a horizontal run by the y pitch. The wiring check must fail on the copy.

Usage: eco_wiring_damage.py IN.def NET PITCH_X PITCH_Y OUT.def
"""

import re
import sys


def main():
    if len(sys.argv) != 6:
        print(__doc__)
        sys.exit(2)
    in_path, net, pitch_x, pitch_y, out_path = sys.argv[1:]
    pitch_x, pitch_y = int(pitch_x), int(pitch_y)
    run = re.compile(r"^(\s*(?:\+ ROUTED|NEW) Metal\d \( )(-?\d+|\*) (-?\d+|\*)( \) \( )(-?\d+|\*) (-?\d+|\*)( \).*)$")
    in_nets = False
    in_net = False
    moved = None
    with open(in_path) as source, open(out_path, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            elif in_nets and words[:1] == ["-"]:
                in_net = words[1] == net
            if in_net and moved is None:
                match = run.match(line.rstrip("\n"))
                if match and "*" not in match.group(2, 3):
                    head, x1, y1, middle, x2, y2, tail = match.groups()
                    if x2 == "*" and y2 != "*":
                        line = f"{head}{int(x1) + pitch_x} {y1}{middle}* {y2}{tail}\n"
                        moved = f"vertical run at x {x1} moved to {int(x1) + pitch_x}"
                    elif y2 == "*" and x2 != "*":
                        line = f"{head}{x1} {int(y1) + pitch_y}{middle}{x2} *{tail}\n"
                        moved = f"horizontal run at y {y1} moved to {int(y1) + pitch_y}"
            target.write(line)
    if moved is None:
        print(f"eco_wiring_damage: FAIL, no straight run of {net} found")
        sys.exit(1)
    print(f"eco_wiring_damage: {net}, {moved}")


if __name__ == "__main__":
    main()
