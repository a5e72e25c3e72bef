# The views of one corner are written in a session of their own, because with several corners loaded
# the timing model of one corner can take the delays of another.
set design newent_dmx
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# liberty of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set conditions {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $conditions $corner] cell_condition macro_condition
set libraries [list $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  set name ${macro}_${corner}_$macro_condition.lib
  foreach path [list $platform/lib/$name $srams/lib/$name] {
    if {[file exists $path]} {
      lappend libraries $path
      break
    }
  }
}
if {[llength $libraries] != 3} {
  error "liberty of corner $corner not found for every macro"
}
foreach library $libraries {
  read_liberty $library
}
read_db $build/final/$design.odb

# constraints without the input drivers
# A driving cell on the clock port would go into every arc of the model, and the chip's own drivers
# take its place.
set ::clock_tree_built 1
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_out [open $views/${design}_$corner.input.sdc w]
foreach line [split $sdc_text \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $views/${design}_$corner.input.sdc

# extracted parasitics
# The extraction is nominal; sign-off scales its capacitance by 1.12 at the slow corner and 0.88 at the
# fast one.
set rules $platform/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay min_max -format slack_only -digits 3

# timing model of the corner
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# corner-free views, written with the slow corner
if {$corner eq "slow"} {
  extract_parasitics -ext_model_file $rules
  write_spef $views/$design.spef
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog $views/$design.v
  write_sdc -map_hpins $views/$design.sdc
}
