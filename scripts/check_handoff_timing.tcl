# ---------------------------------------------------------------------------
# check_handoff_timing.tcl : netlist, SPEF, SDC and Liberty of one corner
# ---------------------------------------------------------------------------

# FLOW_BUILD names the layout folder, whose 6_final.def gives the ports,
# HANDOFF_DIR the folder of the views under test and CHECK_CORNER the one
# corner that this session loads. CHECK_RTL_TOP is the RTL top of that
# layout and CHECK_BASE_TOP the 1.0 top.

set failures 0
set results {}

# Each result is printed at once, so that the items before a crash stand
proc result {status item text} {
  global failures results
  if {$status eq "FAIL"} {
    incr failures
  }
  set line [format "%-4s  %-12s %s" $status $item $text]
  lappend results $line
  puts $line
}

proc pass {item text} { result PASS $item $text }
proc fail {item text} { result FAIL $item $text }

proc finish {} {
  global failures results
  if {$failures > 0} {
    puts "check_handoff_timing: FAIL, $failures of [llength $results] items"
    exit 1
  }
  puts "check_handoff_timing: PASS, [llength $results] items"
  exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
  source [file join [file dirname [file normalize [info script]]] rtl_ports.tcl]
} message]} {
  fail settings "flow settings unreadable: $message"
  finish
}

set handoff_dir [env_or HANDOFF_DIR build/handoff]
set corner      [env_or CHECK_CORNER slow]
set rtl_top     [env_or CHECK_RTL_TOP rtl/mcb.sv]
set work_dir    [file join $handoff_dir check]
file mkdir $work_dir

# The typical corner belongs to the views alone, so the flow settings lack it
dict set corner_libs typ [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]
if {![dict exists $corner_libs $corner]} {
  fail settings "unknown corner $corner"
  finish
}
set libs [dict get $corner_libs $corner]

set final_def [file join $build_dir 6_final.def]
set netlist_v [file join $handoff_dir mcb.v]
set spef      [file join $handoff_dir mcb_$corner.spef]
set func_sdc  [file join $handoff_dir mcb_func.sdc]
set shift_sdc [file join $handoff_dir mcb_shift.sdc]
set view_lib  [file join $handoff_dir mcb_$corner.lib]
foreach input [list $final_def $netlist_v $spef $func_sdc $shift_sdc $view_lib $rtl_top {*}$libs] {
  if {![file exists $input]} {
    fail inputs "$input is missing"
    finish
  }
}

