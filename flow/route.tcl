set previous cts
set ::clock_tree_built 1
source flow/setup.tcl
set stage $build/route
file mkdir $stage

# layer adjustments
# Metal2 carries most pin escapes, and a crowded Metal2 slows detailed routing
# most, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
if {[info exists ::env(STACK_CHANNEL_ADJUSTMENT)] && $::env(STACK_CHANNEL_ADJUSTMENT) ne ""} {
  source flow/channels.tcl
  adjust_stack_channels 0.65 $::env(STACK_CHANNEL_ADJUSTMENT)
}

# global routing
# Overflow stops the flow here, before detailed routing.
global_route -congestion_iterations 50 -congestion_report_file $stage/congestion.rpt \
  -guide_file $stage/$design.guide
estimate_parasitics -global_routing
report_wns -max -digits 3
report_worst_slack -min -digits 3

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.03
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30 -warn_on_max_buffer_count
detailed_placement
check_placement -verbose
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
check_antennas -report_file $stage/antenna_global.rpt

# timing on global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts "$corner corner, global routes:"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_tns -max -digits 3
report_design_area
write_db $stage/$design.global.odb

# detailed routing
# Eight threads, pinned so that runs repeat.
set_thread_count 8
detailed_route -output_drc $stage/drc.rpt -verbose 1

# antennas the detailed routes left
if {[check_antennas -report_file $stage/antenna.rpt] > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $stage/drc.rpt -verbose 1
  check_antennas -report_file $stage/antenna.rpt
}

write_db $stage/$design.odb
write_def $stage/$design.def
