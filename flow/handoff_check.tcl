source $::env(FLOW_DIR)/setup.tcl
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# ABSTRACT
read_physical
read_lef $out/vdec_chip.lef
set abstract [[ord::get_db] findMaster vdec_chip]
if {$abstract eq "NULL"} {
  error "handoff_check: $out/vdec_chip.lef has no macro vdec_chip"
}
set lef_pins {}
set supply_pins {}
foreach mterm [$abstract getMTerms] {
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    fail "LEF pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
puts [format "LEF: %s %.2f x %.2f um, class %s, %d signal pins, supply pins %s" [$abstract getName] \
  [ord::dbu_to_microns [$abstract getWidth]] [ord::dbu_to_microns [$abstract getHeight]] [$abstract getType] \
  [llength $lef_pins] [join [lsort $supply_pins]]]

# NETLISTS
# Instances are counted as the lines that open with a cell of the libraries, in both hand-off netlists and
# in the flow's own, which must agree.
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set masters [$master getName] 0
  }
}

proc read_netlist {file} {
  set cells {}
  set ports {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master] && [dict exists $::masters $master]} {
      dict incr cells $master
    }
  }
  close $channel
  return [list $cells $ports]
}

set counts {}
foreach file [list $out/vdec_chip.v $out/vdec_chip_pg.v $build/6_final.v] {
  lassign [read_netlist $file] cells ports
  set total [tcl::mathop::+ 0 {*}[dict values $cells]]
  set pads [tcl::mathop::+ 0 {*}[dict values [dict filter $cells key sg13g2_IOPad*]]]
  set memories [tcl::mathop::+ 0 {*}[dict values [dict filter $cells key RM_IHPSG13_*]]]
  puts [format "%-34s %7d cells (%d standard cells, %d pads, %d memories)" [file tail $file] $total \
    [expr {$total - $pads - $memories}] $pads $memories]
  lappend counts $total
  if {$file eq "$out/vdec_chip.v"} {
    set chip_ports $ports
  }
}
if {[llength [lsort -unique $counts]] != 1 || [lindex $counts 0] == 0} {
  fail "netlist cell counts differ or are zero: $counts"
}

# LIBERTY MODELS
# A testbench netlist holds the chip as one instance of its model, with a port for every signal pin.
set bits {}
set declarations {}
set connections {}
foreach port $chip_ports {
  lassign $port direction range name
  lappend declarations "  $direction $range $name;"
  lappend connections ".$name\($name\)"
  if {$range eq ""} {
    lappend bits $name
  } else {
    regexp {\[(\d+):(\d+)\]} $range -> high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
  }
}
if {[lsort $bits] ne [lsort $lef_pins]} {
  fail "the netlist's ports and the LEF's signal pins differ"
}
file mkdir $work
set channel [open $work/handoff_top.v w]
puts $channel "module handoff_top ([join [lmap port $chip_ports {lindex $port 2}] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  vdec_chip u_chip ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

foreach corner $corners {
  read_liberty -corner $corner $out/vdec_chip_$corner.lib
}
read_verilog $work/handoff_top.v
link_design handoff_top

create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name adc_clk -period 10.0 [get_ports adc_clk]
set_input_delay 0.0 -clock adc_clk [get_ports {adc_data[*]}]
set_output_delay 0.0 -clock core_clk [get_ports {vout_data[*] vout_clk bist_done bist_fail}]
set_load 10.0 [all_outputs]

# With ideal clocks the timer subtracts the model's clock tree path from every arc of the clock pin
set_propagated_clock [all_clocks]

proc worst_arrival {port corner} {
  set worst {}
  foreach path_end [find_timing_paths -to [get_ports $port] -corner $corner -path_delay max \
      -group_path_count 2 -endpoint_path_count 2] {
    lappend worst [get_property [lindex [get_property $path_end points] end] arrival]
  }
  if {![llength $worst]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$worst]
}

proc check_margin {pin corner min_max} {
  set path_end [find_timing_paths -to [get_pins $pin] -corner $corner -path_delay $min_max]
  if {![llength $path_end]} {
    return ""
  }
  return [sta::time_sta_ui [$path_end margin]]
}

puts [format "%-36s %8s %8s %8s" "arc at 10 pF (ns)" {*}$corners]
set outputs [lsort -dictionary [lmap port [get_ports {vout_data[*]}] {get_full_name $port}]]
lappend outputs vout_clk bist_done bist_fail
foreach port $outputs {
  set row {}
  foreach corner $corners {
    dict set row $corner [worst_arrival $port $corner]
  }
  if {"" in [dict values $row]} {
    fail "no arc from core_clk to $port in some corner: $row"
    continue
  }
  if {$port in {vout_data[0] vout_data[15] vout_clk bist_done}} {
    puts [format "%-36s %8.3f %8.3f %8.3f" "core_clk -> $port" {*}[dict values $row]]
  }
  if {[dict get $row fast] >= [dict get $row slow]} {
    fail "core_clk -> $port is not faster at the fast corner: $row"
  }
}
foreach {name pin min_max} {setup u_chip/adc_data[0] max hold u_chip/adc_data[0] min setup u_chip/adc_data[9] max} {
  set row {}
  foreach corner $corners {
    dict set row $corner [check_margin $pin $corner $min_max]
  }
  if {"" in [dict values $row]} {
    fail "no $name check on $pin in some corner: $row"
    continue
  }
  puts [format "%-36s %8.3f %8.3f %8.3f" "$name [lindex [split $pin /] 1] to adc_clk" {*}[dict values $row]]
}

if {$failures} {
  error "handoff_check: $failures failures"
}
puts "handoff_check: LEF, netlists and models pass"
