# ECO PATHS AND WIRES
# Reports, for each spare that a metal-only change put to use, the worst setup and hold slack of the paths
# through it in one corner and mode. It is a report, not a check, and fails only when it cannot read its
# inputs.
#   ECO_DB     the ECO's final database
#   ECO_SPEF   its parasitics, CORNER standing for the session's corner
#   ECO_SDC    constraints (default constraints/vdec_chip_func.sdc)
source $::env(FLOW_DIR)/setup.tcl

if {[llength $corners] != 1} {
  error "eco_paths: load exactly one corner, not '$corners'"
}
set corner [lindex $corners 0]
foreach name {ECO_DB ECO_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_paths: $name is not set"
  }
}
set spef_file [string map [list CORNER $corner] $::env(ECO_SPEF)]
foreach file [list $::env(ECO_DB) $spef_file] {
  if {![file exists $file]} {
    error "eco_paths: missing $file"
  }
}
set sdc_file [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "constraints/vdec_chip_func.sdc"}]
read_db $::env(ECO_DB)
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
set block [ord::get_db_block]
puts "eco_paths: [file tail $::env(ECO_DB)], corner $corner, [file tail $sdc_file], [file tail $spef_file]"

# SPARES IN USE
# A spare is in use when its output drives a net with a load. Tie cells are left out.
proc worst_slack {pin kind} {
  set path [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
  if {[llength $path] == 0} {
    return "none"
  }
  return [format "%.3f" [get_property [lindex $path 0] slack]]
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] eq "sg13g2_tielo"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getITerms]] < 2} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$inst getLocation] x y
    puts [format "eco_paths spare %s %s at %.1f %.1f drives %s: setup %s ns, hold %s ns" [$inst getName] \
      [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$net getName] \
      [worst_slack $pin max] [worst_slack $pin min]]
  }
}
