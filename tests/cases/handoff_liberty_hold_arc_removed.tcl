# ---------------------------------------------------------------------------
# handoff_liberty_hold_arc_removed.tcl : hold arc of a demodulator start dropped
# ---------------------------------------------------------------------------
# expect: lib_arcs
# check: timing typ

set file [file join [lindex $argv 0] mcb_typ.lib]
set input [open $file]
set text [read $input]
close $input

# The arc is turned into a falling-edge one, which the chip's timer would
# take for another arc and the comparison does not count.
if {![regexp -indices {pin\("dem3_start"\) \{.*?timing_type : (hold_rising);} $text -> type]} {
  error "no hold arc of dem3_start in $file"
}
set text [string replace $text {*}$type hold_falling]

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
