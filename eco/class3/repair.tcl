# -----------------------------------------------------------------------------
# repair.tcl    Class 3 ECO: repair of the new cones on extracted wires
# -----------------------------------------------------------------------------

set previous      $::env(ECO_PREVIOUS)
set clock_tree_built 1
source flow/load.tcl
source flow/scan_chains.tcl
source eco/class3/common.tcl

unset_case_analysis [get_ports scan_en]

# =============================================================================
# Start cells and held nets
# =============================================================================

# A resized start cell would shift its neighbours at this density, so start
# cells are dont_touch and locked, and only new cells and inserted buffers
# change. Nets that kept their pins keep their wires too, so no repair pads
# or buffers release 1.2's own paths.
set start_cells [read_names $report_dir/eco_start_cells.txt]
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    $inst setDoNotTouch 1
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

set changed [dict create]
foreach net [changed_nets $report_dir/eco_start_nets.txt] { dict set changed $net 1 }
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed $net]} continue
    $net setDoNotTouch 1
}
puts "start cells held: [expr {[llength $statuses] / 2}], changed nets free: [dict size $changed]"

# New cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# =============================================================================
# Repair
# =============================================================================

# Release 1.2's routed repair settings: setup and limits on the kit's maximum
# rules with eco_setup_margin in hand and limits tightened by design_margin,
# then hold on the platform's rules with hold_margin, since the maximum rules
# are the slow corner's and would pad hold at every corner
set max_rules  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -for_timing -ext_model_file $max_rules
report_eco_timing $report_dir/$::env(ECO_STAGE)_before.rpt

set_max_transition [expr {1.0 * (1.0 - $design_margin / 100.0)}] [current_design]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
repair_timing -hold -hold_margin $hold_margin
report_eco_timing $report_dir/$::env(ECO_STAGE)_after.rpt

# =============================================================================
# Places and nets of the repair
# =============================================================================

# Inserted and resized cells take places with a way into their pins beside
# held wires. Every net whose pins differ from the start's is routed again,
# those of the first route too, so that the router can move the ECO's own
# wires where the repair's buffers need room. Nets of the start stay held.
foreach {inst status} $statuses { $inst setPlacementStatus $status }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

set moved {}
set targets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} continue
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend moved $inst
    dict set targets $inst [centre $inst]
}

set reroute [dict create]
foreach net [changed_nets $report_dir/eco_start_nets.txt] { dict set reroute [$net getName] $net }

set held [lmap net [$block getNets] {
    if {[$net isSpecial] || [dict exists $reroute [$net getName]]} continue
    set net
}]
foreach inst $moved { $inst setPlacementStatus NONE }
set channel_cells 1
row_spans $held
foreach inst [lsort -command by_name $moved] { place_clear $inst {*}[dict get $targets $inst] }
check_placement -verbose

set channel [open $report_dir/eco_changed_nets_$::env(ECO_STAGE).txt w]
foreach name [dict keys $reroute] {
    set net [dict get $reroute $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $channel [list $name [$net getSigType]]
}
close $channel
puts "repair: [llength $moved] cells placed anew, [dict size $reroute] nets to route again"

global_connect
save_stage $::env(ECO_STAGE)
