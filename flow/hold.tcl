# HOLD DELAYS AT THE ENDPOINTS
# The resizer puts its hold buffers at the driver, so a launch register that feeds both a short path and a
# long one delays both: two delay cells in front of the comb's line samples cost 1.8 ns of setup in run R9
# (one from the functional tree session, one from the shift session, where the functional setup is not
# seen). Here a delay cell goes in front of each endpoint pin that misses hold, so only the paths that end
# there are delayed. Ports are left to the single-corner rounds of the ECO, since a session with several
# corners mixes their latencies on the forwarded clock.
proc endpoint_hold_delays {prefix margin rounds} {
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
        -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      lappend pins [list $pin [get_property $path_end slack]]
    }
    if {![llength $pins]} {
      break
    }
    foreach item $pins {
      lassign $item pin slack
      set cell [expr {$slack < $margin - 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      incr ::endpoint_delays
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
        -buffer_name ${prefix}_$::endpoint_delays -net_name ${prefix}_net_$::endpoint_delays
    }
    puts "Endpoint hold: round $round, [llength $pins] delay cells"
    estimate_parasitics -placement
  }
}
set endpoint_delays 0

# SCAN ENABLE
# In the shift mode scan_en arrives at the pad's time and meets flops clocked 2 to 3 ns later, so at the fast
# corner a thousand or more of its flops can miss hold, by as much as 0.3 ns, depending on how repair built
# its tree. The delay therefore goes in once, at the pad, ahead of the whole tree. Delay cells at the
# endpoints took 3,082 cells in the first build of run R15, and their legalization moved cells up to 301 um
# and cost 2 ns of setup. The shift mode has 24 ns of setup on scan_en.
proc trunk_hold_delays {port margin limit} {
  set pad ""
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  if {$pad eq ""} {
    error "trunk hold: no pad on $port"
  }
  set box [[$pad findITerm p2c] getBBox]
  for {set count 0} {$count < $limit} {incr count} {
    set path_end [lindex [find_timing_paths -path_delay min -from [get_ports $port] -group_path_count 1] 0]
    set slack [get_property $path_end slack]
    if {$slack >= $margin} {
      break
    }
    set loads {}
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    incr ::endpoint_delays
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $loads \
      -location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]] \
      -buffer_name ${port}_hold_$::endpoint_delays -net_name ${port}_hold_net_$::endpoint_delays
    estimate_parasitics -placement
    puts "Trunk hold: $port at [format %.3f $slack] ns, delay cell [expr {$count + 1}] at the pad"
  }
}
