set design newent_dmx
set build $::env(BUILD)
set views $build/views
file mkdir $views
source flow/view_stamp.tcl
read_db $build/final/$design.odb

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/$design.lef
stamp_view $views/$design.lef "# make views, flow/views_abstract.tcl"
write_verilog $views/$design.v
