lassign $argv top netlist stages boxes parameters
set sources [lrange $argv 5 end]

set_thread_count 3

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
unset_dont_use sg13g2_slgcp_1

# Registers keep their names, polarity and power-up freedom, as in the block's own synthesis, so that the
# netlist is compared with both revisions' RTL on the same terms.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set options [list -top $top -boxes_by_parameters]
foreach box [split $boxes ,] {
  if {$box ne "-"} {
    lappend options -blackbox $box
  }
}
foreach parameter [split $parameters ,] {
  if {$parameter ne "-"} {
    lappend options -parameter $parameter
  }
}
read_rtl {*}$options {*}$sources

set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $stages
write_netlist $netlist
