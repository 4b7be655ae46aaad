# SRAM READ PATHS
# Reports, for each of the six SRAMs, how its read data reaches the registers of its wrapper: the clock
# arrival at A_CLK, the worst read slack and its endpoint, the cells between each A_DOUT pin and its
# register, the register's distance from the pin, the load on the pin against the Liberty's limit, and the
# worst slack of the paths that start at the read registers.
# It is a report for tracing the read paths through the flow's stages, not a check: it passes nothing and
# fails only when it cannot read its inputs.
#   SRAM_READS_DB    database (default build/vdec_chip/6_final.odb)
#   SRAM_READS_SPEF  parasitics, CORNER standing for the session's corner; placement estimate when empty
#   SRAM_READS_SDC   constraints (default constraints/vdec_chip_func.sdc)
source $::env(FLOW_DIR)/setup.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[llength $corners] != 1} {
  error "sram_reads: load exactly one corner (CORNERS=slow), not '$corners'"
}
set corner [lindex $corners 0]
set db_file [setting SRAM_READS_DB build/vdec_chip/6_final.odb]
if {![file exists $db_file]} {
  error "sram_reads: missing database $db_file"
}
read_db $db_file
source $::platform/setRC.tcl
source $::flow_dir/wire_rc.tcl
set ::clock_tree_built 1
read_constraints [setting SRAM_READS_SDC constraints/vdec_chip_func.sdc]
set_propagated_clock [all_clocks]
if {[setting SRAM_READS_SPEF ""] ne ""} {
  set spef_file [string map [list CORNER $corner] $::env(SRAM_READS_SPEF)]
  if {![file exists $spef_file]} {
    error "sram_reads: missing parasitics $spef_file"
  }
  read_spef $spef_file
  set parasitics [file tail $spef_file]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set block [ord::get_db_block]
puts "sram_reads: [file tail $db_file], corner $corner, $parasitics"

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# From an A_DOUT pin through buffers and delay cells to the first register: the cells passed and the
# register's instance.
proc read_chain {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "INPUT"} {
        continue
      }
      set inst [$load getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dly)} $master]} {
        lappend cells "[$inst getName] ($master)"
        set next [[$inst findITerm X] getNet]
        break
      }
      if {[regexp {^sg13g2_.*df} $master]} {
        return [list $cells $inst]
      }
    }
    set net $next
  }
  return [list $cells "NULL"]
}

foreach name {u_cld0 u_cld1 u_chd0 u_chd1 u_olb0 u_olb1} {
  set inst [$block findInst u_core.$name.u_mem]
  if {$inst eq "NULL"} {
    error "sram_reads: missing u_core.$name.u_mem"
  }
  set clock_pin [get_pins u_core.$name.u_mem/A_CLK]
  set worst ""
  foreach path [find_timing_paths -from [get_cells u_core.$name.u_mem] -path_group core_clk \
      -group_path_count 1 -sort_by_slack] {
    set worst [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  if {$worst eq ""} {
    error "sram_reads: no read path from u_core.$name.u_mem"
  }
  set count 0
  set sum 0.0
  set farthest {0 ""}
  set buffered {}
  set fullest {0 ""}
  set registers {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin_name]} {
      continue
    }
    lassign [read_chain $iterm] cells register
    if {$register eq "NULL"} {
      error "sram_reads: u_core.$name.u_mem/$pin_name reaches no register"
    }
    lappend registers [get_cells [$register getName]]
    lassign [centre [$iterm getBBox]] px py
    lassign [centre [$register getBBox]] rx ry
    set distance [expr {abs($rx - $px) + abs($ry - $py)}]
    incr count
    set sum [expr {$sum + $distance}]
    if {$distance > [lindex $farthest 0]} {
      set farthest [list $distance $pin_name]
    }
    if {[llength $cells]} {
      lappend buffered "$pin_name: [join $cells {, }]"
    }
    set pin [get_pins u_core.$name.u_mem/$pin_name]
    set load [sta::Net_capacitance [get_nets -of_objects $pin] [sta::cmd_scene] max]
    if {$load > [lindex $fullest 0]} {
      set fullest [list $load $pin_name]
    }
  }
  puts [format "sram_reads %s: A_CLK %.3f ns (late); worst read slack %.3f ns into %s" $name \
    [get_property $clock_pin arrival_max_rise] {*}$worst]
  puts [format "sram_reads %s: %d registers, mean %.1f um and at most %.1f um (%s) from their pins" $name \
    $count [expr {$sum / $count}] {*}$farthest]
  puts [format "sram_reads %s: largest pin load %.1f fF on %s" $name [expr {[lindex $fullest 0] * 1e15}] \
    [lindex $fullest 1]]
  set onward ""
  foreach path [find_timing_paths -from $registers -path_group core_clk -group_path_count 1 -sort_by_slack] {
    set onward [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  if {$onward eq ""} {
    error "sram_reads: no path from the read registers of u_core.$name.u_mem"
  }
  puts [format "sram_reads %s: worst slack from the read registers %.3f ns into %s" $name {*}$onward]
  puts "sram_reads $name: [llength $buffered] read nets with cells before their register"
  foreach line $buffered {
    puts "sram_reads $name:   $line"
  }
}
