set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set conditions {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}}
if {![dict exists $conditions $corner]} {
  error "no corner $corner"
}
lassign [dict get $conditions $corner] cell_condition macro_condition

# the platform's copies first, as sign-off takes them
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

# capacitance scale of the corner, as sign-off applies it to the nominal extraction
set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]

# the constraints of each mode, where a grade gives its own functional file
set mode_sdc [dict create func constraints/newent_dmx.func.sdc shift constraints/newent_dmx.shift.sdc]
if {[info exists ::env(FUNC_SDC)]} {
  dict set mode_sdc func $::env(FUNC_SDC)
}
