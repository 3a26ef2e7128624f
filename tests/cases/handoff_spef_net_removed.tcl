# ---------------------------------------------------------------------------
# handoff_spef_net_removed.tcl : parasitics of one loaded net left out
# ---------------------------------------------------------------------------
# expect: spef_annot
# check: timing fast

set file [file join [lindex $argv 0] mcb_fast.spef]
set input [open $file]
set text [read $input]
close $input

set start [string first "\n*D_NET *1 " $text]
set end [string first "\n*END\n" $text $start]
if {$start < 0 || $end < 0} {
  error "no parasitics of net *1 in $file"
}
set text [string replace $text $start [expr {$end + 5}]]

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
