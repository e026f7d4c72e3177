# -----------------------------------------------------------------------------
# detail_place.tcl    Port buffers, design repair and legal placement
# -----------------------------------------------------------------------------

set previous 5_scan_stitch
source flow/load.tcl

estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================

repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
buffer_ports
repair_design

estimate_parasitics -placement
report_worst_slack -max  > $report_dir/detail_place_repair.rpt
report_tns -max         >> $report_dir/detail_place_repair.rpt
report_checks -path_delay max -corner $setup_corner -sort_by_slack -group_path_count 30 \
    -format end >> $report_dir/detail_place_repair.rpt

# Setup repair with ideal clocks, so that the tree starts from a placement
# that meets the clock; the margin covers what legalization loses
repair_timing -setup -setup_margin 0.05

# =============================================================================
# Legal placement
# =============================================================================

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Clock leaves far from their flops
# Legalization moves cells that the global placement left in the channels
# between the SRAMs by up to 200 um, so a gate copy or leaf buffer can land
# across a channel from its flops, and its clock pins then miss the slew
# limit. Such a leaf goes back to the mean place of its flops.
set leaf_limit [dbu [expr {2 * $clock_leaf_span}]]
set leaves_moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} {
        set output [$inst findITerm GCLK]
    } elseif {[string match clk_leaf_* [$inst getName]]} {
        set output [$inst findITerm X]
    } else {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend sinks [$iterm getInst]
    }
    if {[llength $sinks] == 0} continue
    if {[lsearch -exact [lmap sink $sinks { [$sink getMaster] isBlock }] 1] >= 0} continue
    lassign [$inst getLocation] x y
    set farthest 0
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
        lassign [$sink getLocation] sink_x sink_y
        set farthest [expr {max($farthest, abs($sink_x - $x) + abs($sink_y - $y))}]
        incr sum_x $sink_x
        incr sum_y $sink_y
    }
    if {$farthest <= $leaf_limit} continue
    $inst setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $inst setPlacementStatus PLACED
    incr leaves_moved
}
puts "clock leaves moved back to their flops: $leaves_moved"
if {$leaves_moved > 0} {
    detailed_placement
}
optimize_mirroring
check_placement -verbose

# =============================================================================
# Reports at the setup corner
# =============================================================================

estimate_parasitics -placement

report_worst_slack -max          > $report_dir/detail_place_slack.rpt
report_tns -max                 >> $report_dir/detail_place_slack.rpt
report_worst_slack -min         >> $report_dir/detail_place_slack.rpt
report_checks -path_delay max -corner $setup_corner -sort_by_slack \
    -fields {slew capacitance fanout} > $report_dir/detail_place_setup.rpt
report_checks -path_delay max -corner $setup_corner -sort_by_slack -group_path_count 50 \
    -format end >> $report_dir/detail_place_setup.rpt

# SRAM read ports: data after the falling edge, staged on the next rising edge
set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
report_checks -path_delay max -corner $setup_corner -through [get_pins -of_objects $srams -filter "name =~ dout1*"] \
    -group_path_count 3 -fields {slew capacitance} > $report_dir/detail_place_sram_read.rpt

# SRAM input slews by pin group. Clock pins wait for the tree.
set slews [dict create]
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    set group [regsub {\[\d+\]$} [get_name $pin] ""]
    if {$group in {clk0 clk1}} continue
    set slew [get_property $pin slew_max]
    if {![dict exists $slews $group] || $slew > [lindex [dict get $slews $group] 0]} {
        dict set slews $group [list $slew [get_full_name $pin]]
    }
}
set report [open $report_dir/detail_place_sram_slew.rpt w]
dict for {group worst} $slews {
    puts $report [format "%-8s %6.3f ns  %s" $group {*}$worst]
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/detail_place_electrical.rpt

report_design_area > $report_dir/detail_place_area.rpt

save_stage 6_detail_place
