# -----------------------------------------------------------------------------
# cts.tcl    Clock trees, port budgets and timing repair
# -----------------------------------------------------------------------------

set previous 6_detail_place
source flow/load.tcl

# scan_en is left free in the flow, so that the shift paths from each flop's
# output to the next one's SCD pin get hold repair beside the functional ones
unset_case_analysis [get_ports scan_en]

# =============================================================================
# Trees for clk and pclk
# =============================================================================

# The SRAM clock pins are sinks of the clk tree beside the registers, so the
# macros are clocked with the staging flops that take their read data
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    {*}[flow_hook cts_options]
detailed_placement

# =============================================================================
# Scan chains through the leaves
# =============================================================================

# The chains are stitched again through whole leaves of the built trees, so
# that most scan links join two flops of one leaf net, whose clocks arrive
# together
source flow/scan_chains.tcl
set flops [scan_flops]
foreach root {clk pclk} {
    set by_leaf [dict create]
    foreach flop [dict get $flops $root] {
        dict lappend by_leaf [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set found($root) [lmap {leaf members} $by_leaf {
        set driver [driver_of [[[lindex $members 0] findITerm CLK] getNet]]
        list {*}[centre [expr {[$driver getTypeName] eq "dbITerm" ? [$driver getInst] : [lindex $members 0]}]] $members
    }]
}
stitch [chain_order $found(clk) $found(pclk)] $report_dir/scan_chains.txt

# =============================================================================
# Constraints again, after the tree
# =============================================================================

# The port delays count from the registers' mean clock arrival, which only
# the built tree gives
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew                 > $report_dir/cts_skew.rpt
report_clock_latency              >> $report_dir/cts_skew.rpt
report_worst_slack -max           > $report_dir/cts_before_repair.rpt
report_tns -max                  >> $report_dir/cts_before_repair.rpt
report_worst_slack -min          >> $report_dir/cts_before_repair.rpt

# =============================================================================
# Repair with the tree
# =============================================================================

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# =============================================================================
# Reports at each corner
# =============================================================================

estimate_parasitics -placement
report_tns -max
foreach corner $corners {
    report_checks -path_delay max -corner $corner -group_path_count 1 -format end
    report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -corner $setup_corner -fields {slew capacitance fanout} \
    > $report_dir/cts_setup.rpt
report_checks -path_delay min -corner ff -fields {slew capacitance fanout} \
    > $report_dir/cts_hold.rpt
report_clock_skew >> $report_dir/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
report_design_area > $report_dir/cts_area.rpt

save_stage 7_cts
