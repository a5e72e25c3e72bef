set previous start
set ::clock_tree_built 1
source flow/setup.tcl
source flow/scan.tcl
source flow/extract.tcl
source flow/spare_plan.tcl
set stage $build/eco
file mkdir $stage
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_thread_count 4

proc flag_slack {title} {
  puts "$title:"
  foreach engine {e1 e2 e3} {
    set pin [get_pins "u_$engine.saturated\$_DFF_PP0_/D"]
    foreach corner {slow fast} delay {max min} {
      set worst {}
      foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $corner] {
        lappend worst [get_property $path slack]
      }
      puts [format "  u_%s.saturated %s %s slack %.3f ns" $engine $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$worst]]
    }
  }
  report_checks -path_delay min_max -scenes slow -format slack_only -digits 3
  report_checks -path_delay min_max -scenes fast -format slack_only -digits 3
}


# cells and fill of the start
set routed [dict create]
set fills {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set routed [$inst getName] [list [$master getName] [$inst getLocation]]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fills [list [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient]]
  }
}
set placed [expr {[dict size $routed] - [llength $fills]}]
remove_fillers
global_route -start_incremental

# start as sign-off sees it
# The extracted wires stand over the placement estimates, which the repairs
# then give only to the nets that they change.
estimate_parasitics -placement
extract_corners $stage/start
flag_slack "start, sign-off extraction"

# flag margin
# Only the cells on the flags' paths under the target may change, so the
# repair sizes and buffers them and leaves the rest of the layout as it was.
set flag_target 0.45
set flag_cells [dict create]
foreach engine {e1 e2 e3} {
  set pin [get_pins "u_$engine.saturated\$_DFF_PP0_/D"]
  foreach path [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 200 \
      -endpoint_path_count 200 -slack_max $flag_target] {
    foreach point [get_property $path points] {
      set inst [sta::sta_to_db_inst [[get_property $point pin] instance]]
      if {$inst ne "NULL" && ![string match sg13g2_s*df* [[$inst getMaster] getName]] &&
          ![string match *clk* [$inst getName]]} {
        dict set flag_cells $inst 1
      }
    }
  }
}
puts "spares: [dict size $flag_cells] cells on flag paths under $flag_target ns"
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $flag_cells $inst]} {
    $inst setDoNotTouch true
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set open 0
  foreach iterm [$net getITerms] {
    if {[dict exists $flag_cells [$iterm getInst]]} {
      set open 1
      break
    }
  }
  if {!$open} {
    $net setDoNotTouch true
    lappend held $net
  }
}
repair_timing -setup -setup_margin $flag_target -skip_cell_moves -skip_placing_again -skip_buffer_removal \
  -max_passes 20
repair_design
foreach object $held {
  $object setDoNotTouch false
}
flag_slack "after the flag repair, new wires estimated"

# spare clusters
add_spare_clusters $stage/spares.txt

# spare flops on the clock, reset and scan of the flags
# Each joins the nearest ungated clk_core leaf with a free slot under the
# fanout limit of 8, takes the core reset of the flags from the nearest reset
# net with a free slot, and goes into the chain of the nearest clk_core scan
# flop whose scan enable net has a free slot, ahead of it, with that enable.
proc reset_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  error "spares: no root for reset net [$net getName]"
}
set flag_reset [reset_root [[[$block findInst "u_e2.saturated\$_DFF_PP0_"] findITerm RESET_B] getNet]]
set flag_reset_parity {}
set leaves {}
set scan_flops {}
set reset_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_leaf_*_clk_core [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    set gated 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getInst] isBlock]} {
        set gated 1
      }
    }
    if {!$gated && [clock_root $net] eq "clk_core"} {
      lappend leaves [list $inst $net]
    }
  }
  if {[string match sg13g2_sdf* $master] && [lsearch $spare_flops $inst] < 0} {
    if {[clock_root [[$inst findITerm CLK] getNet]] eq "clk_core"} {
      lappend scan_flops $inst
    }
    set pin [$inst findITerm RESET_B]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [reset_root [$pin getNet]] eq $flag_reset} {
      lappend reset_pins $inst [$pin getNet]
    }
  }
}
set links {}
foreach inst $spare_flops {
  lassign [centre $inst] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver net
    if {[llength [$net getITerms]] - 1 >= 8} {
      continue
    }
    lassign [centre $driver] leaf_x leaf_y
    set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance [$driver getName]]
    }
  }
  if {$best eq ""} {
    error "spares: no ungated leaf with a free slot for [$inst getName]"
  }
  [$inst findITerm CLK] connect [lindex $best 0]
  puts [format "spares: %s on leaf %s, %.1f um away" [$inst getName] [lindex $best 2] [expr {[lindex $best 1] / $dbu}]]

  set best ""
  foreach {flop net} $reset_pins {
    if {[llength [$net getITerms]] - 1 >= 8} {
      continue
    }
    lassign [centre $flop] flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    error "spares: no reset net of the flags with a free slot for [$inst getName]"
  }
  [$inst findITerm RESET_B] connect [lindex $best 0]

  set best ""
  foreach flop $scan_flops {
    if {[llength [[[$flop findITerm SCE] getNet] getITerms]] - 1 >= 8} {
      continue
    }
    lassign [centre $flop] flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $flop $distance]
    }
  }
  if {$best eq ""} {
    error "spares: no scan flop with a free scan enable slot for [$inst getName]"
  }
  set next [lindex $best 0]
  set scan_in [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_in
  set link [odb::dbNet_create $block "[$inst getName]_q"]
  [$inst findITerm Q] connect $link
  [$next findITerm SCD] connect $link
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  lappend scan_flops $inst
  puts "spares: [$inst getName] joins the scan chain ahead of [$next getName]"
}
global_connect

