# -----------------------------------------------------------------------------
# route_incremental.tcl    Class 3 ECO: incremental routes, run C2
# -----------------------------------------------------------------------------

set previous      eco_2_place
set clock_tree_built 1
source flow/load.tcl
source eco/class3/common.tcl

unset_case_analysis [get_ports scan_en]

# =============================================================================
# Routes
# =============================================================================

# The router may move neighbours here, the clock trunks too. Run C2 took
# this way after the first route beside held wires failed (run C1), and
# moved 393 neighbours, 12 of them clock nets.
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
flow_hook open_edits
flow_hook route_edits

detailed_route -check_only -output_drc $report_dir/eco_route_drc.rpt
set violations [regexp -all {violation type:} [exec cat $report_dir/eco_route_drc.rpt]]
puts "router violations after the ECO routes: $violations"

save_stage eco_3_route
