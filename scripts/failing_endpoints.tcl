set previous $::env(STAGE)
if {$previous ne "place"} {
  set ::clock_tree_built 1
}
source flow/setup.tcl
estimate_parasitics -placement

# one line an endpoint, slow corner, every path group, up to the bound
set bound [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 0.3}]
set out [open $::env(ENDPOINTS) w]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound] {
  puts $out [format "%.3f %s %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $out
report_wns -max -digits 3
report_tns -max -digits 3
