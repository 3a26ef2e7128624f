# ---------------------------------------------------------------------------
# handoff_lef_missing.tcl : abstract left out of the hand-off
# ---------------------------------------------------------------------------
# expect: inputs
# check: views

file delete [file join [lindex $argv 0] mcb.lef]
