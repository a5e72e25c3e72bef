set design newent_dmx
set build $::env(BUILD)
set corner slow
source flow/view_libs.tcl
read_db $build/final/$design.odb
read_spef $build/views/${design}_slow.spef
set ::clock_tree_built 1
source [dict get $mode_sdc func]

# Each reset is bounded by one period of its clock from the pin to its synchronizer. The block's part is
# the bound less the slack, and the chip keeps the slack.
foreach {port clock} {rst_core_n clk_core rst_reg_n clk_reg} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max]
  if {$paths eq ""} {
    error "no path from $port"
  }
  set path [lindex $paths 0]
  set bound [get_property [get_clocks $clock] period]
  set slack [get_property $path slack]
  puts [format "reset %s: bound %.4f ns, block's part %.3f ns, chip's budget %.3f ns, to %s" $port $bound \
    [expr {$bound - $slack}] $slack [get_full_name [get_property $path endpoint]]]
}
