proc macro_limits {name} {
  set block [ord::get_db_block]
  set box [[$block findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# registers of band S: coefficient capture and select, coefficient writes,
# BIST control and the configuration that they read
proc register_band {name} {
  if {[string match u_bist.hist_* $name]} {
    return N
  }
  foreach pattern {
    u_bist.* u_e?.coef* u_e?.u_seq.coef* u_e?.capture_set* u_e?.lane_set* u_e?.u_seq.lane_set* u_e?.read_set* u_e?.tap*
    u_regs.coef_value* u_regs.cw_* u_regs.lane_select*
  } {
    if {[string match $pattern $name]} {
      return S
    }
  }
  return N
}

# The BIST's read select picks one macro's word, and would draw every
# history word into band S with it, so the cones below pass it by.
proc register_in_cones {name} {
  return [expr {![string match u_bist.sel_pipe* $name] && ![string match u_bist.read_pipe* $name]}]
}

proc port_band {bterm} {
  return [expr {[regexp {^(bist|scan)_} [$bterm getName]] ? "S" : "N"}]
}

proc macro_band {inst} {
  return [expr {[string match *_2P_* [[$inst getMaster] getName]] ? "N" : "S"}]
}

# bands of the registers, macros and ports in a gate's fan-in or fan-out
# With the low-power derivative's banks, the read select passes by only the
# fan-in cones, so that the hold multiplexers of the select pipeline stay with
# it, and each clock gate stands with the registers that it clocks.
set gate_fan_out_all [expr {[info exists ::env(GATED_BANKS)] && $::env(GATED_BANKS) ne ""}]
set gates_with_banks $gate_fan_out_all
proc cone_bands {inst direction} {
  global cone_memo register_bands
  set key $direction,[$inst getId]
  if {[info exists cone_memo($key)]} {
    return $cone_memo($key)
  }
  set cone_memo($key) {}
  set bands {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        ($direction eq "in" && ![$iterm isInputSignal]) || ($direction eq "out" && ![$iterm isOutputSignal])} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend bands [port_band $bterm]
    }
    foreach other [$net getITerms] {
      if {($direction eq "in" && ![$other isOutputSignal]) || ($direction eq "out" && ![$other isInputSignal])} {
        continue
      }
      set neighbour [$other getInst]
      if {[[$neighbour getMaster] isBlock]} {
        lappend bands [macro_band $neighbour]
      } elseif {[dict exists $register_bands $neighbour]} {
        if {[register_in_cones [$neighbour getName]] || ($direction eq "out" && $::gate_fan_out_all)} {
          lappend bands [dict get $register_bands $neighbour]
        }
      } else {
        lappend bands {*}[cone_bands $neighbour $direction]
      }
    }
  }
  set cone_memo($key) [lsort -unique $bands]
  return $cone_memo($key)
}

# register that drives a net, through buffers and inverters, or none
proc driver_register {net register_bands} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        set driver [$source getInst]
      }
    }
    if {$driver eq "NULL" || [dict exists $register_bands $driver]} {
      return $driver
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# bands of the registers and ports that drive a net, through buffers and inverters
proc driver_bands {net register_bands} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [port_band $bterm]
    }
    set driver NULL
    foreach source [$net getITerms] {
      if {[$source isOutputSignal]} {
        set driver [$source getInst]
      }
    }
    if {$driver eq "NULL"} {
      return other
    }
    if {[dict exists $register_bands $driver]} {
      return [dict get $register_bands $driver]
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return gate
    }
    set net [[$driver findITerm A] getNet]
  }
  return gate
}

