# ---------------------------------------------------------------------------
# ir_bist.tcl : power and static IR drop on a simulated activity
# ---------------------------------------------------------------------------

# IR_ACTIVITY names the activity: a dump (.vcd) whose design lies at
# IR_SCOPE, or a Tcl file of pin activities as the sign-off run's activity
# folder holds it (.tcl). IR_SPEF names the typical-corner parasitics and
# IR_WORK the folder for the reports. IR_DATABASE (a database, or a DEF read
# over the flow's LEFs), IR_SDC, IR_SOURCES and IR_LIMITS default to the
# final database, the functional constraints and the sign-off configuration.

proc stop {text} {
  puts "ir_bist: FAIL, $text"
  exit 1
}

if {[catch {
  source [file join [file dirname [file normalize [info script]]] .. flow setup.tcl]
} message]} {
  stop "flow settings unreadable: $message"
}

set database     [env_or IR_DATABASE build/mcb/6_final.odb]
set sdc          [env_or IR_SDC constraints/mcb_func.sdc]
set spef         [env_or IR_SPEF ""]
set activity     [env_or IR_ACTIVITY ""]
set scope        [env_or IR_SCOPE mcb_tb/dut]
set sources_file [env_or IR_SOURCES signoff/mcb_power.toml]
set limits_file  [env_or IR_LIMITS signoff/mcb.limits.toml]
set work         [env_or IR_WORK build/ir_bist]

# Sign-off takes a power figure only when the run gives the activity of 95%
# of the pins, so no more than 5% may fall back to the default activity.
set unannotated_limit_pct 5.0

set typical_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

foreach {what path} [list activity $activity parasitics $spef database $database \
                       constraints $sdc "feed points" $sources_file limits $limits_file \
                       "technology LEF" $tech_lef] {
  if {$path eq "" || ![file readable $path]} {
    stop "missing $what file '$path'"
  }
}
foreach lib $typical_libs {
  if {![file readable $lib]} {
    stop "missing library $lib"
  }
}
switch -- [file extension $activity] {
  .vcd    { set activity_kind dump }
  .tcl    { set activity_kind pins }
  default { stop "activity $activity is neither a .vcd dump nor a .tcl file of pin activities" }
}
file mkdir $work
file delete -force {*}[glob -nocomplain -directory $work *.rpt *.vsrc *.voltage.csv]

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# ---------------------------------------------------------------------------
# Limit
# ---------------------------------------------------------------------------

set limit_pct ""
set table ""
foreach line [split [read_text $limits_file] "\n"] {
  set line [string trim $line]
  if {[regexp {^\[([^\]]+)\]$} $line -> name]} {
    set table $name
  } elseif {$table eq "limits" && [regexp {^ir_drop_pct\s*=\s*([0-9.]+)\s*$} $line -> value]} {
    set limit_pct $value
  }
}
if {$limit_pct eq ""} {
  stop "$limits_file has no ir_drop_pct in its \[limits\] table"
}

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

# Only the [power] table's source lists are taken. Any other line in the
# file stops the run, since a setting that this script does not apply would
# make its figure differ from sign-off's.
set feed_points [dict create]
set net ""
set table ""
set number 0
foreach line [split [read_text $sources_file] "\n"] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$net ne ""} {
    if {$line eq "\]"} {
      set net ""
    } elseif {[regexp {^\[\s*"([^"]+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]\s*,?$} $line -> layer x y]} {
      dict lappend feed_points $net [list $layer $x $y]
    } else {
      stop "$sources_file, line $number, unparsed: $line"
    }
  } elseif {[regexp {^\[([^\]]+)\]$} $line -> table]} {
    continue
  } elseif {$table eq "power" && [regexp {^sources\.([A-Za-z0-9_]+)\s*=\s*\[$} $line -> net]} {
    if {[dict exists $feed_points $net]} {
      stop "$sources_file, line $number, a second source list of $net"
    }
  } else {
    stop "$sources_file, line $number, unparsed: $line"
  }
}
if {$net ne ""} {
  stop "$sources_file ends inside the source list of $net"
}

