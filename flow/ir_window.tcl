set design newent_dmx
set build $::env(BUILD)
set power_dir $::env(POWER_DIR)
set window $::env(IR_WINDOW)
set corner typ
source flow/view_libs.tcl

# the final layout with its power grid, and the typical corner's parasitics of the power run
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $srams/lef/$macro.lef
}
read_def $build/final/$design.def
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
source [dict get $mode_sdc func]

# the window's activity, every pin annotated
read_saif -scope $::env(POWER_SAIF_SCOPE) $power_dir/$window.saif
tee -quiet -variable annotation {report_activity_annotation}
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated != 0} {
  error "$window: pins without activity from $window.saif\n$annotation"
}
report_power -digits 6

# static drop with ideal sources over the supply straps on TopMetal1, as the sign-off feeds the grid
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $power_dir/ir_${window}_$net.csv
}
