# ---------------------------------------------------------------------------
# eco_clock_report_copy_ungrouped.tcl : new reorder0 input registers ungrouped
# ---------------------------------------------------------------------------
# expect: clock/clk_core

# The new registers of the group hang on branches ahead of its last delay
# cell, so no offset cell lies on their clock path. Taken as plain
# registers, they stand 0.5 ns late and break the skew limit.
set dropped 0
foreach name [dict keys $::offset_members] {
  if {[string match u_mbist.* $name] && [dict get $::offset_members $name] eq "reorder0_inputs"} {
    dict unset ::offset_members $name
    incr dropped
  }
}
if {$dropped == 0} {
  error "no new register in reorder0_inputs"
}
