set previous start
set ::clock_tree_built 1
source flow/setup.tcl
source flow/extract.tcl
set stage $build/eco
file mkdir $stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_thread_count 4

# spare cells and the database pins that the change takes
source $stage/patch.tcl

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc net_of {side name} {
  if {$side eq "start"} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    return $net
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc take_pin {inst pin side name} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] $old
    $iterm disconnect
  }
  set net [net_of $side $name]
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# every cell as it stands, fill too
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# connections
set touched [dict create]
set used 0
foreach entry $eco_spares {
  lassign $entry spare pins
  set inst [find_inst $spare]
  foreach {pin where} $pins {
    take_pin $inst $pin {*}$where
  }
  incr used
}
foreach entry $eco_rewires {
  lassign $entry owner pin where
  take_pin [find_inst $owner] $pin {*}$where
}
foreach entry $eco_registers {
  lassign $entry name spare
  puts "eco: $name is spare flop $spare"
}
puts "eco: $used spare cells used, [llength $eco_rewires] pins of the start rewired"

# a metal-only change keeps every cell, place and orientation
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] ||
      [dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "eco: $changed cells differ from the start"
}

# the changed nets lose their wires and are routed again
proc reroute {nets name} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::stage/drc_$name.rpt -verbose 1
}
puts "eco: [dict size $touched] nets routed again"
reroute [dict values $touched] change

# antennas
# A net that breaks the rule takes a free spare diode, the nearest one, and is
# routed again. Diodes of the spare clusters are the only cells a metal-only
# change can add to a net.
set diodes {}
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_antennanp" &&
      [[$inst findITerm A] getNet] eq "NULL"} {
    lappend diodes $inst
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $stage/antenna_$round.rpt]
  set report [read [open $stage/antenna_$round.rpt]]
  set broken {}
  foreach {- name} [regexp -all -inline -line {^\s*Net:?\s+(\S+)} $report] {
    lappend broken $name
  }
  if {$violations == 0 && [llength $broken] == 0} {
    break
  }
  if {[llength $broken] == 0} {
    error "eco: $violations antenna violations, and no net named in the report"
  }
  global_route -start_incremental
  set rerouted {}
  foreach name [lsort -unique $broken] {
    set net [net_of start $name]
    set sink [lindex [$net getITerms] 0]
    set box [[$sink getInst] getBBox]
    set best ""
    foreach diode $diodes {
      set diode_box [$diode getBBox]
      set distance [expr {hypot([$diode_box xMin] - [$box xMin], [$diode_box yMin] - [$box yMin])}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $diode $distance]
      }
    }
    if {$best eq ""} {
      error "eco: no free spare diode for $name"
    }
    set diode [lindex $best 0]
    set diodes [lsearch -all -inline -not -exact $diodes $diode]
    [$diode findITerm A] connect $net
    lappend rerouted $net
    puts [format "eco: %s takes spare diode %s, %.1f um away" $name [$diode getName] [expr {[lindex $best 1] / $dbu}]]
  }
  reroute $rerouted antenna_$round
}
if {$round > 3} {
  error "eco: antenna violations remain after three rounds"
}
check_antennas -report_file $stage/antenna.rpt

# timing as sign-off extracts it
extract_corners $stage/change
foreach corner {slow fast} {
  puts "$corner corner, sign-off extraction, after the change:"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
  tee -file $stage/hold_$corner.rpt -quiet [list report_checks -path_delay min -scenes $corner \
    -group_path_count 10 -digits 3]
  tee -file $stage/setup_$corner.rpt -quiet [list report_checks -path_delay max -scenes $corner \
    -group_path_count 10 -digits 3]
}
foreach engine {e2 e3} {
  tee -file $stage/flag_$engine.rpt -quiet [list report_checks -to "u_$engine.saturated\$_DFF_PP0_/D" \
    -path_delay max -scenes slow -digits 3]
}
foreach entry $eco_registers {
  lassign $entry name spare
  report_checks -to $spare/D -path_delay min_max -scenes slow -format end -digits 3
  report_checks -to $spare/D -path_delay min -scenes fast -format end -digits 3
}

write_db $stage/$design.odb
write_def $stage/$design.def
write_verilog $stage/$design.v