# placement regions of band N and band S
# Without them, band N's lanes spilled into band S and the channels, and each
# of their nets then crossed the middle stack. Every register takes the band
# of its unit. A gate goes to band S where band S registers drive all its
# inputs, or where its loads lie there and its fan-in is not band N's alone,
# so that the coefficient select sends one word an engine across the stack.
proc add_band_regions {} {
  global cone_memo register_bands
  set block [ord::get_db_block]
  array unset cone_memo
  set register_bands {}
  set strip_registers {}
  set gates {}
  set clock_gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    if {$::gates_with_banks && [string match sg13g2_slgcp* [$master getName]]} {
      lappend clock_gates $inst
    } elseif {[$master isSequential]} {
      dict set register_bands $inst [register_band [$inst getName]]
      if {[string match u_regs.* [$inst getName]] && [register_band [$inst getName]] eq "S"} {
        lappend strip_registers $inst
      }
    } else {
      lappend gates $inst
    }
  }

  set members {N {} S {} strip {}}
  set groups {}
  dict for {inst band} $register_bands {
    set group [expr {$inst in $strip_registers ? "strip" : $band}]
    dict lappend members $group $inst
    dict set groups $inst $group
  }

  # a clock gate stands with the registers that it clocks
  foreach inst $clock_gates {
    set count {N 0 S 0 strip 0}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[dict exists $groups [$load getInst]]} {
        dict incr count [dict get $groups [$load getInst]]
      }
    }
    set group N
    dict for {name number} $count {
      if {$number > [dict get $count $group]} {
        set group $name
      }
    }
    dict lappend members $group $inst
  }
  foreach inst $gates {
    set drivers {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lappend drivers {*}[driver_bands $net $register_bands]
    }
    set fan_in [cone_bands $inst in]
    set fan_out [cone_bands $inst out]
    if {[lsort -unique $drivers] eq "S" || ($fan_out eq "S" && $fan_in ne "N")} {
      set band S
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
          set register [driver_register $net $register_bands]
          if {$register ne "NULL" && [string match u_regs.* [$register getName]]} {
            set band strip
          }
        }
      }
      dict lappend members $band $inst
    } else {
      dict lappend members N $inst
    }
  }

  # regions over the rows of each band, between the macro rows
  # The register file's band S part, and the gates that it drives there,
  # stand in a strip below the E2/E3 channel and the register port, so that
  # the port's request crosses the stack once, in that channel.
  lassign [macro_limits u_e1.u_coef1.u_macro] - - - s_low
  lassign [macro_limits u_e1.u_coef0.u_macro] - s_high - -
  lassign [macro_limits u_e1.u_hist1.u_macro] - - - n_low
  lassign [macro_limits u_e1.u_hist0.u_macro] - n_high - -
  lassign [macro_limits u_e2.u_hist1.u_macro] - - strip_low -
  lassign [macro_limits u_e3.u_hist1.u_macro] strip_high - - -
  set core [$block getCoreArea]
  set boxes [dict create \
    N [list [list [$core xMin] $n_low [$core xMax] $n_high]] \
    S [list [list [$core xMin] $s_low $strip_low $s_high] [list $strip_high $s_low [$core xMax] $s_high]] \
    strip [list [list $strip_low $s_low $strip_high $s_high]]]
  foreach band {N S strip} {
    set name [dict get {N band_n S band_s strip register_strip} $band]
    set region [odb::dbRegion_create $block $name]
    foreach box [dict get $boxes $band] {
      odb::dbBox_create $region {*}$box
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region ${name}_cells]
    foreach inst [dict get $members $band] {
      $group addInst $inst
    }
    puts "regions: [$region getName] holds [llength [dict get $members $band]] cells"
  }
}

# The regions steer global placement alone. The detailed placer keeps every
# other cell out of a region, so they go before the repairs add buffers.
proc remove_band_regions {} {
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# tie cells by place
# Synthesis ties every constant pin of a kind to one cell, and global placement
# buffers that net across the die, so that it crosses the stack many times.
# Each tree of buffers and inverters behind a tie cell goes, and each group of
# its loads within a square of the given size gets a tie cell of the value that
# it needs, placed at its first load.
proc split_tie_nets {size} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($size * $dbu)}]
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  set removed 0
  set added 0
  foreach tie $ties {
    set value [expr {[string match *tiehi [[$tie getMaster] getName]] ? 1 : 0}]
    set output NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "NULL"} {
      continue
    }

    # loads and their values, through buffers and inverters
    set pending [list [list $output $value]]
    set nets [list $output]
    set cells {}
    set loads {}
    set ports 0
    while {[llength $pending]} {
      lassign [lindex $pending 0] net level
      set pending [lrange $pending 1 end]
      incr ports [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
          set inverting [string match *inv* $master]
          set next [[$inst findITerm [expr {$inverting ? "Y" : "X"}]] getNet]
          lappend cells $inst
          if {$next ne "NULL"} {
            lappend nets $next
            lappend pending [list $next [expr {$inverting ? 1 - $level : $level}]]
          }
        } else {
          lappend loads [list $load $level]
        }
      }
    }
    if {$ports} {
      continue
    }

    # the tree goes, and local tie cells take its loads
    set groups [dict create]
    foreach entry $loads {
      lassign $entry load level
      lassign [[$load getInst] getLocation] x y
      dict lappend groups $level,[expr {$x / $step}],[expr {$y / $step}] $load
      $load disconnect
    }
    foreach inst [concat $cells [list $tie]] {
      odb::dbInst_destroy $inst
      incr removed
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    dict for {key members} $groups {
      set level [lindex [split $key ,] 0]
      set master [$db findMaster [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set name tie_local_$added
      set inst [odb::dbInst_create $block $master $name]
      lassign [[[lindex $members 0] getInst] getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_y]
      [$inst findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
      foreach load $members {
        $load connect $net
      }
      incr added
    }
  }
  puts "ties: $removed tie cells, buffers and inverters replaced by $added tie cells, one for each group of loads within $size um"
}
