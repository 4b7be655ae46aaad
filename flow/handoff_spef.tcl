lassign $argv input output
set in [open $input]
set out [open $output w]
fconfigure $in -buffersize 1048576
fconfigure $out -buffersize 1048576

set scale ""
set in_caps 0
while {[gets $in line] >= 0} {
  if {[string index $line 0] eq "*"} {
    set key [lindex [split $line] 0]
    switch -- $key {
      *C_UNIT {
        # The flow scales a corner's capacitance through this unit (1.12 PF at the slow corner). The copy
        # carries the scaled values under a unit of 1, so that a reader sees the numbers the timer used.
        lassign $line key scale unit
        set line "*C_UNIT 1 $unit"
      }
      *D_NET {
        if {$scale eq ""} {
          error "$input: *D_NET ahead of *C_UNIT"
        }
        lassign $line key net total
        set line "*D_NET $net [format %.7g [expr {$total * $scale}]]"
      }
      *CAP {
        set in_caps 1
      }
      *RES - *END - *INDUC {
        set in_caps 0
      }
      *CONN - *I - *P - *N {
        if {[string first " *L " $line] >= 0} {
          error "$input: pin capacitance on '$line' is not handled"
        }
      }
    }
  } elseif {$in_caps && $line ne ""} {
    set fields [split [string trim $line]]
    set line "[join [lrange $fields 0 end-1]] [format %.7g [expr {[lindex $fields end] * $scale}]]"
  }
  puts $out $line
}
close $in
close $out
if {$scale eq ""} {
  error "$input: no *C_UNIT line"
}
