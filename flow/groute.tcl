set previous cts
set ::clock_tree_built 1
source flow/setup.tcl
set stage $build/groute
file mkdir $stage

# global routing as the route stage sets it, with overflow allowed, to judge a placement
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
if {[info exists ::env(STACK_CHANNEL_ADJUSTMENT)] && $::env(STACK_CHANNEL_ADJUSTMENT) ne ""} {
  source flow/channels.tcl
  adjust_stack_channels 0.65 $::env(STACK_CHANNEL_ADJUSTMENT)
}
file delete $stage/congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations 50 -congestion_report_file $stage/congestion.rpt \
  -guide_file $stage/$design.guide

# timing on the global routes, slow corner, before the route stage's repairs
estimate_parasitics -global_routing
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
set out [open $stage/endpoints.txt w]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0] {
  puts $out [format "%.3f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
tee -file $stage/timing.rpt -quiet {
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3
}
write_def $stage/$design.def

# clock arrival at the core clock's registers on the global routes, slow corner; spare flops left out
set block [ord::get_db_block]
set arrivals {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {[get_name [sta::pin_property $pin clocks]] ne "clk_core"} {
    continue
  }
  lappend arrivals [sta::pin_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
puts [format "clock arrival: clk_core, %d registers, %.3f to %.3f ns, spread %.3f ns" [llength $arrivals] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
