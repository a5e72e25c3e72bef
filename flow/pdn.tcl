# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on Metal1 and TopMetal1 straps north-south, which are the block's supply
# pins. The rails reach the straps through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 stripes east-west across the rows
# They run parallel to the rails and get a grid of their own, because inside the
# core grid pdngen takes them for the rails' next layer and leaves every row
# unconnected. At ten rows apart each stripe lies over a rail of its own net.
# A stripe on the core's top edge leaves its vias to the straps beside the
# pins and wires that leave the core there, so where the rows would end
# under one, the stripes start two rows higher.
set core_box [[ord::get_db_block] getCoreArea]
set core_rows_height [expr {double([$core_box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set stripe_offset 7.56
set stripe_phase [expr {fmod($core_rows_height - $stripe_offset, 18.9)}]
if {$stripe_phase < 2.0 || $stripe_phase > 16.9} {
  set stripe_offset 15.12
}
define_pdn_grid -name stripes -voltage_domains CORE
add_pdn_stripe -grid stripes -layer Metal5 -width 2.0 -pitch 37.8 -offset $stripe_offset
add_pdn_connect -grid stripes -layers {Metal5 TopMetal1}

# macro grid
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 across their height, so
# Metal5 stripes cross them and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 37.8 -offset 7.56
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# every supply pin on a net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
