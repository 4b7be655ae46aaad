source $::env(FLOW_DIR)/setup.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "handoff_model: load exactly one corner (CORNERS=slow, typ or fast), not '$corner'"
}
set model $::env(HANDOFF_OUT)/vdec_chip_$corner.lib

# FUNCTIONAL MODE WITHOUT BOARD DRIVERS
# write_timing_model keeps set_driving_cell, which would put the board's buffer on core_clk into every arc of
# the model. The command is a no-op while the SDC is read, and the delivered SDC keeps the driver.
rename set_driving_cell set_driving_cell_board
proc set_driving_cell {args} {}
load_stage 6_final
rename set_driving_cell {}
rename set_driving_cell_board set_driving_cell
set_propagated_clock [all_clocks]
read_spef $build/6_final_$corner.spef

# MODEL
write_timing_model -library_name vdec_chip_$corner -cell_name vdec_chip $model

# LIBERTY TEXT
proc pin_group {text name} {
  set start [string first "pin(\"$name\") \{" $text]
  if {$start < 0} {
    error "handoff_model: the model has no pin $name"
  }
  set depth 0
  for {set i [string first "\{" $text $start]} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" {
        incr depth
      }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $start $i]
        }
      }
    }
  }
  error "handoff_model: pin $name is not closed"
}

proc edge_arc {group related} {
  set at 0
  while {[regexp -indices -start $at {timing\(\) \{} $group span]} {
    set at [lindex $span 1]
    set next [string first "timing() \{" $group $at]
    set body [string range $group $at [expr {$next < 0 ? "end" : $next}]]
    if {[regexp "related_pin : \"$related\";\\s*timing_type : rising_edge;" $body]} {
      regexp {cell_rise\((\w+)\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)} $body -> template axis values
      return [list $template [split [string map {" " ""} $axis] ,] [split $values ,]]
    }
  }
  error "handoff_model: no rising-edge arc from $related"
}

proc table {name template loads values} {
  set format "          index_1(\"%s\");\n          values(\"%s\");"
  set numbers {}
  foreach value $values {
    lappend numbers [format %.5f $value]
  }
  return "        $name\($template\) \{\n[format $format [join $loads ,] [join $numbers ,]]\n        \}\n"
}

proc clock_ns {clock edge} {
  return [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
}

set channel [open $model]
set text [read $channel]
close $channel

# CLOCKS GENERATED INSIDE THE CHIP
# write_timing_model only makes arcs from clocks on input ports, which leaves vout_data without arcs and
# gives vout_clk arcs from itself. Every edge of video_clk follows a rising edge of core_clk, so these outputs
# get a rising_edge arc from core_clk, measured as write_timing_model measures bist_done: the worst arrival at
# each load of the output pad's axis, with derates and board loads removed.
set inner_clock video_clk
set port_clock core_clk
set reference_port bist_done
set core_period [get_property [get_clocks $port_clock] period]
foreach edge {rise fall} {
  set offset [clock_ns $inner_clock $edge]
  if {abs($offset - $core_period * round($offset / $core_period)) > 1e-3} {
    error "handoff_model: the $edge edge of $inner_clock at $offset ns is not a rising edge of $port_clock"
  }
}

# Outputs of the inner clock
set data_ports {}
foreach port [all_outputs] {
  if {[llength [find_timing_paths -from [get_clocks $inner_clock] -to $port -path_delay max]]} {
    lappend data_ports [get_full_name $port]
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port] && [get_property $source direction] eq "output"} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
puts "Outputs timed from $port_clock for $inner_clock: [llength $data_ports] data, forwarded clock [join $clock_ports]"
if {![llength $data_ports] || ![llength $clock_ports]} {
  error "handoff_model: no output launched by $inner_clock or no forwarded clock"
}

# Data outputs
lassign [edge_arc [string range $text {*}[pin_group $text $reference_port]] $port_clock] template loads reference
unset_timing_derate
set arcs {}
set measured {}
foreach load $loads {
  set_load $load [get_ports [concat $reference_port $data_ports]]
  foreach port $data_ports {
    foreach rf {rise fall} {
      set worst {}
      foreach edge {rise fall} {
        foreach path_end [find_timing_paths -${edge}_from [get_clocks $inner_clock] -${rf}_to [get_ports $port] \
            -path_delay max] {
          set arrival [get_property [lindex [get_property $path_end points] end] arrival]
          lappend worst [expr {$arrival - [clock_ns $inner_clock $edge]}]
        }
      }
      if {![llength $worst]} {
        error "handoff_model: no $rf path from $inner_clock to $port"
      }
      dict lappend arcs [list $port cell_$rf] [tcl::mathfunc::max {*}$worst]
      dict lappend arcs [list $port ${rf}_transition] [get_property [get_ports $port] slew_max_$rf]
    }
  }

  # Same measurement on a port that write_timing_model has timed
  set path_end [find_timing_paths -rise_from [get_clocks $port_clock] -rise_to [get_ports $reference_port] -path_delay max]
  lappend measured [get_property [lindex [get_property $path_end points] end] arrival]
}
foreach mine $measured theirs $reference load $loads {
  if {abs($mine - $theirs) > 0.002} {
    error "handoff_model: $reference_port at $load pF measures $mine ns against $theirs ns in write_timing_model"
  }
}
puts "Measurement against write_timing_model on $reference_port: [join $measured {, }] ns"

# Forwarded clock
# The timer keeps the first arrival at the source of a generated clock when the load changes, so vout_clk
# is deleted and video_clk is measured at the port.
foreach port $clock_ports {
  foreach clock [all_clocks] {
    if {$port in [get_full_name [get_property $clock sources]]} {
      delete_generated_clock $clock
    }
  }
}
foreach load $loads {
  set_load $load [get_ports $clock_ports]
  foreach port $clock_ports {
    set pin [sta::get_port_pin [get_ports $port]]
    foreach rf {rise fall} {
      dict lappend arcs [list $port cell_$rf] [expr {[get_property $pin arrival_max_$rf] - [clock_ns $inner_clock $rf]}]
      dict lappend arcs [list $port ${rf}_transition] [get_property [get_ports $port] slew_max_$rf]
    }
  }
}

# Arcs into the model
# The forwarded clock's arcs from itself are dropped. A data output must have had none.
foreach port [concat $data_ports $clock_ports] {
  lassign [pin_group $text $port] start end
  set group [string range $text $start $end]
  set timing [string first "      timing() \{" $group]
  if {$timing >= 0 && $port in $data_ports} {
    error "handoff_model: $port already has arcs in the model"
  }
  set head [string range $group 0 [expr {$timing < 0 ? [string length $group] - 2 : $timing - 1}]]
  set arc "      timing() \{\n        related_pin : \"$port_clock\";\n        timing_type : rising_edge;\n"
  foreach name {cell_rise rise_transition cell_fall fall_transition} {
    append arc [table $name $template $loads [dict get $arcs [list $port $name]]]
  }
  append arc "      \}\n"
  set text [string replace $text $start $end "[string trimright $head]\n$arc    \}"]
  puts [format "%-14s %s rising_edge, cell_rise %s ns" $port $port_clock [join [dict get $arcs [list $port cell_rise]] {, }]]
}

set channel [open $model w]
puts -nonewline $channel $text
close $channel
