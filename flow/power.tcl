set design newent_dmx
set build $::env(BUILD)
set power_dir $::env(POWER_DIR)
set corner typ
source flow/view_libs.tcl

# the final layout as DEF, with the typical corner's parasitics
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $srams/lef/$macro.lef
}
read_def $build/final/$design.def

# A layout whose views were not made gets its typical corner extracted here, with the kit's rules and a
# capacitance scale of 1, as the sign-off extracts it.
if {$::env(POWER_SPEF) ne ""} {
  set spef $::env(POWER_SPEF)
} else {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  set spef $power_dir/${design}_typ.spef
  write_spef $spef
}
read_spef $spef
puts "parasitics: $spef"

# functional constraints, with the clocks propagated through the built tree
set ::clock_tree_built 1
source [dict get $mode_sdc func]

set cell_of [dict create]
foreach instance [get_cells *] {
  dict set cell_of [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name]
}

foreach window $::env(POWER_WINDOWS) {
  read_saif -scope $::env(POWER_SAIF_SCOPE) $power_dir/$window.saif

  # every pin must take its activity from the file, none from a default
  tee -quiet -variable annotation {report_activity_annotation}
  if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated != 0} {
    error "$window: pins without activity from $window.saif\n$annotation"
  }

  tee -file $power_dir/$window.power.rpt {report_power -digits 6}
  tee -quiet -file $power_dir/$window.power.json {report_power -format json}

  # per-instance power, one row each, in the sign-off's columns
  tee -quiet -variable report [list report_power -instances [get_cells *] -digits 9]
  set table [open $power_dir/$window.instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set rows 0
  foreach line [split $report \n] {
    if {![regexp {^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$} $line \
            -> internal switching leakage total name]} {
      continue
    }
    set name [string map {\\ {}} $name]
    if {![dict exists $cell_of $name]} {
      error "$window: the power report names $name, which is no instance"
    }
    puts $table [join [list $name [dict get $cell_of $name] $internal $switching $leakage $total] \t]
    incr rows
  }
  close $table
  if {$rows != [dict size $cell_of]} {
    error "$window: $rows instances in the power report, [dict size $cell_of] in the layout"
  }
  puts "$window: $rows instances in $window.instances.tsv"
}
