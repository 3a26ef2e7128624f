# ---------------------------------------------------------------------------
# finish.tcl : final database, DEF, netlist and merged GDS
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The final views come from the timing repair on the routed database.
set source_stage [env_or FLOW_FINISH_FROM 6_1_eco]
if {![file readable $build_dir/$source_stage.odb]} {
  error "finish: $build_dir/$source_stage.odb is missing, which the eco stage writes after route"
}

read_libraries
read_db $build_dir/$source_stage.odb

# ---------------------------------------------------------------------------
# Final views
# ---------------------------------------------------------------------------

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# KLayout reads the DEF with the kit's layer map and takes every cell from
# the kit's GDS. The map draws each pin on its metal and on the pin layer,
# and the merge stops on a cell that no GDS holds or on a pin without metal.
set merge_script {
import os
import sys
import klayout.db as db

def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = sys.argv[4].split()
cell_gds = sys.argv[5].split()
ports = int(sys.argv[6])

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(os.path.dirname(tech_file), config.map_file)
config.macro_resolution_mode = 2

libraries = []
known = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    known.update(cell.name for cell in library.each_cell())
config.macro_layouts = libraries

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

missing = set()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA") and name not in known:
        missing.add(name)
if missing:
    sys.exit("finish: no GDS for " + " ".join(sorted(missing)))

pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    shapes = db.Region(top.shapes(index))
    drawn = db.Region(top.shapes(layout.layer(info.layer, 0)))
    if not (shapes - drawn).is_empty():
        sys.exit("finish: pins on %d/2 have no metal on %d/0" % (info.layer, info.layer))
    pins += shapes.count()
labels = sum(1 for index in layout.layer_indexes()
             if layout.get_info(index).datatype == 25
             for shape in top.shapes(index).each() if shape.is_text())
if pins < ports or labels < ports:
    sys.exit("finish: %d ports, but %d pin shapes and %d labels" % (ports, pins, labels))

layout.write(gds_file)
print("finish: %s written, top cell %s, %d cells, %d pin shapes, %d labels"
      % (gds_file, top.name, layout.cells(), pins, labels))
}

if {![info exists ::env(PYTHON_EXE)]} {
  error "finish: PYTHON_EXE, the Python with the klayout module, is not set"
}
set lef_files [list $tech_lef $cell_lef {*}$macro_lef]
set gds_files [list $stdcell_gds {*}$macro_gds]
foreach file [list $klayout_tech {*}$lef_files {*}$gds_files] {
  if {![file readable $file]} {
    error "finish: missing $file"
  }
}
set ports [llength [[ord::get_db_block] getBTerms]]
puts [exec -ignorestderr $::env(PYTHON_EXE) - $build_dir/6_final.def $build_dir/6_final.gds $klayout_tech \
  $lef_files $gds_files $ports << $merge_script]
