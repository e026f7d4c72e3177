# -----------------------------------------------------------------------------
# picture.tcl    PNG of a placed or routed layout
# -----------------------------------------------------------------------------

set channel [open $::env(KIT_DIR)/lef.list]
foreach lef [split [string trim [read $channel]] "\n"] { read_lef $lef }
close $channel

read_def $::env(PICTURE_DEF)

# Display controls work only inside the GUI, which gui::show opens offscreen
proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    if {![info exists ::env(PICTURE_ROUTES)] || !$::env(PICTURE_ROUTES)} {
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Nets/Clock" visible true
        gui::set_display_controls "Instances/*" visible false
        gui::set_display_controls "Instances/Macro" visible true
        gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
    }
    save_image -width 2400 $::env(PICTURE_PNG)
}
gui::show draw false
