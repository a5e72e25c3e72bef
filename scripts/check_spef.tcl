set design newent_dmx
set views $::env(BUILD)/views
set corner $::env(VIEW_CORNER)
set tolerance 0.001
set signoff_tolerance 0.05
source flow/view_libs.tcl

# views read back, every warning a failure
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  foreach folder [list $platform/lef $srams/lef] {
    if {[file exists $folder/$macro.lef]} {
      read_lef $folder/$macro.lef
      break
    }
  }
}
read_verilog $views/$design.v
link_design $design
tee -variable messages [list read_spef $views/${design}_$corner.spef]

# constraints as sign-off reads them, or the SDC view of the functional mode
# The view holds the reference pins of the port budgets as chosen at the slow corner, so it reproduces the
# block's own timing at that corner alone.
set ::clock_tree_built 1
set constraints [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : ""}]
if {$constraints eq ""} {
  tee -append -variable messages [list source [dict get $mode_sdc func]]
} else {
  tee -append -variable messages [list read_sdc $constraints]
}
if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
  error "the views do not read cleanly: $line"
}

# worst slack against the block's own timing of the corner
set own [dict create]
set figures [open $views/logs/${design}_$corner.slack]
foreach line [split [string trim [read $figures]] \n] {
  dict set own {*}$line
}
close $figures
set failed 0
foreach {check delay} {setup max hold min} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    lappend worst [get_property $path slack]
  }
  if {$worst eq "" || ![dict exists $own $check]} {
    error "no $check figure at the $corner corner"
  }
  set read_back [tcl::mathfunc::min {*}$worst]
  set difference [expr {$read_back - [dict get $own $check]}]
  set verdict [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "spef %s %s%s: %.4f ns read back, %.4f ns on the database, difference %+.4f ns, %s" \
    $corner $check [expr {$constraints eq "" ? "" : " with $constraints"}] $read_back [dict get $own $check] \
    $difference $verdict]
  dict set read $check $read_back
}

# worst slack against the sign-off record of this revision, at the corners that its figures name
# The record gives the worst setup of every corner, which is the slow one, and the worst hold, which is
# the fast one. The extraction differs from the one of sign-off, so the tolerance here is wider. A
# revision without a record fails: the comparison is never left out.
set record [expr {[info exists ::env(VIEW_SIGNOFF_RECORD)] ? $::env(VIEW_SIGNOFF_RECORD) : ""}]
if {$record eq ""} {
  error "no sign-off record is named for this revision (VIEW_SIGNOFF_RECORD)"
}
if {![file readable $record]} {
  error "the sign-off record $record cannot be read"
}
set record_in [open $record]
set record_text [read $record_in]
close $record_in
foreach {check record_corner} {setup slow hold fast} {
  if {$record_corner ne $corner} {
    continue
  }
  if {![regexp "\\m${check}_slack_ns=(\[-0-9.e+\]+)" $record_text -> signed_off]} {
    error "no ${check}_slack_ns in $record"
  }
  set difference [expr {[dict get $read $check] - $signed_off}]
  set verdict [expr {abs($difference) <= $signoff_tolerance ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "spef %s %s: %.4f ns against %.4f ns signed off in %s, difference %+.4f ns, %s" \
    $corner $check [dict get $read $check] $signed_off $record $difference $verdict]
}
if {$failed} {
  error "the $corner parasitics do not reproduce the timing"
}
puts "SPEF $corner PASS"
