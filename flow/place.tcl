set previous floorplan
source flow/setup.tcl
source flow/scan.tcl
set stage $build/place
file mkdir $stage

# band regions of a smaller outline
if {[info exists ::env(BAND_REGIONS)] && $::env(BAND_REGIONS) ne ""} {
  source flow/band_regions.tcl
  add_band_regions
}

# global placement
# Cells fill about 30 % of the free rows. A target density of 0.5 spreads the
# lanes between their macros, where 0.6 and 0.7 left the paths from the SRAM
# capture registers short of the period. A smaller outline sets its own.
set density 0.5
if {[info exists ::env(PLACE_DENSITY)]} {
  set density $::env(PLACE_DENSITY)
}
global_placement -timing_driven -density $density
if {[info exists ::env(BAND_REGIONS)] && $::env(BAND_REGIONS) ne ""} {
  remove_band_regions

  # local tie cells, so that no constant crosses the middle stack
  split_tie_nets 30
}

# spare cells
# The speed grade places revision 3's spare clusters here, ahead of the reset
# buffering and the clock tree, so that both are built over the spare flops.
# A spare flop takes the core clock, the flags' reset and the scan enable, and
# joins a chain below. The spare gates are kept from the repairs.
if {[info exists ::env(SPARE_CLUSTERS)]} {
  source flow/spare_plan.tcl
  add_spare_clusters $stage/spares.txt
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm clk_core] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  set flag_reset [[[$block findInst "u_e2.saturated\$_DFF_PP0_"] findITerm RESET_B] getNet]
  foreach inst $spares {
    if {[lsearch $spare_flops $inst] >= 0} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm RESET_B] connect $flag_reset
      [$inst findITerm SCE] connect $enable_net
    } else {
      $inst setDoNotTouch true
    }
  }
}

# scan chains by location
stitch_scan_chains $stage/$design.chains

# open endpoints and unclocked registers stop the flow
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
if {[string trim $setup_messages] ne ""} {
  error "the constraints leave paths open"
}

# slew, load and fanout, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design

# detailed placement
detailed_placement
check_placement -verbose

# timing at the slow corner, with the derates and uncertainties of the constraints
estimate_parasitics -placement
tee -file $stage/timing.rpt -quiet {
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} -digits 3
}
report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 3
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators
report_wns -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# utilization, macros included
report_design_area

# routing overflow estimate
# The router writes its congestion report only where gcell edges overflow.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3-Metal5 0.3
file delete $stage/congestion.rpt
global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $stage/congestion.rpt
set overflows 0
if {[file exists $stage/congestion.rpt]} {
  set report [open $stage/congestion.rpt]
  set overflows [regexp -all {violation type} [read $report]]
  close $report
}
puts "routing: $overflows gcell edges over capacity"

write_db $stage/$design.odb
write_def $stage/$design.def
write_verilog $stage/$design.v
