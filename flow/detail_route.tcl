# -----------------------------------------------------------------------------
# detail_route.tcl    Detailed routes and routed repair
# -----------------------------------------------------------------------------

set previous      8_global_route
set clock_tree_built 1
source flow/load.tcl

unset_case_analysis [get_ports scan_en]

# =============================================================================
# Detailed routes
# =============================================================================

detailed_route -output_drc $report_dir/detail_route_drc.rpt \
    -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -or_seed 1 -verbose 1

# =============================================================================
# Routed clock trees
# =============================================================================

flow_hook routed_clock

# Leaves of clk that still come early get a delay cell on their clock input,
# timed at ss on wires extracted with the kit's maximum rules, as sign-off
# extracts that corner. These are lightly loaded gate copies and leaf
# buffers, which the tree builder left up to 0.34 ns ahead of the latest
# leaf. Only a leaf that is earlier than the cell's delay gets one, so that
# none ends later than the latest.
proc leaf_arrival {pin} {
    tee -quiet -variable text [list report_arrival -scene $::setup_corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $flow_dir/9_clock.spef
read_spef $flow_dir/9_clock.spef

set leaves [dict create]
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
foreach pin [concat [all_registers -edge_triggered -clock_pins] [get_pins -quiet -of_objects $srams -filter "name =~ clk*"]] {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaves [$iterm getInst] [sta::db_to_sta_pin $iterm] }
    }
}
set arrivals [dict create]
dict for {leaf output} $leaves {
    set arrival [leaf_arrival $output]
    if {$arrival ne ""} { dict set arrivals $leaf $arrival }
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

flow_hook open_edits
set delay_master [[ord::get_db] findMaster $clock_delay_cell]
set added 0
dict for {leaf arrival} $arrivals {
    set input [$leaf findITerm [expr {[$leaf findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    for {set need [expr {$latest - $arrival}]} {$need >= $clock_delay} {set need [expr {$need - $clock_delay}]} {
        set cell [odb::dbInst_create $block $delay_master "clk_delay_$added"]
        set net [odb::dbNet_create $block "clk_delay_net_$added"]
        $net setSigType CLOCK
        set source [$input getNet]
        $input disconnect
        $input connect $net
        [$cell findITerm X] connect $net
        [$cell findITerm A] connect $source
        $cell setLocation {*}[[$input getInst] getLocation]
        $cell setPlacementStatus PLACED
        set input [$cell findITerm A]
        incr added
    }
}
puts [format "early leaves: leaf outputs %.3f to %.3f ns at %s, %d delay cells added" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] $latest $setup_corner $added]
flow_hook route_edits

# =============================================================================
# Routed repair
# =============================================================================

# Repair with the routed wires, where the tool offers it
flow_hook routed_repair

check_antennas -report_file $report_dir/detail_route_antennas.rpt
global_connect

save_stage 9_detail_route
