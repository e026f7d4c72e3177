# -----------------------------------------------------------------------------
# synth.tcl    Flat gatesyn synthesis of the interpolator
# -----------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set files    $::env(DESIGN_FILES)
set sdc      $::env(SYNTH_SDC)
set kit      $::env(KIT_DIR)
set out      $::env(SYNTH_DIR)
set corner   ss_100C_1v60

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] "\n"]
    close $channel
    return $entries
}

set_thread_count $::env(THREADS)

# =============================================================================
# Libraries
# =============================================================================

# Standard cells first: they set the time unit
foreach lib [read_list $kit/liberty_$corner.list] { read_liberty $lib }
foreach lef [read_list $kit/lef.list] { read_lef $lef }

# Scan flops come from the flow's swap, so plain flops only. Flops with an
# enable pin are barred because their scan twins (sedfxtp) cost 0.4 ns.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*        sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*             sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx*             sky130_fd_sc_hd__dlr*
}

# =============================================================================
# Design
# =============================================================================

read_rtl -top $top {*}$files

# Registers pair with the RTL by name for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay, also one whose enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# =============================================================================
# Synthesis
# =============================================================================

synthesize -stages $out/stages

write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results          > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area      > $out/area.rpt
report_estimate         > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
