# -----------------------------------------------------------------------------
# scan_chains.tcl    Scan chain order and stitching by clock cluster
# -----------------------------------------------------------------------------

# =============================================================================
# Netlist tracing
# =============================================================================

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Buffers and inverters pass a signal, and clock gates pass the clock
proc through_pin {master clock} {
    set name [$master getName]
    if {[regexp {__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate|__dlymetal|__clkdlybuf} $name]} { return A }
    if {[regexp {__(clk)?inv_\d+$|__bufinv_\d+$|__clkinvlp_\d+$} $name]} { return A }
    if {$clock && [regexp {__s?dlclkp_\d+$} $name]} { return CLK }
    return ""
}

# The port or cell output that a net comes from, through buffers and inverters
proc source_of {net clock} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} { return $driver }
        set pin [through_pin [[$driver getInst] getMaster] $clock]
        if {$pin eq ""} { return $driver }
        set net [[[$driver getInst] findITerm $pin] getNet]
    }
    error "no source found for [$net getName]"
}

proc clock_root {flop} {
    set source [source_of [[$flop findITerm CLK] getNet] 1]
    if {$source eq "" || [$source getTypeName] ne "dbBTerm"} {
        error "[$flop getName]: its clock comes from no port"
    }
    return [$source getName]
}

proc is_scan_flop {inst} { regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName] }
proc is_tie {iterm} { string match *conb* [[[$iterm getInst] getMaster] getName] }

# First stage of a synchronizer: data from a flop of the other clock, or a
# constant whose clear or set comes straight from a port (reset synchronizer).
# Data ports are timed to a clock, so a flop that takes one is no first stage.
proc is_first_stage {flop root} {
    global roots
    set source [source_of [[$flop findITerm D] getNet] 0]
    if {$source eq "" || [$source getTypeName] eq "dbBTerm"} { return 0 }
    set inst [$source getInst]
    if {[dict exists $roots [$inst getName]]} {
        return [expr {[dict get $roots [$inst getName]] ne $root}]
    }
    if {[is_tie $source]} {
        foreach pin {RESET_B SET_B} {
            set iterm [$flop findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set reset [source_of [$iterm getNet] 0]
            if {$reset ne "" && [$reset getTypeName] eq "dbBTerm"} { return 1 }
        }
    }
    return 0
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops of each clock, as a dict from the clock port's name
proc scan_flops {} {
    global block roots
    set roots [dict create]
    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        set root [clock_root $inst]
        dict set roots [$inst getName] $root
        dict lappend flops $root $inst
    }
    foreach root [dict keys $flops] {
        if {$root ni {clk pclk}} { error "flops on clock $root, which no chain takes" }
    }
    foreach root {clk pclk} {
        puts [format "%-5s %6d flops" $root [llength [dict get $flops $root]]]
    }
    return $flops
}

# =============================================================================
# Clusters
# =============================================================================

proc extent {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc mean_place {items} {
    set count [llength $items]
    list [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 1 }]] / double($count))}] \
         [expr {round([tcl::mathop::+ {*}[lmap item $items { lindex $item 2 }]] / double($count))}]
}

