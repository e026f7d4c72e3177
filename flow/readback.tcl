# -----------------------------------------------------------------------------
# readback.tcl    Boundary paths of the block or of its model
# -----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

set corner     $::env(HANDOFF_CORNER)
set mode       $::env(READBACK_MODE)
set side       $::env(READBACK_SIDE)
set kit_dir    $::env(KIT_DIR)
set views      $::env(HANDOFF_DIR)
set liberty_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}

if {![dict exists $liberty_names $corner]} {
    error "corner $corner is not one of [dict keys $liberty_names]"
}
if {$side ni {block model}} { error "side $side is neither block nor model" }
if {$mode ni {func shift}} { error "mode $mode is neither func nor shift" }

# Files of mode func are named by the corner alone, as the views are
set label [expr {$mode eq "func" ? $corner : "shift_$corner"}]

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] "\n"]
    close $channel
    return $entries
}

# =============================================================================
# Block, flat
# =============================================================================

if {$side eq "block"} {
    foreach lef [read_list $kit_dir/lef.list] { read_lef $lef }
    foreach lib [read_list $kit_dir/liberty_[dict get $liberty_names $corner].list] { read_liberty $lib }
    read_verilog $views/mci.v
    link_design mci
}

# =============================================================================
# Model in a wrapper
# =============================================================================

# The wrapper has the block's ports and one instance of the abstract, so that
# the top's ports bear the block's port names and the same SDC applies
proc write_wrapper {master path} {
    set widths {}
    set directions {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set name [$mterm getName]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            dict lappend widths $base $index
        } else {
            set base $name
            dict set widths $base {}
        }
        dict set directions $base [string tolower [$mterm getIoType]]
    }
    set ports [lsort [dict keys $widths]]
    set channel [open $path w]
    puts $channel "module [$master getName]_top ([join $ports {, }]);"
    foreach base $ports {
        set indices [dict get $widths $base]
        set range ""
        if {[llength $indices]} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $channel "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base $ports { format {.%s(%s)} $base $base }]
    puts $channel "  [$master getName] u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
}

if {$side eq "model"} {
    read_lef [lindex [read_list $kit_dir/lef.list] 0]
    read_lef $views/mci.lef
    read_liberty $views/mci_$label.lib
    set master [[ord::get_db] findMaster mci]
    if {$master eq "NULL"} { error "$views/mci.lef holds no macro mci" }
    set wrapper $::env(READBACK_DIR)/mci_top.v
    write_wrapper $master $wrapper
    read_verilog $wrapper
    link_design mci_top
}

# =============================================================================
# Constraints and parasitics
# =============================================================================

# Port delays count from the clock ports here, as the top has no tree of its
# own to take a mean arrival from. The arcs are read off the paths, which
# leaves the reference out of them.
set ::clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
if {$side eq "block"} { read_spef $views/mci_$corner.spef }

# =============================================================================
# Boundary paths
# =============================================================================

set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
set channel [open $::env(READBACK_DIR)/${side}_$label.json w]
puts $channel "\{\"corner\": \"$corner\", \"mode\": \"$mode\", \"side\": \"$side\", \"paths\": \["
set first 1
proc record {kind port delay report} {
    global channel first
    if {!$first} { puts $channel "," }
    set first 0
    puts -nonewline $channel "\{\"kind\": \"$kind\", \"port\": \"$port\", \"delay\": \"$delay\", \"report\": $report\}"
}

# Inputs one at a time, for the worst path from each
foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_ports} continue
    foreach delay {max min} {
        tee -quiet -variable text [list report_checks -from $port -path_delay $delay -format json -digits 6]
        if {[string trim $text] eq ""} { set text "\{\"checks\": \[\]\}" }
        record input [get_full_name $port] $delay $text
    }
}

# Outputs together, with the worst path to each
foreach delay {max min} {
    tee -quiet -variable text [list report_checks -to [get_ports -filter "direction == output"] \
        -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -format json -digits 6]
    if {[string trim $text] eq ""} { set text "\{\"checks\": \[\]\}" }
    record output * $delay $text
}
puts $channel "\],"
set outputs [lmap port [get_ports -filter "direction == output"] { format {"%s"} [get_full_name $port] }]
puts $channel "\"outputs\": \[[join $outputs {, }]\],"

# =============================================================================
# Clock insertion at the registers
# =============================================================================

# Rise arrival at each register's clock pin, early and late. Macros and clock
# gates are no sinks of the tree. The derates are taken off first, as the
# model's clock tree paths carry none. The model gives its insertion in the
# Liberty file, so only the block is measured here.
puts $channel "\"insertion\": \{"
set clocks {}
if {$side eq "block"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set early {}
        set late {}
        foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro]} continue
            set cell_outputs [get_pins -of_objects $cell -filter "direction == output"]
            if {1 in [lmap output $cell_outputs { sta::is_clock $output }]} continue
            tee -quiet -variable text [list report_arrival -digits 6 $pin]
            if {[regexp "\\($name \\^\\) r (-?\[\\d.\]+):(-?\[\\d.\]+)" $text -> least greatest]} {
                lappend early $least
                lappend late $greatest
            }
        }
        if {![llength $early]} { error "no register of $name has a clock arrival" }
        set middle [lmap least $early greatest $late { expr {($least + $greatest) / 2.0} }]
        lappend clocks [format {"%s": {"registers": %d, "least": %.6f, "mean": %.6f, "greatest": %.6f}} \
            $name [llength $early] [tcl::mathfunc::min {*}$early] \
            [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [tcl::mathfunc::max {*}$late]]
    }
}
puts $channel "[join $clocks ",\n"]\}\}"
close $channel
puts "readback: $side in $mode at $corner written"
