source $::env(FLOW_DIR)/setup.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set_routing_layers -signal Metal1-Metal5

# NETLIST EDITS
# The change file calls these procedures. Every net whose pins change is recorded and routed again, and
# nothing is placed, moved or resized, so the base layers stay those of the start database.
set touched_nets {}
set used_spares {}
set spare_ties {}

proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets [$net getName]] < 0} {
    lappend ::touched_nets [$net getName]
  }
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_metal: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_metal: $inst_name has no pin $pin"
  }
  return $iterm
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal: no net $name"
  }
  return $net
}

proc eco_net_of {inst_name pin} {
  set net [[eco_iterm $inst_name $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_metal: $inst_name/$pin is not connected"
  }
  return [$net getName]
}

proc eco_new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "eco_metal: net $name exists already"
  }
  touch [odb::dbNet_create $::block $name]
  return $name
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco_metal: $inst_name/$pin is connected to [[$iterm getNet] getName] already"
  }
  set net [eco_net $net_name]
  $iterm connect $net
  touch $net
}

# A spare is free while its output drives nothing. The nearest free one of the function is taken, and its
# inputs leave their tie nets, so that the change file wires every input it uses.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return [expr {[lsearch -exact $::used_spares [$inst getName]] < 0}]
}

proc take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
      touch [$iterm getNet]
      dict set ::spare_ties "[$inst getName] [[$iterm getMTerm] getName]" [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
  lappend ::used_spares [$inst getName]
}

proc eco_spare {function inst_name pin} {
  set box [[eco_iterm $inst_name $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best NULL
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match spare_*_${function}_* [$inst getName]] || ![spare_is_free $inst]} {
      continue
    }
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco_metal: no free spare $function"
  }
  take_spare $best
  puts [format "ECO: spare %s for %s/%s, %.1f um away" [$best getName] $inst_name $pin [expr {$best_distance / 1000.0}]]
  return [$best getName]
}

# A spare named in the change file
proc eco_take {name} {
  set inst [eco_inst $name]
  if {![string match spare_* $name] || ![spare_is_free $inst]} {
    error "eco_metal: $name is not a free spare"
  }
  take_spare $inst
  return $name
}

# NETS WITHIN REACH
# A new load joins the net of the source's buffer tree that passes nearest to it and still has room under
# Liberty's fanout limit of 8.
set fanout_limit 8

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc net_distance {net x y} {
  set best 1e18
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set best [expr {min($best, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return $best
}

proc nearest_net {nets inst_name what} {
  lassign [[eco_inst $inst_name] getLocation] x y
  set best NULL
  set best_distance 1e18
  foreach net $nets {
    if {[net_loads $net] >= $::fanout_limit} {
      continue
    }
    set distance [net_distance $net $x $y]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco_metal: no net of $what with room for $inst_name"
  }
  puts [format "ECO: %s for %s from %s (%d loads), %.1f um away" $what $inst_name [$best getName] \
    [net_loads $best] [expr {$best_distance / 1000.0}]]
  return [$best getName]
}

proc eco_tap {net_name inst_name} {
  set net [eco_net $net_name]
  while {[set driver [net_driver $net]] ne "NULL" && [is_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
  }
  set tree {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer $load]} {
        lappend queue [[$load findITerm X] getNet]
      }
    }
  }
  return [nearest_net $tree $inst_name $net_name]
}

# Leaf nets of the core clock tree
proc eco_clock_leaf {inst_name} {
  set leaves {}
  foreach net [$::block getNets] {
    if {[string match clknet_leaf_*_core_clk_core_regs [$net getName]]} {
      lappend leaves $net
    }
  }
  return [nearest_net $leaves $inst_name "core clock leaf"]
}

# ANTENNA FAULTS OF THE START DATABASE
proc antenna_nets {report} {
  set nets {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      lappend nets $name
    }
  }
  close $in
  return $nets
}

file mkdir $build/reports
check_antennas -report_file $build/reports/9_eco_start_antennas.rpt
set start_faults [antenna_nets $build/reports/9_eco_start_antennas.rpt]

# GLOBAL ROUTE
# Guides come from a fresh global route of the start database, and only the touched nets are routed
# again.
set_global_routing_layer_adjustment Metal1 0.7
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50
global_route -start_incremental

# CHANGE
source $::env(ECO_CHANGE)

# An input that the change left open goes back to its tie net
dict for {key tie_name} $spare_ties {
  lassign $key name pin
  set iterm [eco_iterm $name $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [eco_net $tie_name]
  }
}

foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [llength $used_spares] spares taken, [llength $touched_nets] nets to route again: [join $touched_nets { }]"
set out [open $build/reports/9_eco_nets.txt w]
puts $out [join $touched_nets "\n"]
close $out
global_route -end_incremental

# DETAILED ROUTE
file mkdir $build/reports
detailed_route -output_drc $build/reports/9_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
# A diode would change the base layers, so an antenna fault on a rerouted net stops the stage. Faults that
# the start database had already are only reported.
check_antennas -report_file $build/reports/9_eco_antennas.rpt
set new_faults {}
foreach name [antenna_nets $build/reports/9_eco_antennas.rpt] {
  if {$name in $touched_nets} {
    lappend new_faults $name
  } elseif {$name ni $start_faults} {
    lappend new_faults $name
  }
}
puts "ECO: antenna faults of the start database: [llength $start_faults] ([join $start_faults { }])"
if {[llength $new_faults]} {
  error "eco_metal: antenna faults after the reroute on [join $new_faults { }], see $build/reports/9_eco_antennas.rpt"
}

# Spare tie nets stay held
foreach net [$block getNets] {
  if {[string match spare_*_tie_net_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db $build/9_eco.odb
