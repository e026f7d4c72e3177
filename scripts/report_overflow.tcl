# -----------------------------------------------------------------------------
# report_overflow.tcl    Global-route overflow of a final layout
# -----------------------------------------------------------------------------

# A fresh global route of every net of the DEF at the flow's own settings, so
# that two layouts are compared on equal terms. Their detailed wires are
# taken off first, and only their cells, pins and blockages count.
source flow/settings.tcl
set_thread_count $threads

set channel [open $::env(KIT_DIR)/lef.list]
foreach lef [split [string trim [read $channel]] "\n"] { read_lef $lef }
close $channel
read_def $::env(CHECK_DEF)

foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_report_file $::env(CHECK_OUT) -allow_congestion -verbose
