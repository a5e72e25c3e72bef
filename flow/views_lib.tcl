set design newent_dmx
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
source flow/view_libs.tcl
source flow/view_stamp.tcl
read_db $build/final/$design.odb

# parasitics of the corner, as written for the hand-off, ahead of the constraints that measure the tree
read_spef $views/${design}_$corner.spef

# functional constraints without the input drivers
# A driving cell on the clock port would go into every arc of the model, and the chip's own drivers take
# its place, so set_driving_cell is ignored while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell driving_cell_of_block
proc set_driving_cell {args} {}
source [dict get $mode_sdc func]
rename set_driving_cell {}
rename driving_cell_of_block set_driving_cell

# timing model
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $model
stamp_view $model "/* make views, flow/views_lib.tcl: corner $corner, functional mode, with the corner's own parasitics */"
