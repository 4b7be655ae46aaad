source $::env(FLOW_DIR)/setup.tcl
set passed 0
set failed 0

proc judge {ok text} {
  if {$ok} {
    puts "PASS $text"
    incr ::passed
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ns {value} {
  return [format %.3f $value]
}

# A session with several corners mixes their latencies on a generated clock, so each corner is measured in
# a session of its own.
if {[llength $corners] != 1} {
  error "measure_clock: load exactly one corner (CORNERS=slow or CORNERS=fast), not '$corners'"
}
set corner [lindex $corners 0]

# DATABASE AND CONSTRAINTS
set db_file [setting MEASURE_DB build/vdec_chip/5_cts.odb]
set sdc_file [setting MEASURE_SDC constraints/vdec_chip_func.sdc]
set reports [setting MEASURE_DIR build/measure]
if {![file exists $db_file]} {
  error "measure_clock: missing database $db_file"
}
file mkdir $reports
read_db $db_file
source $::platform/setRC.tcl
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Fault cases for the check itself change the loaded database here.
if {[setting MEASURE_CASE ""] ne ""} {
  source $::env(MEASURE_CASE)
}

# PARASITICS
# CORNER in the file name stands for the session's corner, so that each corner reads its own scaled
# extraction (capacitance 1.12 at slow and 0.88 at fast), as sign-off does.
if {[setting MEASURE_SPEF ""] ne ""} {
  set spef_file [string map [list CORNER $corner] $::env(MEASURE_SPEF)]
  if {![file exists $spef_file]} {
    error "measure_clock: missing parasitics $spef_file"
  }
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# TIMER REPORTS
# report_clock_skew with -clocks fails in this OpenSTA build, so every clock is reported and split by name.
report_clock_skew -setup -digits 3 > $reports/clock_skew_$corner.rpt
report_clock_latency -digits 3 > $reports/clock_latency_$corner.rpt
set timer_skew {}
set clock_name {}
foreach line [split [exec cat $reports/clock_skew_$corner.rpt] \n] {
  if {[regexp {^Clock (\S+)} $line -> clock_name]} {
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+) setup skew} $line -> value]} {
    dict set timer_skew $clock_name $value
  }
}
set timer_latency {}
set clock_name {}
foreach line [split [exec cat $reports/clock_latency_$corner.rpt] \n] {
  if {[regexp {^Clock (\S+)} $line -> clock_name]} {
    continue
  }
  if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency} $line -> low high] && ![dict exists $timer_latency $clock_name]} {
    dict set timer_latency $clock_name [list $low $high]
  }
}
foreach clock {core_clk adc_clk spi_clk video_clk} {
  if {![dict exists $timer_skew $clock] || ![dict exists $timer_latency $clock]} {
    error "measure_clock: no $clock section in the timer's skew and latency reports"
  }
}

# SINKS
# The register clock pins leave out A_BIST_CLK, which has no timing arc, so the twelve macro clock pins are
# named as well.
set macro_pins {}
foreach memory {cld0 cld1 chd0 chd1 olb0 olb1} {
  foreach pin {A_CLK A_BIST_CLK} {
    set found [get_pins -quiet u_core.u_$memory.u_mem/$pin]
    if {$found eq ""} {
      error "measure_clock: missing macro clock pin u_core.u_$memory.u_mem/$pin"
    }
    lappend macro_pins $found
  }
}

# LATE ARRIVALS AT EVERY SINK
set skew_limit 0.6
set insertion_limit 3.5
set fh [open $reports/clock_sinks_$corner.txt w]
foreach clock {core_clk adc_clk spi_clk video_clk} {
  set sinks [all_registers -clock $clock -clock_pins]
  if {$clock eq "core_clk"} {
    set sinks [lsort -unique [concat $sinks $macro_pins]]
  }
  if {![llength $sinks]} {
    error "measure_clock: $clock has no sinks in $db_file"
  }
  set arrivals {}
  set unclocked {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [lmap sink_clock [get_property $pin clocks] {get_name $sink_clock}]
    if {$clock ni $clocks} {
      lappend unclocked $name
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts $fh "$clock $name [ns $arrival]"
  }
  if {![llength $arrivals]} {
    error "measure_clock: no sink of $clock has a $clock arrival"
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set skew [expr {$latest - $earliest}]
  set timer_skew_figure "report_clock_skew [dict get $timer_skew $clock] ns"
  set timer_latency_figure "report_clock_latency [join [dict get $timer_latency $clock] { to }] ns"
  if {$clock ne "core_clk"} {
    puts "info $clock at $corner: [llength $sinks] sinks, arrival [ns $earliest] to [ns $latest] ns,\
      skew [ns $skew] ns ($timer_skew_figure, $timer_latency_figure)"
    continue
  }

  puts "info $clock at $corner: [llength $sinks] sinks, [llength $macro_pins] of them on the macros"
  if {[llength $unclocked]} {
    judge 0 "$clock skew at $corner: [llength $unclocked] of [llength $sinks] sinks have no $clock arrival\
      ([lindex $unclocked 0] first), target at most [ns $skew_limit] ns ($timer_skew_figure)"
  } else {
    judge [expr {$skew <= $skew_limit}] "$clock skew at $corner: [ns $skew] ns, target at most [ns $skew_limit] ns\
      ($timer_skew_figure)"
  }
  judge [expr {$latest <= $insertion_limit}] "$clock insertion at $corner: [ns $earliest] to [ns $latest] ns from the\
    pad, target at most [ns $insertion_limit] ns ($timer_latency_figure)"
}
close $fh

puts "measure_clock $corner: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
