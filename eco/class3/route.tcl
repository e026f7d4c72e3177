# -----------------------------------------------------------------------------
# route.tcl    Class 3 ECO: changed nets routed beside held wires
# -----------------------------------------------------------------------------

# This session starts from the DEF and is thrown away. The router rips up
# and reroutes neighbours of a changed net, the clk trunks too, and keeps
# neither FIXED wires nor dont_touch nets. So every net that keeps its wires
# is made special here, with its shapes as special wires, which the routers
# take as fixed metal of another net. Only the changed nets are routed, and
# their wires are spliced into the design by the next step.
source flow/settings.tcl
source eco/class3/common.tcl
set_thread_count $threads

set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports
set kit_dir    $::env(KIT_DIR)

set channel [open $kit_dir/lef.list]
foreach lef [split [string trim [read $channel]] "\n"] { read_lef $lef }
close $channel
read_def $::env(ROUTE_DEF)
set block [ord::get_db_block]

proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDefUnits])} }

proc sbox_layers {sbox} {
    if {![$sbox isVia]} { return [list [[$sbox getTechLayer] getName]] }
    set via [$sbox getTechVia]
    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
    list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]
}

# =============================================================================
# Held wires
# =============================================================================

set route_calls 6
set changed [read_names $::env(ROUTE_NETS)]
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWireShapeItr]
    $walk begin $wire
    while {[$walk next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held, with $shapes shapes; nets to route: [dict size $changed]"

# The clock trees' wires on met3 and met4 keep the spacing of the trunks'
# non-default rule from new wires, which would otherwise run at the least
# spacing beside them and slow the trees by their coupling. The
# spacing is kept by thin obstructions on both sides of each trunk wire, at
# the least spacing from it, so that a new wire beside an obstruction lies
# the rule's spacing from the trunk. They go in pieces of guard_piece, and
# a piece is left out where it would come too near any held wire, the
# tree's own turns and vias among them.
set tech [[ord::get_db] getTech]
set guard_piece [dbu 5.0]
set guard_bin   [dbu 10.0]

# Held met3 and met4 boxes, binned by place
array set held_bins {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            foreach layer [sbox_layers $sbox] {
                if {$layer ni {met3 met4}} continue
                set entry [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                for {set bx [expr {[$sbox xMin] / $guard_bin}]} {$bx <= [$sbox xMax] / $guard_bin} {incr bx} {
                    for {set by [expr {[$sbox yMin] / $guard_bin}]} {$by <= [$sbox yMax] / $guard_bin} {incr by} {
                        lappend held_bins($layer,$bx,$by) $entry
                    }
                }
            }
        }
    }
}

proc guard_clear {layer x0 y0 x1 y1} {
    global held_bins guard_bin
    for {set bx [expr {$x0 / $guard_bin}]} {$bx <= $x1 / $guard_bin} {incr bx} {
        for {set by [expr {$y0 / $guard_bin}]} {$by <= $y1 / $guard_bin} {incr by} {
            if {![info exists held_bins($layer,$bx,$by)]} continue
            foreach box $held_bins($layer,$bx,$by) {
                lassign $box bx0 by0 bx1 by1
                if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} { return 0 }
            }
        }
    }
    return 1
}