# legal places for the new and resized cells, every other cell held
proc legalize_changed {routed} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_changed $routed

# hold on the new scan links and the repaired paths, start cells held
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]]} {
    $inst setDoNotTouch true
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set fresh 0
  foreach iterm [$net getITerms] {
    if {![dict exists $routed [[$iterm getInst] getName]]} {
      set fresh 1
      break
    }
  }
  if {!$fresh} {
    $net setDoNotTouch true
    lappend held $net
  }
}
foreach inst $spares {
  $inst setDoNotTouch true
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -warn_on_max_buffer_count
foreach object $held {
  $object setDoNotTouch false
}
legalize_changed $routed
foreach inst $spares {
  $inst setDoNotTouch false
}

# the start's fill where nothing new stands
set taken [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set removed_fill {}
foreach fill $fills {
  lassign $fill name master location orient
  set width [[$db findMaster $master] getWidth]
  lassign $location x y
  set clear 1
  if {[dict exists $taken $y]} {
    foreach span [dict get $taken $y] {
      lassign $span low high
      if {$low < $x + $width && $high > $x} {
        set clear 0
        break
      }
    }
  }
  if {!$clear} {
    lappend removed_fill $name
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
global_connect
puts "spares: [llength $removed_fill] fill cells make way"

# changes against the start
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name]} {
    continue
  }
  lassign [dict get $routed $name] master location
  if {$location ne [$inst getLocation]} {
    lappend moved $name
  }
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set out [open $stage/changes.txt w]
foreach {kind names} [list moved $moved resized $resized removed_fill $removed_fill] {
  foreach name [lsort $names] {
    puts $out "$kind $name"
  }
}
foreach inst $spare_flops {
  puts $out "clock_sink [$inst getName]"
}
close $out
puts [format "spares: %d of %d placed cells moved (%.2f %%), %d resized" [llength $moved] $placed \
  [expr {100.0 * [llength $moved] / $placed}] [llength $resized]]

# new, resized and moved cells' nets are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "spares: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $stage/drc_spares.rpt -verbose 1
check_antennas -report_file $stage/antenna.rpt

# timing as sign-off extracts it
extract_corners $stage/spares
flag_slack "after the spares, sign-off extraction"
foreach corner {slow fast} {
  tee -file $stage/hold_$corner.rpt -quiet [list report_checks -path_delay min -scenes $corner \
    -group_path_count 10 -digits 3]
  tee -file $stage/setup_$corner.rpt -quiet [list report_checks -path_delay max -scenes $corner \
    -group_path_count 10 -digits 3]
}
foreach engine {e1 e2 e3} {
  tee -file $stage/flag_$engine.rpt -quiet [list report_checks -to "u_$engine.saturated\$_DFF_PP0_/D" \
    -path_delay max -scenes slow -digits 3]
}
# scan chains in shift order, traced from each scan_in
# The repairs left some links as buffers or inverter pairs, so the trace
# follows both and takes a pin only where the inversions cancel.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc next_scan_pin {net scan_out {inverted 0} {depth 0}} {
  if {!$inverted && [lsearch [$net getBTerms] $scan_out] >= 0} {
    return $scan_out
  }
  if {$depth > 6} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName] kind]} {
      set found [next_scan_pin [[output_of $inst] getNet] $scan_out \
        [expr {$inverted ^ [string match *inv $kind]}] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set out [open $stage/$design.chains w]
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set next [next_scan_pin $net $scan_out]
    if {$next eq ""} {
      error "spares: chain $chain stops at [$net getName]"
    }
    if {$next eq $scan_out} {
      break
    }
    lappend order $next
    if {[llength $order] > 2000} {
      error "spares: chain $chain does not end"
    }
    set net [[$next findITerm Q] getNet]
  }
  puts $out "chain $chain [clock_root [[[lindex $order 0] findITerm CLK] getNet]] [llength $order]"
  foreach flop $order {
    puts $out [string map {\\ ""} [$flop getName]]
  }
  puts $out ""
  puts "spares: chain $chain, [llength $order] flops"
}
close $out

write_db $stage/$design.odb
write_def $stage/$design.def
write_verilog $stage/$design.v
