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

proc mw {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

if {$corners ne "typ"} {
  error "measure_power: load the typical corner alone (CORNERS=typ), not '$corners'"
}

# DATABASE, CONSTRAINTS AND PARASITICS
set db_file [setting MEASURE_DB build/vdec_chip/6_final.odb]
set spef_file [setting MEASURE_SPEF build/vdec_chip/6_final_typ.spef]
set sdc_file [setting MEASURE_SDC constraints/vdec_chip_func.sdc]
set reports [setting MEASURE_DIR build/measure/power]
set scope [setting MEASURE_SCOPE vdec_tb/dut]
set runs {workload virus}
foreach file [list $db_file $spef_file] {
  if {![file exists $file]} {
    error "measure_power: missing $file"
  }
}
foreach run $runs {
  set activity_file($run) [setting MEASURE_[string toupper $run]_ACTIVITY $reports/$run.saif]
  if {![file exists $activity_file($run)]} {
    error "measure_power: missing activity $activity_file($run) of the $run run"
  }
}

file mkdir $reports
read_db $db_file
if {[ord::get_db_block] eq "NULL"} {
  error "measure_power: $db_file holds no block"
}
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set pads [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*" *]
if {![llength $srams] || ![llength $pads]} {
  error "measure_power: no SRAM or no pad cell in $db_file"
}
set core_period [get_property [get_clocks core_clk] period]

# REPORTS
proc group_power {file} {
  set groups [dict create]
  foreach line [split [exec cat $file] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
        internal switching leakage total]} {
      dict set groups $group $total
    }
  }
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
      error "measure_power: no $group line in $file"
    }
  }
  return $groups
}

# Total power of the instances in a report of report_power -instances
proc instance_power {file count} {
  set sum 0.0
  set found 0
  foreach line [split [exec cat $file] \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+\S+$} $line -> internal switching leakage total]
        && [string is double -strict $total]} {
      set sum [expr {$sum + $total}]
      incr found
    }
  }
  if {$found != $count} {
    error "measure_power: $found of $count instances in $file"
  }
  return $sum
}

puts "info activity: every pin from the gate-level simulation of the final netlist, parasitics $spef_file"

# POWER PER RUN
# A pin that a run's file leaves out would keep the run before's activity, so the pins of each run are
# counted from read_saif's own message.
set pin_floor [setting MEASURE_PIN_SHARE 99.0]
foreach run $runs {
  sta::redirect_string_begin
  set read_failed [catch {read_saif -scope $scope $activity_file($run)} message]
  set saif_message [sta::redirect_string_end]
  if {$read_failed || ![regexp {Annotated (\d+) pin activities} $saif_message -> annotated]} {
    error "measure_power: read_saif of $activity_file($run): $message $saif_message"
  }
  report_activity_annotation > $reports/annotation_$run.rpt
  set pin_count 0
  foreach line [split [exec cat $reports/annotation_$run.rpt] \n] {
    if {[regexp {^(\S+)\s+(\d+)$} $line -> origin count]} {
      incr pin_count $count
    }
  }
  if {$pin_count < $annotated || !$pin_count} {
    error "measure_power: no pin count in $reports/annotation_$run.rpt"
  }
  set pin_share [expr {100.0 * $annotated / $pin_count}]
  judge [expr {$pin_share >= $pin_floor}] [format "%s pins annotated from the simulation: %d of %d (%.2f%%),\
    target at least %.1f%%" $run $annotated $pin_count $pin_share $pin_floor]

  # read_saif gives transitions per second, so core_clk reads two per period when the time units are right.
  set clock_activity [lindex [get_property [get_ports core_clk] activity] 0]
  set expected [expr {2.0 / ($core_period * 1e-9)}]
  if {abs($clock_activity - $expected) > 0.001 * $expected} {
    error "measure_power: core_clk reads activity $clock_activity after read_saif, $expected expected"
  }

  report_power -digits 6 > $reports/power_$run.rpt
  report_power -instances $srams -digits 6 > $reports/power_srams_$run.rpt
  report_power -instances $pads -digits 6 > $reports/power_pads_$run.rpt
  set groups [group_power $reports/power_$run.rpt]
  set sram_power [instance_power $reports/power_srams_$run.rpt [llength $srams]]
  set pad_power [instance_power $reports/power_pads_$run.rpt [llength $pads]]
  set total [dict get $groups Total]
  set cell_power($run) [expr {$total - $sram_power - $pad_power}]

  puts "info $run power: standard cells [mw $cell_power($run)] mW (sequential [mw [dict get $groups Sequential]],\
    combinational [mw [dict get $groups Combinational]], clock [mw [dict get $groups Clock]]),\
    SRAMs [mw $sram_power] mW, pads [mw $pad_power] mW, total [mw $total] mW"
}

# WORKLOAD AGAINST VIRUS
if {[info exists cell_power(workload)] && [info exists cell_power(virus)]} {
  set workload_mw [mw $cell_power(workload)]
  set virus_mw [mw $cell_power(virus)]
  if {$cell_power(virus) <= 0.0} {
    error "measure_power: the virus has no standard-cell power"
  }
  set ratio [format %.3f [expr {$cell_power(workload) / $cell_power(virus)}]]
  judge [expr {$cell_power(workload) < $cell_power(virus)}] "standard-cell power of the sustained workload\
    $workload_mw mW, target below the power virus's $virus_mw mW (ratio $ratio)"
  puts "measure_power workload_mw $workload_mw virus_mw $virus_mw ratio $ratio"
}

puts "measure_power: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
