#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_wiring.py : 1.0 nets whose wiring the ECO changed
# ---------------------------------------------------------------------------
"""Compare the NETS sections of two routed DEFs, net by net.

Usage: eco_wiring.py BASE.def ECO.def [--released LIST] [--signoff-report JSON]
                     [--nets OUT.tsv] [--show NET ...]

With --released, the comparison is a check: it fails when a 1.0 net whose
connections the ECO did not change has changed wiring and is not named in
the release list. With --signoff-report, the sign-off run's figure
nets_rerouted (checks.frozen.figures) is read and must equal the removed,
reconnected, released-and-changed and new nets counted here.

Wiring is compared as the spans that its segments cover on each layer and
track, with its vias and patch rectangles, so neither the order in which the
router wrote them nor the points at which it split a run count. Wire end
extensions are read but not compared. Any line that cannot be read stops the
script with exit 1.
"""

import argparse
import collections
import sys


class Unreadable(Exception):
    pass


def fail(text):
    print(f"eco_wiring: FAIL, {text}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def parse_point(tokens, at, previous, where):
    """A point ( x y [extension] ), with * for the previous coordinate."""
    if tokens[at] != "(":
        raise Unreadable(f"{where}: expected '(' at '{tokens[at]}'")
    end = tokens.index(")", at)
    values = tokens[at + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"{where}: point ( {' '.join(values)} )")
    coordinates = []
    for index, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise Unreadable(f"{where}: '*' without a previous point")
            coordinates.append(previous[index])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), end + 1


def parse_wiring(tokens, where):
    """Segments, vias and patches of one ROUTED statement."""
    segments = []
    others = []
    elements = [[]]
    for token in tokens:
        if token == "NEW":
            elements.append([])
        else:
            elements[-1].append(token)
    for element in elements:
        if not element:
            raise Unreadable(f"{where}: empty wiring element")
        layer = element[0]
        rule = ""
        at = 1
        if at < len(element) and element[at] == "TAPER":
            rule = "TAPER"
            at += 1
        elif at < len(element) and element[at] == "TAPERRULE":
            rule = "TAPERRULE " + element[at + 1]
            at += 2
        points = []
        while at < len(element):
            token = element[at]
            if token == "(":
                point, at = parse_point(element, at, points[-1] if points else None, where)
                points.append(point)
            elif token == "RECT":
                if element[at + 1] != "(" or element[at + 6] != ")" or not points:
                    raise Unreadable(f"{where}: RECT {' '.join(element[at + 1:at + 7])}")
                others.append(("patch", layer, points[-1][:2], tuple(int(v) for v in element[at + 2:at + 6])))
                at += 7
            elif token in ("VIRTUAL", "MASK", "STYLE", "SHAPE"):
                raise Unreadable(f"{where}: {token} is not read")
            elif token.startswith("(") or token.startswith(")") or token == "*":
                raise Unreadable(f"{where}: stray '{token}'")
            else:
                if not points:
                    raise Unreadable(f"{where}: via {token} without a point")
                others.append(("via", layer, points[-1][:2], token))
                at += 1
        if not points:
            raise Unreadable(f"{where}: wiring element on {layer} without a point")
        for first, second in zip(points, points[1:]):
            if first[0] != second[0] and first[1] != second[1]:
                raise Unreadable(f"{where}: diagonal segment on {layer}")
            low, high = sorted((first, second), key=lambda point: (point[0], point[1]))
            segments.append((layer, rule, low, high))
    return segments, others


