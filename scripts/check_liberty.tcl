set design newent_dmx
set views $::env(BUILD)/views
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set tolerance 0.010

# the block with its parasitics, or its timing model alone in a wrapper with the same ports
if {$side eq "block"} {
  source flow/view_libs.tcl
  read_db $::env(BUILD)/final/$design.odb
  read_spef $views/${design}_$corner.spef
} else {
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $views/$design.lef
  read_liberty $views/${design}_$corner.lib
  set netlist_in [open $views/$design.v]
  set netlist_text [read $netlist_in]
  close $netlist_in
  if {![regexp {module\s+newent_dmx\s*\(([^;]*)\);} $netlist_text -> ports]} {
    error "no port list in $views/$design.v"
  }
  set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s[^;]*;} $netlist_text]
  unset netlist_text
  set connections [lmap port [regsub -all {[\s,]+} [string trim $ports] { }] { format ".%s(%s)" $port $port }]
  set wrapper $views/logs/model_wrapper_$corner.v
  set wrapper_out [open $wrapper w]
  puts $wrapper_out "module ${design}_model ($ports);\n[join $declarations \n]"
  puts $wrapper_out "  $design u_model ([join $connections {, }]);"
  puts $wrapper_out "endmodule"
  close $wrapper_out
  read_verilog $wrapper
  link_design ${design}_model
}

# functional constraints with the port delays held back
# Each port is timed from an edge of its own clock at the port with no delay, as the model's arcs are.
# The drivers are left out on both sides, as they are when the model is written.
set ::clock_tree_built 1
set held {}
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command held_$command
  proc $command {args} "lappend ::held [list $command] \$args"
}
source [expr {[info exists ::env(FUNC_SDC)] ? $::env(FUNC_SDC) : "constraints/$design.func.sdc"}]
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename held_$command $command
}
set probes {}
foreach {command arguments} $held {
  if {$command eq "set_driving_cell" || "-max" ni $arguments} {
    continue
  }
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  set ports [lindex $arguments end]
  $command 0 -clock $clock $ports
  foreach port [get_ports $ports] {
    lappend probes [expr {$command eq "set_input_delay" ? "input" : "output"}] [get_full_name $port] $clock
  }
}
if {![llength $probes]} {
  error "no port delay found in the constraints"
}

# worst slack of each port's paths within its own clock
set table {}
foreach {direction port clock} $probes {
  foreach {check delay} {setup max hold min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
    } else {
      set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay]
    }
    set slack none
    foreach path $paths {
      set value [get_property $path slack]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    lappend table [list $direction $port $clock $check $slack]
  }
}
set table_out [open $views/logs/ports_${side}_$corner.txt w]
foreach row $table {
  puts $table_out [join $row " "]
}
close $table_out
puts "ports $side $corner: [llength $table] port checks written"

if {$side eq "model"} {
  # model against block, port by port
  set block [dict create]
  set block_in [open $views/logs/ports_block_$corner.txt]
  foreach line [split [string trim [read $block_in]] \n] {
    dict set block [lrange $line 0 3] [lindex $line 4]
  }
  close $block_in
  set failed 0
  if {[dict size $block] != [llength $table]} {
    puts "liberty $corner: [dict size $block] port checks on the block, [llength $table] on the model, FAIL"
    set failed 1
  }
  set compared 0
  set worst [dict create]
  foreach row $table {
    set key [lrange $row 0 3]
    set model_slack [lindex $row 4]
    if {![dict exists $block $key]} {
      puts "liberty $corner: $key has no figure of the block, FAIL"
      set failed 1
      continue
    }
    set block_slack [dict get $block $key]
    if {$model_slack eq "none" || $block_slack eq "none"} {
      if {$model_slack ne $block_slack} {
        puts "liberty $corner: $key timed on one side only (block $block_slack, model $model_slack), FAIL"
        set failed 1
      }
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    incr compared
    set group "[lindex $key 0] [lindex $key 3]"
    if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
      dict set worst $group [list $difference [lindex $key 1]]
    }
    if {abs($difference) > $tolerance} {
      puts [format "liberty %s: %s %s %s, model %.4f ns, block %.4f ns, difference %+.4f ns, FAIL" \
        $corner {*}[lrange $key 1 3] $model_slack $block_slack $difference]
      set failed 1
    }
  }
  dict for {group found} $worst {
    lassign $found difference port
    puts [format "liberty %s %s: largest difference %+.4f ns (%s)" $corner $group $difference $port]
  }
  puts "liberty $corner: $compared port checks compared, tolerance $tolerance ns"
  if {$failed} {
    error "the $corner timing model differs from the block by more than $tolerance ns"
  }
  puts "LIBERTY $corner PASS"
}
