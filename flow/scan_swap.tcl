# -----------------------------------------------------------------------------
# scan_swap.tcl    Every flop replaced by its scan twin
# -----------------------------------------------------------------------------

set previous 2_pdn
source flow/load.tcl

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# The scan twin has the plain flop's pins and adds SCD and SCE. SCE joins
# scan_en now; SCD is stitched after global placement.
set swapped [dict create]
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} continue

    set name        [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    dict incr swapped [$twin getName]
}

global_connect

set total 0
dict for {master count} $swapped {
    puts [format "%-28s %6d" $master $count]
    incr total $count
}
puts [format "%-28s %6d" "scan flops" $total]

# Every flop must now be a scan flop
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
        error "[$inst getName] is still a plain flop"
    }
}

save_stage 3_scan_swap
