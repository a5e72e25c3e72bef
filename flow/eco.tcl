set previous route
set ::clock_tree_built 1
source flow/setup.tcl
set stage $build/eco
file mkdir $stage
set block [ord::get_db_block]

# antenna diodes
# The sign-off antenna check reads a Metal2 ratio of 258 (limit 200) on the
# BIST address wire that runs down band S from the E3 coefficient set 0 to set
# 1, which the router's own check passes. A diode beside the far pin takes the
# charge, and the net is routed again.
set pins {
  u_e3.u_coef1.u_macro A_BIST_ADDR[3]
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
global_route -start_incremental
set count 0
foreach {inst_name pin_name} $pins {
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master "antenna_eco_$count"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  odb::dbWire_destroy [$net getWire]
  incr count
}
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# detailed routing of the changed nets
set_thread_count 8
detailed_route -output_drc $stage/drc.rpt -verbose 1
check_antennas -report_file $stage/antenna.rpt

write_db $stage/$design.odb
write_def $stage/$design.def
