# -----------------------------------------------------------------------------
# handoff.tcl    Parasitics, timing model and constraints of one corner
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

set corner     $::env(HANDOFF_CORNER)
set mode       $::env(HANDOFF_MODE)
set kit_dir    $::env(KIT_DIR)
set flow_dir   $::env(FLOW_DIR)
set out_dir    $::env(HANDOFF_DIR)
set rules_dir  $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# Liberty and extraction rules of each corner, as sign-off takes them
set corner_views {
    ss {liberty ss_100C_1v60 rules max}
    tt {liberty tt_025C_1v80 rules nom}
    ff {liberty ff_n40C_1v95 rules min}
}
if {![dict exists $corner_views $corner]} {
    error "corner $corner is not one of [dict keys $corner_views]"
}
if {$mode ni {func shift}} { error "mode $mode is neither func nor shift" }

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] "\n"]
    close $channel
    return $entries
}

# =============================================================================
# Final layout at one corner
# =============================================================================

# One corner a session, since with several loaded the fast model takes the
# slow corner's clock-to-output
foreach lef [read_list $kit_dir/lef.list] { read_lef $lef }
foreach lib [read_list $kit_dir/liberty_[dict get $corner_views $corner liberty].list] {
    read_liberty $lib
}
read_db $flow_dir/final.odb

# =============================================================================
# Parasitics
# =============================================================================

# The shift sessions read the SPEF that the func session of their corner
# wrote, so both modes' models rest on one extraction
set spef $out_dir/mci_$corner.spef
if {$mode eq "func"} {
    set rules [dict get $corner_views $corner rules]
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
}
if {![file exists $spef]} { error "$spef is missing, the func session of $corner writes it" }

# =============================================================================
# Constraints
# =============================================================================

# The SDC comes without its driving cells, which name the slow library and
# would be counted into every input arc of the model. The loads it sets are
# timed only once the SPEF is read after it.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# =============================================================================
# Views
# =============================================================================

# Shift models are written at ss and ff only, which is what the chip's scan
# setup and hold checks need
if {$mode eq "func"} {
    write_timing_model -library_name mci_$corner $out_dir/mci_$corner.lib
} elseif {$corner in {ss ff}} {
    write_timing_model -library_name mci_shift_$corner $out_dir/mci_shift_$corner.lib
}

# The top routes nothing across the block, so every layer that the block
# uses is blocked whole. The default abstract lists each shape, fills 20 MB
# and left li1, met1 and met3 shapes open.
if {$corner eq "tt"} {
    write_sdc $out_dir/mci_$mode.sdc
    if {$mode eq "func"} { write_abstract_lef -bloat_occupied_layers $out_dir/mci.lef }
}
