# EXTRACTION AS SIGN-OFF DOES IT
# The kit's rules and via resistances. Sign-off then scales the capacitance by 1.12 at the slow corner and
# 0.88 at the fast one (maximum and minimum RC), through the SPEF's capacitance unit.
proc extract_layout {spef} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
}

proc read_corner_spef {spef corner} {
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  set scaled [file rootname $spef]_$corner.spef
  set in [open $spef]
  set out [open $scaled w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT $scale PF"
    }
    puts $out $line
  }
  close $in
  close $out
  if {[llength $::corners] > 1} {
    read_spef -corner $corner $scaled
  } else {
    read_spef $scaled
  }
}
