# ---------------------------------------------------------------------------
# synth_unit.tcl : synthesis of the BIST unit alone for the ECO
# ---------------------------------------------------------------------------

# Words: constraints, output folder, threads
lassign $argv sdc_file out_dir threads

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# The cells come from the flow platform, whose views layout and sign-off read
# too, and the macros from the kit's SRAM library
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Slow corner, cells first because the first library sets the units
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Wires from the technology, sizes from the cell views
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef

# Cells that synthesis leaves to later steps or to none
#   clock gates        only where the RTL places mcb_clock_gate
#   sg13g2_dfrbp_2     barred by the platform
#   scan flops         placed by the flow's scan swap
#   latches            lockup latches are placed by the flow
#   delay cells        kept for hold repair
#   three-state cells  the design has no bus
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dfrbp_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_sighold sg13g2_antennanp
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The unit goes into the 1.0 layout as a netlist of its own, with the
# register names of the whole top's synthesis under u_mbist.
read_rtl -top mcb_mbist [list rtl/mcb_mbist_lane.sv rtl/mcb_mbist.sv]

# Registers keep their names and polarity so that equivalence and the RTL
# check pair them one to one. Constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clocks are gated only where the RTL places mcb_clock_gate
set_clock_gating -off

set_reset_inputs {rst_n}

set_thread_count $threads

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

read_sdc $sdc_file

# Port budgets count from the clock at the registers, so the estimate takes
# every clock as arriving there at zero rather than behind an estimated tree.
set_clock_latency 0 [all_clocks]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_netlist $out_dir/mcb_mbist.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
