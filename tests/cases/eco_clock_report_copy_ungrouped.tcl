# ---------------------------------------------------------------------------
# eco_clock_report_copy_ungrouped.tcl : new reorder0 input registers ungrouped
# ---------------------------------------------------------------------------
# expect: offsets

# The new registers of the group hang on copies of its offset driver, so
# only the search up the clock path finds them.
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
