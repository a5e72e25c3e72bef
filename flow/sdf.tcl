set corner $::env(SDF_CORNER)
set sdf $::env(SDF)
file mkdir [file dirname $sdf]

# liberty of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set conditions {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $conditions $corner] cell_condition macro_condition
set libraries [list $platform/lib/sg13g2_stdcell_${corner}_$cell_condition.lib]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  set name ${macro}_${corner}_$macro_condition.lib
  foreach path [list $platform/lib/$name $srams/lib/$name] {
    if {[file exists $path]} {
      lappend libraries $path
      break
    }
  }
}
if {[llength $libraries] != 3} {
  error "liberty of corner $corner not found for every macro"
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(DB)

# constraints with the clock tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

# extracted parasitics
# The extraction is nominal. Sign-off's capacitance scale of the corner (1.12 slow, 0.88 fast) is not
# applied, so wire delays in the SDF are those of the nominal extraction.
set rules $platform/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules -for_timing
report_checks -path_delay min_max -format slack_only -digits 3

# clock arrival at the port registers
# The walk from a port crosses port buffers and other cells up to the first register, at most four levels.
proc port_registers {net direction level} {
  set found {}
  if {$level > 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {$direction eq "out" && ![$iterm isOutputSignal]} {
      continue
    }
    if {$direction eq "in" && ![$iterm isInputSignal]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found [$iterm getInst]
      continue
    }
    foreach next [[$iterm getInst] getITerms] {
      if {[$next getSigType] ne "SIGNAL" || [$next getNet] eq "NULL"} {
        continue
      }
      if {($direction eq "out" && [$next isInputSignal]) || ($direction eq "in" && [$next isOutputSignal])} {
        lappend found {*}[port_registers [$next getNet] $direction [expr {$level + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

set block [ord::get_db_block]
set arrivals {}
foreach {pattern direction} {car_* out smp_* in} {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend registers {*}[port_registers [$bterm getNet] $direction 0]
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0} {
    error "no register found behind the $pattern ports"
  }
  set sum 0.0
  foreach inst $registers {
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        set clock_pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {$clock_pin eq ""} {
      error "register [$inst getName] has no clock pin"
    }
    # early and late arrivals carry the derates of the constraints, so their mean is the nominal arrival
    set arrival [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0}]
    set sum [expr {$sum + $arrival}]
    lappend arrivals $arrival
  }
  puts [format "clock arrival at the %d registers of %s: mean %.3f ns" [llength $registers] $pattern [expr {$sum / [llength $registers]}]]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock arrival at the port registers: mean %.3f ns, %.3f to %.3f ns" $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# The bench samples car_* and drives smp_* from this mean, as the chip's clock tree would balance to it.
set channel [open [file rootname $sdf].clock w]
puts $channel [format "%.3f" $mean]
close $channel

# delays of cells and wires
write_sdf -digits 4 -compute_unused_arcs $sdf
