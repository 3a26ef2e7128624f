# ---------------------------------------------------------------------------
# handoff_bist_liberty_pin_renamed.tcl : BIST start pin renamed in the view
# ---------------------------------------------------------------------------
# expect: lib_rtl
# check: timing typ

set file [file join [lindex $argv 0] mcb_typ.lib]
set input [open $file]
set text [read $input]
close $input

if {![regsub {pin\("mbist_start"\)} $text {pin("mbist_begin")} text]} {
  error "no pin mbist_start in $file"
}

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
