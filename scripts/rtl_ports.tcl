# ---------------------------------------------------------------------------
# rtl_ports.tcl : port bits of the RTL top for the read-backs
# ---------------------------------------------------------------------------

# Port bits of a module's ANSI header, as a dict of name to input, output or
# inout. Every line of the port list must be one port, a blank or a comment,
# so that a header written another way stops the check instead of losing
# ports. Words: file.
proc read_rtl_ports {file} {
  set input [open $file]
  set text [read $input]
  close $input

  if {![regexp {\nmodule\s+\w+\s*(?:#\s*\([^()]*\)\s*)?\(([^;]*)\);} $text -> header]} {
    error "$file: no module header with an ANSI port list"
  }
  set ports [dict create]
  foreach line [split $header "\n"] {
    set line [string trim [regsub {//.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(input|output|inout)\s+(?:(?:logic|wire)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?$} \
            $line -> direction msb lsb name]} {
      error "$file: port line not understood: $line"
    }
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    set low  [expr {min($msb, $lsb)}]
    set high [expr {max($msb, $lsb)}]
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  if {[dict size $ports] == 0} {
    error "$file: no ports in the module header"
  }
  return $ports
}

# Faults of a view's ports against the RTL top, by name and direction.
# Directions are compared in lower case. Words: RTL port dict, view port
# dict, name of the view.
proc rtl_port_faults {rtl_ports view_ports view} {
  set faults {}
  dict for {name direction} $rtl_ports {
    if {![dict exists $view_ports $name]} {
      lappend faults "$name missing from $view"
    } elseif {[string tolower [dict get $view_ports $name]] ne $direction} {
      lappend faults "$name is [string tolower [dict get $view_ports $name]] in $view, $direction in the RTL"
    }
  }
  dict for {name direction} $view_ports {
    if {![dict exists $rtl_ports $name]} {
      lappend faults "$name of $view not a port of the RTL top"
    }
  }
  return $faults
}