# ---------------------------------------------------------------------------
# Design, constraints and parasitics
# ---------------------------------------------------------------------------

foreach lib $typical_libs {
  read_liberty $lib
}
if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lef {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
read_sdc $sdc

tee -variable spef_text [list read_spef $spef]
foreach line [split $spef_text "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    stop "parasitics: $line"
  }
}

# A driver without parasitics passes only where it drives nothing, as the
# write ports' unused data outputs of the two-port macros do.
tee -variable annotation_text -quiet {report_parasitic_annotation -report_unannotated}
set open_outputs 0
set counts {}
foreach line [split [string trim $annotation_text] "\n"] {
  if {[regexp {^Found ([0-9]+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    dict set counts $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      stop "parasitics: unannotated driver $pin_name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      stop "parasitics: driver $pin_name has loads and no parasitics"
    }
    incr open_outputs
  } else {
    stop "parasitic annotation, unparsed: $line"
  }
}
foreach kind {unannotated "partially unannotated"} {
  if {![dict exists $counts $kind]} {
    stop "parasitic annotation has no count of $kind drivers"
  }
}
if {[dict get $counts "partially unannotated"] != 0 || [dict get $counts unannotated] != $open_outputs} {
  stop "parasitics: [dict get $counts unannotated] unannotated and [dict get $counts {partially unannotated}] partially annotated drivers"
}
puts "ir_bist: parasitics on every driver with a load, $open_outputs open outputs without"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
    if {![dict exists $feed_points [$net getName]]} {
      stop "$sources_file has no feed point of [$net getName]"
    }
  }
}
if {[llength $supply_nets] == 0} {
  stop "the database has no supply net"
}

# Supply of the typical corner, from the cell library
set supply_volts ""
regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text [lindex $typical_libs 0]] -> supply_volts
if {$supply_volts eq ""} {
  stop "no nom_voltage in [lindex $typical_libs 0]"
}

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

if {$activity_kind eq "dump"} {
  read_vcd -scope $scope $activity
} else {
  # The sign-off run's file sets one array entry a pin, per second, named
  # with a dot for the slash. Its closing loop, which applies them with
  # commands that the router lacks, is replaced by the one below.
  set pin_activity [dict create]
  set number 0
  set tail 0
  set file [open $activity]
  while {[gets $file line] >= 0} {
    incr number
    if {!$tail && [regexp {^set "::so::activity\((.+)\)" \{([-+0-9.eE]+) ([-+0-9.eE]+)\}$} $line -> name density duty]} {
      dict set pin_activity [string map {\\ {}} $name] [list $density $duty]
    } elseif {!$tail && [string match "foreach \{objects setter\}*" $line]} {
      set tail 1
    } elseif {!$tail} {
      close $file
      stop "$activity, line $number, unparsed: $line"
    }
  }
  close $file
  if {!$tail || [dict size $pin_activity] == 0} {
    stop "$activity holds no pin activities in the expected form"
  }

  # Density of the command is per time unit of the libraries, and the
  # property reads per second, so the ratio is taken from one pin of the
  # file, whose own value the loop below then sets.
  set probe ""
  foreach pin [get_pins -hierarchical *] {
    if {[dict exists $pin_activity [string map {\\ {} / .} [get_full_name $pin]]]} {
      set probe $pin
      break
    }
  }
  if {$probe eq ""} {
    stop "no pin of the design is named in $activity"
  }
  set_power_activity -pins $probe -density 1.0 -duty 0.5
  set per_unit [lindex [get_property $probe activity] 0]
  if {![string is double -strict $per_unit] || $per_unit <= 0} {
    stop "density unit not found: [get_property $probe activity]"
  }

  set applied 0
  foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[dict exists $pin_activity $name]} {
      lassign [dict get $pin_activity $name] density duty
      set_power_activity -pins $pin -density [expr {$density / $per_unit}] -duty $duty
      incr applied
    }
  }
  foreach port [all_inputs] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $pin_activity $name]} {
      lassign [dict get $pin_activity $name] density duty
      set_power_activity -input_ports $port -density [expr {$density / $per_unit}] -duty $duty
      incr applied
    }
  }
  puts "ir_bist: [dict size $pin_activity] activities in $activity, $applied applied"
}

