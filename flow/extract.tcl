# parasitics as sign-off extracts them
# The kit's rules give nominal values, the cuts get the kit's own resistances,
# and each corner's copy scales every capacitance through the SPEF's unit:
# by 1.12 at the slow corner and 0.88 at the fast one.
proc extract_corners {name} {
  set tech [ord::get_db_tech]
  set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  set kept {}
  foreach {layer ohms} $cuts {
    set cut [$tech findLayer $layer]
    lappend kept $cut [$cut getResistance]
    $cut setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $name.spef
  foreach {cut ohms} $kept {
    $cut setResistance $ohms
  }

  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $name.spef]
    set out [open ${name}_$corner.spef w]
    set units 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        incr units
      }
      puts $out $line
    }
    close $in
    close $out
    if {$units != 1} {
      error "$name.spef has no capacitance unit of 1 pF to scale"
    }
    read_spef -corner $corner ${name}_$corner.spef
  }
}
