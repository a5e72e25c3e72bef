proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# spare clusters
# A grid in each band between the macro rows, clusters in each channel between
# the macro columns, and one in the strip west of the middle stack, so that no
# cell lies more than 150 um from a cluster. The middle stack's channels are
# full beside the upper SRAM and at their centre, so two clusters stand beside
# the lower one, a quarter of the way from either side. Each cluster holds the
# mix of the plan, with every input tied low.
proc add_spare_clusters {report} {
  global spares spare_flops
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_low [expr {double([$core xMin]) / $dbu}]
  set core_high [expr {double([$core xMax]) / $dbu}]
  lassign [macro_box u_e1.u_coef1.u_macro] - - - lower_low
  lassign [macro_box u_e1.u_coef0.u_macro] - lower_high - -
  lassign [macro_box u_e1.u_hist1.u_macro] west_edge - - upper_low
  lassign [macro_box u_e1.u_hist0.u_macro] - upper_high - -
  set centres {}
  foreach {low high rows columns} [list $lower_low $lower_high 2 11 $upper_low $upper_high 2 17] {
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend centres [list [expr {$core_low + ($column + 0.5) * ($core_high - $core_low) / $columns}] \
          [expr {$low + ($row + 0.5) * ($high - $low) / $rows}]]
      }
    }
  }
  foreach {west east} {e1 e2 e2 e3} {
    lassign [macro_box u_$west.u_hist1.u_macro] - - west_x -
    lassign [macro_box u_$east.u_hist1.u_macro] east_x - - -
    set x [expr {($west_x + $east_x) / 2}]
    foreach macro {coef1 hist0} {
      lassign [macro_box u_$west.u_$macro.u_macro] - low - high
      lappend centres [list $x [expr {($low + $high) / 2}]]
    }
    lassign [macro_box u_$west.u_coef0.u_macro] - low west_x high
    lassign [macro_box u_$east.u_coef0.u_macro] east_x - - -
    foreach share {0.25 0.75} {
      lappend centres [list [expr {$west_x + $share * ($east_x - $west_x)}] [expr {($low + $high) / 2}]]
    }
  }
  if {$west_edge - $core_low > 20} {
    lappend centres [list [expr {($core_low + $west_edge) / 2}] [expr {($lower_high + $upper_low) / 2}]]
  } else {
    # with E1's column at the core's edge there is no strip, so this cluster
    # stands at the west end of band S
    lappend centres [list [expr {$core_low + 25}] [expr {($lower_low + $lower_high) / 2}]]
  }

  # a compare cluster amid each frequency shift ahead of E2 and E3
  # A clip flag there compares the shift's diagonal and turned sums with the
  # saturation bounds, some 60 gates an engine, whose wires must stay short.
  set compare {
    sg13g2_nand2_1 16 sg13g2_nor2_1 8 sg13g2_inv_1 5 sg13g2_a21oi_1 12 sg13g2_o21ai_1 11
    sg13g2_and2_1 5 sg13g2_or2_1 3 sg13g2_nand2b_1 2 sg13g2_mux2_1 1 sg13g2_xor2_1 2
  }
  foreach engine {e2 e3} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match "u_$engine.u_shift.*" [$inst getName]] || [string match "u_$engine.sample_\[iq\]*" [$inst getName]]} {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    lappend centres [list [expr {double($sum_x) / $count / $dbu}] [expr {double($sum_y) / $count / $dbu}] $compare]
  }

  set mix {
    sg13g2_xor2_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
    sg13g2_or2_1 2 sg13g2_and2_1 1 sg13g2_nand2b_1 1
    sg13g2_sdfrbpq_1 1
    sg13g2_mux2_1 1
    sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1
    sg13g2_antennanp 2
  }
  set tie_fanout 8
  set spares {}
  set spare_flops {}
  set out [open $report w]
  set cluster 0
  foreach point $centres {
    incr cluster
    lassign $point x y extra
    puts $out [format "cluster %02d %.2f %.2f" $cluster $x $y]
    set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    set members {}
    set index 0
    foreach {master count} [concat $mix $extra] {
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block [$db findMaster $master] [format spare_c%02d_%d $cluster $index]]
        incr index
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        lappend members $inst
      }
    }
    set inputs {}
    foreach inst $members {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK RESET_B SCD SCE A} ||
            ([[$iterm getMTerm] getName] eq "A" && [[$inst getMaster] getName] ne "sg13g2_antennanp")} {
          lappend inputs $iterm
        }
      }
    }
    set ties [expr {([llength $inputs] + $tie_fanout - 1) / $tie_fanout}]
    for {set tie 0} {$tie < $ties} {incr tie} {
      set inst [odb::dbInst_create $block [$db findMaster sg13g2_tielo] [format spare_c%02d_low%d $cluster $tie]]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block [format spare_c%02d_low%d_y $cluster $tie]]
      [$inst findITerm L_LO] connect $net
      foreach iterm [lrange $inputs [expr {$tie * $tie_fanout}] [expr {($tie + 1) * $tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend members $inst
    }
    set inst [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] [format spare_c%02d_high $cluster]]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend members $inst
    foreach inst $members {
      puts $out "  [$inst getName] [[$inst getMaster] getName]"
      if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        lappend spare_flops $inst
      }
    }
    lappend spares {*}$members
  }
  close $out
  puts "spares: [llength $centres] clusters, [llength $spares] cells"
}