# Activities that set_power_activity gives to pins count as user in one
# timer and as input in another, so input counts as the pins' own only
# where this script set each pin.
set own_origins {vcd saif user clock constant}
if {$activity_kind eq "pins"} {
  lappend own_origins input
}
tee -variable annotation_text -quiet {report_activity_annotation}
set pins_annotated 0
set pins_unannotated 0
foreach line [split [string trim $annotation_text] "\n"] {
  if {[regexp {^\s*([a-z]+)\s+([0-9]+)\s*$} $line -> origin count] && $origin in $own_origins} {
    incr pins_annotated $count
  } elseif {[regexp {^\s*(unannotated|propagated|input|global|default)\s+([0-9]+)\s*$} $line -> origin count]} {
    incr pins_unannotated $count
  } else {
    stop "activity annotation, unparsed: $line"
  }
}
set pins_total [expr {$pins_annotated + $pins_unannotated}]
if {$pins_total == 0} {
  stop "the activity annotation counts no pins"
}
set unannotated_pct [expr {100.0 * $pins_unannotated / $pins_total}]
puts [format "ir_bist: activity of %d of %d pins, %.2f%% unannotated (at most %.1f%%)" \
  $pins_annotated $pins_total $unannotated_pct $unannotated_limit_pct]
if {$unannotated_pct > $unannotated_limit_pct} {
  stop [format "%.2f%% of the pins have no activity of their own, more than %.1f%%" \
    $unannotated_pct $unannotated_limit_pct]
}

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Rows of a power report: the column heads, rules and share lines are
# known, and every other line must be a group's row (name, four figures and
# a share) or an instance's (four figures and a name).
set number_pattern {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set group_row_pattern    "^\\s*(\[A-Za-z\]+)\\s+($number_pattern)\\s+($number_pattern)\\s+($number_pattern)\\s+($number_pattern)\\s+\[0-9.\]+%\\s*\$"
set instance_row_pattern "^\\s*($number_pattern)\\s+($number_pattern)\\s+($number_pattern)\\s+($number_pattern)\\s+(\\S+)\\s*\$"
set power_plain_patterns {
  {^\s*(Group\s+)?Internal\s+Switching\s+Leakage\s+Total\s*$}
  {^\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*$}
  {^-+$}
  {^\s*[0-9.]+%\s+[0-9.]+%\s+[0-9.]+%\s*$}
}

proc power_rows {text what} {
  set rows [dict create]
  foreach line [split [string trim $text "\n"] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set known 0
    foreach pattern $::power_plain_patterns {
      if {[regexp $pattern $line]} {
        set known 1
      }
    }
    if {$known} {
      continue
    }
    if {![regexp $::group_row_pattern $line -> name internal switching leakage total]} {
      if {![regexp $::instance_row_pattern $line -> internal switching leakage total name]} {
        stop "$what, unparsed: $line"
      }
      set name [string map {\\ {}} $name]
    }
    dict set rows $name [dict create internal $internal switching $switching leakage $leakage total $total]
  }
  return $rows
}

report_power
tee -variable power_text -quiet {report_power -digits 6}
set power_by_group [power_rows $power_text "power report"]
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![dict exists $power_by_group $group]} {
    stop "power report has no $group row"
  }
}
set total_w [dict get $power_by_group Total total]

set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
if {[llength $macro_names] == 0} {
  stop "the database holds no macro"
}
tee -variable macro_text -quiet [list report_power -instances $macro_names -digits 6]
set macro_rows [power_rows $macro_text "macro power report"]
set macro_power [dict create]
foreach name $macro_names {
  if {![dict exists $macro_rows $name]} {
    stop "macro power report has no row for $name"
  }
  dict set macro_power $name [dict get $macro_rows $name total]
}

