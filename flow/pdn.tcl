# DOMAIN
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 -core_offsets 6.0 \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM GRID
# The stock grid never reaches the macros' supply pins, which run north-south on Metal4. Metal5 straps
# cross them and rise to the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells $macros -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 20.0 -offset 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# NORTH AND SOUTH SUPPLY PADS
# pdngen joins the ring only to the pads of the east and west edges. On the north and south edges a VDD pad
# reaches its ring by a TopMetal2 strap from its TopMetal2 pin, and a VSS pad by a TopMetal1 strap from its
# innermost rail with TopVia2 cuts on the VSS ring. Each strap passes over the other supply only on
# another layer, and keeps clear of the other net's straps.
proc supply_boxes {net_name layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc via_boxes {net_name top_layer} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getTopLayer] getName] eq $top_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc overlaps {a b margin} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

# Pin depth from the pad's inner edge in dbu, and the strap layer
set pad_straps {
  VDD {VSS TopMetal2 38500}
  VSS {VDD TopMetal1 20000}
}

proc strap_pad_to_ring {pad net_name} {
  lassign [dict get $::pad_straps $net_name] other_net layer depth
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set core [$block getCoreArea]
  set box [$pad getBBox]
  set south [expr {[$box yMax] < [$core yMin]}]
  foreach shape [supply_boxes $net_name TopMetal2] {
    lassign $shape rx0 ry0 rx1 ry1
    if {$rx1 - $rx0 > [$core dx] && ($south ? $ry1 < [$core yMin] : $ry0 > [$core yMax])} {
      set ring $shape
    }
  }
  set y0 [expr {$south ? [$box yMax] - $depth : [lindex $ring 1]}]
  set y1 [expr {$south ? [lindex $ring 3] : [$box yMin] + $depth}]
  set blockers [supply_boxes $other_net $layer]
  set width 20000
  foreach offset {30000 10000 50000 20000 40000} {
    set x0 [expr {[$box xMin] + $offset}]
    set strap [list $x0 $y0 [expr {$x0 + $width}] $y1]
    set clear 1
    foreach blocker $blockers {
      if {[overlaps $strap $blocker 2000]} {
        set clear 0
      }
    }
    if {$clear} break
  }
  if {!$clear} {
    error "no room for a supply strap at [$pad getName]"
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] {*}$strap STRIPE
  if {$layer eq "TopMetal1"} {
    # Where the strap lands on a ring corner, pdngen's own TopVia2 array is there already. Cuts within 3 um of
    # it would break TopVia2 spacing (TV2.b), so the strap's array stops short of it.
    set ring_cuts [via_boxes $net_name TopMetal2]
    set via [$tech findVia TopVia2EWNS]
    for {set x [expr {$x0 + 2000}]} {$x <= $x0 + $width - 2000} {incr x 2000} {
      for {set y [expr {[lindex $ring 1] + 2000}]} {$y <= [lindex $ring 3] - 2000} {incr y 2000} {
        set clear 1
        foreach cuts $ring_cuts {
          if {[overlaps [list $x $y $x $y] $cuts 3000]} {
            set clear 0
          }
        }
        if {$clear} {
          odb::dbSBox_create $swire $via $x $y STRIPE
        }
      }
    }
  }
}

set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] > [$core yMin] && [$box yMin] < [$core yMax]} continue
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd {
      strap_pad_to_ring $inst VDD
    }
    sg13g2_IOPadVss {
      strap_pad_to_ring $inst VSS
    }
  }
}
