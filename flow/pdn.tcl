# -----------------------------------------------------------------------------
# pdn.tcl    Power grid and supply pins
# -----------------------------------------------------------------------------

set previous 1_floorplan
source flow/load.tcl

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid: met1 rails, met4 vertical, met5 horizontal
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe  -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe  -grid core -layer met5 -width $strap_width -pitch $met5_pitch -offset $met5_offset \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# =============================================================================
# SRAM grid: the macros' met4 rings reached from the met5 straps
# =============================================================================

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -orient {R0 MX} -halo [concat $MACRO_PLACE_HALO $MACRO_PLACE_HALO] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# =============================================================================
# Supply pins at the west and east ends of the met5 straps
# =============================================================================

set die [$block getDieArea]
set pin_length [dbu $supply_pin_length]
foreach name {VDD VSS} {
    set net   [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $name] }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set ends 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} continue
            foreach {left right} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                                       [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {[$wire xMin] > $left || [$wire xMax] < $right} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$wire getTechLayer] $left [$wire yMin] $right [$wire yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "supply pins of $name: $ends strap ends"
    if {$ends == 0} { error "no met5 strap of $name reaches the die edge" }
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
