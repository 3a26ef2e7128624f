# ---------------------------------------------------------------------------
# hold_share_padded.tcl : hold buffers over 3% of the cell area
# ---------------------------------------------------------------------------
# expect: hold buffers

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell_area [expr {$cell_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
  }
}
set each [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.03 * $cell_area / $each))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold9[format %06d $index]
}
