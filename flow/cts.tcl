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

# The trees are built above the leaves that scan stitching placed: the clock
# gates and their copies, and the leaf buffers of free flops and SRAM clock
# pins. These are held while the trees are built, since the tree builder
# would otherwise balance by shrinking them.
set held {}
foreach inst [$block getInsts] {
    if {[regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]] || [string match clk_leaf_* [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -clk_nets {clk pclk} {*}[flow_hook cts_options]
foreach inst $held { $inst setDoNotTouch 0 }
detailed_placement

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
