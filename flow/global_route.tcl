# -----------------------------------------------------------------------------
# global_route.tcl    Global routes, repair on routed estimates, antennas
# -----------------------------------------------------------------------------

set previous      7_cts
set clock_tree_built 1
source flow/load.tcl

unset_case_analysis [get_ports scan_en]

# =============================================================================
# Global routes
# =============================================================================

foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_route -congestion_report_file $report_dir/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max  > $report_dir/global_route_before_repair.rpt
report_tns -max         >> $report_dir/global_route_before_repair.rpt
report_worst_slack -min >> $report_dir/global_route_before_repair.rpt

# =============================================================================
# Repair on routed estimates
# =============================================================================

# Hold waits for the routed repair. Estimated from the global routes, the
# clk tree read 0.72 ns of skew at ss where the detailed routes gave 0.40,
# and hold repair here padded some 5,500 paths for the difference.

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/global_route_congestion_repair.rpt

# =============================================================================
# Antennas
# =============================================================================

# The SRAM input pins carry a gate area in the run-time copy of their LEF,
# so nets into the macros are judged too
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/global_route_antennas.rpt

# =============================================================================
# Reports at each corner
# =============================================================================

estimate_parasitics -global_routing
report_tns -max
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -corner $setup_corner -fields {slew capacitance fanout} \
    > $report_dir/global_route_setup.rpt
report_checks -path_delay min -corner ff -fields {slew capacitance fanout} \
    > $report_dir/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/global_route_electrical.rpt
report_design_area > $report_dir/global_route_area.rpt

save_stage 8_global_route
