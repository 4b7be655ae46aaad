# SCAN ENABLE
proc connect_scan_enable {} {
  set block [ord::get_db_block]
  set scan_en [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      $pin connect $scan_en
    }
  }
}

# CHAIN STITCHING
# Flops are split into horizontal bands of equal count, one chain per band, with scan_in on the west edge
# and scan_out on the east edge. Within a band each clock branch is visited once, west to east, in
# columns walked up and down. A lockup latch holds the data for half a cycle wherever the branch changes.
set sync_first_stage {*sync*stage1_q*}
set scan_column_width 40.0

proc flop_record {inst} {
  lassign [$inst getLocation] x y
  set clock [[$inst findITerm CLK] getNet]
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}] $inst [$clock getName]]
}

proc order_branch {records} {
  set columns {}
  foreach record $records {
    dict lappend columns [expr {int([lindex $record 0] / $::scan_column_width)}] $record
  }
  set ordered {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 1 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
    set upward [expr {!$upward}]
  }
  return $ordered
}

# A synchronizer's first stage never ends a branch, so that it feeds neither a lockup latch nor the scan
# output. The last other member of the branch is moved to its end.
proc end_off_first_stage {members} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::sync_first_stage [[lindex $members $index 2] getName]]} {
      set record [lindex $members $index]
      return [concat [lreplace $members $index $index] [list $record]]
    }
  }
  return $members
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus PLACED
}

proc insert_lockup {name data_net clock_net x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  place_near $latch $x $y
  place_near $tie $x $y
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect [output_net $tie L_HI]
  return $latch
}

proc detach_tied_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  if {[llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
}

proc scan_stitch {chain_count} {
  set block [ord::get_db_block]
  set records {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      lappend records [flop_record $inst]
    }
  }
  set records [lsort -real -index 1 $records]
  set total [llength $records]
  set lockups 0

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]

    # Branches in order of their mean x
    set branches {}
    foreach record [lrange $records $first $last] {
      dict lappend branches [lindex $record 3] $record
    }
    set keyed {}
    dict for {clock members} $branches {
      set sum 0.0
      foreach record $members {
        set sum [expr {$sum + [lindex $record 0]}]
      }
      lappend keyed [list [expr {$sum / [llength $members]}] $clock]
    }
    set chain_order {}
    foreach entry [lsort -real -index 0 $keyed] {
      lappend chain_order {*}[end_off_first_stage [order_branch [dict get $branches [lindex $entry 1]]]]
    }

    # Stitching from scan_in to scan_out
    set data_net [output_net [$block findInst "g_scan_in\\\[$chain\\\].u_pad"] p2c]
    set previous_clock ""
    set previous_record {}
    foreach record $chain_order {
      lassign $record x y inst clock
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        lassign $previous_record previous_x previous_y previous_inst
        set latch [insert_lockup "scan_lockup_${chain}_$lockups" $data_net \
          [$block findNet $previous_clock] $previous_x $previous_y]
        set data_net [output_net $latch Q]
        incr lockups
      }
      [$inst findITerm SCD] connect $data_net
      set data_net [output_net $inst Q]
      set previous_clock $clock
      set previous_record $record
    }
    set out_pin [[$block findInst "g_scan_out\\\[$chain\\\].u_gate"] findITerm A]
    detach_tied_pin $out_pin
    $out_pin connect $data_net
    puts "Scan chain $chain: [llength $chain_order] flops, from [[lindex $chain_order 0 2] getName] to [[lindex $chain_order end 2] getName]"
  }
  puts "Scan chains: $chain_count, lockup latches: $lockups"
}
