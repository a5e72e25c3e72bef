set previous final
set ::clock_tree_built 1
source flow/setup.tcl
source flow/extract.tcl
set block [ord::get_db_block]
file mkdir $build/clock
extract_corners $build/clock/final

# clock arrival at every register and macro clock pin, by clock, at the slow corner
# LEAVE_OUT may give a pattern of instances to leave out, such as spare_*.
set leave_out [expr {[info exists ::env(LEAVE_OUT)] ? $::env(LEAVE_OUT) : ""}]
set report [open $build/clock/clock_tree.rpt w]
foreach corner {slow} {
  set flops [dict create]
  set macros [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
        continue
      }
      if {$leave_out ne "" && [string match $leave_out [$inst getName]]} {
        continue
      }
      set terminal [[$iterm getMTerm] getName]
      if {[$master isBlock] ? ![string match *CLK $terminal] :
          !([regexp {^sg13g2_s?df} [$master getName]] && $terminal eq "CLK")} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$terminal"]
      set clocks [sta::pin_property $pin clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      set clock [get_name $clocks]
      set arrival [sta::pin_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        error "no clock arrival at [$inst getName]/$terminal"
      }
      if {[$master isBlock]} {
        dict lappend macros $clock $arrival
      } else {
        dict lappend flops $clock $arrival
      }
    }
  }
  dict for {clock arrivals} $flops {
    set count [llength $arrivals]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    set line [format "%s %s: %d register pins, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
      $corner $clock $count $low $high $mean [expr {$high - $low}]]
    if {[dict exists $macros $clock]} {
      set advances [lmap arrival [dict get $macros $clock] {expr {$mean - $arrival}}]
      append line [format ", macro clock pins %.3f to %.3f ns ahead of the mean" \
        [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances]]
    }
    puts $report $line
    puts $line
  }
}
close $report
