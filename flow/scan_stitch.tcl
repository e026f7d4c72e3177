# -----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by clock cluster, and the scan_en tree
# -----------------------------------------------------------------------------

set previous 4_global_place
source flow/load.tcl
source flow/scan_chains.tcl

# =============================================================================
# Chains
# =============================================================================

# The flops of each clock gate, and the free flops of each clock, are split
# by place into clusters of the tree builder's leaf size, so that the chains
# run through whole clusters. The tree stage stitches them again through the
# leaves that it built.
proc clock_gate {flop} {
    set source [source_of [[$flop findITerm CLK] getNet] 0]
    if {$source ne "" && [$source getTypeName] eq "dbITerm" &&
        [regexp {__s?dlclkp_\d+$} [[[$source getInst] getMaster] getName]]} {
        return [[$source getInst] getName]
    }
    return ""
}

set flops [scan_flops]
foreach root {clk pclk} {
    set by_gate [dict create]
    foreach flop [dict get $flops $root] {
        dict lappend by_gate [clock_gate $flop] [list $flop {*}[centre $flop]]
    }
    set found($root) {}
    dict for {gate members} $by_gate {
        foreach cluster [clusters $members $cts_cluster_size [dbu $cts_cluster_diameter]] {
            lappend found($root) [list {*}[mean_place $cluster] [lmap item $cluster { lindex $item 0 }]]
        }
    }
}
stitch [chain_order $found(clk) $found(pclk)] $report_dir/scan_chains.txt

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
