set previous place
source flow/setup.tcl
set stage $build/cts
file mkdir $stage
set block [ord::get_db_block]

# port buffers
# Every switching port gets a buffer of its own, so that no port meets a flop
# or logic directly. Clock inputs and the ports held by case analysis are left
# out.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# Repairs may take out a buffer that stood on a port before, as on rst_reg_n,
# so the buffers at the ports are kept from here on.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" ||
      [llength [[$bterm getNet] getITerms]] == 0 || [$bterm getName] in {clk_core clk_reg scan_en scan_mode}} {
    continue
  }
  set buffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      set buffered 1
    }
  }
  if {!$buffered} {
    error "port [$bterm getName] has no buffer"
  }
}
detailed_placement

# clock trees
# Every leaf drives at most 7 sinks, one below the kit's fanout limit of 8, so
# that a flop added later can join any leaf of the frozen tree.
# A grade may give its clusters a larger span, which evens out the macro branches below.
set cluster_options {}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  set cluster_options [list -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
}
clock_tree_synthesis -sink_clustering_size 7 -max_skew 0.15 -apply_ndr none {*}$cluster_options
report_cts -out_file $stage/cts.rpt

# constraints again, with propagated clocks and port budgets on the tree
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $sdc]
if {[string match *WARNING* $sdc_messages]} {
  error "the constraints in $sdc do not read cleanly after the tree"
}
estimate_parasitics -placement

# mean clock arrival at the clk_core flops, slow corner
set total 0.0
set flops 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {[get_name [sta::pin_property $pin clocks]] eq "clk_core"} {
    set total [expr {$total + [sta::pin_property $pin arrival_max_rise]}]
    incr flops
  }
}
set flop_arrival [expr {$total / $flops}]

# macro branches
# The SRAM read path (clock to DOUT 5.3 to 5.5 ns at the slow corner) is the
# longest in the block, while the macro inputs have nearly 3 ns of setup slack
# and ask for 1 ns of hold. Each macro is therefore clocked about 0.35 ns ahead
# of the flops: its clock pins leave their leaf for a buffer fed from a higher
# net of the same branch, one with the clock's sense and a free load.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  return ""
}
proc driver_arrival {iterm} {
  return [sta::pin_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
proc earlier_net {net} {
  set inversions 0
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$inversions % 2 == 0 && [tree_driver $net] ne "" && $loads < 8} {
      return $net
    }
  }
}
set macro_advance 0.35
if {[info exists ::env(MACRO_CLOCK_ADVANCE)]} {
  set macro_advance $::env(MACRO_CLOCK_ADVANCE)
}
set branch_delay 0.15
set target [expr {$flop_arrival - $macro_advance - $branch_delay}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set branches {}
foreach macro $macros {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {[regexp {CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pins $iterm
    }
  }
  set source [[lindex $pins 0] getNet]
  while {[driver_arrival [tree_driver $source]] > $target} {
    set source [earlier_net $source]
    if {$source eq ""} {
      error "no tree net early enough for [$macro getName]"
    }
  }
  set name [string map {u_ "" .u_macro "" . _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$name"]
  set box [[[tree_driver $source] getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set branch [odb::dbNet_create $block "clk_macro_$name"]
  $branch setSigType CLOCK
  [$buffer findITerm X] connect $branch
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend branches $macro $buffer
}
estimate_parasitics -placement

# A branch that came out late moves one net up, where that stays within 0.45 ns.
foreach {macro buffer} $branches {
  set advance [expr {$flop_arrival - [driver_arrival [$buffer findITerm X]]}]
  set source [[$buffer findITerm A] getNet]
  set higher [earlier_net $source]
  if {$advance >= $macro_advance - 0.1 || $higher eq ""} {
    continue
  }
  set gain [expr {[driver_arrival [tree_driver $source]] - [driver_arrival [tree_driver $higher]]}]
  if {$advance + $gain <= $macro_advance + 0.1} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $higher
    set box [[[tree_driver $higher] getInst] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
  }
}

# tree buffers left without loads
set removed 0
while {1} {
  set idle {}
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [llength [[$iterm getNet] getITerms]] == 1 && [llength [[$iterm getNet] getBTerms]] == 0} {
          lappend idle $inst [$iterm getNet]
        }
      }
    }
  }
  if {$idle eq {}} {
    break
  }
  foreach {inst net} $idle {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "cts: macro branches built, $removed tree buffers left without loads removed"
global_connect
detailed_placement
estimate_parasitics -placement

# macro clock arrival against the flops
set report [open $stage/macro_clock.rpt w]
puts $report [format "clk_core flops: %d, mean arrival %.3f ns at the slow corner" $flops $flop_arrival]
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
    set arrival [sta::pin_property $pin arrival_max_rise]
    puts $report [format "%-24s %-12s %.3f ns, %.3f ns ahead" [$macro getName] [[$iterm getMTerm] getName] \
      $arrival [expr {$flop_arrival - $arrival}]]
  }
}
close $report

# slew, load and fanout
repair_design

# setup
repair_timing -setup -setup_margin 0.05

# hold at both corners
# The SRAM data, address and mask inputs want 1.0 ns of hold at the slow corner,
# so every end gets 0.1 ns in hand against the extracted wires.
repair_timing -hold -hold_margin 0.1 -max_buffer_percent 30 -warn_on_max_buffer_count

# detailed placement
detailed_placement
check_placement -verbose

# timing at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    tee -file $stage/${check}_$corner.rpt -quiet [list report_checks -path_delay $delay -scenes $corner \
      -group_path_count 10 -fields {slew capacitance fanout} -digits 3]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_wns -max -digits 3
report_tns -max -digits 3
foreach corner {slow fast} {
  puts "$corner corner:"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 3
}
report_design_area

# free places on the clock leaves
source scripts/leaf_slots.tcl
leaf_slots $stage/leaf_slots.rpt

write_db $stage/$design.odb
write_def $stage/$design.def
