# ---------------------------------------------------------------------------
# handoff_liberty_pin_renamed.tcl : a modulator ready pin renamed in the view
# ---------------------------------------------------------------------------
# expect: lib_pins
# check: timing typ

set file [file join [lindex $argv 0] mcb_typ.lib]
set input [open $file]
set text [read $input]
close $input

if {![regsub {pin\("mod2_ready"\)} $text {pin("mod2_rdy")} text]} {
  error "no pin mod2_ready in $file"
}

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
