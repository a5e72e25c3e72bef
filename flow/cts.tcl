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

# band S branch
# The tree builder prices wires as if they ran straight over the middle stack.
# With the branch set, every clk_core sink below history 1 hangs on a trunk of
# two buffers at the ends of the E2/E3 channel, so the only clock wire between
# the bands runs down that channel in the builder's view as on the routes.
set band_s_branch [expr {[info exists ::env(CLOCK_BAND_S_BRANCH)] && $::env(CLOCK_BAND_S_BRANCH) ne ""}]
set band_s_trunk ""
if {$band_s_branch} {
  set dbu [$block getDbUnitsPerMicron]
  set band_s_top [[[$block findInst u_e1.u_hist1.u_macro] getBBox] yMin]
  set channel_x [expr {([[[$block findInst u_e2.u_hist1.u_macro] getBBox] xMax] +
                        [[[$block findInst u_e3.u_hist1.u_macro] getBBox] xMin]) / 2}]
  set clock_net [[$block findBTerm clk_core] getNet]
  set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
  set feed [odb::dbInst_create $block $trunk_master clkbuf_band_s_feed]
  $feed setLocation $channel_x [[[$block findInst u_e3.u_hist1.u_macro] getBBox] yMax]
  set tap [odb::dbInst_create $block $trunk_master clkbuf_band_s]
  $tap setLocation $channel_x [[[$block findInst u_e3.u_coef0.u_macro] getBBox] yMin]
  set band_s_trunk [odb::dbNet_create $block clk_band_s_trunk]
  set band_s_net [odb::dbNet_create $block clk_band_s]
  foreach inst [list $feed $tap] net [list $band_s_trunk $band_s_net] {
    $inst setPlacementStatus PLACED
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
  }
  [$feed findITerm A] connect $clock_net
  [$tap findITerm A] connect $band_s_trunk
  set moved 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set south [string match *_1P_* [[$inst getMaster] getName]]
    } else {
      set south [expr {[[$inst getBBox] yMin] < $band_s_top}]
    }
    if {$south} {
      $iterm disconnect
      $iterm connect $band_s_net
      incr moved
    }
  }
  puts "cts: $moved clk_core sinks below history 1 moved to the band S trunk"
}
detailed_placement

# The builder would move and rebuild the trunk, so it is locked and kept.
if {$band_s_branch} {
  foreach inst [list $feed $tap] {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    puts [format "cts: %s at %.2f %.2f um" [$inst getName] \
      [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}]]
  }
  $band_s_trunk setDoNotTouch 1

  # no clock cell in the E1/E2 channel, which is at its crossing bar
  # The blockage stands only while the tree is built, so the logic already
  # placed in the channel stays.
  set halo [expr {2.0 * [[[lindex [$block getRows] 0] getSite] getHeight] / $dbu}]
  set channel_low [expr {[[[$block findInst u_e1.u_coef0.u_macro] getBBox] yMin] / double($dbu) - $halo}]
  set channel_high [expr {[[[$block findInst u_e1.u_hist1.u_macro] getBBox] yMax] / double($dbu) + $halo}]
  set channel_west [expr {[[[$block findInst u_e1.u_coef0.u_macro] getBBox] xMax] / double($dbu)}]
  set channel_east [expr {[[[$block findInst u_e2.u_coef0.u_macro] getBBox] xMin] / double($dbu)}]
  set clock_keep_out [create_blockage -region [list $channel_west $channel_low $channel_east $channel_high]]
}

# clock trees
# Every leaf drives at most 7 sinks, one below the kit's fanout limit of 8, so
# that a flop added later can join any leaf of the frozen tree.
# A grade may give its clusters a larger span, which evens out the macro branches below.
set cluster_options {}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} {
  set cluster_options [list -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
}
# The band S branch is judged at 0.15 ns on global routes, where routing adds
# 50 to 80 ps to the builder's own skew, so the builder is held to 0.09 ns.
set max_skew 0.15
if {$band_s_branch} {
  set max_skew 0.09
}
clock_tree_synthesis -sink_clustering_size 7 -max_skew $max_skew -apply_ndr none {*}$cluster_options
report_cts -out_file $stage/cts.rpt
if {$band_s_branch} {
  odb::dbBlockage_destroy $clock_keep_out
}

# constraints again, with propagated clocks and port budgets on the tree
set ::clock_tree_built 1
tee -variable sdc_messages [list read_sdc $sdc]
if {[string match *WARNING* $sdc_messages]} {
  error "the constraints in $sdc do not read cleanly after the tree"
}
estimate_parasitics -placement

# mean clock arrival at the clk_core flops, slow corner, and by band with the branch
set total 0.0
set flops 0
set band_total {N 0.0 S 0.0}
set band_flops {N 0 S 0}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/CLK"]
  if {[get_name [sta::pin_property $pin clocks]] eq "clk_core"} {
    set arrival [sta::pin_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    incr flops
    if {$band_s_branch} {
      set band [expr {[[$inst getBBox] yMin] < $band_s_top ? "S" : "N"}]
      dict set band_total $band [expr {[dict get $band_total $band] + $arrival}]
      dict incr band_flops $band
    }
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
    if {$net eq $::band_s_trunk} {
      return ""
    }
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
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# With the band S branch, the history macros run ahead of band N's flops and
# the coefficient macros ahead of band S's, whose pins face those bands.
set reference {}
foreach macro $macros {
  dict set reference $macro $flop_arrival
  if {$band_s_branch} {
    set band [expr {[string match *_1P_* [[$macro getMaster] getName]] ? "S" : "N"}]
    dict set reference $macro [expr {[dict get $band_total $band] / [dict get $band_flops $band]}]
  }
}
set branches {}
foreach macro $macros {
  set target [expr {[dict get $reference $macro] - $macro_advance - $branch_delay}]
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
  set advance [expr {[dict get $reference $macro] - [driver_arrival [$buffer findITerm X]]}]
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
if {$band_s_branch} {
  foreach band {N S} {
    puts $report [format "band %s flops: %d, mean arrival %.3f ns" $band [dict get $band_flops $band] \
      [expr {[dict get $band_total $band] / [dict get $band_flops $band]}]]
  }
}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set pin [sta::find_pin "[$macro getName]/[[$iterm getMTerm] getName]"]
    set arrival [sta::pin_property $pin arrival_max_rise]
    puts $report [format "%-24s %-12s %.3f ns, %.3f ns ahead" [$macro getName] [[$iterm getMTerm] getName] \
      $arrival [expr {[dict get $reference $macro] - $arrival}]]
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

# clock cells in the E1/E2 channel
if {$band_s_branch} {
  set inside 0
  foreach inst [$block getInsts] {
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    if {$output eq "" || $output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $channel_west * $dbu && [$box xMin] < $channel_east * $dbu &&
        [$box yMax] > $channel_low * $dbu && [$box yMin] < $channel_high * $dbu} {
      incr inside
    }
  }
  puts "cts: $inside clock cells in the E1/E2 channel"
}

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
