source flow/setup.tcl

# cell area in um2, macros left out
proc cell_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}
set block [ord::get_db_block]
set synth_area [cell_area $block]

# outline
# The outline froze with the RTL. It was sized for 46 % utilization of cells and
# macros at a 2:1 aspect ratio, and is now given as numbers, because a sizing by
# utilization follows every change of the netlist's area.
set die_area {0 0 2604.145 1312.155}
set core_area {10.08 11.34 2593.92 1300.32}

# A derivative for a smaller slot gives its own outline, whose core keeps the
# cell grid of the base's.
if {[info exists ::env(DIE_AREA)]} {
  set die_area $::env(DIE_AREA)
  set core_area $::env(CORE_AREA)
}
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite

# tracks on the cell grid, 0.48 across and 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $signal_layers

# core in microns
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# macros by engine, role and set
# The engines follow the data from west to east, one column each.
set column_of {1 0 2 1 3 2}
set macros_found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set kind [expr {[string match *_2P_* [$master getName]] ? "hist" : "coef"}]
  if {![regexp "u_e(\[123\])\\W.*${kind}\\D*(\[01\])" $name -> engine index]} {
    error "macro $name names no engine and $kind index"
  }
  dict set macros_found $engine $kind$index $inst
}
if {[llength [dict keys $macros_found]] != 3} {
  error "macros of [llength [dict keys $macros_found]] engines found, 3 expected"
}
dict for {engine roles} $macros_found {
  if {[lsort [dict keys $roles]] ne {coef0 coef1 hist0 hist1}} {
    error "engine $engine has macros [lsort [dict keys $roles]]"
  }
}
set first [dict get $macros_found 1]
set hist_width [expr {double([[[dict get $first hist0] getMaster] getWidth]) / $dbu}]
set hist_height [expr {double([[[dict get $first hist0] getMaster] getHeight]) / $dbu}]
set coef_width [expr {double([[[dict get $first coef0] getMaster] getWidth]) / $dbu}]
set coef_height [expr {double([[[dict get $first coef0] getMaster] getHeight]) / $dbu}]
set macro_area [expr {6 * ($hist_width * $hist_height + $coef_width * $coef_height)}]

# band heights
# From the south: coefficient set 1 (MX), band S, set 0 (R0) back to back with
# history 1 (MX), band N, history 0 (R0). Every macro's pins face its band.
# Band S holds the coefficient capture, the configuration registers and BIST,
# band N the lanes and transforms, so band S gets about a third of the height.
set stack_gap [expr {2 * $row_height}]
set band_space [expr {$core_height - 2 * $hist_height - 2 * $coef_height - $stack_gap}]
set band_s_share 0.36
set row_y(coef1) 0.0
set row_y(coef0) [expr {round(($coef_height + $band_space * $band_s_share) / $row_height) * $row_height}]
set band_s [expr {$row_y(coef0) - $coef_height}]
set row_y(hist1) [expr {ceil(($row_y(coef0) + $coef_height + $stack_gap) / $row_height) * $row_height}]
set row_y(hist0) [expr {floor(($core_height - $hist_height) / $row_height) * $row_height}]
set band_n [expr {$row_y(hist0) - $row_y(hist1) - $hist_height}]

# In a lower core, band N keeps its height, because it holds most of the
# cells, and band S takes what is left.
if {[info exists ::env(BAND_N_HEIGHT)]} {
  set row_y(hist1) [expr {floor(($row_y(hist0) - $::env(BAND_N_HEIGHT) - $hist_height) / $row_height + 1e-6) * $row_height}]
  set row_y(coef0) [expr {floor(($row_y(hist1) - $stack_gap - $coef_height) / $row_height + 1e-6) * $row_height}]
  set band_s [expr {$row_y(coef0) - $coef_height}]
  set band_n [expr {$row_y(hist0) - $row_y(hist1) - $hist_height}]
}
set orient_of {hist0 R0 hist1 MX coef0 R0 coef1 MX}

