# ---------------------------------------------------------------------------
# timing_record_eco_log_cut.tcl : ECO log ends before its last scene
# ---------------------------------------------------------------------------
# expect: shift_fast

# Cuts the copy of the ECO log at the report of its last scene, as a stage
# stopped there would leave it.
set channel [open $::eco_copy]
set lines [split [read $channel] "\n"]
close $channel
set last [lsearch -exact $lines "eco: scene shift_fast"]
if {$last < 0} {
  error "the ECO log has no report of the scene shift_fast"
}
set channel [open $::eco_copy w]
puts $channel [join [lrange $lines 0 $last] "\n"]
close $channel
