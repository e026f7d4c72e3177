# -----------------------------------------------------------------------------
# common.tcl    Class 3 ECO: procedures of several steps
# -----------------------------------------------------------------------------

# First words of each line of a file, as a dict
proc read_names {path} {
    set names [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} { dict set names [lindex $line 0] 1 }
    close $channel
    return $names
}

# Pins of a net, as the start's list of them was written
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
    lsort $pins
}

# Start cells are locked while the detailed placer legalizes the new ones,
# and get their own status back afterwards
proc legalize_new_cells {start_cells} {
    global block
    set statuses {}
    foreach inst [$block getInsts] {
        if {![dict exists $start_cells [$inst getName]]} continue
        lappend statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    foreach {inst status} $statuses { $inst setPlacementStatus $status }
}

proc report_displacement {cells places} {
    set total 0.0
    set worst 0.0
    foreach inst $cells {
        if {![dict exists $places $inst]} continue
        lassign [dict get $places $inst] x y
        lassign [centre $inst] legal_x legal_y
        set moved [microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
        set total [expr {$total + $moved}]
        set worst [expr {max($worst, $moved)}]
    }
    puts [format "new cells legalized: %d, mean move %.1f um, largest %.1f um" \
        [llength $cells] [expr {$total / max(1, [llength $cells])}] $worst]
}

# Nets whose pins differ from the start's, and new nets
proc changed_nets {start_file} {
    global block
    set start [dict create]
    set channel [open $start_file]
    while {[gets $channel line] >= 0} { dict set start [lindex $line 0] [lindex $line 1] }
    close $channel
    set changed {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $start $name] || [dict get $start $name] ne [net_pins $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# The changed nets lose their wires, and their names go to a file
proc write_changed_nets {start_file path} {
    set channel [open $path w]
    set wired 0
    set nets [changed_nets $start_file]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr wired
        }
        puts $channel [list [$net getName] [$net getSigType]]
    }
    close $channel
    puts "changed nets: [llength $nets], $wired of them with wires of the start"
}

# =============================================================================
# Places with a way into every pin
# =============================================================================

# Distance from a pin's track point to held met1 that leaves room for the
# via pad and its spacing, and met1 spacing, in database units
set access_clearance 280
set metal_spacing    140

# Bins of held wire, in database units: the wire length that the four
# routing layers carry across one bin, the share of it that costs nothing,
# and the distance that a full bin costs
set bin_size         10000
set bin_capacity     750000
set crowding_free    0.4
set crowding_weight  200000

# The cells that a repair places may stand in the channels between the
# SRAMs, where the long nets that it buffers cross, but never in their
# mouths, which are no taller than this (um); cone cells keep out of both
set channel_cells    0
set mouth_height     60.0

# A new cell under held met1 may find no way into its pins, since the router
# may not move that wire. A place is therefore taken only where each signal
# pin has a met1 track point inside it that no held met1 shape comes near.
# Rows are kept by height, each with its segments, its taken spans and its
# held met1 boxes.
proc row_spans {held_nets} {
    global block rows row_height core_y spans boxes
    set by_y [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict lappend by_y $y [list $x [expr {$x + [$row getSiteCount] * [$row getSpacing]}] \
            [$row getSpacing] [$row getOrient]]
    }
    set rows {}
    foreach y [lsort -integer [dict keys $by_y]] {
        lappend rows [list $y [lsort -integer -index 0 [dict get $by_y $y]]]
    }
    set core_y [lindex $rows 0 0]
    set row_height [expr {[lindex $rows 1 0] - $core_y}]
    set spans [dict create]
    set boxes [dict create]

    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        foreach row [box_rows $box] { dict lappend spans $row [list [$box xMin] [$box xMax]] }
    }

    # The floorplan's blockages over the channels between the SRAMs and at
    # their mouths, soft for the placer, are hard for new cells, whose wires
    # would crowd the channels that release 1.2's wiring already fills
    global channel_cells mouth_height
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$channel_cells && [$box dy] > [dbu $mouth_height]} continue
        foreach row [box_rows $box] { dict lappend spans $row [list [$box xMin] [$box xMax]] }
    }

    global bin_size bin_wire
    set shape [odb::dbShape]
    set met1 [[[ord::get_db] getTech] findLayer met1]
    set count 0
    array unset bin_wire
    foreach net $held_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set walk [odb::dbWireShapeItr]
        $walk begin $wire
        while {[$walk next $shape]} {
            set box [$shape getBox]
            if {![$shape isVia]} {
                set length [expr {max([$box dx], [$box dy])}]
                for {set along 0} {$along < $length} {incr along $bin_size} {
                    if {[$box dx] > [$box dy]} {
                        set key [expr {([$box xMin] + $along) / $bin_size}],[expr {[$box yMin] / $bin_size}]
                    } else {
                        set key [expr {[$box xMin] / $bin_size}],[expr {([$box yMin] + $along) / $bin_size}]
                    }
                    incr bin_wire($key) [expr {min($bin_size, $length - $along)}]
                }
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} continue
                if {[$via getBottomLayer] ne $met1 && [$via getTopLayer] ne $met1} continue
            } elseif {[$shape getTechLayer] ne $met1} {
                continue
            }
            foreach row [box_rows $box] {
                dict lappend boxes $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            incr count
        }
    }
    puts "held met1 shapes that new pins keep clear of: $count"
}

