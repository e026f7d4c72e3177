# -----------------------------------------------------------------------------
# cts.tcl    Clock trees, port budgets and timing repair
# -----------------------------------------------------------------------------

set previous 6_detail_place
source flow/load.tcl
source flow/scan_chains.tcl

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
# Early leaves merged
# =============================================================================

# The tree's latency is set by its latest leaf, and most leaves come up to
# 0.3 ns earlier. An early leaf is merged into a leaf of the same gate (or,
# for free flops, another leaf buffer) close by: its flops move to the other
# leaf, and its gate copy or buffer goes. The merged leaf comes later by its
# added load, which takes the place of delay cells, and every gate copy that
# goes saves its clock power. A merge is kept only while the merged load
# stays within the slew bound and the merged leaf stays ahead of the latest
# leaf at ss by the margin; one that ends beyond it is split again.
proc arrival_at {pin} {
    tee -quiet -variable text [list report_arrival -scene $::setup_corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2.0}
}

proc leaf_output {leaf} {
    set output [$leaf findITerm X]
    if {$output eq "NULL"} { set output [$leaf findITerm GCLK] }
    return $output
}

proc leaf_input {leaf} {
    set input [$leaf findITerm CLK]
    if {$input eq "NULL"} { set input [$leaf findITerm A] }
    return $input
}

proc leaf_flops {leaf} {
    set flops {}
    foreach iterm [[[leaf_output $leaf] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lappend flops [list $inst {*}[centre $inst]]
    }
    return $flops
}

# Leaves that may merge: gate copies and leaf buffers of flops only, keyed
# by the gate that they were copied from, or the free clock. Gates that
# share an enable are kept apart too, since the proof of the final netlist
# pairs each flop's gate copy with the gate that clocks it in synthesis.
proc mergeable_leaves {} {
    global block
    set found [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {__s?dlclkp_\d+$} $master]} {
            set key "gate [regsub {_\d+$} [$inst getName] {}]"
        } elseif {[string match clk_leaf_* [$inst getName]]} {
            set key free
        } else {
            continue
        }
        set output [[leaf_output $inst] getNet]
        if {$output eq "NULL"} continue
        set flops_only 1
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set flops_only 0 }
        }
        if {$flops_only} { dict set found $inst $key }
    }
    return $found
}

