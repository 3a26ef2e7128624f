# ---------------------------------------------------------------------------
# offset_table_removed_offset.tcl : reorder0_inputs back on the bare tree
# ---------------------------------------------------------------------------
# expect: reorder0_inputs

set block [ord::get_db_block]
set removed {}
foreach inst [$block getInsts] {
  if {![string match offset_reorder0_inputs_driver* [$inst getName]]} {
    continue
  }
  set source [[$inst findITerm A] getNet]
  while {[string match offset_* [[[$source getFirstOutput] getInst] getName]]} {
    set chain [[$source getFirstOutput] getInst]
    lappend removed $chain
    set source [[$chain findITerm A] getNet]
  }
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  lappend removed $inst
}
if {[llength $removed] == 0} {
  error "no offset cell of reorder0_inputs found"
}
foreach inst [lsort -unique $removed] {
  odb::dbInst_destroy $inst
}
