# -----------------------------------------------------------------------------
# netlist.tcl    Class 3 ECO: new cones, flops and chain ends
# -----------------------------------------------------------------------------

set previous      0_start
set clock_tree_built 1
source flow/load.tcl
source flow/scan_chains.tcl
source $::env(ECO_CONES)

set prefix        eco_class3_

# =============================================================================
# Start design
# =============================================================================

# Pins of every net and the cells of the start, against which the later steps
# find the changed nets
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
    lsort $pins
}

set channel [open $report_dir/eco_start_nets.txt w]
foreach net [$block getNets] { puts $channel [list [$net getName] [net_pins $net]] }
close $channel

set channel [open $report_dir/eco_start_cells.txt w]
foreach inst [$block getInsts] { puts $channel [list [$inst getName]] }
close $channel

# Fillers give way to the new cells; each one is laid again in the last step
# where it still fits
set fillers [open $report_dir/eco_fillers.txt w]
set filler_count 0
foreach inst [$block getInsts] {
    if {![string match *__fill_* [[$inst getMaster] getName]]} continue
    puts $fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
    incr filler_count
}
close $fillers
puts "fillers taken out: $filler_count"

# =============================================================================
# New flops
# =============================================================================

# Each new flop is the scan twin of its netlist cell, beside its sibling
# register and on the sibling's clock net: the nearest leaf may be a gated
# branch that is off in the cycle that loads the flop
set new_flops {}
foreach entry $eco_registers {
    lassign $entry name master d_net kind sibling_name
    if {$kind ne "new"} continue
    set sibling [$block findInst $sibling_name]
    if {$sibling eq "NULL"} { error "no sibling register $sibling_name" }
    set twin [scan_twin [[ord::get_db] findMaster $master]]
    set flop [odb::dbInst_create $block $twin $name]
    $flop setLocation {*}[$sibling getLocation]
    $flop setOrient [$sibling getOrient]
    $flop setPlacementStatus PLACED
    foreach pin {CLK SCE} {
        [$flop findITerm $pin] connect [[$sibling findITerm $pin] getNet]
    }
    set q_net [odb::dbNet_create $block [regsub {\$_\w+$} $name ""]]
    [$flop findITerm Q] connect $q_net
    lappend new_flops [list $flop $sibling]
    puts "new flop $name ([$twin getName]) beside $sibling_name on [[[$sibling findITerm CLK] getNet] getName]"
}

# =============================================================================
# Cone leaves
# =============================================================================

# A port with one input buffer is read behind the buffer, as the start reads it
proc port_leaf {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
            return [[$inst findITerm X] getNet]
        }
    }
    return $net
}

set nets [dict create]
foreach leaf $eco_leaves {
    lassign $leaf key kind reference
    switch $kind {
        port {
            dict set nets $key [port_leaf $reference]
        }
        register {
            lassign $reference inst_name pin
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "no register $inst_name for the cone leaf $key" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "$inst_name/$pin drives no net" }
            dict set nets $key $net
        }
        constant {
            error "constant leaf $key: the cones take no constant"
        }
    }
}

# =============================================================================
# Cone cells
# =============================================================================

proc cone_net {key} {
    global nets block prefix
    if {![dict exists $nets $key]} {
        dict set nets $key [odb::dbNet_create $block "${prefix}net[string trim $key _]"]
    }
    dict get $nets $key
}

set added_cells 0
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master "${prefix}[string trim $name _]"]
    foreach {pin key} $connections {
        [$inst findITerm $pin] connect [cone_net $key]
    }
    incr added_cells
}

# =============================================================================
# Register inputs
# =============================================================================

set old_inputs {}
foreach entry $eco_registers {
    lassign $entry name master d_net kind sibling
    set flop [$block findInst $name]
    set d_pin [$flop findITerm D]
    if {[$d_pin getNet] ne "NULL"} {
        lappend old_inputs [$d_pin getNet]
        $d_pin disconnect
    }
    $d_pin connect [cone_net $d_net]
}

# =============================================================================
# Chain ends
# =============================================================================

# A new flop ends a chain of its own clock: pclk's chain, or the clk chain
# whose last flop lies nearest. The last flop's output, which the chain end
# took, now goes to the new flop's scan input.
set chain_lines [lrange [split [string trim [exec cat $::env(START_CHAINS)]] "\n"] 1 end]
set chains {}
foreach line $chain_lines { lappend chains [regsub -all {\\} $line {}] }

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

foreach pair $new_flops {
    lassign $pair flop sibling
    set root [clock_root $sibling]
    set best ""
    foreach chain $chains {
        lassign $chain index clock count first last
        if {$clock ne $root} continue
        set last_flop [$block findInst $last]
        if {$last_flop eq "NULL"} { error "no flop $last at the end of chain $index" }
        set gap [distance $last_flop $sibling]
        if {$best eq "" || $gap < [lindex $best 1]} { set best [list $index $gap] }
    }
    if {$best eq ""} { error "no chain of clock $root" }
    set index [lindex $best 0]
    set tail [chain_tail $index]
    set old [$tail getNet]
    [$flop findITerm SCD] connect $old
    $tail disconnect
    $tail connect [[$flop findITerm Q] getNet]
    set position [lsearch -index 0 $chains $index]
    lset chains $position 2 [expr {[lindex $chains $position 2] + 1}]
    lset chains $position 4 [$flop getName]
    puts "chain $index ($root) ends on [$flop getName], [format %.0f [microns [lindex $best 1]]] um from its old end"
}

set channel [open $report_dir/scan_chains.txt w]
puts $channel [format "%-6s %-5s %6s  %-40s %s" chain clock flops first last]
foreach chain $chains {
    lassign $chain index clock count first last
    puts $channel [format "%-6d %-5s %6d  %-40s %s" $index $clock $count \
        [string map {[ \\[ ] \\]} $first] [string map {[ \\[ ] \\]} $last]]
}
close $channel

# =============================================================================
# Gates left without loads
# =============================================================================

proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return 1 }
    }
    return 0
}

# Nets go by name, since a net met twice may have been taken out meanwhile
set removed {}
set dead {}
set pending [lmap net $old_inputs { $net getName }]
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver [driver_of $net]
    if {$driver eq "" || [$driver getTypeName] ne "dbITerm"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?e?df|dl|s?dlclkp)} $master] || [[$inst getMaster] isBlock]} continue
    set quiet 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set quiet 0 }
    }
    if {!$quiet} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            lappend dead $pin_net
        } else {
            lappend inputs $pin_net
        }
    }
    lappend removed [list [$inst getName] $master]
    odb::dbInst_destroy $inst
    foreach dead_net [lsort -unique $dead] {
        if {[llength [$dead_net getITerms]] == 0 && [llength [$dead_net getBTerms]] == 0} {
            odb::dbNet_destroy $dead_net
        }
    }
    set dead {}
    lappend pending {*}[lmap pin_net $inputs { $pin_net getName }]
}

set channel [open $report_dir/eco_removed_cells.txt w]
foreach entry $removed { puts $channel $entry }
close $channel
set channel [open $report_dir/eco_new_flops.txt w]
foreach pair $new_flops { puts $channel [list [[lindex $pair 0] getName]] }
close $channel
puts "cells added: [expr {$added_cells + [llength $new_flops]}] ($added_cells cone cells,\
      [llength $new_flops] flops), cells removed: [llength $removed]"

global_connect
save_stage eco_1_netlist
