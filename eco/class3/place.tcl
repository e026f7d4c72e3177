# -----------------------------------------------------------------------------
# place.tcl    Class 3 ECO: new cells into free sites
# -----------------------------------------------------------------------------

set previous      eco_1_netlist
set clock_tree_built 1
source flow/load.tcl
source flow/scan_chains.tcl
source eco/class3/common.tcl

# =============================================================================
# Start places
# =============================================================================

# Each new flop starts on its sibling. A cone cell starts at the mean place
# of the registers that it feeds, so that a cone sits at its registers and
# only its inputs run to far ports and registers. The APB ports lie beyond
# a channel between two SRAMs, which release 1.2's wiring already fills.
set start_cells [read_names $report_dir/eco_start_cells.txt]
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}

set places [dict create]
foreach inst $new_cells {
    if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM}} {
        dict set places $inst [centre $inst]
    }
}

proc fed_registers {inst} {
    global places
    set seen [dict create $inst 1]
    set pending [list $inst]
    set found {}
    while {[llength $pending] > 0} {
        set cell [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                set other [$load getInst]
                if {[$load isOutputSignal] || [dict exists $seen $other]} continue
                dict set seen $other 1
                if {[$other getPlacementStatus] in {NONE UNPLACED}} {
                    lappend pending $other
                } elseif {[dict exists $places $other]} {
                    lappend found [dict get $places $other]
                } else {
                    lappend found [centre $other]
                }
            }
        }
    }
    return $found
}

foreach inst $new_cells {
    if {[dict exists $places $inst]} continue
    set found [fed_registers $inst]
    if {[llength $found] == 0} { error "[$inst getName] feeds no placed cell" }
    dict set places $inst [list [expr {round([tcl::mathop::+ {*}[lmap place $found { lindex $place 0 }]] / double([llength $found]))}] \
                                [expr {round([tcl::mathop::+ {*}[lmap place $found { lindex $place 1 }]] / double([llength $found]))}]]
}

# New flops go first, at their siblings
proc by_kind {a b} {
    set a_flop [string match *__sdf* [[$a getMaster] getName]]
    set b_flop [string match *__sdf* [[$b getMaster] getName]]
    if {$a_flop != $b_flop} { return [expr {$b_flop - $a_flop}] }
    string compare [$a getName] [$b getName]
}

# =============================================================================
# Legal places
# =============================================================================

# Changed nets lose their wires; the others are held
write_changed_nets $report_dir/eco_start_nets.txt $report_dir/eco_changed_nets_place.txt
set changed [read_names $report_dir/eco_changed_nets_place.txt]
set held [lmap net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set net
}]

foreach inst $new_cells { $inst setPlacementStatus NONE }
row_spans $held

set total 0
set worst 0
foreach inst [lsort -command by_kind $new_cells] {
    if {![dict exists $places $inst]} { error "[$inst getName] has no placed neighbour" }
    set cost [place_clear $inst {*}[dict get $places $inst]]
    set total [expr {$total + $cost}]
    set worst [expr {max($worst, $cost)}]
}
puts [format "new cells placed: %d, mean distance from the start place %.1f um, largest %.1f um" \
    [llength $new_cells] [microns [expr {$total / [llength $new_cells]}]] [microns $worst]]
check_placement -verbose

save_stage eco_2_place
