set previous final
set ::clock_tree_built 1
source flow/setup.tcl
source scripts/leaf_slots.tcl
set out_dir $::env(READINESS_DIR)
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# margins kept for the ECOs
set slack_margin 1.5
set density_limit 50.0
set leaf_limit 7
set radius 50.0

# rescale units, the transform outputs they take, and the engine whose history they write
# E3 is the last stage, so its samples go to the output selector alone.
set units {
  u_e1.u_rescale {u_e1.u_idft.z_i[* u_e1.u_idft.z_q[*} u_e2
  u_e2.u_rescale {u_e2.serial_i[* u_e2.serial_q[*} u_e3
  u_e3.u_rescale {u_e3.serial_i[* u_e3.serial_q[*} {}
}

proc query {command patterns} {
  set objects [$command -quiet $patterns]
  if {[llength $objects] == 0} {
    error "$command $patterns matches nothing"
  }
  return $objects
}

# objects, before the extraction so that a wrong name stops the run early
foreach {unit transform engine} $units {
  set outputs($unit) [query get_cells [list $unit.y_i\[* $unit.y_q\[*]]
  set inputs($unit) [query get_pins [list $unit.y_i\[*/D $unit.y_q\[*/D]]
  set transform_cells($unit) [query get_cells $transform]
  if {$engine ne ""} {
    set capture($unit) [query get_pins [list $engine.sample_i\[*/D $engine.sample_q\[*/D]]
    set history($unit) [query get_pins $engine.u_hist*.u_macro/A_DIN\[*]
  }
}
set carriers [query get_pins {u_select.car_i[*/D u_select.car_q[*/D}]

# extracted parasitics, nominal, as in the ECO stage
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -for_timing
puts "slow corner, extracted:"
report_checks -path_delay min_max -scenes slow -format slack_only -digits 3
report_design_area

# worst setup path at the slow corner
set paths_file $out_dir/paths.rpt
file delete $paths_file
proc worst {title args} {
  set paths [find_timing_paths {*}$args -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "$title: no timed path"
  }
  set path [lindex $paths 0]
  tee -file $::paths_file -append -quiet [list report_checks {*}$args -path_delay max -scenes slow \
    -fields {slew capacitance fanout} -digits 3]
  return [list $title [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}

# paths through each unit
set rows {}
foreach {unit transform engine} $units {
  lappend rows [list $unit {*}[worst "into y_i, y_q" -to $inputs($unit)]]
  lappend rows [list $unit {*}[worst "transform to y_i, y_q" -from $transform_cells($unit) -to $inputs($unit)]]
  if {$engine ne ""} {
    lappend rows [list $unit {*}[worst "y_i, y_q to history capture" -from $outputs($unit) -to $capture($unit)]]
    lappend rows [list $unit {*}[worst "history write at the macros" -to $history($unit)]]
  }
  lappend rows [list $unit {*}[worst "y_i, y_q to car_*" -from $outputs($unit) -to $carriers]]
}
set design_worst [worst "whole design"]

# unit centres
# A unit is taken as its output registers and the logic in front of them, back
# to the registers that feed it, because synthesis gave the logic flat names.
foreach {unit transform engine} $units {
  set sources {}
  foreach pin [get_fanin -to $inputs($unit) -startpoints_only] {
    lappend sources [get_full_name [get_cells -of_objects $pin]]
  }
  set x 0.0
  set y 0.0
  set count 0
  foreach cell [get_fanin -to $inputs($unit) -only_cells] {
    if {[get_full_name $cell] in $sources} {
      continue
    }
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  set centre($unit) [list [expr {$x / $count}] [expr {$y / $count}] $count]
}

# row area within the circle and a box
# A cell centre lies on its row's centre line, so the chord at that line bounds the cells that count.
proc row_area {block dbu x y radius box} {
  lassign $box low_x low_y high_x high_y
  set area 0.0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set row_low [expr {double([$bounds yMin]) / $dbu}]
    set row_high [expr {double([$bounds yMax]) / $dbu}]
    set row_y [expr {($row_low + $row_high) / 2.0}]
    if {abs($row_y - $y) >= $radius || $row_y <= $low_y || $row_y >= $high_y} {
      continue
    }
    set half [expr {sqrt($radius * $radius - ($row_y - $y) ** 2)}]
    set left [expr {max($x - $half, double([$bounds xMin]) / $dbu, $low_x)}]
    set right [expr {min($x + $half, double([$bounds xMax]) / $dbu, $high_x)}]
    if {$right > $left} {
      set area [expr {$area + ($right - $left) * ($row_high - $row_low)}]
    }
  }
  return $area
}

# the floorplan cut the rows around every macro and its halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMin] < [$macro xMax] && [$bounds xMax] > [$macro xMin] &&
        [$bounds yMin] < [$macro yMax] && [$bounds yMax] > [$macro yMin]} {
      error "row [$row getName] runs under [$inst getName]"
    }
  }
}

# cell area within the circle
# Fill and tap cells are left out, every other standard cell counts.
set skipped_types {CORE_SPACER CORE_WELLTAP}
set skipped_masters {}
set counted_masters {}
foreach {unit transform engine} $units {
  set cell_area($unit) 0.0
  set cell_count($unit) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type]} {
    continue
  }
  if {$type in $skipped_types} {
    dict set skipped_masters [$master getName] $type
    continue
  }
  dict set counted_masters [$master getName] $type
  set box [$inst getBBox]
  set cell_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set cell_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {unit transform engine} $units {
    lassign $centre($unit) x y
    if {hypot($cell_x - $x, $cell_y - $y) <= $radius} {
      set cell_area($unit) [expr {$cell_area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cell_count($unit)
    }
  }
}

# placeable area, less hard blockages, with the share under partial ones
set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
foreach {unit transform engine} $units {
  lassign $centre($unit) x y
  set placeable($unit) [row_area $block $dbu $x $y $radius $core_box]
  set partial($unit) {}
  foreach blockage [$block getBlockages] {
    set bounds [$blockage getBBox]
    set box [list [expr {double([$bounds xMin]) / $dbu}] [expr {double([$bounds yMin]) / $dbu}] \
      [expr {double([$bounds xMax]) / $dbu}] [expr {double([$bounds yMax]) / $dbu}]]
    set area [row_area $block $dbu $x $y $radius $box]
    set limit [$blockage getMaxDensity]
    if {$area == 0.0} {
      continue
    }
    if {$limit > 0 && $limit < 100} {
      lappend partial($unit) $area $limit
    } else {
      set placeable($unit) [expr {$placeable($unit) - $area}]
    }
  }
}

# clock leaves
leaf_slots $out_dir/leaf_slots.rpt
set leaf_report [open $out_dir/leaf_slots.rpt]
set largest ""
set current ""
foreach line [split [read $leaf_report] \n] {
  if {[regexp {^clk_core leaves: (\d+), largest (\d+) sinks$} $line -> leaf_count largest]} {
    continue
  }
  if {[regexp {^(\S+): (\d+) flops, centre (\S+) (\S+) um, (\d+) ungated leaves with a free slot within (\d+) um$} \
      $line -> current flops flop_x flop_y near reach]} {
    set leaves($current) [list $flops $flop_x $flop_y $near $reach]
    set nearest($current) ""
    set free($current) 0
  } elseif {[regexp {^(\S+)\s+(\S+)\s+(\d+)\s+(\d+)\s+([0-9.]+)$} $line -> net driver sinks slots distance]} {
    if {$current eq ""} {
      error "leaf slots: leaf before any unit: $line"
    }
    if {$nearest($current) eq ""} {
      set nearest($current) [list $net $sinks $slots $distance]
    }
    set free($current) [expr {$free($current) + $slots}]
  } elseif {![regexp {^(\s*|sinks\s+leaves|\d+\s+\d+|net\s+driver\s+sinks\s+free\s+distance)$} $line]} {
    error "leaf slots: unparsed line: $line"
  }
}
close $leaf_report
if {$largest eq ""} {
  error "leaf slots: no leaf count in the report"
}

# report
proc verdict {pass} {
  return [expr {$pass ? "meets" : "misses"}]
}
set report [open $out_dir/readiness.rpt w]
puts $report "objects found"
foreach {unit transform engine} $units {
  set found "[llength $outputs($unit)] output registers, [llength $transform_cells($unit)] transform registers"
  if {$engine ne ""} {
    append found ", [llength $capture($unit)] capture pins and [llength $history($unit)] macro data pins in $engine"
  }
  puts $report [format "%-16s %s" $unit $found]
}
puts $report [format "%-16s %d pins" u_select.car_* [llength $carriers]]

puts $report "slow corner, nominal extraction, worst setup slack (margin $slack_margin ns)"
puts $report [format "%-16s %-30s %8s %-7s %s" unit group slack margin "start -> end"]
foreach row $rows {
  lassign $row unit title slack start end
  puts $report [format "%-16s %-30s %8.3f %-7s %s -> %s" $unit $title $slack [verdict [expr {$slack >= $slack_margin}]] $start $end]
}
lassign $design_worst title slack start end
puts $report [format "%-16s %-30s %8.3f %-7s %s -> %s" - $title $slack - $start $end]

puts $report ""
puts $report "placement density within [format %.0f $radius] um of the unit centre (limit under $density_limit %)"
puts $report [format "%-16s %-17s %6s %6s %10s %11s %8s %-7s %s" unit centre cells own "cell um2" "place um2" density limit "partial blockage"]
foreach {unit transform engine} $units {
  lassign $centre($unit) x y count
  set density [expr {100.0 * $cell_area($unit) / $placeable($unit)}]
  set blocked none
  if {$partial($unit) ne {}} {
    set blocked {}
  }
  foreach {area limit} $partial($unit) {
    lappend blocked [format "%.0f um2 at %.0f %%" $area $limit]
  }
  puts $report [format "%-16s %7.1f %7.1f %8d %6d %10.1f %11.1f %7.1f%% %-7s %s" $unit $x $y $cell_count($unit) $count \
    $cell_area($unit) $placeable($unit) $density [verdict [expr {$density < $density_limit}]] [join $blocked ", "]]
}
puts $report "counted masters ([dict size $counted_masters]): [lsort [dict keys $counted_masters]]"
puts $report "left out: [lsort [dict keys $skipped_masters]]"

puts $report ""
puts $report "clk_core leaves: $leaf_count, largest $largest sinks ([verdict [expr {$largest <= $leaf_limit}]] at most $leaf_limit)"
puts $report [format "%-16s %6s %6s %5s %-28s %6s %6s %9s" unit leaves slots reach nearest sinks free distance]
foreach {unit transform engine} $units {
  if {![info exists leaves($unit)]} {
    error "leaf slots: no entry for $unit"
  }
  lassign $leaves($unit) flops flop_x flop_y near reach
  if {$nearest($unit) eq ""} {
    set nearest($unit) [list none 0 0 0]
  }
  lassign $nearest($unit) net sinks slots distance
  puts $report [format "%-16s %6d %6d %5s %-28s %6d %6d %9s" $unit $near $free($unit) $reach $net $sinks $slots $distance]
}
close $report
set report [open $out_dir/readiness.rpt]
puts [read $report]
close $report