set report [open $work/power.rpt w]
puts $report [format "%-16s %12s %12s %12s %12s" group internal_mw switching_mw leakage_mw total_mw]
dict for {group figures} $power_by_group {
  puts $report [format "%-16s %12.3f %12.3f %12.4f %12.3f" $group \
    [expr {1e3 * [dict get $figures internal]}] [expr {1e3 * [dict get $figures switching]}] \
    [expr {1e3 * [dict get $figures leakage]}] [expr {1e3 * [dict get $figures total]}]]
}
puts $report ""
puts $report [format "%-36s %10s" macro total_mw]
foreach name [lsort $macro_names] {
  puts $report [format "%-36s %10.3f" $name [expr {1e3 * [dict get $macro_power $name]}]]
}
close $report

puts [format "ir_bist: power %.2f mW, macros %.2f mW (%d instances)" \
  [expr {1e3 * $total_w}] [expr {1e3 * [dict get $power_by_group Macro total]}] [llength $macro_names]]

# ---------------------------------------------------------------------------
# Resistances of the kit
# ---------------------------------------------------------------------------

# A database that the flow saved holds its wire estimates, which
# set_layer_rc wrote over the layers. The grid is solved with the technology
# LEF's own sheet and via resistances instead, as sign-off takes them.
set layer_ohms [dict create]
set layer ""
foreach line [split [read_text $tech_lef] "\n"] {
  set line [string trim $line]
  if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp "^END\\s+$layer\$" $line]} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> - value]} {
    dict set layer_ohms $layer $value
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $layer_ohms $name]} {
    stop "$tech_lef gives no resistance of $name"
  }
  puts [format "ir_bist: %-10s %10.4f ohm from the database, %10.4f ohm from the kit" \
    $name [$layer getResistance] [dict get $layer_ohms $name]]
  $layer setResistance [dict get $layer_ohms $name]
}

# ---------------------------------------------------------------------------
# Static IR drop by supply net
# ---------------------------------------------------------------------------

