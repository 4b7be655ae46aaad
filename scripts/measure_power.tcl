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

# DATABASE AND CONSTRAINTS
set db_file [setting MEASURE_DB build/vdec_chip/6_final.odb]
set sdc_file [setting MEASURE_SDC constraints/vdec_chip_func.sdc]
set reports [setting MEASURE_DIR build/measure/power]
set runs {workload virus}
foreach run $runs {
  set activity_file($run) [setting MEASURE_[string toupper $run]_ACTIVITY $reports/$run.activity]
  if {![file exists $activity_file($run)]} {
    error "measure_power: missing activity $activity_file($run) of the $run run"
  }
}
if {![file exists $db_file]} {
  error "measure_power: missing database $db_file"
}
file mkdir $reports
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "measure_power: $db_file holds no block"
}
source $::platform/setRC.tcl
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# PARASITICS
if {[setting MEASURE_SPEF ""] ne ""} {
  read_spef $::env(MEASURE_SPEF)
  set parasitics "extracted ($::env(MEASURE_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ACTIVITY TABLES
# One line per RTL bit under the bench's dut: name, toggles and time at 1 in ps over the window.
proc read_activity {file} {
  set table [dict create]
  set window {}
  set fh [open $file]
  while {[gets $fh line] >= 0} {
    if {[regexp {^window (\d+) (\d+)$} $line -> from to]} {
      set window [list $from $to]
    } elseif {[regexp {^(\S+) (\d+) (\d+)$} $line -> name toggles high]} {
      dict set table $name [list $toggles $high]
    } else {
      close $fh
      error "measure_power: unreadable line in $file: $line"
    }
  }
  close $fh
  if {[llength $window] != 2 || [lindex $window 1] <= [lindex $window 0] || ![dict size $table]} {
    error "measure_power: $file has no window or no bit"
  }
  return [list $window $table]
}

foreach run $runs {
  lassign [read_activity $activity_file($run)] window($run) activity($run)
}

# NETLIST PINS WITH AN RTL NAME
# Flops carry the name of their register bit with a suffix for the cell type, and kit cells placed in the
# RTL (pads, SRAMs, clock gates and muxes) keep their instance names. Scan lockup latches and the cells
# that synthesis or repair made have no RTL name and are left to propagation.
set rtl_scopes [dict create]
dict for {name counts} $activity(workload) {
  dict set rtl_scopes [string range $name 0 [expr {[string last . $name] - 1}]] 1
}
set saif_name {^[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$}

set registers 0
set flops {}
set recoded [dict create]
set annotations {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set plain [regsub -all {\\(.)} $name {\1}]
  if {[$master isSequential] && [string match CORE* [$master getType]] && ![string match *lgcp* [$master getName]]} {
    incr registers
    # A register that resets to 1 is mapped onto a reset flop between inverters, so its duty is inverted.
    if {[regexp {^(.*)\$_([A-Z]+)_([A-Z0-9]+)_$} $plain -> bit kind polarity] && [regexp $saif_name $name]} {
      lappend flops [list $inst $name $bit [expr {[string match DFF* $kind] && [string index $polarity 2] eq "1"}]]
      if {![dict exists $activity(workload) $bit]} {
        dict set recoded [regsub {\[\d+\]$} $bit ""] 1
      }
    }
    continue
  }
  if {[dict exists $rtl_scopes $plain] && [regexp $saif_name $name]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set key $plain.[$mterm getName]
      if {[$mterm getSigType] eq "SIGNAL" && [dict exists $activity(workload) $key]} {
        lappend pins [list [$mterm getName] $key 0]
      }
    }
    if {[llength $pins]} {
      lappend annotations [list $name $pins]
    }
  }
}

# Yosys re-encodes state machines one-hot and keeps the register's name for the new bits, so a register
# with a bit that the RTL lacks is left to propagation as a whole.
set named_registers 0
foreach flop $flops {
  lassign $flop inst name bit inverted
  if {[dict exists $recoded [regsub {\[\d+\]$} $bit ""]]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      lappend pins [list [$mterm getName] $bit [expr {$inverted ^ [string match *_N [$mterm getName]]}]]
    }
  }
  if {[llength $pins]} {
    lappend annotations [list $name $pins]
    incr named_registers
  }
}
if {!$registers} {
  error "measure_power: $db_file has no register"
}
set recoded_names [dict keys $recoded]
if {[llength $recoded_names] > 3} {
  set recoded_names [concat [lrange $recoded_names 0 2] ...]
}
puts "info registers left to propagation: [dict size $recoded] whose bits the RTL lacks\
  ([join $recoded_names {, }]), [expr {$registers - [llength $flops]}] without an RTL name"

# A synthesis that stops keeping register names would leave the comparison to propagation alone.
set register_floor [setting MEASURE_REGISTER_SHARE 90.0]
set register_share [expr {100.0 * $named_registers / $registers}]
judge [expr {$register_share >= $register_floor}] [format "registers annotated from the bench: %d of %d\
  (%.1f%%), target at least %.1f%%" $named_registers $registers $register_share $register_floor]

