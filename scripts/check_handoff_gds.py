# ---------------------------------------------------------------------------
# check_handoff_gds.py : hand-off GDS read back against the final DEF
# ---------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

results = []


# Each result is printed at once, so that the items before a crash stand
def result(status, item, text):
    line = "%-4s  %-12s %s" % (status, item, text)
    results.append(line)
    print(line, flush=True)


def finish():
    failures = sum(1 for line in results if line.startswith("FAIL"))
    if failures:
        print("check_handoff_gds: FAIL, %d of %d items" % (failures, len(results)))
        sys.exit(1)
    print("check_handoff_gds: PASS, %d items" % len(results))
    sys.exit(0)


# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

if len(sys.argv) != 4:
    sys.exit("usage: check_handoff_gds.py GDS DEF SRAM_GDS_DIR")
gds_file, def_file, sram_dir = sys.argv[1:4]

for path in (gds_file, def_file, sram_dir):
    if not os.path.exists(path):
        result("FAIL", "inputs", "%s is missing" % path)
        finish()

# Design name, die, pins and components of the final DEF. Reading stops at
# the nets, which hold the wires.
design = None
die = None
units = None
ports = set()
masters = {}
section = None
with open(def_file) as source:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
            die = tuple(number / units for number in numbers)
        elif words[0] in ("SPECIALNETS", "NETS"):
            break
        elif words[0] in ("PINS", "COMPONENTS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif words[0] == "-" and section == "PINS" and "SPECIAL" not in words:
            if "+ USE POWER" in line or "+ USE GROUND" in line:
                continue
            ports.add(words[1])
        elif words[0] == "-" and section == "COMPONENTS":
            masters[words[2]] = masters.get(words[2], 0) + 1

if design is None or die is None or len(die) != 4 or not masters or not ports:
    result("FAIL", "inputs", "%s: design name, die area, pins or components not read" % def_file)
    finish()

layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    result("FAIL", "inputs", "%s unreadable: %s" % (gds_file, error))
    finish()
dbu = layout.dbu

# ---------------------------------------------------------------------------
# Top cell and die
# ---------------------------------------------------------------------------

tops = layout.top_cells()
if len(tops) == 1 and tops[0].name == design:
    result("PASS", "gds_top", "one top cell %s, %d cells in the library" % (design, layout.cells()))
else:
    result("FAIL", "gds_top", "top cells %s, expected %s alone" % (" ".join(cell.name for cell in tops), design))
top = layout.cell(design)
if top is None:
    finish()

# The flow's layer map draws DIEAREA on 189/4, which the SRAMs also use for
# their own boundaries, so only the top cell's own shapes count.
outline = db.Region(top.shapes(layout.layer(189, 4)))
die_box = db.DBox(*die)
if outline.count() == 1 and outline.bbox().to_dtype(dbu) == die_box and top.dbbox().inside(die_box):
    result("PASS", "gds_die", "outline %.2f x %.2f um equal to the DEF's DIEAREA, every shape inside"
           % (die_box.width(), die_box.height()))
else:
    result("FAIL", "gds_die", "%d outline shapes, box %s, all shapes %s, DEF DIEAREA %s"
           % (outline.count(), outline.bbox().to_dtype(dbu), top.dbbox(), die_box))

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()

# Each SRAM cell must hold the same cells and, cell by cell, the same number
# of shapes on every layer as the kit's GDS of that macro.
def layer_counts(cell):
    counts = {}
    for index in cell.layout().layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(cell.layout().get_info(index))] = size
    return counts


kit_empty = set()
srams = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))
if not srams:
    result("FAIL", "gds_sram", "the DEF places no RM_IHPSG13_ macro")
for name in srams:
    kit_file = os.path.join(sram_dir, name + ".gds")
    cell = layout.cell(name)
    if cell is None:
        result("FAIL", "gds_sram", "%s: no such cell in the GDS" % name)
        continue
    if not os.path.exists(kit_file):
        result("FAIL", "gds_sram", "%s: kit GDS %s is missing" % (name, kit_file))
        continue
    kit = db.Layout()
    kit.read(kit_file)
    kit_top = kit.cell(name)
    expected = [str(kit.get_info(index)) for index in kit.layer_indexes()
                if not kit_top.bbox(index).empty()]
    drawn = [str(layout.get_info(index)) for index in layout.layer_indexes()
             if not cell.bbox(index).empty()]
    absent = sorted(set(expected) - set(drawn))
    faults = []
    if absent:
        faults.append("no shapes on %s" % " ".join(absent))
    kit_cells = [kit_top] + [kit.cell(index) for index in kit_top.called_cells()]
    kit_empty.update(kit_cell.name for kit_cell in kit_cells if kit_cell.bbox().empty())
    for kit_cell in kit_cells:
        own = layout.cell(kit_cell.name)
        if own is None:
            faults.append("subcell %s missing" % kit_cell.name)
        elif layer_counts(own) != layer_counts(kit_cell) or own.child_instances() != kit_cell.child_instances():
            faults.append("subcell %s differs from the kit" % kit_cell.name)
    if faults:
        result("FAIL", "gds_sram", "%s: %s" % (name, ", ".join(faults[:3])))
    else:
        result("PASS", "gds_sram", "%s: %d placed, shapes on all %d layers of the kit's cell, %d cells equal to the kit"
               % (name, placed.get(name, 0), len(expected), len(kit_cells)))

# The kit's SRAM GDS holds a few empty placeholder cells of its own, which
# the SRAM comparison above finds equal to the kit. Any other empty cell fails.
missing = sorted(name for name in masters if layout.cell(name) is None)
miscounted = sorted(name for name in masters if placed.get(name, 0) != masters[name])
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.bbox().empty() and cell.name not in kit_empty)
if missing or miscounted or empty:
    faults = []
    if missing:
        faults.append("%d masters without a cell (%s)" % (len(missing), missing[0]))
    if miscounted:
        name = miscounted[0]
        faults.append("%d masters placed a different number of times (%s: %d in the GDS, %d in the DEF)"
                      % (len(miscounted), name, placed.get(name, 0), masters[name]))
    if empty:
        faults.append("%d empty cells (%s)" % (len(empty), empty[0]))
    result("FAIL", "gds_cells", ", ".join(faults))
else:
    result("PASS", "gds_cells", "%d masters of the DEF present, %d instances as placed, no empty cell but %d empty in the kit's SRAM GDS"
           % (len(masters), sum(masters.values()), len(kit_empty)))

# ---------------------------------------------------------------------------
# Pin labels
# ---------------------------------------------------------------------------

# Pin labels are texts on datatype 25 of the pin's metal in the top cell
labels = set()
for index in layout.layer_indexes():
    if layout.get_info(index).datatype != 25:
        continue
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.add(shape.text_string)
unlabelled = sorted(ports - labels)
if unlabelled:
    result("FAIL", "gds_labels", "%d of %d signal pins without a label (%s)"
           % (len(unlabelled), len(ports), unlabelled[0]))
else:
    result("PASS", "gds_labels", "all %d signal pins of the DEF labelled on a pin layer" % len(ports))

finish()
