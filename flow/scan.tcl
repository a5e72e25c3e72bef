proc replace_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> kind]} {
      continue
    }
    set scan_master [$db findMaster sg13g2_s$kind]
    if {$scan_master eq "NULL"} {
      error "[$master getName] has no scan equivalent"
    }

    # keep the name and the nets, then rebuild on the scan cell
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
}

# clock port that reaches a net through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# instance that drives a pin, seen through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# order cells along a serpentine: up the west half of their area, down the east half
proc serpentine {cells bin} {
  set points {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    set keyed {}
    foreach point $part {
      set level [expr {[lindex $point 2] / $bin}]
      if {$direction eq "down"} {
        set level [expr {-$level}]
      }
      set along [expr {$level % 2 ? -[lindex $point 1] : [lindex $point 1]}]
      lappend keyed [list [lindex $point 0] $level $along]
    }
    foreach point [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $point 0]
    }
  }
  return $order
}

proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # scan flops by clock
  set flops(clk_core) {}
  set flops(clk_reg) {}
  set domain_of [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
      error "scan flop [$inst getName] is clocked from '$clock'"
    }
    lappend flops($clock) $inst
    dict set domain_of [$inst getName] $clock
  }

  # first stages of synchronizers: data from the other clock or a constant
  set first_stage [dict create]
  foreach clock {clk_core clk_reg} {
    foreach inst $flops($clock) {
      set source [data_source [$inst findITerm D]]
      if {$source eq ""} {
        continue
      }
      set source_name [$source getName]
      if {[string match sg13g2_tie* [[$source getMaster] getName]] ||
          ([dict exists $domain_of $source_name] && [dict get $domain_of $source_name] ne $clock)} {
        dict set first_stage [$inst getName] 1
      }
    }
  }

  puts "scan: [dict size $first_stage] synchronizer first stages"

  # chains 0 to 6 share the core flops in vertical strips of equal count, each
  # strip run in bands four rows high
  set core_flops {}
  foreach inst $flops(clk_core) {
    set box [$inst getBBox]
    lappend core_flops [list $inst [expr {[$box xMin] + [$box xMax]}]]
  }
  set core_flops [lsort -integer -index 1 $core_flops]
  set bin [expr {round(15.12 * $dbu)}]
  set total [llength $core_flops]
  set chains {}
  for {set chain 0} {$chain < 7} {incr chain} {
    set low [expr {$chain * $total / 7}]
    set high [expr {($chain + 1) * $total / 7 - 1}]
    set strip {}
    foreach item [lrange $core_flops $low $high] {
      lappend strip [lindex $item 0]
    }
    lappend chains [list $chain clk_core [serpentine $strip $bin]]
  }
  lappend chains [list 7 clk_reg [serpentine $flops(clk_reg) $bin]]

  # A chain must not end on a first stage, because the crossing check would then
  # see a metastable stage drive scan_out. The last other flop moves to the end.
  set ordered {}
  foreach entry $chains {
    lassign $entry chain clock order
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $first_stage [[lindex $order $last] getName]]} {
        break
      }
    }
    if {$last < 0} {
      error "chain $chain holds only first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend ordered [list $chain $clock $order]
  }

  # connect scan_in, Q to the next SCD, and the last Q to scan_out
  foreach entry $ordered {
    lassign $entry chain clock order
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
      }
    }

    # the RTL ties scan_out low until the chains exist
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }
    $scan_out connect $net
  }

  # chain lists, in shift order from scan_in
  set out [open $chain_file w]
  foreach entry $ordered {
    lassign $entry chain clock order
    puts $out "chain $chain $clock [llength $order]"
    foreach inst $order {
      puts $out [string map {\\ ""} [$inst getName]]
    }
    puts $out ""
  }
  close $out
  foreach entry $ordered {
    lassign $entry chain clock order
    puts "scan: chain $chain on $clock, [llength $order] flops"
  }
}
