# -----------------------------------------------------------------------------
# route_join.tcl    Class 3 ECO: database of the spliced routes
# -----------------------------------------------------------------------------

# The DEF holds the held wires and the changed nets' new routes, spliced in
# from the routing session
source flow/settings.tcl
set_thread_count $threads

set flow_dir   $::env(FLOW_DIR)
set report_dir $flow_dir/reports

set channel [open $::env(KIT_DIR)/lef.list]
foreach lef [split [string trim [read $channel]] "\n"] { read_lef $lef }
close $channel
read_def $::env(JOIN_DEF)

add_global_connection -net VDD -pin_pattern {^VPWR$}  -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$}  -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
detailed_route -check_only -output_drc $report_dir/$::env(JOIN_STAGE)_drc.rpt
set violations [regexp -all {violation type:} [exec cat $report_dir/$::env(JOIN_STAGE)_drc.rpt]]
puts "router violations of the whole layout: $violations"
if {$violations > 0} { error "the joined layout has $violations router violations" }

write_db  $flow_dir/$::env(JOIN_STAGE).odb
write_def $flow_dir/$::env(JOIN_STAGE).def
