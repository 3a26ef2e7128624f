# ---------------------------------------------------------------------------
# handoff_bist_abstract_pin_removed.tcl : last BIST fail pin taken out of the abstract
# ---------------------------------------------------------------------------
# expect: abs_rtl
# check: views

set file [file join [lindex $argv 0] mcb.lef]
set input [open $file]
set text [read $input]
close $input

if {![regsub {\n  PIN mbist_fail\[9\]\n.*?\n  END mbist_fail\[9\]\n} $text "\n" text]} {
  error "no pin mbist_fail\[9\] in $file"
}

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