set kept 0
set dropped 0
set trunk_rule [lindex [$block getNonDefaultRules] 0]
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { set rule $trunk_rule }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            set layer [$sbox getTechLayer]
            set name [$layer getName]
            if {$name ni {met3 met4}} continue
            set spacing [$layer getSpacing]
            set band [expr {[[$rule getLayerRule $layer] getSpacing] - 2 * $spacing}]
            if {$band <= 0} continue
            set horizontal [expr {[$sbox getDX] >= [$sbox getDY]}]
            set start [expr {$horizontal ? [$sbox xMin] : [$sbox yMin]}]
            set end [expr {$horizontal ? [$sbox xMax] : [$sbox yMax]}]
            set low [expr {$horizontal ? [$sbox yMin] : [$sbox xMin]}]
            set high [expr {$horizontal ? [$sbox yMax] : [$sbox xMax]}]
            for {set from $start} {$from < $end} {incr from $guard_piece} {
                set to [expr {min($end, $from + $guard_piece)}]
                foreach {across_from across_to} [list [expr {$high + $spacing}] [expr {$high + $spacing + $band}] \
                                                      [expr {$low - $spacing - $band}] [expr {$low - $spacing}]] {
                    if {$horizontal} {
                        lassign [list $from $across_from $to $across_to] x0 y0 x1 y1
                    } else {
                        lassign [list $across_from $from $across_to $to] x0 y0 x1 y1
                    }
                    if {![guard_clear $name [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
                              [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]} {
                        incr dropped
                        continue
                    }
                    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
                    incr kept
                }
            }
        }
    }
}
puts "trunk guard pieces: $kept, left out beside held wires: $dropped"

# =============================================================================
# Routes
# =============================================================================

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
# The held wires take their tracks from the global router's count, so no
# share of a layer is kept back for them on top
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer 0.0
}
global_route -congestion_report_file $report_dir/eco_route_congestion.rpt -verbose -allow_congestion

# The router stops a call once the changed nets alone cannot part the
# violations in its rounds, and a further call goes on from its wires. Where
# violations stay after two calls, the held signal nets with metal on the
# violation's layers within release_reach of it are released and routed
# too, clock nets never. They are written
# with the changed nets for the splice and counted as neighbours rerouted.
proc violation_boxes {path} {
    set boxes {}
    foreach {match x0 y0 x1 y1 layer} [regexp -all -inline \
            {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [exec cat $path]] {
        lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] [near_layers $layer]]
    }
    return $boxes
}

# A violation's layer, and for a cut layer the metals on either side
proc near_layers {name} {
    set tech [[ord::get_db] getTech]
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} { return [list $name] }
    list $name [[$layer getLowerLayer] getName] [[$layer getUpperLayer] getName]
}

proc release_near {boxes reach} {
    global block changed released
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[string match *clk* [$net getName]]} continue
        set near 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                foreach box $boxes {
                    lassign $box x0 y0 x1 y1 layers
                    if {[$sbox xMax] > $x0 - $reach && [$sbox xMin] < $x1 + $reach &&
                        [$sbox yMax] > $y0 - $reach && [$sbox yMin] < $y1 + $reach} {
                        foreach layer [sbox_layers $sbox] {
                            if {$layer in $layers} { set near 1 }
                        }
                    }
                    if {$near} break
                }
                if {$near} break
            }
            if {$near} break
        }
        if {!$near} continue
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        dict set changed [$net getName] 1
        lappend released [$net getName]
        incr count
    }
    return $count
}

set release_reach [dbu 1.0]
set released {}
for {set call 1} {$call <= $route_calls} {incr call} {
    detailed_route -output_drc $report_dir/eco_route_drc.rpt \
        -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
        -or_seed 1 -verbose 1
    set violations [regexp -all {violation type:} [exec cat $report_dir/eco_route_drc.rpt]]
    puts "route call $call: $violations violations"
    if {$violations == 0} break
    if {$call >= 2 && $call < $route_calls} {
        set count [release_near [violation_boxes $report_dir/eco_route_drc.rpt] $release_reach]
        puts "held nets released near the violations: $count"
        if {$count > 0} { global_route -verbose -allow_congestion }
    }
}
if {$violations > 0} { error "the changed nets leave $violations router violations" }

set channel [open $::env(ROUTED_DEF).nets w]
foreach name [dict keys $changed] { puts $channel [list $name] }
close $channel
set channel [open $::env(ROUTED_DEF).released w]
foreach name $released { puts $channel [list $name] }
close $channel
puts "nets routed: [dict size $changed], [llength $released] of them released neighbours"

# The held nets go back to plain nets without wires, which the splice ignores
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}

write_def $::env(ROUTED_DEF)