set port_annotations {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [dict exists $activity(workload) [$bterm getName]]} {
    lappend port_annotations [$bterm getName]
  }
}

# SAIF PER RUN
# The file keeps the bench's hierarchy above the chip, so read_saif takes the dut's path as its scope.
proc saif_states {run key flip} {
  lassign [dict get $::activity($run) $key] toggles high
  lassign $::window($run) from to
  set duration [expr {$to - $from}]
  if {$flip} {
    set high [expr {$duration - $high}]
  }
  return "(T0 [expr {$duration - $high}]) (T1 $high) (TC $toggles)"
}

proc write_saif {run file} {
  lassign $::window($run) from to
  set fh [open $file w]
  puts $fh "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"vdec_chip\")"
  puts $fh "(PROGRAM_NAME \"measure_power\")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION [expr {$to - $from}])"
  puts $fh "(INSTANCE power_window\n (INSTANCE bench\n  (INSTANCE dut"
  if {[llength $::port_annotations]} {
    puts $fh "   (NET"
    foreach port $::port_annotations {
      if {![dict exists $::activity($run) $port]} {
        close $fh
        error "measure_power: $port has no activity in the $run run"
      }
      puts $fh "    ($port [saif_states $run $port 0])"
    }
    puts $fh "   )"
  }
  foreach entry $::annotations {
    lassign $entry name pins
    puts $fh "   (INSTANCE $name\n    (NET"
    foreach pin $pins {
      lassign $pin pin_name key flip
      if {![dict exists $::activity($run) $key]} {
        close $fh
        error "measure_power: $key has no activity in the $run run"
      }
      puts $fh "     ($pin_name [saif_states $run $key $flip])"
    }
    puts $fh "    )\n   )"
  }
  puts $fh "  )\n )\n)\n)"
  close $fh
}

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

set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
set pads [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*" *]
if {![llength $srams] || ![llength $pads]} {
  error "measure_power: no SRAM or no pad cell in $db_file"
}

puts "info activity: flops take the toggles of the RTL register bits they are named after, kit cells in\
  the RTL those of their pins, and OpenSTA propagates the rest; parasitics $parasitics"

# POWER PER RUN
foreach run $runs {
  set saif $reports/$run.saif
  write_saif $run $saif

  # The pins of this run are counted from read_saif's own message, because the pins of the run before keep
  # their activity in the annotation report.
  sta::redirect_string_begin
  set read_failed [catch {read_saif -scope power_window/bench/dut $saif} message]
  set saif_message [sta::redirect_string_end]
  if {$read_failed || ![regexp {Annotated (\d+) pin activities} $saif_message -> annotated]} {
    error "measure_power: read_saif of $saif: $message $saif_message"
  }
  report_activity_annotation > $reports/annotation_$run.rpt
  set pin_count 0
  foreach line [split [exec cat $reports/annotation_$run.rpt] \n] {
    if {[regexp {^(saif|unannotated)\s+(\d+)$} $line -> origin count]} {
      incr pin_count $count
    }
  }
  if {$pin_count < $annotated} {
    error "measure_power: no pin count in $reports/annotation_$run.rpt"
  }
  if {!$annotated} {
    judge 0 "$run activity: no pin annotated from $saif"
    continue
  }

  # read_saif gives transitions per second. The first pin that toggles is checked against its table entry.
  lassign $window($run) from to
  set toggles 0
  foreach entry $annotations {
    lassign $entry name pins
    lassign [lindex $pins 0] pin_name key flip
    set toggles [lindex [dict get $activity($run) $key] 0]
    if {$toggles} {
      break
    }
  }
  if {!$toggles} {
    error "measure_power: no annotated pin toggles in the $run run"
  }
  set expected [expr {$toggles / (($to - $from) * 1e-12)}]
  set read [lindex [get_property [get_pins $name/$pin_name] activity] 0]
  if {abs($read - $expected) > 0.01 * $expected} {
    error "measure_power: $name/$pin_name reads activity $read after read_saif, $expected expected"
  }

  report_power -digits 6 > $reports/power_$run.rpt
  report_power -instances $srams -digits 6 > $reports/power_srams_$run.rpt
  report_power -instances $pads -digits 6 > $reports/power_pads_$run.rpt
  set groups [group_power $reports/power_$run.rpt]
  set sram_power [instance_power $reports/power_srams_$run.rpt [llength $srams]]
  set pad_power [instance_power $reports/power_pads_$run.rpt [llength $pads]]
  set total [dict get $groups Total]
  set cell_power($run) [expr {$total - $sram_power - $pad_power}]

  puts [format "info %s: window %.3f to %.3f us, %d of %d pins annotated (%.1f%%), the rest propagated" $run \
    [expr {$from / 1e6}] [expr {$to / 1e6}] $annotated $pin_count [expr {100.0 * $annotated / $pin_count}]]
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