proc box_rows {box} {
    global row_height core_y rows
    set first [expr {max(0, ([$box yMin] - $core_y) / $row_height)}]
    set last [expr {min([llength $rows] - 1, ([$box yMax] - $core_y - 1) / $row_height)}]
    set result {}
    for {set row $first} {$row <= $last} {incr row} { lappend result $row }
    return $result
}

# Free spans of a row, each as a first and last site origin and the
# segment's orientation
proc free_spans {row} {
    global rows spans
    lassign [lindex $rows $row] y segments
    set taken [expr {[dict exists $spans $row] ? [lsort -integer -index 0 [dict get $spans $row]] : {}}]
    set free {}
    foreach segment $segments {
        lassign $segment left right step orient
        set from $left
        foreach span [concat $taken [list [list $right $right]]] {
            lassign $span start end
            if {$end <= $from} continue
            set first [expr {$left + (($from - $left + $step - 1) / $step) * $step}]
            set limit [expr {$left + ((min($start, $right) - $left) / $step) * $step}]
            if {$limit > $first} { lappend free [list $first $limit $step $orient] }
            set from [expr {max($from, $end)}]
            if {$from >= $right} break
        }
    }
    return $free
}

# Signal pin rectangles on li1 of a master, and its own met1 (pins and
# obstructions), in its own frame
proc pin_boxes {master} {
    global pin_cache
    if {[info exists pin_cache([$master getName])]} { return $pin_cache([$master getName]) }
    set pins {}
    set metal {}
    foreach mterm [$master getMTerms] {
        set rects {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                set layer [[$box getTechLayer] getName]
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {$layer eq "met1" && [$mterm getSigType] ni {POWER GROUND}} { lappend metal $rect }
                if {$layer eq "li1"} { lappend rects $rect }
            }
        }
        if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins $rects }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met1"} {
            lappend metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set pin_cache([$master getName]) [list $pins $metal]
    return $pin_cache([$master getName])
}

# Every signal pin of the master at x in the row has a clear track point
proc pins_reachable {master row x orient} {
    global rows boxes access_clearance metal_spacing
    set y [lindex $rows $row 0]
    set height [$master getHeight]
    set near {}
    if {[dict exists $boxes $row]} {
        set left [expr {$x - $access_clearance}]
        set right [expr {$x + [$master getWidth] + $access_clearance}]
        foreach box [dict get $boxes $row] {
            if {[lindex $box 2] >= $left && [lindex $box 0] <= $right} { lappend near $box }
        }
    }
    lassign [pin_boxes $master] pins metal

    # The cell's own met1 keeps its spacing to held met1
    foreach rect $metal {
        lassign $rect x0 y0 x1 y1
        if {$orient eq "MX"} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
        set x0 [expr {$x + $x0 - $metal_spacing}]
        set x1 [expr {$x + $x1 + $metal_spacing}]
        set y0 [expr {$y + $y0 - $metal_spacing}]
        set y1 [expr {$y + $y1 + $metal_spacing}]
        foreach box $near {
            lassign $box bx0 by0 bx1 by1
            if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} { return 0 }
        }
    }

    foreach rects $pins {
        set reachable 0
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$orient eq "MX"} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            for {set track 510} {$track <= 2210} {incr track 340} {
                if {$track - 85 < $y0 || $track + 85 > $y1} continue
                for {set px [expr {$x0 + 85}]} {$px <= $x1 - 85} {incr px 115} {
                    set ax [expr {$x + $px}]
                    set ay [expr {$y + $track}]
                    set clear 1
                    foreach box $near {
                        lassign $box bx0 by0 bx1 by1
                        if {$bx1 > $ax - $access_clearance && $bx0 < $ax + $access_clearance &&
                            $by1 > $ay - $access_clearance && $by0 < $ay + $access_clearance} {
                            set clear 0
                            break
                        }
                    }
                    if {$clear} { set reachable 1; break }
                }
                if {$reachable} break
            }
            if {$reachable} break
        }
        if {!$reachable} { return 0 }
    }
    return 1
}

