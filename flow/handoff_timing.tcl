# ---------------------------------------------------------------------------
# handoff_timing.tcl : timing view of one corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set handoff_dir [env_or HANDOFF_DIR build/handoff]
set work_dir    $handoff_dir/work
file mkdir $work_dir

# A session loads one corner alone. With several corners loaded, the view
# of the fast corner takes the clock-to-output delays of the slow one and
# hides hold misses at the chip level.
set corner [env_or HANDOFF_CORNER slow]

# The typical corner serves the views only, so no layout stage reads it
dict set corner_libs typ [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]

if {![dict exists $corner_libs $corner]} {
  error "handoff: unknown corner $corner, expected one of [dict keys $corner_libs]"
}

# ---------------------------------------------------------------------------
# Netlist and parasitics
# ---------------------------------------------------------------------------

# The view is timed on the hand-off netlist and SPEF themselves, so that a
# name on which the two disagree shows up here.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $handoff_dir/mcb.v
link_design $design_name
read_spef $handoff_dir/mcb_$corner.spef

# A driver without parasitics is accepted only when its net reaches no other
# pin, as on the unused read outputs of the reorder macros' write ports.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "handoff: the parasitic annotation report could not be read"
}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    lappend loaded $name
    continue
  }
  set net [$pin net]
  if {$net ne "" && $net ne "NULL"
      && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "handoff: $unannotated unannotated drivers, [llength $loaded] of them loaded, $partial partly annotated"
if {[llength $loaded] > 0 || $partial > 0} {
  error "handoff: mcb_$corner.spef leaves loaded drivers without parasitics: [lrange $loaded 0 9]"
}

# ---------------------------------------------------------------------------
# Timing view
# ---------------------------------------------------------------------------

# write_timing_model adds the delay of a clock port's driving cell to every
# arc, so the view is made from a copy of the functional constraints without
# driving cells. The chip's own drivers take their place.
set view_sdc $work_dir/mcb_func_$corner.sdc
set input  [open $sdc_file]
set output [open $view_sdc w]
while {[gets $input line] >= 0} {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $output $line
  }
}
close $input
close $output

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

puts "handoff: corner $corner, functional mode"
report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# The model would otherwise count the clocks' source latency into its arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name mcb_$corner -cell_name $design_name $handoff_dir/mcb_$corner.lib
