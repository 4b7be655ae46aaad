# SPARE CELL GROUPS
# Every register must lie within 150 um (Manhattan) of a group. Sites are chosen by greedy cover of the
# placed registers at 135 um, which keeps 15 um for legalization and repair moving registers later.
set spare_reach 135.0

# No group goes in the 40 um in front of an SRAM's pin edge, where the read registers, the clock balancing
# buffers at A_CLK and the hold delay cells of the inputs belong. In release 1.2 group g35 took those rows
# in front of u_chd1's A_CLK, and that SRAM's clock arrived 0.108 ns later. Registers outside the bands
# serve as sites first, and points of a 10 um grid over the free rows cover what none of them reaches.
set spare_band_depth 40.0

# Function, cell and count of each group, listed from the final netlist's most used functions
set spare_mix {
  flop  sg13g2_sdfrbpq_1 2
  nand2 sg13g2_nand2_1   2
  nor2  sg13g2_nor2_1    2
  inv   sg13g2_inv_2     2
  buf   sg13g2_buf_4     1
  mux2  sg13g2_mux2_1    1
  xnor2 sg13g2_xnor2_1   1
  a21oi sg13g2_a21oi_1   1
  o21ai sg13g2_o21ai_1   1
  a22oi sg13g2_a22oi_1   1
}

# The Liberty fanout limit of 8 holds on tie nets too
set spare_tie_fanout 8

proc spare_register_points {} {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
  }
  return $points
}

proc spare_group_sites {registers} {
  set registers_file $::build/spare_registers.txt
  set bands_file $::build/spare_bands.txt
  set sites_file $::build/spare_sites.txt
  set out [open $registers_file w]
  foreach register $registers {
    puts $out $register
  }
  close $out
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set out [open $bands_file w]
  puts $out "core [expr {[$core xMin] / 1000.0}] [expr {[$core yMin] / 1000.0}] [expr {[$core xMax] / 1000.0}] [expr {[$core yMax] / 1000.0}]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $out "macro [expr {[$box xMin] / 1000.0 - 20.0}] [expr {[$box yMin] / 1000.0 - 20.0}] [expr {[$box xMax] / 1000.0 + 20.0}] [expr {[$box yMax] / 1000.0 + 20.0}]"
    }
  }
  foreach band [sram_pin_bands $::spare_band_depth] {
    puts $out "band $band"
  }
  close $out
  puts [exec python3 $::flow_dir/spare_sites.py $registers_file $bands_file $sites_file $::spare_reach]
  set in [open $sites_file]
  set sites [split [string trim [read $in]] "\n"]
  close $in
  return $sites
}

# Rows are cut under the macros and their keep-outs, so the nearest row is taken in both directions. Rows
# whose stretch under the group would enter an SRAM band are passed over.
proc spare_row_in_band {box x} {
  foreach band $::spare_bands {
    lassign $band left bottom right top
    if {$x + 20.0 > $left && $x - 20.0 < $right && [$box yMax] / 1000.0 > $bottom
        && [$box yMin] / 1000.0 < $top} {
      return 1
    }
  }
  return 0
}

proc spare_row_at {x y} {
  set best {}
  set best_distance 1e9
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[spare_row_in_band $box $x]} {
      continue
    }
    set outside [expr {max(0.0, [$box xMin] / 1000.0 + 45.0 - $x, $x - [$box xMax] / 1000.0 + 45.0)}]
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2000.0 - $y) + $outside}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc spare_tie {group index} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_${group}_tielo_$index]
  set net [odb::dbNet_create $block spare_${group}_tie_net_$index]
  [$tie findITerm L_LO] connect $net
  return [list $tie $net]
}

# Two rows a group: flops and their ties below, gates and theirs above
proc create_spare_group {group x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set lower [spare_row_at $x $y]
  set upper [spare_row_at $x [expr {[[$lower getBBox] yMax] / 1000.0 + 1.0}]]
  if {$upper eq $lower || [[$upper getBBox] yMin] != [[$lower getBBox] yMax]} {
    set upper [spare_row_at $x [expr {[[$lower getBBox] yMin] / 1000.0 - 1.0}]]
  }
  foreach row_key {lower upper} {
    set box [[set $row_key] getBBox]
    set cursor($row_key) [expr {max([$box xMin] / 1000.0, min($x - 20.0, [$box xMax] / 1000.0 - 45.0))}]
  }
  set cells {}
  set ties 0
  set loads $::spare_tie_fanout

  foreach {function cell count} $::spare_mix {
    set row_key [expr {$function eq "flop" ? "lower" : "upper"}]
    set row [expr {$row_key eq "lower" ? $lower : $upper}]
    for {set index 0} {$index < $count} {incr index} {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master spare_${group}_${function}_$index]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      foreach iterm $inputs {
        if {$loads >= $::spare_tie_fanout} {
          lassign [spare_tie $group $ties] tie tie_net
              incr ties
          set loads 0
          lappend cells [list $tie $row_key]
        }
        $iterm connect $tie_net
        incr loads
      }
      lappend cells [list $inst $row_key]
    }
  }

  # Cells abut along each row from the group's west end, fixed there, so that legalization moves the
  # logic around them
  foreach entry $cells {
    lassign $entry inst row_key
    set row [expr {$row_key eq "lower" ? $lower : $upper}]
    set site_width [expr {[[$row getSite] getWidth] / 1000.0}]
    set origin [expr {[[$row getBBox] xMin] / 1000.0}]
    set column [expr {round(($cursor($row_key) - $origin) / $site_width)}]
    set cell_x [expr {round(($origin + $column * $site_width) * 1000)}]
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set cursor($row_key) [expr {$cursor($row_key) + [[$inst getMaster] getWidth] / 1000.0}]
  }
  return [llength $cells]
}

proc create_spares {} {
  set ::spare_bands [sram_pin_bands $::spare_band_depth]
  set sites [spare_group_sites [spare_register_points]]
  set cells 0
  set group 0
  foreach site [lsort -real -index 0 [lsort -real -index 1 $sites]] {
    incr cells [create_spare_group [format g%02d $group] {*}$site]
    incr group
  }

  # Fixed cells must not overlap, so groups may not share sites
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  dict for {y spans} $rows {
    set previous {-1 -1 ""}
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] < [lindex $previous 1]} {
        error "spare cells [lindex $previous 2] and [lindex $span 2] overlap"
      }
      set previous $span
    }
  }
  puts "Spare cells: $group groups, $cells cells with their ties"
}

# Gates, ties and tie nets are held once the supplies are connected, since global_connect skips a held
# instance. The flops stay free, because the tree builder stops on a held register (ODB-0370).
proc hold_spares {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match spare_*_flop_* $name]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_tie_net_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

proc lock_spares {} {
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  puts "Spare cells locked: $locked"
}
