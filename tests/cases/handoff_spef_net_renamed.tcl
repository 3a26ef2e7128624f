# ---------------------------------------------------------------------------
# handoff_spef_net_renamed.tcl : one net of the fast SPEF named unlike the netlist
# ---------------------------------------------------------------------------
# expect: spef_names
# check: timing fast

set file [file join [lindex $argv 0] mcb_fast.spef]
set input [open $file]
set text [read $input]
close $input

if {![regsub {\n\*1 (\S+)\n} $text "\n*1 \\1_renamed\n" text]} {
  error "no first name map entry in $file"
}

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
