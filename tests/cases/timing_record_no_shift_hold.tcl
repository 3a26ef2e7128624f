# ---------------------------------------------------------------------------
# timing_record_no_shift_hold.tcl : shift-mode hold left out of report.json
# ---------------------------------------------------------------------------
# expect: hold/shift

# Renames the hold items and figures of the shift mode, as a sign-off run
# cut short before those sessions would leave them missing.
set channel [open $::report_copy]
set report [read $channel]
close $channel
set report [string map {{"hold/shift/} {"held/shift/} {"hold_slack_shift_} {"held_slack_shift_}} $report]
set channel [open $::report_copy w]
puts -nonewline $channel $report
close $channel
