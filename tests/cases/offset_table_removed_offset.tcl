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
  set chain {}
  while {[string match offset_* [[[$source getFirstOutput] getInst] getName]]} {
    set cell [[$source getFirstOutput] getInst]
    lappend chain $cell
    set source [[$cell findITerm A] getNet]
  }

  # Clock buffers that the ECO hung on the chain move to its source too.
  foreach cell $chain {
    foreach iterm [[[$cell findITerm X] getNet] getITerms] {
      if {![string match offset_* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $source
      }
    }
  }
  lappend removed {*}$chain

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
