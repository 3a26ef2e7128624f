# ---------------------------------------------------------------------------
# handoff_liberty_output_shifted.tcl : modulator valid output raised by 40 ps
# ---------------------------------------------------------------------------
# expect: lib_output
# check: timing fast

set file [file join [lindex $argv 0] mcb_fast.lib]
set input [open $file]
set text [read $input]
close $input

# The delay tables of every clock to output arc of mod0_valid. The fast
# corner is the one whose arcs hold the tolerance as built.
if {![regexp -indices {pin\("mod0_valid"\) \{(.*?)\n    \}\n} $text -> group]} {
  error "no pin mod0_valid in $file"
}
set shifted {}
set table ""
foreach line [split [string range $text {*}$group] "\n"] {
  if {[regexp {^\s*(\w+)\(} $line -> name] && $name ne "values"} {
    set table $name
  }
  if {$table in {cell_rise cell_fall}
      && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set values {}
    foreach number [split $numbers ,] {
      lappend values [format %.5f [expr {$number + 0.040}]]
    }
    set line $head[join $values ,]$tail
  }
  lappend shifted $line
}
set text [string replace $text {*}$group [join $shifted "\n"]]

set output [open $file.new w]
puts -nonewline $output $text
close $output
file rename -force $file.new $file
