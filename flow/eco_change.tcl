set previous start
set ::clock_tree_built 1
source flow/setup.tcl
source flow/scan.tcl
set stage $build/eco
file mkdir $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count 4

# the cones of the changed registers, from the revision's netlist
source $stage/patch.tcl

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# cells as routed, fill aside
remove_fillers
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set placed [dict size $routed]
global_route -start_incremental

# changed registers
# An existing register keeps its cell, place and scan wiring, and loses its old
# data cone. A new one gets the scan twin of its synthesized cell. A changed
# clock gate is taken as a register, with its enable as the data input.
proc data_pin {master} {
  return [expr {[string match *lgcp* $master] ? "GATE" : "D"}]
}

set old_inputs {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master connections
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    set scan_master [[ord::get_db] findMaster [regsub {^sg13g2_} $master sg13g2_s]]
    if {$scan_master eq "NULL"} {
      error "eco: $master has no scan twin"
    }
    set inst [odb::dbInst_create $block $scan_master $name]
    lappend new_registers $inst
  } else {
    set iterm [$inst findITerm [data_pin [[$inst getMaster] getName]]]
    lappend old_inputs [$iterm getNet]
    $iterm disconnect
  }
}

# boundary nets of the cones
set nets [dict create]
foreach {net where} $eco_boundary {
  switch [lindex $where 0] {
    pin {
      set inst [find_inst [lindex $where 1]]
      if {$inst eq "NULL"} {
        error "eco: no cell [lindex $where 1] for boundary net $net"
      }
      set iterm [$inst findITerm [lindex $where 2]]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "${eco_prefix}_$net"]
      }
      dict set nets $net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $where 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port [lindex $where 1]"
      }
      # An input keeps its port buffer, and any delay cell ahead of it, as its only load, so the cones
      # take the net after the last buffer or delay cell that is a net's only load.
      set port_net [$bterm getNet]
      while 1 {
        set loads {}
        foreach iterm [$port_net getITerms] {
          if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
          }
        }
        if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[[lindex $loads 0] getMaster] getName]]} {
          break
        }
        set port_net [[[lindex $loads 0] findITerm X] getNet]
      }
      dict set nets $net $port_net
    }
    net {
      set found [find_net [lindex $where 1]]
      if {$found eq "NULL"} {
        error "eco: no net [lindex $where 1] for boundary net $net"
      }
      dict set nets $net $found
    }
  }
}

# cone cells and their own nets
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "${eco_prefix}_$name"]
  if {$inst eq "NULL"} {
    error "eco: cannot create ${eco_prefix}_$name"
  }
  lappend new_cells $inst
  foreach {pin net} $connections {
    if {![dict exists $nets $net]} {
      dict set nets $net [odb::dbNet_create $block "${eco_prefix}_$net"]
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
}

# register inputs
set siblings [dict create]
foreach {name pin sibling} $eco_siblings {
  dict set siblings $name $pin $sibling
}
foreach entry $eco_registers {
  lassign $entry name master connections
  set inst [find_inst $name]
  foreach {pin net} $connections {
    if {$pin eq [data_pin $master] || ($pin eq "Q" && [lsearch $new_registers $inst] >= 0)} {
      if {![dict exists $nets $net]} {
        dict set nets $net [odb::dbNet_create $block "${eco_prefix}_$net"]
      }
      [$inst findITerm $pin] connect [dict get $nets $net]
    }
  }
}

# dead cells of the old cones
# Cells that only fed the old register inputs now drive nothing and go, back to
# the registers and ports that bound the cones.
set removed 0
set destroyed [dict create]
set pending $old_inputs
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $destroyed $net] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "" && ![regexp {^sg13g2_(s?df|dl(?!ygate)|s?lgcp)} [[$driver getMaster] getName]] &&
      ![[$driver getMaster] isBlock] && [lsearch $new_cells $driver] < 0} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
    lappend pending {*}$inputs
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    dict set destroyed $net 1
  }
}
puts "eco: [llength $new_registers] registers and [llength $new_cells] cells added, $removed cells removed"

# places
# A new register goes to the centre of the registers of its own unit that feed
# it. Each new cell then goes to the centre of the pins it connects, settling in
# a few rounds of averaging.
set movable $new_cells
foreach inst $movable {
  dict set position $inst {}
}
foreach {name anchors} $eco_anchors {
  set sum_x 0
  set sum_y 0
  foreach anchor $anchors {
    lassign [centre [find_inst $anchor]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set inst [find_inst $name]
  $inst setLocation [expr {$sum_x / [llength $anchors]}] [expr {$sum_y / [llength $anchors]}]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $movable {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40 ||
          [[$iterm getMTerm] getName] in {CLK RESET_B SET_B SCD SCE}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $position $other_inst]} {
          set point [dict get $position $other_inst]
          if {$point eq {}} {
            continue
          }
        } else {
          set point [centre $other_inst]
        }
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $movable {
  set point [dict get $position $inst]
  if {$point eq {}} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# reset of the new registers
# Each takes the reset net of the nearest flop whose reset comes from the same
# synchronizer, with the same number of inversions, as the register that shares
# its reset in the revision's netlist.
proc reset_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] kind]} {
      return [list $net [expr {$inversions % 2}]]
    }
    if {[string match *inv_ $kind]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  error "eco: no root for reset net [$net getName]"
}