# Delay of each leaf's own stage against its load, fitted over all leaves
proc stage_slope {leaves} {
    set sum_x 0.0; set sum_y 0.0; set sum_xx 0.0; set sum_xy 0.0; set count 0
    foreach leaf $leaves {
        set in [arrival_at [sta::db_to_sta_pin [leaf_input $leaf]]]
        set out [arrival_at [sta::db_to_sta_pin [leaf_output $leaf]]]
        if {$in eq "" || $out eq ""} continue
        set x [cluster_load [leaf_flops $leaf]]
        set y [expr {$out - $in}]
        set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]
        set sum_xx [expr {$sum_xx + $x * $x}]; set sum_xy [expr {$sum_xy + $x * $y}]
        incr count
    }
    expr {($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)}
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    microns [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc move_flops {flops net} {
    foreach item $flops {
        set clock [[lindex $item 0] findITerm CLK]
        $clock disconnect
        $clock connect $net
    }
}

proc latest_leaf {leaves} {
    set latest 0.0
    foreach leaf $leaves {
        set arrival [arrival_at [sta::db_to_sta_pin [leaf_output $leaf]]]
        if {$arrival ne "" && $arrival > $latest} { set latest $arrival }
    }
    return $latest
}

set mergeable [mergeable_leaves]
set slopes [dict create]
foreach family {sdlclkp clkbuf} {
    set members {}
    foreach leaf [dict keys $mergeable] {
        if {[string match *${family}_* [[$leaf getMaster] getName]]} { lappend members $leaf }
    }
    dict set slopes $family [stage_slope $members]
}
set latest [latest_leaf [dict keys $mergeable]]
puts [format "early leaves: %d mergeable, latest leaf %.3f ns at %s, stage slope %.2f ns/pF for gates, %.2f for buffers" \
    [dict size $mergeable] $latest $setup_corner [dict get $slopes sdlclkp] [dict get $slopes clkbuf]]

set merged 0
set split 0
for {set round 1} {$round <= 3} {incr round} {
    set arrivals [dict create]
    foreach leaf [dict keys $mergeable] {
        set arrival [arrival_at [sta::db_to_sta_pin [leaf_output $leaf]]]
        if {$arrival ne ""} { dict set arrivals $leaf $arrival }
    }
    set order [lsort -real -stride 2 -index 1 [dict get $arrivals]]
    set by_key [dict create]
    foreach {leaf arrival} $order { dict lappend by_key [dict get $mergeable $leaf] $leaf }
    set used [dict create]
    set done {}
    foreach {leaf arrival} $order {
        if {[dict exists $used $leaf] || [regexp {u_cell$} [$leaf getName]]} continue
        set flops [leaf_flops $leaf]
        set best ""
        foreach other [dict get $by_key [dict get $mergeable $leaf]] {
            if {$other eq $leaf || [dict exists $used $other]} continue
            if {[distance $leaf $other] > $clock_merge_span} continue
            set other_flops [leaf_flops $other]
            set load [cluster_load [concat $flops $other_flops]]
            if {$load > $clock_merge_load} continue
            set family [expr {[string match *sdlclkp_* [[$other getMaster] getName]] ? "sdlclkp" : "clkbuf"}]
            set estimate [expr {[dict get $arrivals $other] + [dict get $slopes $family] * ($load - [cluster_load $other_flops])}]
            if {$estimate > $latest - $clock_merge_margin} continue
            if {$best eq "" || [distance $leaf $other] < [distance $leaf $best]} { set best $other }
        }
        if {$best eq ""} continue
        lappend done [list $best $leaf $flops [[$leaf getMaster] getName] [$leaf getName] [$leaf getLocation] \
            [lmap pin {A CLK GATE SCE} { set iterm [$leaf findITerm $pin]; expr {$iterm eq "NULL" ? [list $pin NULL] : [list $pin [$iterm getNet]]} }] \
            [[[leaf_output $leaf] getNet] getName]]
        move_flops $flops [[leaf_output $best] getNet]
        dict set used $leaf 1
        dict set used $best 1
    }
    if {$done eq ""} break

    # Merged leaves go, and survivors sit amid their flops
    foreach record $done {
        lassign $record survivor gone
        set output [[leaf_output $gone] getNet]
        dict unset mergeable $gone
        odb::dbInst_destroy $gone
        odb::dbNet_destroy $output
        $survivor setLocation {*}[mean_place [leaf_flops $survivor]]
    }
    estimate_parasitics -placement

    # A merge that came too late is split again
    set round_split 0
    foreach record $done {
        lassign $record survivor gone flops master name place inputs output_name
        set arrival [arrival_at [sta::db_to_sta_pin [leaf_output $survivor]]]
        if {$arrival ne "" && $arrival <= $latest - $clock_merge_margin / 2.0} {
            incr merged
            continue
        }
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        foreach pair $inputs {
            lassign $pair pin net
            if {$net ne "NULL" && [$leaf findITerm $pin] ne "NULL"} { [$leaf findITerm $pin] connect $net }
        }
        set net [odb::dbNet_create $block $output_name]
        $net setSigType CLOCK
        [leaf_output $leaf] connect $net
        move_flops $flops $net
        $leaf setLocation {*}$place
        $leaf setPlacementStatus PLACED
        dict set mergeable $leaf [dict get $mergeable $survivor]
        $survivor setLocation {*}[mean_place [leaf_flops $survivor]]
        incr split
        incr round_split
    }
    estimate_parasitics -placement
    puts [format "merge round %d: %d merged, %d split again, latest leaf %.3f ns" \
        $round [expr {[llength $done] - $round_split}] $round_split [latest_leaf [dict keys $mergeable]]]
}
puts "early leaves: $merged merged in all"
detailed_placement
estimate_parasitics -placement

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
