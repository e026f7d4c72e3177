# -----------------------------------------------------------------------------
# pnr_hooks.tcl    Layout tool steps beyond OpenROAD's commands
# -----------------------------------------------------------------------------

# =============================================================================
# Clock tree
# =============================================================================

# Without a bound the tree builder spends skew on timing, and the port
# budgets count from the registers' mean arrival
proc hook_cts_options {} {
    return {-max_skew 0.15 -no_timing}
}

# =============================================================================
# Routed clock trees
# =============================================================================

# Routing spreads the trees' arrivals further than the tree builder's
# estimate, so the routed trees are evened out first
proc hook_routed_clock {} {
    global clock_skew_limit PLATFORM_DIR
    repair_clock_tree -max_skew $clock_skew_limit -extract_args [list -ext_model_file $PLATFORM_DIR/rcx_patterns.rules]
}

# =============================================================================
# Edits of the routed design
# =============================================================================

proc hook_open_edits {} {
    follow_edits
}

# Places the new cells and routes the changed nets, globally and in detail
proc hook_route_edits {} {
    follow_edits -detailed
    global_route -end_incremental
}

# =============================================================================
# Routed repair
# =============================================================================

# Setup, hold, slew and antennas on extracted wires, each round routed and
# kept only where it gains
proc hook_routed_repair {} {
    global report_dir setup_margin hold_margin PLATFORM_DIR
    set extraction [list -ext_model_file $PLATFORM_DIR/rcx_patterns.rules]
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extraction
    detailed_route -check_only -output_drc $report_dir/detail_route_drc_final.rpt
}

# =============================================================================
# Routed repair against tightened limits
# =============================================================================

# The routed repair once more, after the caller has tightened the limits, on
# the caller's extraction rules. Hold stays as the first routed repair left
# it, since these rules are the slow corner's and would pad hold at every
# corner.
proc hook_routed_limits {rules} {
    global report_dir setup_margin
    repair_routed_timing -setup_margin $setup_margin -skip_hold \
        -extract_args [list -ext_model_file $rules]
    detailed_route -check_only -output_drc $report_dir/detail_route_drc_final.rpt
}
