set design newent_dmx
set build $::env(BUILD)
set netlist $::env(NETLIST)
set sdc $::env(SDC)

# views as sign-off reads them: the OpenROAD flow's IHP platform first, the kit's SRAM folder after
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
proc view {kind name} {
  foreach folder [list $::platform/$kind $::srams/$kind] {
    if {[file exists $folder/$name]} {
      return $folder/$name
    }
  }
  error "no view $name"
}
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# corners
define_corners slow fast
read_liberty -corner slow [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty -corner fast [view lib sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
  read_liberty -corner slow [view lib ${macro}_slow_1p08V_125C.lib]
  read_liberty -corner fast [view lib ${macro}_fast_1p32V_m55C.lib]
}

# design, fresh or from the previous stage
if {[info exists previous]} {
  read_db $build/$previous/$design.odb
} else {
  read_lef [view lef sg13g2_tech.lef]
  read_lef [view lef sg13g2_stdcell.lef]
  foreach macro $macros {
    read_lef [view lef $macro.lef]
  }
  read_verilog $netlist
  link_design $design
}

# constraints, with the derates and uncertainties
# A warning while reading them, such as for a name that matches nothing, stops the flow.
tee -variable sdc_messages [list read_sdc $sdc]
if {[string match *WARNING* $sdc_messages]} {
  error "the constraints in $sdc do not read cleanly"
}

# wire parasitics
# Nominal values are the fitted ones of the OpenROAD flow's IHP platform. Capacitance
# is scaled by 1.12 at the slow corner and 0.88 at the fast one, as the sign-off
# extraction scales it.
set layer_rc {
  Metal1 8.54576e-03 1.0e-10
  Metal2 2.53519e-03 1.69121e-04
  Metal3 1.54329e-03 1.82832e-04
  Metal4 6.31424e-04 1.66454e-04
  Metal5 6.84051e-04 8.57431e-05
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer resistance capacitance} $layer_rc {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 2.0e-3
  }
  set_wire_rc -corner $corner -signal -resistance 2.07259e-03 \
    -capacitance [expr {1.73072e-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 2.48603e-03 \
    -capacitance [expr {1.44812e-04 * $scale}]
}

# signal layers, up to Metal5 because TopMetal1 carries the supply straps
set signal_layers Metal2-Metal5
if {[info exists previous]} {
  set_routing_layers -signal $signal_layers
}

# cells the repairs may not add
# Clock gates come only from the RTL's wrapper, and the keeper cell is no logic.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# A derivative may keep its netlist's logic through the repairs: rebuilt cones
# of the coefficient select in band N drew raw coefficient bits across the
# middle stack.
if {[info exists ::env(KEEP_LOGIC)] && $::env(KEEP_LOGIC) ne ""} {
  set_opt_config -keep_logic 1
}
