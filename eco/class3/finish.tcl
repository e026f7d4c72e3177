# -----------------------------------------------------------------------------
# finish.tcl    Class 3 ECO: fill, checks and final views
# -----------------------------------------------------------------------------

set previous      eco_7_route
set clock_tree_built 1
source flow/load.tcl
source eco/class3/common.tcl

# =============================================================================
# Fill
# =============================================================================

# Each start filler goes back to its place, under its name, unless a new
# cell now covers part of it. The gaps left beside new cells get fillers of
# their own.
set start_cells [read_names $report_dir/eco_start_cells.txt]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set channel [open $report_dir/eco_fillers.txt]
set gave_way [open $report_dir/eco_fillers_gave_way.txt w]
set restored 0
set removed 0
while {[gets $channel line] >= 0} {
    lassign $line name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set right [expr {$x + [$master getWidth]}]
    set covered 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set covered 1; break }
        }
    }
    if {$covered} {
        puts $gave_way [list $name $master_name $x $y]
        incr removed
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $channel
close $gave_way
puts "start fillers laid again: $restored, given way to new cells: $removed"

filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

# =============================================================================
# Checks
# =============================================================================

set antenna_violations [check_antennas -report_file $report_dir/eco_final_antennas.rpt]
detailed_route -check_only -output_drc $report_dir/eco_final_drc.rpt
set violations [regexp -all {violation type:} [exec cat $report_dir/eco_final_drc.rpt]]
puts "antenna violations: $antenna_violations, router violations: $violations"
if {$antenna_violations > 0 || $violations > 0} { error "the ECO layout is not clean" }

# =============================================================================
# Net names
# =============================================================================

# A net that bears a port's name without being that port's net would read
# as the port in the netlist, so it is renamed
set renamed 0
foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm eq "NULL" || [$bterm getNet] eq $net} continue
    $net rename "[$net getName]_internal"
    incr renamed
}
puts "nets renamed off port names: $renamed"

# =============================================================================
# Views
# =============================================================================

save_stage final
write_verilog $flow_dir/final.v
write_sdc $flow_dir/final.sdc

extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach {corner rules} {ss max tt nom ff min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/final_$corner.spef
}
report_design_area > $report_dir/final_area.rpt

# Timing through the new cells on the kit's maximum rules, for the record
unset_case_analysis [get_ports scan_en]
extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
report_eco_timing $report_dir/eco_final_timing.rpt
