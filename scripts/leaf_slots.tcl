proc leaf_slots {report_file {fanout_limit 8} {reach 150.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # walk the clk_core network from the port, through buffers, inverters and gates
  set root [[$block findBTerm clk_core] getNet]
  set pending [list [list $root 0]]
  set leaves {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    set sinks 0
    set macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master -> kind]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [list [$out getNet] [expr {$gated || [string match *gcp $kind]}]]
          }
        }
      } else {
        incr sinks
        if {[[$inst getMaster] isBlock]} {
          set macro 1
        }
      }
    }
    if {$sinks > 0} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      lappend leaves [list $net $driver $sinks $gated $macro]
    }
  }

  # leaf sizes
  set out [open $report_file w]
  set largest 0
  foreach leaf $leaves {
    set sinks [lindex $leaf 2]
    incr count($sinks)
    if {$sinks > $largest} {
      set largest $sinks
    }
  }
  puts $out "clk_core leaves: [llength $leaves], largest $largest sinks"
  puts $out [format "%-8s %s" sinks leaves]
  foreach sinks [lsort -integer [array names count]] {
    puts $out [format "%-8d %d" $sinks $count($sinks)]
  }

  # ungated flop leaves near each rescale unit, nearest first
  # The macro branches run ahead of the flops, so no flop may join them.
  foreach unit {u_e1.u_rescale u_e2.u_rescale u_e3.u_rescale} {
    set x 0.0
    set y 0.0
    set flops 0
    foreach inst [$block getInsts] {
      if {[string match "$unit.*" [string map {\\ ""} [$inst getName]]] &&
          [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        incr flops
      }
    }
    if {$flops == 0} {
      error "no flops found in $unit"
    }
    set x [expr {$x / $flops}]
    set y [expr {$y / $flops}]
    set near {}
    foreach leaf $leaves {
      lassign $leaf net driver sinks gated macro
      if {$gated || $macro || $driver eq "" || $sinks >= $fanout_limit} {
        continue
      }
      set box [$driver getBBox]
      set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x,
                                ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}]
      if {$distance <= $reach} {
        lappend near [list [$net getName] [$driver getName] $sinks [expr {$fanout_limit - $sinks}] $distance]
      }
    }
    puts $out ""
    puts $out [format "%s: %d flops, centre %.1f %.1f um, %d ungated leaves with a free slot within %.0f um" \
      $unit $flops $x $y [llength $near] $reach]
    puts $out [format "%-40s %-40s %6s %6s %9s" net driver sinks free "distance"]
    foreach leaf [lsort -real -index 4 $near] {
      lassign $leaf net driver sinks free distance
      puts $out [format "%-40s %-40s %6d %6d %9.1f" $net $driver $sinks $free $distance]
    }
  }
  close $out
  puts "leaf slots: [llength $leaves] clk_core leaves, largest $largest sinks, listed in $report_file"
  if {$largest >= $fanout_limit} {
    puts "leaf slots: a leaf has no free slot"
  }
}
