# routing adjustment of the channels beside the middle stack
# The band regions keep cells out of these channels at global placement, so
# Metal2 there needs little reserve for pin access, and the north-south wires
# between the bands take its tracks. A region can only cut capacity further,
# so Metal2 takes the channels' adjustment everywhere, and every region
# outside the channels is cut back to the layer's own adjustment.
proc adjust_stack_channels {layer_adjustment channel_adjustment} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]
  set low [expr {double([[[$block findInst u_e1.u_coef0.u_macro] getBBox] yMin]) / $dbu}]
  set high [expr {double([[[$block findInst u_e1.u_hist1.u_macro] getBBox] yMax]) / $dbu}]
  set edges {0.0}
  foreach west {e1 e2} east {e2 e3} {
    lappend edges [expr {double([[[$block findInst u_$west.u_hist1.u_macro] getBBox] xMax]) / $dbu}]
    lappend edges [expr {double([[[$block findInst u_$east.u_hist1.u_macro] getBBox] xMin]) / $dbu}]
  }
  lappend edges $die_width
  set cut [expr {1 - (1 - $layer_adjustment) / (1 - $channel_adjustment)}]
  set_global_routing_layer_adjustment Metal2 $channel_adjustment
  set outside [list [list 0 0 $die_width $low] [list 0 $high $die_width $die_height]]
  foreach {west east} $edges {
    lappend outside [list $west $low $east $high]
  }
  foreach box $outside {
    set_global_routing_region_adjustment $box -layer Metal2 -adjustment $cut
  }
  puts [format "channels: Metal2 adjustment %.2f beside the stack from %.2f to %.2f um, %.2f elsewhere" \
    $channel_adjustment $low $high $layer_adjustment]
}
