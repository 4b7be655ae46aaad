# PIN EDGES
# Every SRAM has its pins on one long edge, the top edge when it is mirrored (MX) and the bottom edge in R0.
# A band is the strip in front of that edge, depth um deep and 20 um wider than the macro at each end.
proc sram_pin_bands {depth} {
  set bands {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / 1000.0 - 20.0}]
    set right [expr {[$box xMax] / 1000.0 + 20.0}]
    if {[$inst getOrient] eq "MX"} {
      set edge [expr {[$box yMax] / 1000.0}]
      lappend bands [list $left $edge $right [expr {$edge + $depth}]]
    } else {
      set edge [expr {[$box yMin] / 1000.0}]
      lappend bands [list $left [expr {$edge - $depth}] $right $edge]
    }
  }
  return $bands
}

# READ REGISTERS
# The register on each A_DOUT pin goes in front of that pin, in the second or third row past the keep-out,
# alternating by pin so that 16.8 um flops fit a 12 um pin pitch. The first row stays free for the hold
# delay cells of the SRAM inputs and for the clock balancing buffers at A_CLK.
proc read_register_rows {inst} {
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$mirrored && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    } elseif {!$mirrored && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  set distances [lsort -unique -integer [lmap entry $rows {lindex $entry 0}]]
  set chosen {}
  foreach distance [lrange $distances 1 2] {
    lappend chosen [lmap entry [lsearch -all -inline -integer -index 0 $rows $distance] {lindex $entry 1}]
  }
  return $chosen
}

proc place_read_registers {} {
  set block [ord::get_db_block]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[string match sg13g2_sdfrbp* [[[$load getInst] getMaster] getName]]} {
          lappend pins [list [expr {[[$iterm getBBox] xCenter] / 1000.0}] [$load getInst]]
        }
      }
    }
    set rows [read_register_rows $inst]
    if {[llength $rows] != 2} {
      error "read registers: no two rows in front of [$inst getName]"
    }
    set cursor {0 -1e9 1 -1e9}
    set index 0
    foreach pin [lsort -real -index 0 $pins] {
      lassign $pin pin_x register
      set lane [expr {$index % 2}]
      set width [expr {[[$register getMaster] getWidth] / 1000.0}]
      set segment ""
      foreach row [lindex $rows $lane] {
        set row_box [$row getBBox]
        if {$pin_x >= [$row_box xMin] / 1000.0 && $pin_x <= [$row_box xMax] / 1000.0} {
          set segment $row
        }
      }
      if {$segment eq ""} {
        error "read registers: no row in front of [$inst getName] at x $pin_x"
      }
      set row_box [$segment getBBox]
      set origin [expr {[$row_box xMin] / 1000.0}]
      set site [expr {[[$segment getSite] getWidth] / 1000.0}]
      set x [expr {max($pin_x - $width / 2.0, [dict get $cursor $lane], $origin)}]
      set x [expr {$origin + ceil(($x - $origin) / $site - 1e-6) * $site}]
      set x [expr {min($x, [$row_box xMax] / 1000.0 - $width)}]
      $register setOrient [$segment getOrient]
      $register setLocation [expr {round($x * 1000)}] [$row_box yMin]
      $register setPlacementStatus FIRM
      dict set cursor $lane [expr {$x + $width}]
      lappend placed $register
      incr index
    }
    puts "Read registers: [$inst getName], [llength $pins] in front of their pins"
  }
  return $placed
}

# READ NET BUFFERS
# A repair that buffers an SRAM read net gets sg13g2_buf_4 in place of any weaker buffer. In release 1.2 the
# extracted slow round split long read nets with sg13g2_buf_1, which cost the worst read 0.2 ns.
proc size_sram_read_buffers {} {
  set block [ord::get_db_block]
  set resized 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
        continue
      }
      set nets [list [$iterm getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set cell [$load getInst]
          set master [[$cell getMaster] getName]
          if {![$load isInputSignal] || ![regexp {^sg13g2_buf_(\d+)$} $master -> drive]} {
            continue
          }
          if {$drive < 4} {
            replace_cell [get_cells [$cell getName]] sg13g2_buf_4
            puts "Read net buffer: [$cell getName] on [$inst getName]/[[$iterm getMTerm] getName], $master to sg13g2_buf_4"
            incr resized
          }
          lappend nets [[$cell findITerm X] getNet]
        }
      }
    }
  }
  return $resized
}
