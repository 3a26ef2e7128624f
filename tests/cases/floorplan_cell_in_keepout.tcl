# ---------------------------------------------------------------------------
# floorplan_cell_in_keepout.tcl : one placed cell moved into the keep-out
# ---------------------------------------------------------------------------
# expect: keepout_cells

set block [ord::get_db_block]
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set keepout [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
    break
  }
}
