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
        if {[register_in_cones [$neighbour getName]]} {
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
  set gates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    if {[$master isSequential]} {
      dict set register_bands $inst [register_band [$inst getName]]
    } else {
      lappend gates $inst
    }
  }

  set members {N {} S {}}
  dict for {inst band} $register_bands {
    dict lappend members $band $inst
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
      dict lappend members S $inst
    } else {
      dict lappend members N $inst
    }
  }

  # regions over the rows of each band, between the macro rows
  lassign [macro_limits u_e1.u_coef1.u_macro] - - - s_low
  lassign [macro_limits u_e1.u_coef0.u_macro] - s_high - -
  lassign [macro_limits u_e1.u_hist1.u_macro] - - - n_low
  lassign [macro_limits u_e1.u_hist0.u_macro] - n_high - -
  set core [$block getCoreArea]
  foreach band {N S} low [list $n_low $s_low] high [list $n_high $s_high] {
    set region [odb::dbRegion_create $block band_[string tolower $band]]
    odb::dbBox_create $region [$core xMin] $low [$core xMax] $high
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region band_[string tolower $band]_cells]
    foreach inst [dict get $members $band] {
      $group addInst $inst
    }
    puts "regions: band $band holds [llength [dict get $members $band]] cells"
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
