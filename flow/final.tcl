source $::env(FLOW_DIR)/setup.tcl
load_stage 9_eco
set_propagated_clock [all_clocks]
global_connect

# PORT TERMINALS
# Signal ports stand on the bond pads, whose pin has shapes on Metal2 to TopMetal2. The pad placer puts the
# terminal on TopMetal2, and sign-off holds every signal net, ports included, to Metal5. Each signal
# terminal is moved to the bond pad's Metal5 shape; the pad's metal stack is unchanged.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set rects {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $rects]} {
      set status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set terminal [odb::dbBPin_create $bterm]
      foreach rect $rects {
        odb::dbBox_create $terminal $metal5 {*}$rect
      }
      $terminal setPlacementStatus $status
    }
  }
}

# DATABASE AND DEF
# Both are written ahead of extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_Filler* [$master getName]]
        || [string match bondpad_* [$master getName]] || [$master getName] eq "sg13g2_Corner"} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $build/6_final.v

# EXTRACTION
source $flow_dir/parasitics.tcl
extract_layout $build/6_final.spef
foreach corner {slow typ fast} {
  read_corner_spef $build/6_final.spef $corner
}

# REPORTS
source $flow_dir/reports.tcl
report_stage 6_final
report_clocks 6_final
report_corners 6_final