# Every figure of the solver's report that is read, and the lines that may
# stand around them
set report_patterns {
  net      {^Net\s*:\s*(\S+)$}
  corner   {^Corner\s*:\s*(\S+)$}
  power    {^Total power\s*:\s*([-+0-9.eE]+) W$}
  supply   {^Supply voltage\s*:\s*([-+0-9.eE]+) V$}
  worst_v  {^Worstcase voltage\s*:\s*([-+0-9.eE]+) V$}
  average  {^Average voltage\s*:\s*([-+0-9.eE]+) V$}
  avg_drop {^Average IR drop\s*:\s*([-+0-9.eE]+) V$}
  drop     {^Worstcase IR drop\s*:\s*([-+0-9.eE]+) V$}
  percent  {^Percentage drop\s*:\s*([-+0-9.eE]+) %$}
}
set plain_patterns {
  {^#+$}
  {^#+ IR report #+$}
  {^\[INFO [A-Z]+-[0-9]+\] }
}

set results {}
foreach net $supply_nets {
  set name [$net getName]
  set ground [expr {[$net getSigType] eq "GROUND"}]
  set volts [expr {$ground ? 0.0 : $supply_volts}]

  # The solver puts its sources on the net's highest layer, so every feed
  # point must lie on that layer.
  set top_level 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        set top_level [[$box getTechLayer] getRoutingLevel]
        set top_layer [[$box getTechLayer] getName]
      }
    }
  }
  if {$top_level == 0} {
    stop "$name has no supply wires"
  }

  # Each point is the center of a square of strap width on the net's own
  # wires of its layer, as the feed points file places them.
  set lines {}
  foreach point [dict get $feed_points $name] {
    lassign $point layer_name x y
    if {$layer_name ne $top_layer} {
      stop "feed point ($x, $y) of $name is on $layer_name, not on the net's highest layer $top_layer"
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set size ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / double($dbu)}]
          if {$size eq "" || $width > $size} {
            set size $width
          }
        }
      }
    }
    if {$size eq ""} {
      stop "feed point ($x, $y) on $layer_name is not on a $layer_name wire of $name"
    }
    lappend lines [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
  }
  set source_file $work/$name.vsrc
  set file [open $source_file w]
  puts $file [join $lines "\n"]
  close $file

  set_pdnsim_net_voltage -net $name -voltage $volts
  set voltage_file $work/$name.voltage.csv
  file delete -force $voltage_file
  tee -variable solver_text [list analyze_power_grid -net $name -vsrc $source_file \
    -voltage_file $voltage_file -error_file $work/$name.errors.rpt]

  set figures [dict create]
  foreach line [split [string trim $solver_text] "\n"] {
    set line [string trim $line]
    set known 0
    foreach {key pattern} $report_patterns {
      if {[regexp $pattern $line -> value]} {
        dict set figures $key $value
        set known 1
      }
    }
    foreach pattern $plain_patterns {
      if {[regexp $pattern $line]} {
        set known 1
      }
    }
    if {[string first $voltage_file $line] >= 0} {
      set known 1
    }
    if {!$known} {
      stop "$name: solver output, unparsed: $line"
    }
  }
  foreach {key pattern} $report_patterns {
    if {![dict exists $figures $key]} {
      stop "$name: the solver's report has no line for $key"
    }
  }
  if {[dict get $figures net] ne $name} {
    stop "$name: the solver reported net [dict get $figures net]"
  }
  if {abs([dict get $figures supply] - $volts) > 1e-6 && !$ground} {
    stop "$name: the solver took [dict get $figures supply] V, not $volts V"
  }
  if {abs([dict get $figures power] - $total_w) > 0.01 * $total_w} {
    stop "$name: the solver took [dict get $figures power] W, the power report $total_w W"
  }

  # The worst pin from the voltage file, which holds more digits than the
  # report. Both must agree within the report's rounding.
  if {![file readable $voltage_file]} {
    stop "$name: no voltage file $voltage_file"
  }
  set csv [open $voltage_file]
  gets $csv header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    stop "$name: voltage file header, unparsed: $header"
  }
  set worst_drop -1.0
  set worst_place ""
  set pins 0
  while {[gets $csv row] >= 0} {
    set fields [split $row ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      close $csv
      stop "$name: voltage file row, unparsed: $row"
    }
    incr pins
    set drop [expr {$ground ? [lindex $fields 5] : $volts - [lindex $fields 5]}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_place "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $csv
  if {$pins == 0} {
    stop "$name: the voltage file lists no pin"
  }
  set reported_drop [dict get $figures drop]
  if {abs($worst_drop - $reported_drop) > 0.006 * abs($reported_drop) + 1e-6} {
    stop "$name: worst drop $worst_drop V in the voltage file, $reported_drop V in the report"
  }

  set drop_mv  [expr {1e3 * $worst_drop}]
  set drop_pct [expr {100.0 * $worst_drop / $supply_volts}]
  set verdict  [expr {$drop_pct <= $limit_pct ? "PASS" : "FAIL"}]
  lappend results [list $name $drop_mv $drop_pct $verdict $worst_place [llength $lines] $pins]
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

set report [open $work/ir_drop.rpt w]
puts $report [format "%-6s %8s %8s %8s %6s %6s  %s" net drop_mv drop_pct limit feeds result worst_pin]
set failed 0
foreach result $results {
  lassign $result name drop_mv drop_pct verdict place feeds pins
  set line [format "%-6s %8.3f %8.4f %8.1f %6d %6s  %s" $name $drop_mv $drop_pct $limit_pct $feeds $verdict $place]
  puts $report $line
  puts "ir_bist: $line"
  if {$verdict ne "PASS"} {
    set failed 1
  }
}
close $report

set total_mw [expr {1e3 * $total_w}]
if {$failed} {
  puts [format "ir_bist: FAIL, a supply net drops more than %.1f%% of %.2f V at %.2f mW" $limit_pct $supply_volts $total_mw]
  exit 1
}
puts [format "ir_bist: PASS, every supply net within %.1f%% of %.2f V at %.2f mW" $limit_pct $supply_volts $total_mw]