# columns and channels
set column_width [expr {$core_width / 3}]
set hist_channel [expr {$column_width - $hist_width}]
set coef_channel [expr {$column_width - $coef_width}]
if {$hist_channel < 40} {
  error "history channel of [format %.1f $hist_channel] um, the core is too narrow"
}

# place the macros
# With MACRO_COLUMNS at edges, the outer columns stand at the core's edges,
# which need no halo, and the two inner channels take the width saved there.
set columns_at_edges [expr {[info exists ::env(MACRO_COLUMNS)] && $::env(MACRO_COLUMNS) eq "edges"}]
if {$columns_at_edges} {
  set hist_channel [expr {($core_width - 3 * $hist_width) / 2}]
  set coef_channel [expr {($core_width - 3 * $coef_width) / 2}]
}
dict for {engine roles} $macros_found {
  set column [dict get $column_of $engine]
  dict for {role inst} $roles {
    set width [expr {[string match hist* $role] ? $hist_width : $coef_width}]
    set centre [expr {($column + 0.5) * $column_width}]
    set x [expr {$core_x + round(($centre - $width / 2) / $site_width) * $site_width}]
    if {$columns_at_edges && $column == 0} {
      set x $core_x
    } elseif {$columns_at_edges && $column == 2} {
      set x [expr {$core_x + floor(($core_width - $width) / $site_width + 1e-6) * $site_width}]
    }
    set y [expr {$core_y + $row_y($role)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
      -orientation [dict get $orient_of $role] -exact
    $inst setPlacementStatus FIRM
  }
}

# macro legality
set step [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] % $step || [$box yMin] % $step} {
    error "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      error "[$inst getName] overlaps another macro"
    }
  }
  lappend boxes $box
}