# Held wire around a point over what its bins can carry, as a distance: a
# new cell shuns crowded wiring, where the router could not reach it
proc crowding {x y} {
    global bin_size bin_wire bin_capacity crowding_free crowding_weight
    set column [expr {$x / $bin_size}]
    set row [expr {$y / $bin_size}]
    set wire 0
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$column + $dx}],[expr {$row + $dy}]
            if {[info exists bin_wire($key)]} { incr wire $bin_wire($key) }
        }
    }
    set share [expr {$wire / (9.0 * $bin_capacity)}]
    expr {round($crowding_weight * max(0.0, $share - $crowding_free))}
}

# Puts a cell at the nearest place of its width, with a way into its pins,
# to the point given
proc place_clear {inst x y} {
    global rows row_height core_y spans
    set master [$inst getMaster]
    set width [$master getWidth]
    set target [expr {max(0, min([llength $rows] - 1, ($y - $core_y) / $row_height))}]
    set best ""
    for {set reach 0} {$reach < [llength $rows]} {incr reach} {
        if {$best ne "" && $reach * $row_height > [lindex $best 0]} break
        foreach row [lsort -unique [list [expr {$target - $reach}] [expr {$target + $reach}]]] {
            if {$row < 0 || $row >= [llength $rows]} continue
            set row_y [lindex $rows $row 0]
            foreach span [free_spans $row] {
                lassign $span first limit step orient
                if {$limit - $first < $width} continue
                set centre [expr {min(max($x - $width / 2, $first), $limit - $width)}]
                set centre [expr {$first + (($centre - $first) / $step) * $step}]
                for {set offset 0} {$offset < 60} {incr offset} {
                    set found ""
                    foreach place [list [expr {$centre - $offset * $step}] [expr {$centre + $offset * $step}]] {
                        if {$place < $first || $place + $width > $limit} continue
                        set cost [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)
                                        + [crowding [expr {$place + $width / 2}] $row_y]}]
                        if {$best ne "" && $cost >= [lindex $best 0]} continue
                        if {[pins_reachable $master $row $place $orient]} { set found [list $cost $row $place $orient]; break }
                    }
                    if {$found ne ""} { set best $found; break }
                }
            }
        }
    }
    if {$best eq ""} { error "no free place for [$inst getName]" }
    lassign $best cost row place orient
    $inst setOrient $orient
    $inst setLocation $place [lindex $rows $row 0]
    $inst setPlacementStatus PLACED
    dict lappend spans $row [list $place [expr {$place + $width}]]
    return $cost
}

# =============================================================================
# Timing of the new cones
# =============================================================================

# Worst setup at ss and hold at ff of each mode's view here (scan_en free),
# over the whole design and through the new cells
proc report_eco_timing {path} {
    global block
    set new_pins {}
    foreach inst [$block getInsts] {
        if {[string match eco_class3_* [$inst getName]] || [string match u_registers.*class3_fallback* [$inst getName]]} {
            lappend new_pins [$inst getName]
        }
    }
    set through [get_cells $new_pins]
    report_checks -path_delay max -corner ss -format end -digits 3 > $path
    report_checks -path_delay min -corner ff -format end -digits 3 >> $path
    report_checks -path_delay max -corner ss -through $through -format full_clock_expanded \
        -fields {slew capacitance} -digits 3 >> $path
    report_checks -path_delay min -corner ff -through $through -format full_clock_expanded \
        -fields {slew capacitance} -digits 3 >> $path
    report_check_types -max_slew -max_capacitance -violators >> $path
    puts [exec head -16 $path]
}

proc by_name {a b} { string compare [$a getName] [$b getName] }
