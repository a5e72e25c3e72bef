set previous route
set ::clock_tree_built 1
source flow/setup.tcl
set stage $build/eco
file mkdir $stage
set block [ord::get_db_block]
set_thread_count 8

# cells as routed
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# extracted parasitics
# Hold into the SRAM data inputs is repaired on global-route estimates with 0.1 ns in hand, and the
# extracted wires can still take more than that. The extraction is nominal, and sign-off scales its
# capacitance by 1.12 and 0.88, so each end gets 0.05 ns in hand here.
set rules $platform/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules -for_timing
foreach corner {slow fast} {
  puts "$corner corner, extracted, before the repair:"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}

# hold repair
# Cells that exist keep their places, so only the buffers that the repair adds are legalized.
global_route -start_incremental

# sizing against the slack
# A derivative that trades slack for power sizes its cells down on the
# extracted wires, keeping the slack that its release needs at the slow
# corner, before the hold repair pads what the smaller cells speed up.
if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) ne ""} {
  lassign $::env(POWER_RECOVERY) paths margin
  repair_timing -recover_power $paths -setup_margin $margin
  foreach corner {slow fast} {
    puts "$corner corner, extracted, after sizing:"
    report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
  }
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 2 -warn_on_max_buffer_count

# antenna diodes
# The sign-off antenna check reads a Metal2 ratio of 258 (limit 200) on the
# BIST address wire that runs down band S from the E3 coefficient set 0 to set
# 1, which the router's own check passes. A diode beside the far pin takes the
# charge, and the net is routed again.
set pins {
  u_e3.u_coef1.u_macro A_BIST_ADDR[3]
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach {inst_name pin_name} $pins {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master "antenna_eco_$count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr count
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets whose pins are new, resized or moved lose their wires
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    lassign [dict get $routed $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
  } else {
    incr added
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
puts "eco: $added cells added, [dict size $touched] nets routed again"
global_route -end_incremental

# detailed routing of the changed nets
detailed_route -output_drc $stage/drc.rpt -verbose 1
check_antennas -report_file $stage/antenna.rpt

# timing on the new wires
extract_parasitics -ext_model_file $rules -for_timing
foreach corner {slow fast} {
  puts "$corner corner, extracted, after the repair:"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
  tee -file $stage/hold_$corner.rpt -quiet [list report_checks -path_delay min -scenes $corner \
    -group_path_count 10 -digits 3]
}

write_db $stage/$design.odb
write_def $stage/$design.def