# Signal ports of the final DEF, read up to the end of its pins
set def_ports {}
set input [open $final_def]
set in_pins 0
while {[gets $input line] >= 0} {
  if {[string match "PINS *" $line]} {
    set in_pins 1
  } elseif {$in_pins && [string match "END PINS*" $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) .*\+ DIRECTION (\S+)} $line -> name direction]
            && ![string match "*+ SPECIAL*" $line]} {
    dict set def_ports $name [string tolower $direction]
  }
}
close $input
if {[dict size $def_ports] == 0} {
  fail inputs "no signal pins read from $final_def"
  finish
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lef {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}

sta::redirect_string_begin
set link_error [catch {
  read_verilog $netlist_v
  link_design $design_name
} message]
set console [sta::redirect_string_end]
puts $console
if {$link_error} {
  fail netlist "mcb.v does not link: $message"
  finish
}
set link_warnings [regexp -all -line {WARNING|Warning} $console]

set netlist_ports {}
foreach port [get_ports *] {
  dict set netlist_ports [get_full_name $port] [get_property $port direction]
}
set port_faults {}
dict for {name direction} $def_ports {
  if {![dict exists $netlist_ports $name]} {
    lappend port_faults "$name missing"
  } elseif {[dict get $netlist_ports $name] ne $direction} {
    lappend port_faults "$name is [dict get $netlist_ports $name], DEF $direction"
  }
}
foreach name [dict keys $netlist_ports] {
  if {![dict exists $def_ports $name]} {
    lappend port_faults "$name not in the DEF"
  }
}
if {[llength $port_faults] > 0 || $link_warnings > 0} {
  fail netlist "$link_warnings link warnings, [llength $port_faults] port faults: [lrange $port_faults 0 2]"
} else {
  pass netlist "$corner: links against the kit's libraries, [dict size $netlist_ports] ports equal to the DEF by name and direction"
}

# The netlist must carry the port bits of the RTL top, by name and
# direction, and the Liberty view below the same.
set rtl_ports {}
if {[catch {
  set rtl_ports [read_rtl_ports $rtl_top]
} message]} {
  fail netlist_rtl $message
  finish
}
set rtl_faults [rtl_port_faults $rtl_ports $netlist_ports mcb.v]
if {[llength $rtl_faults] > 0} {
  fail netlist_rtl "[llength $rtl_faults] faults against [file tail $rtl_top]: [lrange $rtl_faults 0 2]"
} else {
  pass netlist_rtl "$corner: [dict size $rtl_ports] ports equal to the RTL top by name and direction"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

sta::redirect_string_begin
set read_error [catch {read_spef -name corner $spef} message]
set console [sta::redirect_string_end]
puts $console
set spef_faults {}
if {$read_error} {
  lappend spef_faults $message
}
foreach line [split $console "\n"] {
  if {[regexp {WARNING|Warning|ERROR|Error} $line]} {
    lappend spef_faults [string trim $line]
  }
}
if {[llength $spef_faults] > 0} {
  fail spef_names "[llength $spef_faults] messages while reading mcb_$corner.spef: [lindex $spef_faults 0]"
} else {
  pass spef_names "every net and pin of mcb_$corner.spef found in the netlist"
}

# A driver without parasitics passes only when its net reaches no other pin
with_output_to_variable annotation {report_parasitic_annotation -name corner -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail spef_annot "the annotation report could not be read"
} else {
  set loaded {}
  set unloaded_masters {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL" || [llength [get_ports -quiet $name]] > 0} {
      lappend loaded $name
      continue
    }
    set net [$pin net]
    if {$net ne "" && $net ne "NULL"
        && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    } else {
      dict incr unloaded_masters [get_property [get_cells -of_objects [get_pins $name]] ref_name]
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    fail spef_annot "$unannotated unannotated drivers, [llength $loaded] of them loaded ([lindex $loaded 0]), $partial partly annotated"
  } else {
    set masters {}
    dict for {master count} $unloaded_masters {
      lappend masters "$count on $master"
    }
    pass spef_annot "$unannotated drivers without parasitics, none with a load ([join $masters {, }])"
  }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Each mode gets a scene of this corner's libraries, and the model modes
# take the SPEF too. They read the functional constraints without their
# driving cells, as the timing view was made, so that both see an ideal edge
# at the ports, with no source latency and no uncertainty.
set model_sdc [file join $work_dir mcb_func_model_$corner.sdc]
set input  [open $func_sdc]
set output [open $model_sdc w]
while {[gets $input line] >= 0} {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $output $line
  }
}
puts $output "set_clock_latency -source 0 \[all_clocks\]"
puts $output "set_clock_uncertainty 0 \[all_clocks\]"
close $input
close $output

# Chip loads on the outputs
# The delay calculation does not take up a port load that changes after the
# first timing of its scene. A load raised later loses the port's own wire
# and pin capacitance, and a load lowered later is not seen at all. Each chip
# load therefore gets a mode of its own, whose constraints set it before any
# timing, and a copy of the SPEF of its own.
set chip_loads {0 0.010 0.050 0.200}
set load_modes {}
foreach load $chip_loads {
  set mode load_[format %g [expr {$load * 1000}]]ff
  set file [file join $work_dir mcb_func_${mode}_$corner.sdc]
  set input  [open $model_sdc]
  set output [open $file w]
  while {[gets $input line] >= 0} {
    if {![string match "set_load *" [string trimleft $line]]} {
      puts $output $line
    }
  }
  puts $output "set_load -pin_load $load \[all_outputs\]"
  close $input
  close $output
  dict set load_modes $load [list $mode $file]
}

set sdc_faults {}
set mode_files [list func $func_sdc shift $shift_sdc model $model_sdc]
foreach load $chip_loads {
  lappend mode_files {*}[dict get $load_modes $load]
}
foreach {mode file} $mode_files {
  set_mode $mode
  if {$mode eq "model"} {
    define_scene $mode -mode $mode -liberty $libs -spef corner
  } elseif {[string match "load_*" $mode]} {
    read_spef -name $mode $spef
    define_scene $mode -mode $mode -liberty $libs -spef $mode
  } else {
    define_scene $mode -mode $mode -liberty $libs
  }
  sta::redirect_string_begin
  set read_error [catch {read_sdc -mode $mode $file} message]
  set console [sta::redirect_string_end]
  puts $console
  if {$read_error} {
    lappend sdc_faults "[file tail $file]: $message"
  }
  foreach line [split $console "\n"] {
    if {[regexp {WARNING|Warning|ERROR|Error} $line]} {
      lappend sdc_faults "[file tail $file]: [string trim $line]"
    }
  }
}
if {[llength $sdc_faults] > 0} {
  fail sdc "[llength $sdc_faults] messages: [lindex $sdc_faults 0]"
} else {
  pass sdc "$corner: mcb_func.sdc and mcb_shift.sdc read on the netlist without a message"
}

# ---------------------------------------------------------------------------
# Liberty view
# ---------------------------------------------------------------------------

# A reader of the groups that the view uses, after continued lines are
# joined. It returns the library's attributes, the table templates, and for
# each pin its direction, capacitance and timing groups with their tables.
proc read_view {file} {
  set input [open $file]
  set text [read $input]
  close $input
  regsub -all {\\\n} $text { } text

  set view [dict create attributes {} templates {} pins {}]
  set stack {}
  set timing {}
  set table ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "/\\**" $line]} {
      continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> type name]} {
      lappend stack [list $type $name]
      switch -- $type {
        library { dict set view attributes name $name }
        timing { set timing [dict create related_pin "" timing_type "" sdf_cond "" tables {}] }
        rise_constraint - fall_constraint - cell_rise - cell_fall {
          set table $type
          dict set timing tables $table [dict create template $name values {} index_1 {} index_2 {}]
        }
      }
      continue
    }
    if {$line eq "\}"} {
      lassign [lindex $stack end] type name
      set stack [lrange $stack 0 end-1]
      if {$type eq "timing"} {
        set pin [lindex $stack end 1]
        if {![dict exists $view pins $pin timing]} {
          dict set view pins $pin timing {}
        }
        dict set view pins $pin timing [concat [dict get $view pins $pin timing] [list $timing]]
      } elseif {$type eq $table} {
        set table ""
      }
      continue
    }
    lassign [lindex $stack end] scope scope_name
    if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
      switch -- $scope {
        library { dict set view attributes $key $value }
        pin {
          if {$key in {direction rise_capacitance fall_capacitance}} {
            dict set view pins $scope_name $key $value
            if {![dict exists $view pins $scope_name timing]} {
              dict set view pins $scope_name timing {}
            }
          }
        }
        lu_table_template { dict set view templates $scope_name $key $value }
        timing {
          if {$key in {related_pin timing_type sdf_cond}} {
            dict set timing $key $value
          }
        }
      }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> key body]} {
      set rows {}
      foreach row [regexp -all -inline {"[^"]*"} $body] {
        lappend rows [split [string trim $row {"}] ,]
      }
      if {$scope eq "lu_table_template" && $key in {index_1 index_2}} {
        dict set view templates $scope_name $key [lindex $rows 0]
      } elseif {$table ne "" && $key eq "values"} {
        dict set timing tables $table values $rows
      } elseif {$table ne "" && $key in {index_1 index_2}} {
        dict set timing tables $table $key [lindex $rows 0]
      }
    }
  }
  return $view
}

if {[catch {read_view $view_lib} view]} {
  fail lib_read "mcb_$corner.lib unreadable: $view"
  finish
}
# The view must carry the corner's name and the operating point of this
# corner's cell library.
set kit_point {}
set input [open [lindex $libs 0]]
while {[gets $input line] >= 0 && [dict size $kit_point] < 2} {
  if {[regexp {^\s*(nom_voltage|nom_temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
    dict set kit_point $key $value
  }
}
close $input
set corner_faults {}
if {![dict exists $view attributes time_unit] || [dict get $view attributes time_unit] ne "1ns"} {
  lappend corner_faults "time unit is not 1ns"
}
set library_name [expr {[dict exists $view attributes name] ? [dict get $view attributes name] : "unnamed"}]
if {$library_name ne "mcb_$corner"} {
  lappend corner_faults "library $library_name, expected mcb_$corner"
}
foreach key {nom_voltage nom_temperature} {
  set written [expr {[dict exists $view attributes $key] ? [dict get $view attributes $key] : "none"}]
  if {![dict exists $kit_point $key] || ![string is double -strict $written]
      || abs($written - [dict get $kit_point $key]) > 1e-6} {
    lappend corner_faults "$key $written, cell library [expr {[dict exists $kit_point $key] ? [dict get $kit_point $key] : {none}}]"
  }
}
if {[llength $corner_faults] > 0} {
  fail lib_corner "mcb_$corner.lib: [join $corner_faults {, }]"
} else {
  pass lib_corner "mcb_$corner.lib: library mcb_$corner at [dict get $kit_point nom_voltage] V, [dict get $kit_point nom_temperature] C, as the corner's cell library"
}

set pin_faults {}
dict for {name direction} $netlist_ports {
  if {![dict exists $view pins $name direction]} {
    lappend pin_faults "$name missing"
  } elseif {[dict get $view pins $name direction] ne $direction} {
    lappend pin_faults "$name is [dict get $view pins $name direction], netlist $direction"
  }
}
dict for {name pin} [dict get $view pins] {
  if {![dict exists $netlist_ports $name]} {
    lappend pin_faults "$name not a port"
  }
}
if {[llength $pin_faults] > 0} {
  fail lib_pins "mcb_$corner.lib: [llength $pin_faults] faults: [lrange $pin_faults 0 2]"
} else {
  pass lib_pins "mcb_$corner.lib: [dict size [dict get $view pins]] pins equal to the ports by name and direction"
}

set view_ports {}
dict for {name pin} [dict get $view pins] {
  dict set view_ports $name [expr {[dict exists $pin direction] ? [dict get $pin direction] : "none"}]
}
set rtl_faults [rtl_port_faults $rtl_ports $view_ports mcb_$corner.lib]
if {[llength $rtl_faults] > 0} {
  fail lib_rtl "mcb_$corner.lib: [llength $rtl_faults] faults against [file tail $rtl_top]: [lrange $rtl_faults 0 2]"
} else {
  pass lib_rtl "mcb_$corner.lib: [dict size $rtl_ports] pins equal to the RTL top by name and direction"
}

# ---------------------------------------------------------------------------
# Liberty against flat timing
# ---------------------------------------------------------------------------

# The view is compared with flat timing of the netlist and this corner's
# SPEF as a chip's timer would use it. Both sides see an ideal edge at the
# ports and the clocks' source latency at zero, the flat timing keeps the
# OCV derates of mcb_func.sdc, and uncertainty is left out. Each arc stands
# for the worst over the registers or paths that its port reaches:
#   setup         input to register data arrival + setup - clock arrival at the register
#   hold          clock arrival at the register + hold - input to register data arrival
#   clock to out  clock arrival at the launching register + clock to Q + path to the port
# A timer derates no check arc, so setup and hold are compared as written.
# It derates delay arcs and looks them up at the chip's load plus the pin's
# own capacitance, so the clock to output tables are interpolated there and
# scaled by the late or early factor, against flat timing under that load.
#
# The tolerance is half of the specification's hold uncertainty, so that a
# chip timed with the views keeps at least half of it. The chip's loads run
# from none to 200 fF around the 10 fF of the constraints.
set tolerance 0.025

set derates {early {} late {}}
set input [open $model_sdc]
while {[gets $input line] >= 0} {
  if {[string match "set_timing_derate *" $line]} {
    foreach side {early late} {
      if {[regexp -- "-$side\\s+(\\S+)" $line -> factor]} {
        dict lappend derates $side $factor
      }
    }
  }
}
close $input
foreach side {early late} {
  set factors [lsort -unique -real [dict get $derates $side]]
  if {[llength $factors] > 1} {
    fail lib_output "$corner: several $side derates in mcb_func.sdc ($factors), which no single factor on an arc stands for"
    finish
  }
  dict set derates $side [expr {[llength $factors] ? [lindex $factors 0] : 1.0}]
}

set sample_inputs {
  s_axis_tvalid s_axis_tlast s_axis_tdata[0] s_axis_tdata[63] s_axis_tkeep[7] m_axis_tready
  dem0_data[0] dem1_data[15] dem2_valid dem3_start
  mod0_ready mod3_ready mbist_start
}
set sample_outputs {
  m_axis_tvalid m_axis_tdata[0] m_axis_tdata[63] m_axis_tlast s_axis_tready
  mod0_valid mod1_data[15] mod3_start mbist_done mbist_fail[0] mbist_fail[9]
}

# Value of a table at zero transition, linear in the load between the
# table's points and beyond them, as a timer reads it. Words: the view's
# templates, table dict, total load in pF.
proc table_value {templates table load} {
  set template [dict get $templates [dict get $table template]]
  set loads {}
  set load_axis 0
  foreach axis {1 2} {
    if {![dict exists $template variable_$axis]} {
      continue
    }
    set index [dict get $table index_$axis]
    if {$index eq ""} {
      set index [dict get $template index_$axis]
    }
    if {[dict get $template variable_$axis] eq "total_output_net_capacitance"} {
      set loads $index
      set load_axis $axis
    } elseif {[lindex $index 0] != 0} {
      error "table [dict get $table template] starts its [dict get $template variable_$axis] at [lindex $index 0], not 0"
    }
  }
  set rows [dict get $table values]
  if {$load_axis == 0} {
    return [lindex $rows 0 0]
  }
  set values {}
  for {set point 0} {$point < [llength $loads]} {incr point} {
    lappend values [expr {$load_axis == 2 ? [lindex $rows 0 $point] : [lindex $rows $point 0]}]
  }
  if {[llength $loads] == 1} {
    return [lindex $values 0]
  }
  set point 0
  while {$point < [llength $loads] - 2 && $load > [lindex $loads $point+1]} {
    incr point
  }
  lassign [lrange $loads $point $point+1] load0 load1
  lassign [lrange $values $point $point+1] value0 value1
  return [expr {$value0 + ($value1 - $value0) * ($load - $load0) / ($load1 - $load0)}]
}

proc clock_of_port {port_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port_name} {
        return $clock
      }
    }
  }
  return ""
}

# Worst setup or hold figure of an input edge over the registers of one
# clock, in ns, since path objects give seconds. Words: port, rise or fall,
# max or min, clock name.
proc flat_check {port edge delay clock_name} {
  set worst ""
  foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
                      -group_path_count 100000 -endpoint_path_count 1 -scenes model] {
    if {![$path_end is_check] || [$path_end target_clk] eq "NULL"
        || [get_name [$path_end target_clk]] ne $clock_name} {
      continue
    }
    set start [[[$path_end path] start_path] arrival]
    set data [expr {[$path_end data_arrival_time] - $start}]
    if {$delay eq "max"} {
      set value [expr {1e9 * ($data - [$path_end target_clk_delay] + [$path_end margin])}]
    } else {
      set value [expr {1e9 * ([$path_end target_clk_delay] - $data + [$path_end margin])}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

# Latest or earliest arrival at an output edge from a rising clock edge,
# in the scene of one chip load
proc flat_output {port edge delay clock_name scene} {
  set path_ends [find_timing_paths -rise_from [get_clocks $clock_name] -${edge}_to [get_ports $port] \
                   -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -scenes $scene]
  if {[llength $path_ends] == 0} {
    return ""
  }
  return [expr {1e9 * [[lindex $path_ends 0] data_arrival_time]}]
}

# Capacitance that the port's driver sees on the latest rising path, in pF,
# from the line above the port in a report with the capacitance column
proc driver_load {port scene} {
  sta::redirect_string_begin
  report_checks -rise_to [get_ports $port] -path_delay max -scenes $scene -fields cap -digits 5
  set lines [split [sta::redirect_string_end] "\n"]
  for {set index 1} {$index < [llength $lines]} {incr index} {
    if {[lrange [regexp -inline -all {\S+} [lindex $lines $index]] end-2 end] eq [list ^ $port (out)]} {
      set fields [regexp -inline -all {\S+} [lindex $lines $index-1]]
      if {[llength $fields] >= 5 && [lindex $fields 3] in {^ v} && [string is double -strict [lindex $fields 0]]} {
        return [lindex $fields 0]
      }
      return ""
    }
  }
  return ""
}

proc compare {kind name flat lib} {
  global comparisons
  if {$flat eq ""} {
    dict lappend comparisons $kind [list $name "" $lib ""]
    return
  }
  dict lappend comparisons $kind [list $name $flat $lib [expr {$lib - $flat}]]
}

set comparisons [dict create setup {} hold {} output {}]
set arc_faults {}
foreach port $sample_inputs {
  if {![dict exists $view pins $port]} {
    lappend arc_faults "$port has no pin in the view"
    continue
  }
  set kinds {}
  foreach group [dict get $view pins $port timing] {
    set type [dict get $group timing_type]
    if {$type ni {setup_rising hold_rising}} {
      continue
    }
    lappend kinds $type
    set clock [clock_of_port [dict get $group related_pin]]
    if {$clock eq ""} {
      lappend arc_faults "$port: related pin [dict get $group related_pin] is no clock"
      continue
    }
    set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
    foreach {table edge} {rise_constraint rise fall_constraint fall} {
      if {![dict exists $group tables $table]} {
        continue
      }
      set value [table_value [dict get $view templates] [dict get $group tables $table] 0]
      set flat [flat_check $port $edge [expr {$kind eq "setup" ? "max" : "min"}] [get_name $clock]]
      compare $kind "$port $edge" $flat $value
    }
  }
  if {[lsort -unique $kinds] ne {hold_rising setup_rising}} {
    lappend arc_faults "$port has [expr {[llength $kinds] ? [lsort -unique $kinds] : {no check arc}}], not a setup and a hold arc on a rising edge"
  }
}

foreach port $sample_outputs {
  if {![dict exists $view pins $port]} {
    lappend arc_faults "$port has no pin in the view"
    continue
  }
  set edges 0
  foreach group [dict get $view pins $port timing] {
    if {[dict get $group timing_type] ne "rising_edge"} {
      continue
    }
    incr edges
    set clock [clock_of_port [dict get $group related_pin]]
    set delay [expr {[dict get $group sdf_cond] eq "" ? "max" : "min"}]
    set factor [dict get $derates [expr {$delay eq "max" ? "late" : "early"}]]
    foreach {table edge} {cell_rise rise cell_fall fall} {
      if {![dict exists $group tables $table]} {
        continue
      }
      set pin_load [dict get $view pins $port ${edge}_capacitance]
      foreach load $chip_loads {
        set value [expr {$factor * [table_value [dict get $view templates] [dict get $group tables $table] [expr {$pin_load + $load}]]}]
        set flat [flat_output $port $edge $delay [get_name $clock] [lindex [dict get $load_modes $load] 0]]
        compare output "$port $edge $delay [format %g $load] pF" $flat $value
        if {$port eq "m_axis_tvalid" && $delay eq "max" && $load == 0} {
          dict set tvalid_delay $edge [table_value [dict get $view templates] [dict get $group tables $table] $pin_load]
        }
      }
    }
  }
  if {$edges == 0} {
    lappend arc_faults "$port has no clock to output arc on a rising edge"
  }
}

# The flat reference itself: in each load's scene, the driver of each
# sample output must see the port's own capacitance plus exactly that load
set load_faults {}
set load_lines {}
foreach port $sample_outputs {
  set own ""
  foreach load $chip_loads {
    set seen [driver_load $port [lindex [dict get $load_modes $load] 0]]
    if {$seen eq ""} {
      lappend load_faults "$port at [format %g $load] pF: no driver load in the report"
      continue
    }
    lappend load_lines [format "%-24s %8.4f pF external %9.5f pF at the driver" $port $load $seen]
    if {$own eq ""} {
      set own [expr {$seen - $load}]
      if {$own <= 0} {
        lappend load_faults [format "%s: driver load %.5f pF at no external load" $port $seen]
      }
    } elseif {abs($seen - $load - $own) > 1e-4} {
      lappend load_faults [format "%s: driver load %.5f pF at %g pF, expected %.5f" $port $seen $load [expr {$own + $load}]]
    }
  }
}
if {[llength $load_faults] > 0} {
  fail flat_load "$corner: [llength $load_faults] faults in the flat reference's loads: [lindex $load_faults 0]"
} else {
  pass flat_load "$corner: each sample output's driver sees its own net plus exactly each chip load, [llength $chip_loads] loads a port"
}

set report_file [file join $work_dir liberty_flat_$corner.rpt]
set report [open $report_file w]
puts $report [format "%-8s %-40s %9s %9s %9s" check arc view flat difference]
dict for {kind items} $comparisons {
  foreach item $items {
    lassign $item name flat lib difference
    if {$difference eq ""} {
      puts $report [format "%-8s %-40s %9.4f %9s" $kind $name $lib none]
    } else {
      puts $report [format "%-8s %-40s %9.4f %9.4f %+9.4f" $kind $name $lib $flat $difference]
    }
  }
}
puts $report ""
foreach line $load_lines {
  puts $report $line
}
close $report

foreach {kind title} {setup "setup" hold "hold" output "clock to output"} {
  set items [dict get $comparisons $kind]
  set worst ""
  set faults {}
  foreach item $items {
    lassign $item name flat lib difference
    if {$difference eq ""} {
      lappend faults "$name: no flat path"
      continue
    }
    if {$worst eq "" || abs($difference) > abs([lindex $worst 1])} {
      set worst [list $name $difference]
    }
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s: view %.3f, flat %.3f ns" $name $lib $flat]
    }
  }
  if {[llength $items] == 0} {
    lappend faults "no $title arc found for the sample ports"
  }
  set item lib_$kind
  if {$worst eq ""} {
    fail $item "$corner: [join [lrange $faults 0 1] {, }]"
  } elseif {[llength $faults] > 0} {
    fail $item [format "%s: %d of %d %s arcs off flat by more than %.0f ps, worst %+.1f ps (%s)" \
      $corner [llength $faults] [llength $items] $title [expr {$tolerance * 1000}] [expr {[lindex $worst 1] * 1000}] [lindex $worst 0]]
  } else {
    pass $item [format "%s: %d %s arcs within %.0f ps of flat, worst %+.1f ps (%s)" \
      $corner [llength $items] $title [expr {$tolerance * 1000}] [expr {[lindex $worst 1] * 1000}] [lindex $worst 0]]
  }
}
if {[llength $arc_faults] > 0} {
  fail lib_arcs "$corner: [llength $arc_faults] sample ports without their arcs: [lindex $arc_faults 0]"
} else {
  pass lib_arcs "$corner: setup and hold arcs on all [llength $sample_inputs] sample inputs, clock to output arcs on all [llength $sample_outputs] sample outputs"
}

# The figure of earlier read-backs: the late table as written, at the least
# load, which is the pin's own capacitance
if {[info exists tvalid_delay]} {
  pass lib_tvalid [format "%s: m_axis_tvalid clock to output at the least load %.3f ns rise, %.3f ns fall" \
    $corner [dict get $tvalid_delay rise] [dict get $tvalid_delay fall]]
} else {
  fail lib_tvalid "$corner: no clock to output arc of m_axis_tvalid"
}

finish
