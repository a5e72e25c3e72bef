set design newent_dmx
set build $::env(BUILD)
set mode $::env(VIEW_MODE)
set views $build/views

# the reference pins of the port budgets are chosen on the slow corner's parasitics
set corner slow
source flow/view_libs.tcl
source flow/view_stamp.tcl
read_db $build/final/$design.odb
read_spef $views/${design}_$corner.spef

# constraints of the mode, flattened
set ::clock_tree_built 1
source [dict get $mode_sdc $mode]
write_sdc -map_hpins -digits 6 $views/$design.$mode.sdc
stamp_view $views/$design.$mode.sdc "# make views, flow/views_sdc.tcl: mode $mode"
