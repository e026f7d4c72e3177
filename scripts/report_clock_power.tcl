# -----------------------------------------------------------------------------
# report_clock_power.tcl    Clock network power at tt by cell class
# -----------------------------------------------------------------------------

source flow/settings.tcl
set_thread_count $threads

proc read_list {path} {
    set channel [open $path]
    set entries [split [string trim [read $channel]] "\n"]
    close $channel
    return $entries
}

# =============================================================================
# Libraries, layout and parasitics
# =============================================================================

foreach lef [read_list $::env(KIT_DIR)/lef.list] { read_lef $lef }
foreach lib [read_list $::env(KIT_DIR)/liberty_tt_025C_1v80.list] { read_liberty $lib }
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $PLATFORM_DIR/setRC.tcl

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "parasitics: $::env(CHECK_SPEF)"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}

# =============================================================================
# Activity of the gates
# =============================================================================

# The sign-off run's workload gives each pin's toggle rate (per second) and
# duty. A gate copy and every cell behind it take the rate of the gate it was
# copied from, whose name it carries, since they share its enable.
set activity_file $::env(CLOCK_ACTIVITY)
if {![file readable $activity_file]} { error "no activity file $activity_file" }
set gated [dict create]
set pins [dict create]
set channel [open $activity_file]
while {[gets $channel line] >= 0} {
    if {[regexp {activity\((.*u_cell)\.GCLK\)" \{(\S+) \S+\}} $line -> gate rate]} {
        dict set gated [string map {\\ {}} $gate] $rate
    } elseif {[regexp {activity\((.*u_cell)\.(GATE|SCE)\)" \{(\S+) (\S+)\}} $line -> gate pin rate duty]} {
        dict set pins [string map {\\ {}} $gate] $pin [list $rate $duty]
    }
}
close $channel
if {[dict size $gated] == 0} { error "no clock gate activity in $activity_file" }

proc clock_nets_behind {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {__clkbuf_\d+$|__clkdlybuf} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        if {[$output getNet] ne "NULL"} { lappend nets {*}[clock_nets_behind [$output getNet]] }
    }
    return $nets
}

set annotated 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__s?dlclkp_\d+$} [[$inst getMaster] getName]]} continue
    set gate [string map {\\ {}} [regsub {_\d+$} [$inst getName] {}]]
    if {![dict exists $gated $gate]} { set gate [string map {\\ {}} [$inst getName]] }
    if {![dict exists $gated $gate]} { error "no activity for clock gate [$inst getName]" }
    foreach pin {GATE SCE} {
        if {[dict exists $pins $gate $pin]} {
            lassign [dict get $pins $gate $pin] rate duty
            set_power_activity -pins [sta::db_to_sta_pin [$inst findITerm $pin]] -density [expr {$rate * 1e-9}] -duty $duty
        }
    }
    foreach net [clock_nets_behind [[$inst findITerm GCLK] getNet]] {
        set_power_activity -pins [lmap iterm [$net getITerms] { sta::db_to_sta_pin $iterm }] \
            -density [expr {[dict get $gated $gate] * 1e-9}] -duty 0.5
    }
    incr annotated
}
puts "clock gates annotated: $annotated"

# =============================================================================
# Power by class
# =============================================================================

# The clock network is every cell with an output in a clock's network, as in
# sign-off's power groups. Switching power is charged to the driving cell and
# split by the net's wire and pin capacitance.
proc cell_class {inst} {
    set name [get_full_name $inst]
    if {[regexp {dlclkp} [get_property $inst ref_name]]} { return gates }
    foreach {pattern class} {clk_leaf_* leaves clk_delay_* delays clkbuf_* tree} {
        if {[string match $pattern $name]} { return $class }
    }
    return others
}

set classes {gates tree leaves delays others}
foreach class $classes {
    foreach part {cells internal wire pins} { dict set sums $class $part 0.0 }
}
foreach inst [get_cells *] {
    set output ""
    foreach pin [get_pins -quiet -of_objects $inst -filter {direction == output}] {
        if {[llength [get_property $pin clocks]]} { set output $pin }
    }
    if {$output eq ""} continue
    set class [cell_class $inst]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching
    tee -quiet -variable text [list report_net -digits 6 [get_nets -of_objects $output]]
    if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pin_load] ||
        ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire_load]} {
        error "no capacitance for [get_full_name $output]"
    }
    set load [expr {max($pin_load + $wire_load, 1e-12)}]
    dict set sums $class cells [expr {[dict get $sums $class cells] + 1}]
    dict set sums $class internal [expr {[dict get $sums $class internal] + $internal}]
    dict set sums $class wire [expr {[dict get $sums $class wire] + $switching * $wire_load / $load}]
    dict set sums $class pins [expr {[dict get $sums $class pins] + $switching * $pin_load / $load}]
}

puts [format "%-8s %7s %9s %9s %9s %9s  (mW)" class cells internal wire pins total]
set total 0.0
foreach class $classes {
    set row [dict get $sums $class]
    set sum [expr {[dict get $row internal] + [dict get $row wire] + [dict get $row pins]}]
    set total [expr {$total + $sum}]
    puts [format "%-8s %7d %9.3f %9.3f %9.3f %9.3f" $class [expr {int([dict get $row cells])}] \
        [expr {1e3 * [dict get $row internal]}] [expr {1e3 * [dict get $row wire]}] \
        [expr {1e3 * [dict get $row pins]}] [expr {1e3 * $sum}]]
}
puts [format "CLOCK POWER %.3f mW" [expr {1e3 * $total}]]