# Halves along the longer side until each part has at most limit items
# within the span, cutting at a multiple of the limit so that parts come full
proc clusters {items limit span} {
    lassign [extent $items] left bottom right top
    if {[llength $items] <= 1 || ([llength $items] <= $limit && $right - $left + $top - $bottom <= $span)} {
        return [list $items]
    }
    set axis [expr {$right - $left >= $top - $bottom ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set count [llength $sorted]
    set parts [expr {max(2, int(ceil($count / double($limit))))}]
    set cut [expr {int(ceil($parts / 2.0)) * $count / $parts}]
    concat [clusters [lrange $sorted 0 $cut-1] $limit $span] [clusters [lrange $sorted $cut end] $limit $span]
}

# Clock load of a cluster of flops, in pF: their clock pins and the wire,
# estimated from the half perimeter
proc cluster_load {items} {
    global clock_flop_pin_load clock_wire_load
    lassign [extent $items] left bottom right top
    set wire [expr {1.2 * [microns [expr {$right - $left + $top - $bottom}]] + 10.0}]
    expr {[llength $items] * $clock_flop_pin_load + $wire * $clock_wire_load}
}

# =============================================================================
# Chain order
# =============================================================================

# Entries are {x y item}; lanes of lane_width run up and down in turn
proc serpentine {entries} {
    global scan_lane_width
    set lane_width [dbu $scan_lane_width]
    set entries [lsort -integer -index 0 $entries]
    set left   [lindex $entries 0 0]
    set right  [lindex $entries end 0]
    set lanes  [expr {2 * max(1, round(($right - $left) / double(2 * $lane_width)))}]
    set step   [expr {max(1, ($right - $left + 1) / double($lanes))}]
    set order  {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members [lmap entry $entries {
            if {min($lanes - 1, int(([lindex $entry 0] - $left) / $step)) != $lane} continue
            set entry
        }]
        set members [lsort -integer -index 1 [expr {$lane % 2 ? "-decreasing" : "-increasing"}] $members]
        lappend order {*}[lmap entry $members { lindex $entry 2 }]
    }
    return $order
}

proc cluster_order {flops upward} {
    set placed [lmap flop $flops { list {*}[centre $flop] $flop }]
    lmap entry [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $placed] { lindex $entry 2 }
}

# Flops in the order of one chain through clusters {x y flops}, serpentine
proc through_clusters {clusters} {
    set order {}
    set step 0
    foreach flops [serpentine $clusters] {
        lappend order {*}[cluster_order $flops [expr {$step % 2 == 0}]]
        incr step
    }
    return $order
}

# The chains, each {clock flops}: the clk clusters in columns of equal flop
# count, each column a chain, in the order of the scan_in pins along the edge;
# the pclk clusters make the last chain. No chain ends on a synchronizer's
# first stage.
proc chain_order {clk_clusters pclk_clusters} {
    global block scan_chains scan_pclk_chain
    if {$scan_pclk_chain != $scan_chains - 1} { error "the pclk chain must be the last" }
    set total [tcl::mathop::+ {*}[lmap cluster $clk_clusters { llength [lindex $cluster 2] }]]
    set column_count [expr {$scan_chains - 1}]
    set columns [lrepeat $column_count {}]
    set column 0
    set filled 0
    foreach cluster [lsort -integer -index 0 $clk_clusters] {
        if {$column < $column_count - 1 && $filled >= ($column + 1) * $total / double($column_count)} { incr column }
        lset columns $column [concat [lindex $columns $column] [list $cluster]]
        incr filled [llength [lindex $cluster 2]]
    }

    set pin_places {}
    for {set index 0} {$index < $column_count} {incr index} {
        lappend pin_places [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
    }
    set chains [lrepeat $scan_chains {}]
    foreach column $columns entry [lsort -integer -index 1 $pin_places] {
        lset chains [lindex $entry 0] [list clk [through_clusters $column]]
    }
    lset chains $scan_pclk_chain [list pclk [through_clusters $pclk_clusters]]

    lmap chain $chains {
        lassign $chain root order
        set last [llength $order]
        while {$last > 0 && [is_first_stage [lindex $order $last-1] $root]} { incr last -1 }
        if {$last == 0} { error "chain on $root holds only synchronizer first stages" }
        if {$last < [llength $order]} {
            set order [concat [lrange $order 0 $last-2] [lrange $order $last end] [list [lindex $order $last-1]]]
        }
        list $root $order
    }
}

# =============================================================================
# Stitching
# =============================================================================

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {flop} {
    global block
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# The net that a chain starts from: scan_in's, or that of its port buffer
proc chain_head {index} {
    set net [port_net "scan_in\[$index\]"]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [through_pin [[$iterm getInst] getMaster] 0] ne ""} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
            }
        }
    }
    return $net
}

# The pin that a chain ends on: scan_out, or the input of its port buffer
proc chain_tail {index} {
    global block
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_out getNet]
    if {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver ne "" && [$driver getTypeName] eq "dbITerm" &&
            [through_pin [[$driver getInst] getMaster] 0] ne "" && ![is_tie $driver]} {
            return [[$driver getInst] findITerm A]
        }
    }
    return $scan_out
}

proc stitch {chains report_file} {
    global block
    set report [open $report_file w]
    puts $report [format "%-6s %-5s %6s  %-40s %s" chain clock flops first last]
    set index 0
    foreach chain $chains {
        lassign $chain root order
        set net [chain_head $index]
        foreach flop $order {
            set scan_data [$flop findITerm SCD]
            if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
            $scan_data connect $net
            set net [output_net $flop]
        }

        # scan_out leaves its tie-low net, or its old flop, for the last output
        set tail [chain_tail $index]
        set old [$tail getNet]
        $tail disconnect
        $tail connect $net
        if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
            set loads [lmap iterm [$old getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
            if {[llength $loads] == 0} {
                foreach iterm [$old getITerms] {
                    if {[is_tie $iterm]} { odb::dbInst_destroy [$iterm getInst] }
                }
                if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
            }
        }

        puts $report [format "%-6d %-5s %6d  %-40s %s" $index $root [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr index
    }
    close $report
    puts [exec cat $report_file]
}
