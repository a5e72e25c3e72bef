set design newent_dmx
set build $::env(BUILD)
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views/logs
source flow/view_libs.tcl
read_db $build/final/$design.odb

# extracted parasitics of the corner
# The kit's rules are nominal, and sign-off scales every capacitance of the extraction by the corner's
# factor through the SPEF's C_UNIT. The view is scaled the same way, and the timer reads it back from
# the file so that it times exactly what is handed off.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set nominal $views/logs/${design}_$corner.nominal.spef
write_spef $nominal
set spef_in [open $nominal]
set spef_text [read $spef_in]
close $spef_in
file delete $nominal
if {![regsub -line {^\*C_UNIT 1 PF$} $spef_text "*C_UNIT $capacitance_scale PF" spef_text]} {
  error "no C_UNIT line of 1 PF in the extraction"
}
regsub -line {^\*VERSION .*$} $spef_text {*VERSION "make views, flow/views_spef.tcl"} spef_text
regsub -line {^\*PROGRAM .*$} $spef_text {*PROGRAM ""} spef_text
set spef_out [open $views/${design}_$corner.spef w]
puts -nonewline $spef_out $spef_text
close $spef_out
unset spef_text
read_spef $views/${design}_$corner.spef

# functional constraints, read as sign-off reads them
# The port budgets count from the clock arrival that the constraints measure as they are read, so the
# parasitics come first.
set ::clock_tree_built 1
source [dict get $mode_sdc func]

# the block's own timing at the corner, which the read-back of the views must reproduce
set figures [open $views/logs/${design}_$corner.slack w]
foreach {check delay} {setup max hold min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    lappend worst [get_property $path slack]
  }
  puts $figures "$check [format %.4f [tcl::mathfunc::min {*}$worst]]"
}
close $figures
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
