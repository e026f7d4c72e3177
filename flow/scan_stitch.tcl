# -----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location and the scan_en tree
# -----------------------------------------------------------------------------

set previous 4_global_place
source flow/load.tcl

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

# =============================================================================
# Flops by clock
# =============================================================================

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

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# =============================================================================
# Chain order: columns of equal count, lanes up and down within each
# =============================================================================

set lane_width [dbu 40.0]

proc serpentine {insts} {
    global lane_width
    set placed [lmap inst $insts { list {*}[centre $inst] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set left   [lindex $placed 0 0]
    set right  [lindex $placed end 0]
    set lanes  [expr {2 * max(1, round(($right - $left) / double(2 * $lane_width)))}]
    set step   [expr {max(1, ($right - $left + 1) / double($lanes))}]
    set order  {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members [lmap entry $placed {
            if {min($lanes - 1, int(([lindex $entry 0] - $left) / $step)) != $lane} continue
            set entry
        }]
        set members [lsort -integer -index 1 [expr {$lane % 2 ? "-decreasing" : "-increasing"}] $members]
        lappend order {*}[lmap entry $members { lindex $entry 2 }]
    }
    return $order
}

proc columns {insts count} {
    set sorted [lmap entry [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]] {
        lindex $entry 1
    }]
    set size [expr {double([llength $sorted]) / $count}]
    set result {}
    for {set column 0} {$column < $count} {incr column} {
        lappend result [lrange $sorted [expr {round($column * $size)}] [expr {round(($column + 1) * $size) - 1}]]
    }
    return $result
}

# Columns go to the clk chains in the order of their scan_in pins along the
# south edge, so that each chain starts near its pin
if {$scan_pclk_chain != $scan_chains - 1} { error "the pclk chain must be the last" }
set pin_places {}
for {set index 0} {$index < $scan_chains - 1} {incr index} {
    lappend pin_places [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
}
set pins_by_place [lmap entry [lsort -integer -index 1 $pin_places] { lindex $entry 0 }]
set chains [lrepeat $scan_chains {}]
foreach column [columns [dict get $flops clk] [expr {$scan_chains - 1}]] index $pins_by_place {
    lset chains $index [list clk [serpentine $column]]
}
lset chains $scan_pclk_chain [list pclk [serpentine [dict get $flops pclk]]]

# No chain ends on a synchronizer's first stage
set chains [lmap chain $chains {
    lassign $chain root order
    set last [llength $order]
    while {$last > 0 && [is_first_stage [lindex $order $last-1] $root]} { incr last -1 }
    if {$last == 0} { error "chain on $root holds only synchronizer first stages" }
    if {$last < [llength $order]} {
        set order [concat [lrange $order 0 $last-2] [lrange $order $last end] [list [lindex $order $last-1]]]
    }
    list $root $order
}]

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

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-5s %6s  %-40s %s" chain clock flops first last]
set index 0
foreach chain $chains {
    lassign $chain root order

    set net [port_net "scan_in\[$index\]"]
    foreach flop $order {
        set scan_data [$flop findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $net
        set net [output_net $flop]
    }

    # scan_out leaves its tie-low net for the last flop's output
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lmap iterm [$tied getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {[llength $loads] == 0} {
            foreach iterm [$tied getITerms] {
                if {[is_tie $iterm]} { odb::dbInst_destroy [$iterm getInst] }
            }
            if {[llength [$tied getITerms]] == 0} { odb::dbNet_destroy $tied }
        }
    }

    puts $report [format "%-6d %-5s %6d  %-40s %s" $index $root [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report
puts [exec cat $report_dir/scan_chains.txt]

# =============================================================================
# scan_en buffer tree
# =============================================================================

# scan_en is held by case analysis in both modes, which repair may skip, so
# every net of its tree is split here until no net has more than
# scan_enable_fanout loads. Groups are found by halving along the longer side.
proc groups {loads limit} {
    if {[llength $loads] <= $limit} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [groups [lrange $sorted 0 $half-1] $limit] [groups [lrange $sorted $half end] $limit]
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        list $iterm {*}[centre [$iterm getInst]]
    }
}

proc split_net {net} {
    global block scan_enable_fanout scan_enable_buffer
    set master [[ord::get_db] findMaster $scan_enable_buffer]
    set added 0
    while {[llength [set loads [loads_of $net]]] > $scan_enable_fanout} {
        foreach group [groups $loads $scan_enable_fanout] {
            set buffer [odb::dbInst_create $block $master [$block makeNewInstName scan_enable_buf]]
            set branch [odb::dbNet_create $block [$block makeNewNetName]]
            [$buffer findITerm X] connect $branch
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $branch
            }
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            incr added
        }
    }
    return $added
}

proc tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__(clk)?(buf|inv)_\d+$|__bufbuf_\d+$|__bufinv_\d+$} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets {*}[tree_nets [$output getNet]]
            }
        }
    }
    return $nets
}

set scan_enable [port_net scan_en]
set added 0
foreach net [lreverse [tree_nets $scan_enable]] {
    incr added [split_net $net]
}

set sinks 0
set widest 0
foreach net [tree_nets $scan_enable] {
    set loads [loads_of $net]
    set widest [expr {max($widest, [llength $loads])}]
    foreach load $loads {
        if {![regexp {__(clk)?(buf|inv)_\d+$|__bufbuf_\d+$|__bufinv_\d+$} [[[[lindex $load 0] getInst] getMaster] getName]]} { incr sinks }
    }
}
puts "scan_en tree: $added buffers added, $sinks sinks, at most $widest loads a net"

global_connect

save_stage 5_scan_stitch
