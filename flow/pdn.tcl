# ---------------------------------------------------------------------------
# pdn.tcl : scan flop swap and power grid
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir scan.tcl]

read_stage 1_floorplan

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# The swap runs before the grid is built, because the kit's scan replacement
# fails on a design that already has one.
scan_swap_flops

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The block keeps its own drop to about a third of the specification's 3%,
# so that the chip's grid has the rest. TopMetal1 straps of each net every
# 50 um keep every rail within about 25 um of a feed.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2 -starts_with POWER

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
# The TopMetal1 offset keeps every strap clear of the rail ends beside the
# macros, where a via stack would not fit. The stage stops on a missing via.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0  -pitch 50.0  -offset 35.0
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0  -pitch 100.0 -offset 20.0

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# Macro grid
# ---------------------------------------------------------------------------

# The SRAM supply pins run north to south on Metal4, so horizontal Metal5
# straps cross every one of them and carry them up to TopMetal1.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary \
  -voltage_domains CORE -halo 2.0 -starts_with POWER

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

set failed_vias $build_dir/2_pdn_failed_vias.rpt
file delete -force $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias]} {
  error "pdn: vias could not be placed, see $failed_vias"
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage 2_pdn
