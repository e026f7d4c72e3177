# -----------------------------------------------------------------------------
# finish.tcl    Fill, final database, DEF and netlist
# -----------------------------------------------------------------------------

set previous      10_eco
set clock_tree_built 1
source flow/load.tcl

# =============================================================================
# Fill
# =============================================================================

filler_placement $fill_cells
global_connect
check_placement -verbose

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

# Parasitics at the platform's nominal extraction rules, and at the kit's
# rules of each corner as sign-off extracts them (maximum at ss, minimum at
# ff), for the flow's own checks
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $flow_dir/final.spef
foreach {corner rules} {ss max tt nom ff min} {
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/final_$corner.spef
}
report_design_area > $report_dir/final_area.rpt