foreach inst $new_registers {
  set sibling [find_inst [dict get $siblings [$inst getName] RESET_B]]
  set root [reset_root [[$sibling findITerm RESET_B] getNet]]
  lassign [centre $inst] x y
  set best ""
  foreach flop [$block getInsts] {
    set pin [$flop findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [lsearch $new_registers $flop] >= 0 ||
        ![string match sg13g2_s*df* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [centre $flop] flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {($best eq "" || $distance < [lindex $best 1]) && [reset_root [$pin getNet]] eq $root} {
      set best [list [$pin getNet] $distance]
    }
  }
  if {$best eq ""} {
    error "eco: no flop shares the reset of [$inst getName]"
  }
  [$inst findITerm RESET_B] connect [lindex $best 0]
}

# clock and scan of the new registers
# Each joins the nearest ungated clk_core leaf with a free slot under the fanout
# limit of 8, and the chain of the nearest scan flop, ahead of that flop.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set gated 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr sinks
    if {[[$iterm getInst] isBlock]} {
      set gated 1
    }
  }
  set upstream [[$inst findITerm A] getNet]
  while {$upstream ne "NULL"} {
    set driver ""
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match *gcp* [[$driver getMaster] getName]]} {
      set gated 1
      break
    }
    set upstream [[$driver findITerm A] getNet]
  }
  if {!$gated && [clock_root $net] eq "clk_core"} {
    lappend leaves [list $inst $net $sinks]
  }
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch $new_registers $inst] < 0 &&
      [clock_root [[$inst findITerm CLK] getNet]] eq "clk_core"} {
    lappend scan_flops $inst
  }
}
foreach inst $new_registers {
  lassign [centre $inst] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf driver net sinks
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
    error "eco: no ungated leaf with a free slot for [$inst getName]"
  }
  [$inst findITerm CLK] connect [lindex $best 0]
  puts [format "eco: %s on leaf %s, %.1f um away" [$inst getName] [lindex $best 2] [expr {[lindex $best 1] / $dbu}]]

  set best ""
  foreach flop $scan_flops {
    lassign [centre $flop] flop_x flop_y
    set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $flop $distance]
    }
  }
  set next [lindex $best 0]
  set scan_in [[$next findITerm SCD] getNet]
  [$next findITerm SCD] disconnect
  [$inst findITerm SCD] connect $scan_in
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  puts "eco: [$inst getName] joins the scan chain ahead of [$next getName]"
}
global_connect

# repair of the new logic on placement estimates
# Cells and nets of the start are held, so that the repair sizes and buffers
# only what the change added.
proc hold_start {routed} {
  set ::held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $routed [$inst getName]]} {
      $inst setDoNotTouch true
      lappend ::held $inst
    }
  }
  foreach net [$::block getNets] {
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
      lappend ::held $net
    }
  }
}

proc release_start {} {
  foreach object $::held {
    $object setDoNotTouch false
  }
}

hold_start $routed
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.2 -max_buffer_percent 1
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 1 -warn_on_max_buffer_count
release_start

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

# nets whose pins are new, resized or moved lose their wires
proc reroute_changed {routed stage name} {
  set touched [dict create]
  set moved 0
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $routed $inst_name]} {
      lassign [dict get $routed $inst_name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
      if {$location ne [$inst getLocation]} {
        incr moved
      }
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
  puts "eco: $moved routed cells moved, [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $stage/drc_$name.rpt -verbose 1
}
reroute_changed $routed $stage change
write_db $stage/change.odb

# extracted timing, hold repaired with the margin of the base
set rules $platform/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules -for_timing
foreach corner {slow fast} {
  puts "$corner corner, extracted, after the change:"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
set changed [dict create]
foreach inst [$block getInsts] {
  dict set changed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# the new logic sized again on its routed wires, then hold with the base's margin
# The margin leaves room for a later change that extends these paths.
hold_start $routed
repair_timing -setup -setup_margin 1.0 -max_buffer_percent 1
release_start
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 1 -warn_on_max_buffer_count
legalize_changed $changed
reroute_changed $changed $stage hold
check_antennas -report_file $stage/antenna.rpt

# timing on the new wires
extract_parasitics -ext_model_file $rules -for_timing
foreach corner {slow fast} {
  puts "$corner corner, extracted, after the repair:"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
  tee -file $stage/hold_$corner.rpt -quiet [list report_checks -path_delay min -scenes $corner \
    -group_path_count 10 -digits 3]
  tee -file $stage/setup_$corner.rpt -quiet [list report_checks -path_delay max -scenes $corner \
    -group_path_count 10 -digits 3]
}

# moved cells against the start, fill aside
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name] && [lindex [dict get $routed $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts [format "eco: %d of %d placed cells moved (%.2f %%)" $moved $placed [expr {100.0 * $moved / $placed}]]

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
      error "eco: chain $chain stops at [$net getName]"
    }
    if {$next eq $scan_out} {
      break
    }
    lappend order $next
    if {[llength $order] > 2000} {
      error "eco: chain $chain does not end"
    }
    set net [[$next findITerm Q] getNet]
  }
  puts $out "chain $chain [clock_root [[[lindex $order 0] findITerm CLK] getNet]] [llength $order]"
  foreach flop $order {
    puts $out [string map {\\ ""} [$flop getName]]
  }
  puts $out ""
  puts "eco: chain $chain, [llength $order] flops"
}
close $out

write_db $stage/$design.odb
write_def $stage/$design.def
write_verilog $stage/$design.v