# halos
# The pin edges face bands hundreds of microns deep, so a halo of two rows
# leaves room for the pin escapes, and 10 um keeps cells off the macro sides.
set halo_x 10.08
set halo_y [expr {2 * $row_height}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# channel blockages
# The channels beside the middle stack carry the north-south wiring between
# the bands (coefficients, BIST, register port), so cells may fill only a
# third of them.
set stack_low [expr {$core_y + $row_y(coef0) - $halo_y}]
set stack_high [expr {$core_y + $row_y(hist1) + $hist_height + $halo_y}]
foreach west {1 2} east {2 3} {
  set west_box [[dict get $macros_found $west hist1] getBBox]
  set east_box [[dict get $macros_found $east hist1] getBBox]
  set low_x [expr {double([$west_box xMax]) / $dbu + $halo_x}]
  set high_x [expr {double([$east_box xMin]) / $dbu - $halo_x}]
  create_blockage -region [list $low_x $stack_low $high_x $stack_high] -max_density 30
}

# die margins beside the middle stack
# With the outer columns at the core's edges, a wire between the bands could
# pass the stack only in the strip between core and die, at the slot's edge,
# so the vertical layers are blocked there.
if {$columns_at_edges} {
  set tech [[ord::get_db] getTech]
  foreach {low_x high_x} [list 0 $core_x [expr {$core_x + $core_width}] $die_width] {
    foreach layer {Metal2 Metal4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        [expr {round($low_x * $dbu)}] [expr {round($stack_low * $dbu)}] \
        [expr {round($high_x * $dbu)}] [expr {round($stack_high * $dbu)}]
    }
  }
}

# pins
# A drop-in for an earlier layout takes every signal pin from that layout's DEF,
# at its place and on its layer. Otherwise the pins are placed by edge.
if {[info exists ::env(PINS_DEF)]} {
  set file [open $::env(PINS_DEF)]
  set text [read $file]
  close $file
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] ||
      ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "no units or pins in $::env(PINS_DEF)"
  }
  set scale [expr {double($dbu) / $def_units}]
  set tech [[ord::get_db] getTech]
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set placed 0
  foreach {- name layer x_low y_low x_high y_high x y} [regexp -all -inline -- $pattern $pins_text] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(PINS_DEF) is no port"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {round(($x + $x_low) * $scale)}] [expr {round(($y + $y_low) * $scale)}] \
      [expr {round(($x + $x_high) * $scale)}] [expr {round(($y + $y_high) * $scale)}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr signals
      if {[llength [$bterm getBPins]] != 1} {
        error "port [$bterm getName] has [llength [$bterm getBPins]] pins from $::env(PINS_DEF)"
      }
    }
  }
  puts "floorplan: $placed of $signals signal pins placed as in $::env(PINS_DEF)"
} elseif {[info exists ::env(PIN_ORDER_DEF)]} {
  # pins in an earlier layout's order
  # A derivative in another outline keeps each edge's order and layers from the
  # earlier layout's DEF. Each group of pins stands at a fixed pitch, centred
  # in its span, because placing pins by wire length would reorder them.
  set file [open $::env(PIN_ORDER_DEF)]
  set text [read $file]
  close $file
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] ||
      ![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> - - old_width old_height] ||
      ![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> pin_count pins_text]} {
    error "no units, die or pins in $::env(PIN_ORDER_DEF)"
  }
  set scale [expr {double($dbu) / $def_units}]
  set old_width [expr {round($old_width * $scale)}]
  set old_height [expr {round($old_height * $scale)}]
  set new_width [$die dx]
  set new_height [$die dy]
  set tech [[ord::get_db] getTech]
  set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \w+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
  set old_pins {}
  foreach {- name layer x_low y_low x_high y_high x y} [regexp -all -inline -- $pattern $pins_text] {
    set shape [lmap value [list $x_low $y_low $x_high $y_high $x $y] {expr {round($value * $scale)}}]
    dict set old_pins $name [list $layer {*}$shape]
  }

  # spans and pitch
  set band_low [expr {$core_y + $row_y(hist1) + $hist_height + $halo_y}]
  set band_high [expr {$core_y + $row_y(hist0) - $halo_y}]
  proc channel_limits {macros west east role dbu margin} {
    set low [expr {double([[[dict get $macros $west $role] getBBox] xMax]) / $dbu + $margin}]
    set high [expr {double([[[dict get $macros $east $role] getBBox] xMin]) / $dbu - $margin}]
    return [list $low $high]
  }
  set pin_pitch {Metal3 0.84 Metal4 0.96}
  set groups [list \
    west [list $band_low $band_high] {smp_* clk_core rst_core_n} \
    east [list $band_low $band_high] {car_*} \
    north [channel_limits $macros_found 2 3 hist0 $dbu $halo_x] {reg_* clk_reg rst_reg_n} \
    south [channel_limits $macros_found 1 2 coef1 $dbu $halo_x] {bist_*} \
    south [channel_limits $macros_found 2 3 coef1 $dbu $halo_x] {scan_*}]

  # each group in the earlier order
  set placed 0
  foreach {edge span patterns} $groups {
    set members {}
    dict for {name shape} $old_pins {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lassign $shape layer x_low y_low x_high y_high x y
          set distances [list west $x east [expr {$old_width - $x}] south $y north [expr {$old_height - $y}]]
          set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
          if {$nearest ne $edge} {
            error "pin $name stands on the $nearest edge of $::env(PIN_ORDER_DEF), not the $edge edge"
          }
          lappend members [list $name [expr {$edge in {west east} ? $y : $x}]]
          break
        }
      }
    }
    if {$members eq {}} {
      error "no pin of $::env(PIN_ORDER_DEF) for $patterns"
    }
    set members [lsort -integer -index 1 $members]
    set layer [lindex [dict get $old_pins [lindex $members 0 0]] 0]
    set pitch [dict get $pin_pitch $layer]
    set grid [expr {$edge in {west east} ? 0.42 : 0.48}]
    lassign $span low high
    set length [expr {([llength $members] - 1) * $pitch}]
    set first [expr {round(($low + $high - $length) / 2 / $grid) * $grid}]
    if {$first < $low || $first + $length > $high} {
      error [format "%d pins of %s need %.2f um, the %s span is %.2f um" [llength $members] $patterns $length $edge [expr {$high - $low}]]
    }
    set index 0
    foreach member $members {
      set name [lindex $member 0]
      lassign [dict get $old_pins $name] pin_layer x_low y_low x_high y_high x y
      if {$pin_layer ne $layer} {
        error "pin $name is on $pin_layer, the rest of its group on $layer"
      }
      set along [expr {round(($first + $index * $pitch) * $dbu)}]
      switch $edge {
        west {set y $along}
        east {set x [expr {$new_width - ($old_width - $x)}]; set y $along}
        south {set x $along}
        north {set x $along; set y [expr {$new_height - ($old_height - $y)}]}
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "pin $name of $::env(PIN_ORDER_DEF) is no port"
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [$tech findLayer $layer] \
        [expr {$x + $x_low}] [expr {$y + $y_low}] [expr {$x + $x_high}] [expr {$y + $y_high}]
      $bpin setPlacementStatus PLACED
      incr index
      incr placed
    }
    puts [format "floorplan: %d pins of %s on the %s edge, %.2f to %.2f um at %.2f um" \
      [llength $members] $patterns $edge $first [expr {$first + $length}] $pitch]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] != 1} {
      error "port [$bterm getName] has [llength [$bterm getBPins]] pins"
    }
  }
  if {$placed != [dict size $old_pins]} {
    error "$placed of [dict size $old_pins] pins of $::env(PIN_ORDER_DEF) placed"
  }
} else {
  set band_low [expr {$core_y + $row_y(hist1) + $hist_height + $halo_y}]
  set band_high [expr {$core_y + $row_y(hist0) - $halo_y}]
  proc channel_span {macros west east role dbu margin} {
    set low [expr {double([[[dict get $macros $west $role] getBBox] xMax]) / $dbu + $margin}]
    set high [expr {double([[[dict get $macros $east $role] getBBox] xMin]) / $dbu - $margin}]
    return [format %.2f-%.2f $low $high]
  }
  set north_span [channel_span $macros_found 2 3 hist0 $dbu $halo_x]
  set bist_span [channel_span $macros_found 1 2 coef1 $dbu $halo_x]
  set scan_span [channel_span $macros_found 2 3 coef1 $dbu $halo_x]
  set edges [list \
    left:[format %.2f-%.2f $band_low $band_high] {smp_* clk_core rst_core_n} \
    right:[format %.2f-%.2f $band_low $band_high] {car_*} \
    top:$north_span {reg_* clk_reg rst_reg_n} \
    bottom:$bist_span {bist_*} \
    bottom:$scan_span {scan_*}]
  set assigned {}
  foreach {region patterns} $edges {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lappend names $name
          break
        }
      }
    }
    if {$names eq {}} {
      error "no port for $patterns"
    }
    set_io_pin_constraint -pin_names $names -region $region
    lappend assigned {*}$names
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $assigned [$bterm getName]] < 0} {
      error "port [$bterm getName] has no edge"
    }
  }
  place_pins -hor_layers Metal3 -ver_layers Metal4
}

# scan flops
source flow/scan.tcl
replace_scan_flops scan_en

# power grid
source flow/pdn.tcl

# figures, with the die as the pins and grid left it
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
puts [format "floorplan: die %.3f x %.3f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: columns %.2f um, channels %.2f um (history) and %.2f um (coefficients)" \
  $column_width $hist_channel $coef_channel]
puts [format "floorplan: band N %.2f um, band S %.2f um, stack gap %.2f um" $band_n $band_s $stack_gap]
puts [format "floorplan: macros %.0f um2, cells %.0f um2 as synthesized, %.1f %% of the core" \
  $macro_area $synth_area [expr {100 * ($macro_area + $synth_area) / $core_width / $core_height}]]
puts [format "floorplan: cells %.0f um2 with scan, %.1f %% of the core" \
  [cell_area $block] [expr {100 * ($macro_area + [cell_area $block]) / $core_width / $core_height}]]

file mkdir $build/floorplan
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
