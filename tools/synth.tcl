lassign $argv top netlist sdc
set sources [lrange $argv 3 end]
set out [file dirname $netlist]
set name [file rootname [file tail $netlist]]
file mkdir $out

set_thread_count 4

# slow corner, macros last, from the views that the layout and sign-off read: the
# flow platform's where it has one, the kit's SRAM folder otherwise
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Physical-only cells, keepers, tri-state drivers and delay cells have no place in the logic. Scan flops
# are swapped in after the floorplan, and the only clock gates are the instantiated sg13g2_slgcp_1.
set_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate4sd* sg13g2_sdf* sg13g2_lgcp_1}

# The kit's Liberty bars sg13g2_slgcp_1 too, which would flag the instantiated gates.
unset_dont_use sg13g2_slgcp_1

# Every register of the RTL keeps its name and polarity, so that equivalence and the rtl check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# the clock gates stay, also where an enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# Paths are built 5 % beyond the derate of the constraints. It costs a few hundred cells and leaves the
# layout room on the long carry chains of the accumulators and transforms.
set_layout_estimate -figures {derate 0.05}

synthesize -stages $out/stages
write_netlist $netlist

# the constraints as read, with the shared file in place of its source line
set text {}
set mode_file [open $sdc]
foreach line [split [string trimright [read $mode_file]] \n] {
  if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> shared_name]} {
    set shared [open [file join [file dirname $sdc] $shared_name]]
    append text [read $shared]
    close $shared
  } else {
    append text $line \n
  }
}
close $mode_file
set copy [open $out/$name.sdc w]
puts -nonewline $copy $text
close $copy

# reports
report_results > $out/$name.results.txt
report_cell_usage > $out/$name.cells.txt
report_checks -path_count 20 -format end > $out/$name.ends.txt
report_checks > $out/$name.path.txt

# size targets count the cells without macros, buffers and ties
set counts [dict create cells 0 macros 0 buffers 0 ties 0 clock_gates 0]
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  dict incr counts cells
  if {[get_property $cell is_macro]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {$master in {sg13g2_tiehi sg13g2_tielo}} {
    dict incr counts ties
  } elseif {$master eq "sg13g2_slgcp_1"} {
    dict incr counts clock_gates
  }
}
set others [expr {[dict get $counts macros] + [dict get $counts buffers] + [dict get $counts ties]}]
dict set counts logic_cells [expr {[dict get $counts cells] - $others}]
set flops 0
foreach cell [all_registers -edge_triggered -cells] {
  if {![get_property $cell is_macro]} {
    incr flops
  }
}
dict set counts flops $flops
set summary [open $out/$name.counts.txt w]
dict for {key value} $counts {
  puts $summary "$key $value"
}
close $summary