def read_nets(path):
    """Each net of the NETS section: pins, use and wiring."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    nets = {}
    declared = None
    statement = []
    start_line = 0
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if declared is None:
                if len(words) == 3 and words[0] == "NETS" and words[2] == ";":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "NETS"]:
                if statement:
                    raise Unreadable(f"{path}:{start_line}: statement without ';' before END NETS")
                break
            if not words:
                continue
            if not statement:
                if words[0] != "-":
                    raise Unreadable(f"{path}:{number}: expected '- NAME', got '{line.strip()[:60]}'")
                start_line = number
            statement.extend(words)
            if statement[-1] == ";":
                where = f"{path}:{start_line}"
                try:
                    name, net = parse_statement(statement[:-1], where)
                except (ValueError, IndexError) as error:
                    raise Unreadable(f"{where}: {error}")
                if name in nets:
                    raise Unreadable(f"{path}:{start_line}: net {name} given twice")
                nets[name] = net
                statement = []
        else:
            if declared is None:
                raise Unreadable(f"{path}: no NETS section")
            raise Unreadable(f"{path}: no END NETS")
    if len(nets) != declared:
        raise Unreadable(f"{path}: NETS declares {declared} nets, {len(nets)} were read")
    return nets


def parse_statement(tokens, where):
    name = tokens[1]
    at = 2
    pins = []
    while at < len(tokens) and tokens[at] == "(":
        if at + 3 >= len(tokens) or tokens[at + 3] != ")":
            raise Unreadable(f"{where}: connection {' '.join(tokens[at:at + 4])}")
        pins.append((tokens[at + 1], tokens[at + 2]))
        at += 4
    use = "SIGNAL"
    segments = []
    others = []
    while at < len(tokens):
        if tokens[at] != "+" or at + 1 >= len(tokens):
            raise Unreadable(f"{where}: expected '+' at '{tokens[at]}'")
        keyword = tokens[at + 1]
        if keyword == "USE":
            use = tokens[at + 2]
            at += 3
        elif keyword == "NONDEFAULTRULE":
            at += 3
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            end = at + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            more_segments, more_others = parse_wiring(tokens[at + 2:end], where)
            segments += more_segments
            others += more_others
            at = end
        else:
            raise Unreadable(f"{where}: + {keyword} is not read")
    return name, {
        "pins": frozenset(pins),
        "use": use,
        "spans": merge_spans(segments),
        "others": collections.Counter(others),
    }


def merge_spans(segments):
    """Segments joined into maximal runs on each layer and track."""
    tracks = collections.defaultdict(list)
    for layer, rule, low, high in segments:
        if low[:2] == high[:2]:
            continue
        if low[1] == high[1]:
            tracks[(layer, rule, "x", low[1])].append((low[0], high[0]))
        else:
            tracks[(layer, rule, "y", low[0])].append((low[1], high[1]))
    spans = []
    for track, pieces in tracks.items():
        pieces.sort()
        start, end = pieces[0]
        for low, high in pieces[1:]:
            if low <= end:
                end = max(end, high)
            else:
                spans.append((*track, start, end))
                start, end = low, high
        spans.append((*track, start, end))
    return frozenset(spans)


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def layer_lengths(spans):
    lengths = collections.Counter()
    for layer, _, _, _, start, end in spans:
        lengths[layer] += end - start
    return lengths


def via_count(others):
    return sum(count for (kind, *_), count in others.items() if kind == "via")


def main():
    parser = argparse.ArgumentParser(description="1.0 nets whose wiring the ECO changed")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--nets", help="TSV of every changed 1.0 net")
    parser.add_argument("--released", help="release list: 1.0 nets that may change wiring")
    parser.add_argument("--signoff-report", help="report.json of the ECO's sign-off run")
    parser.add_argument("--show", action="append", default=[], metavar="NET",
                        help="wiring of one net in both DEFs, by layer")
    arguments = parser.parse_args()

    try:
        base = read_nets(arguments.base)
        eco = read_nets(arguments.eco)
    except Unreadable as error:
        fail(error)

    # Units of the DEFs
    units = {}
    for path in (arguments.base, arguments.eco):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units[path] = int(words[3])
                    break
                if words[:1] == ["NETS"]:
                    break
    if len(set(units.values())) != 1 or len(units) != 2:
        fail(f"distance units missing or different: {units}")
    per_micron = next(iter(units.values()))

    # Classes of each 1.0 net
    classes = collections.Counter()
    layers = collections.defaultdict(lambda: [collections.Counter(), collections.Counter()])
    rows = []
    for name, old in base.items():
        new = eco.get(name)
        if new is None:
            kind = "removed"
        elif old["pins"] != new["pins"]:
            kind = "pins"
        elif old["spans"] == new["spans"] and old["others"] == new["others"]:
            kind = "same"
        elif old["spans"] == new["spans"]:
            kind = "vias"
        else:
            kind = "runs"
        classes[kind] += 1
        if kind in ("vias", "runs") and old["use"] == "CLOCK":
            classes[kind + "_clock"] += 1
        if kind == "pins" and (old["spans"] != new["spans"] or old["others"] != new["others"]):
            classes["pins_rewired"] += 1
        if kind == "pins" and new["pins"] > old["pins"]:
            classes["grown"] += 1
            if old["spans"] <= new["spans"] and not (old["others"] - new["others"]):
                classes["grown_kept"] += 1
        old_lengths = layer_lengths(old["spans"])
        new_lengths = layer_lengths(new["spans"]) if new else collections.Counter()
        layers[kind][0].update(old_lengths)
        layers[kind][1].update(new_lengths)
        if kind != "same":
            rows.append((name, kind, old["use"], sum(old_lengths.values()), sum(new_lengths.values()),
                         via_count(old["others"]), via_count(new["others"]) if new else 0))
    for name, new in eco.items():
        if name not in base:
            classes["added"] += 1
            layers["added"][1].update(layer_lengths(new["spans"]))

    # Report
    rerouted = classes["vias"] + classes["runs"]
    print(f"base {arguments.base}")
    print(f"eco  {arguments.eco}")
    print()
    print(f"1.0 nets                               {len(base):8d}")
    print(f"  removed                              {classes['removed']:8d}")
    print(f"  connections changed                  {classes['pins']:8d}  ({classes['pins_rewired']} of them rewired)")
    print(f"    only gained connections            {classes['grown']:8d}  ({classes['grown_kept']} of them kept every 1.0 run and via)")
    print(f"  same connections, wiring changed     {rerouted:8d}  ({classes['vias_clock'] + classes['runs_clock']} clock nets)")
    print(f"    runs changed                       {classes['runs']:8d}  ({classes['runs_clock']} clock nets)")
    print(f"    vias or patches only               {classes['vias']:8d}  ({classes['vias_clock']} clock nets)")
    print(f"  same connections, same wiring        {classes['same']:8d}")
    print(f"ECO nets                               {len(eco):8d}")
    print(f"  new                                  {classes['added']:8d}")
    print(f"1.0 nets with any wiring change        {rerouted + classes['pins_rewired'] + classes['removed']:8d}")
    print(f"Nets rewired, removed or new           {rerouted + classes['pins_rewired'] + classes['removed'] + classes['added']:8d}")
    print()
    all_layers = sorted({layer for pair in layers.values() for side in pair for layer in side})
    for kind, title in (("runs", "same connections, runs changed"),
                        ("pins", "connections changed"),
                        ("added", "new nets")):
        old_lengths, new_lengths = layers[kind]
        print(f"Wire length, {title} (um)")
        print(f"  {'layer':10s} {'1.0':>12s} {'ECO':>12s} {'change':>12s}")
        for layer in all_layers:
            old_um = old_lengths[layer] / per_micron
            new_um = new_lengths[layer] / per_micron
            if old_um or new_um:
                print(f"  {layer:10s} {old_um:12.1f} {new_um:12.1f} {new_um - old_um:+12.1f}")
        old_total = sum(old_lengths.values()) / per_micron
        new_total = sum(new_lengths.values()) / per_micron
        print(f"  {'all':10s} {old_total:12.1f} {new_total:12.1f} {new_total - old_total:+12.1f}")
        print()

    # Named nets, layer by layer
    for name in arguments.show:
        if name not in base or name not in eco:
            fail(f"net {name} is not in both DEFs")
        old, new = base[name], eco[name]
        old_lengths = layer_lengths(old["spans"])
        new_lengths = layer_lengths(new["spans"])
        kept = len(old["spans"] & new["spans"])
        print(f"Net {name}: {kept} of {len(old['spans'])} runs kept, {len(new['spans'])} in the ECO")
        print(f"  {'layer':10s} {'1.0 um':>10s} {'ECO um':>10s}")
        for layer in sorted(set(old_lengths) | set(new_lengths)):
            print(f"  {layer:10s} {old_lengths[layer] / per_micron:10.2f} {new_lengths[layer] / per_micron:10.2f}")
        print(f"  {'vias':10s} {via_count(old['others']):10d} {via_count(new['others']):10d}")
        print()

    verdict = 0
    if arguments.released:
        released = set()
        try:
            with open(arguments.released) as handle:
                for line in handle:
                    line = line.split("#", 1)[0].strip()
                    if line:
                        released.add(line.split()[0])
        except OSError as error:
            fail(f"{arguments.released}: {error.strerror}")
        unknown = sorted(name for name in released if name not in base)
        if unknown:
            fail(f"released net {unknown[0]} is not a 1.0 net")
        moved = sorted(name for name, kind, *rest in rows if kind in ("vias", "runs"))
        unlisted = [name for name in moved if name not in released]
        listed = [name for name in moved if name in released]
        print(f"Release list {arguments.released}: {len(released)} nets, {len(listed)} of them changed wiring")
        if unlisted:
            print(f"eco_wiring: FAIL, {len(unlisted)} 1.0 nets with unchanged connections changed wiring "
                  f"and are not released, among them {unlisted[0]}")
            verdict = 1
        else:
            print("eco_wiring: PASS, every 1.0 net with unchanged connections that changed wiring is released")
        if arguments.signoff_report:
            import json
            try:
                with open(arguments.signoff_report) as handle:
                    figure = json.load(handle)["checks"]["frozen"]["figures"]["nets_rerouted"]["value"]
            except (OSError, ValueError, KeyError, TypeError) as error:
                fail(f"{arguments.signoff_report}: no nets_rerouted figure ({error})")
            total = classes["removed"] + classes["pins_rewired"] + len(listed) + classes["added"]
            print(f"Sign-off nets_rerouted {figure}; removed {classes['removed']} + reconnected "
                  f"{classes['pins_rewired']} + released {len(listed)} + new {classes['added']} = {total}")
            if figure != total:
                print(f"eco_wiring: FAIL, sign-off's nets_rerouted {figure} is not {total}")
                verdict = 1

    if arguments.nets:
        with open(arguments.nets, "w") as table:
            table.write("net\tclass\tuse\tlength_1_0_um\tlength_eco_um\tvias_1_0\tvias_eco\n")
            for name, kind, use, old_length, new_length, old_vias, new_vias in sorted(rows):
                table.write(f"{name}\t{kind}\t{use}\t{old_length / per_micron:.3f}\t{new_length / per_micron:.3f}"
                            f"\t{old_vias}\t{new_vias}\n")
    if verdict:
        sys.exit(1)


if __name__ == "__main__":
    main()
