set corner $::env(SDF_CORNER)
set sdf $::env(SDF)
file mkdir [file dirname $sdf]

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
read_db $::env(DB)

# constraints with the clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# extracted parasitics
# The extraction is nominal. Sign-off's capacitance scale of the corner (1.12 slow, 0.88 fast) is not
# applied, so wire delays in the SDF are those of the nominal extraction.
set rules $platform/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay min_max -format slack_only -digits 3

# delays of cells and wires
write_sdf -digits 4 -compute_unused_arcs $sdf
