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
