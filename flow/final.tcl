set previous eco
set ::clock_tree_built 1
source flow/setup.tcl
set stage $build/final
file mkdir $stage

# filler cells
# Plain fill only, because the kit's decap cells break rule M1.b beside routed
# Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $stage/antenna.rpt

# timing on global-route estimates, for the record
estimate_parasitics -global_routing
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    tee -file $stage/${check}_$corner.rpt -quiet [list report_checks -path_delay $delay -scenes $corner \
      -group_path_count 10 -fields {slew capacitance fanout} -digits 3]
  }
  puts "$corner corner:"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# free places on the clock leaves
source scripts/leaf_slots.tcl
leaf_slots $stage/leaf_slots.rpt

write_db $stage/$design.odb
write_def $stage/$design.def
write_verilog $stage/$design.v
