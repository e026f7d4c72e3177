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

# =============================================================================
# Cone inputs from the nearest net of a start buffer tree
# =============================================================================

# The cones read APB ports and registers at the net that the new netlist
# names, which for a port is the net behind its input buffer, at the die's
# edge, beyond the channel. Release 1.2 carries each such signal to its
# loads through a tree of buffers and pairs of inverters. A cone input
# therefore reads the net of that tree, of the same polarity, with a placed
# pin nearest to the cell's start place. The net routed again then has a
# pin beside the new load, where the net behind a port would be drawn
# across the die and round held wiring, and its repair buffers pushed out
# of the channel to its mouths. The logic is the same; the timing of the
# deeper tap is judged below and repaired like any other path. Only start
# buffers and inverters with one input are followed, and no clock net.
proc tree_nets {net} {
    global start_cells
    set found [list $net]
    set seen [dict create $net 1]
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] current inverted
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![dict exists $start_cells [$inst getName]]} continue
            if {![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName] -> clk kind]} continue
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [dict exists $seen $output]} continue
            dict set seen $output 1
            set polarity [expr {$kind eq "inv" ? !$inverted : $inverted}]
            if {!$polarity} { lappend found $output }
            lappend pending [list $output $polarity]
        }
    }
    return $found
}

# Distance from the point given to the nearest placed start pin or port of a
# net, where its branch would start
proc net_reach {net x y} {
    global start_cells
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $start_cells [$inst getName]]} continue
        lassign [centre $inst] px py
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $gap < $best} { set best $gap }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $gap < $best} { set best $gap }
    }
    if {$best eq ""} { error "net [$net getName] has no placed start pin" }
    return $best
}

# Worst late arrival at a net's driver, at its placed start wires' estimate
proc net_arrival {net} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {[$driver getTypeName] eq "dbBTerm"} {
        set pin [get_ports [$driver getName]]
    } else {
        set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

# A deeper tap comes later. It is taken only where the cell's input keeps
# retap_reserve of its setup slack, which the cone's own wires, the repair's
# margin and detours round held wires then use.
set retap_reserve 1.0
estimate_parasitics -placement

set retapped 0
set saved 0
set kept_for_time 0
set trees [dict create]
foreach inst [lsort -command by_name $new_cells] {
    if {![string match eco_class3_* [$inst getName]]} continue
    lassign [dict get $places $inst] x y
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {![dict exists $trees $net]} { dict set trees $net [tree_nets $net] }
        set tree [dict get $trees $net]
        if {[llength $tree] < 2} continue
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        set arrival [net_arrival $net]
        set here [net_reach $net $x $y]
        set best $net
        set best_reach $here
        foreach other $tree {
            set reach [net_reach $other $x $y]
            if {$reach >= $best_reach} continue
            if {[net_arrival $other] - $arrival > $slack - $retap_reserve} { incr kept_for_time; continue }
            set best $other
            set best_reach $reach
        }
        if {$best eq $net} continue
        $iterm disconnect
        $iterm connect $best
        incr retapped
        set saved [expr {$saved + $here - $best_reach}]
    }
}
puts [format "cone inputs taken from a nearer net of their buffer tree: %d, %.0f um nearer in all;\
    nearer nets passed over for their later arrival: %d" $retapped [microns $saved] $kept_for_time]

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
