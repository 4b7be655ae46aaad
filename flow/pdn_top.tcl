# TOP-METAL STRAPS BETWEEN THE CORE GRID'S STRAPS
# The virus drop of run R9 (runs/r10_ir_hotspots.rst) is a bowl: 1.4 to 2.4 mV at the ring, rising to
# 4.0 mV over the logic in the south and middle of the east half of the core, 600 to 1,000 um from the
# ring on both axes. A drop that grows with the distance from the ring is the lateral resistance of the
# top mesh (TopMetal1 north-south and TopMetal2 east-west, 4 um straps of each net every 75.6 um), not a
# shortfall of vias or rails at one place, and a strap lowers it only where it runs from ring to ring through
# the hot spot. So each gap between two straps of the core grid gets one more strap of the same width, on
# both top layers, over the whole core: the nets alternate as in the grid, each new strap takes TopVia2
# cuts at every crossing with its own net (the grid's straps, the new straps of the other layer and its
# ring), and nothing below TopMetal1 changes. Signal routing ends at Metal5, so the straps take no signal
# track, and they are added to the routed database, whose placement and routing stay as closed.
# Every cut array is a copy of the one that pdngen put on a crossing of the same size. A strap keeps 5 um
# from every other shape on its layer (the kit's recommended space beside wide lines, TM2.bR); where the
# gap's centre is too near a pad's connection it moves off the centre, and where no position serves it is
# left out and named.

proc top_shapes {net_name} {
  set shapes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {TopMetal1 TopMetal2}} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
      }
    }
  }
  return $shapes
}

# pdngen's TopVia2 arrays, by the size of the crossing that they fill
proc top_vias {} {
  set vias {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getTopLayer] getName] ne "TopMetal2"} {
          continue
        }
        dict set vias "[$box getDX] [$box getDY]" $via
      }
    }
  }
  return $vias
}

proc overlap_box {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc near {a b margin} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $margin && $bx0 < $ax1 + $margin && $ay0 < $by1 + $margin && $by0 < $ay1 + $margin}]
}

proc add_top_straps {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set width 4000
  set clearance 5000
  set vias [top_vias]

  # The grid's straps of each layer, by position across them
  set stripes {}
  set rings {}
  set all {TopMetal1 {} TopMetal2 {}}
  foreach net_name {VDD VSS} {
    foreach shape [top_shapes $net_name] {
      lassign $shape layer x0 y0 x1 y1 type
      dict lappend all $layer [list $x0 $y0 $x1 $y1]
      if {$type eq "RING"} {
        dict lappend rings $net_name [list $layer $x0 $y0 $x1 $y1]
      } elseif {$x1 - $x0 == $width && $layer eq "TopMetal1"} {
        dict set stripes TopMetal1 [expr {($x0 + $x1) / 2}] $net_name
      } elseif {$y1 - $y0 == $width && $layer eq "TopMetal2"} {
        dict set stripes TopMetal2 [expr {($y0 + $y1) / 2}] $net_name
      }
    }
  }

  # The extent of each net's ring: new straps run from one side of it to the other
  set extent {}
  foreach net_name {VDD VSS} {
    set xs {}
    set ys {}
    foreach ring [dict get $rings $net_name] {
      lassign $ring layer x0 y0 x1 y1
      lappend xs $x0 $x1
      lappend ys $y0 $y1
    }
    dict set extent $net_name [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }

  # The extent of each net's straps: the outer edges of its outermost TopMetal1 and TopMetal2 straps
  set grid_extent {}
  foreach net_name {VDD VSS} {
    set xs {}
    set ys {}
    dict for {centre owner} [dict get $stripes TopMetal1] {
      if {$owner eq $net_name} {
        lappend xs [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]
      }
    }
    dict for {centre owner} [dict get $stripes TopMetal2] {
      if {$owner eq $net_name} {
        lappend ys [expr {$centre - $width / 2}] [expr {$centre + $width / 2}]
      }
    }
    dict set grid_extent $net_name [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  }

  # One new strap in each gap, of the net of the strap below or left of it, so that the nets keep
  # alternating in pairs
  set new {}
  set skipped 0
  foreach layer {TopMetal1 TopMetal2} {
    set centres [lsort -integer [dict keys [dict get $stripes $layer]]]
    for {set i 0} {$i < [llength $centres] - 1} {incr i} {
      set low [lindex $centres $i]
      set high [lindex $centres [expr {$i + 1}]]
      set centre [expr {(($low + $high) / 2) / 10 * 10}]
      set net_name [dict get $stripes $layer $low]
      if {$net_name eq [dict get $stripes $layer $high]} {
        set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
      }
      # The east and west pads' ring connections and the north and south pads' straps cross some gaps near
      # the ring: there the strap moves off the gap's centre, by up to 9.9 um, which keeps 5 um from the
      # grid's straps, or else stops at the outermost straps of its net on the other layer, short of the ring.
      set placed 0
      foreach reach {ring grid} {
        if {$reach eq "ring"} {
          lassign [dict get $extent $net_name] ex0 ey0 ex1 ey1
        } else {
          lassign [dict get $grid_extent $net_name] ex0 ey0 ex1 ey1
        }
        foreach offset {0 -4000 4000 -8000 8000 -9900 9900} {
          set at [expr {$centre + $offset}]
          if {$layer eq "TopMetal1"} {
            set box [list [expr {$at - $width / 2}] $ey0 [expr {$at + $width / 2}] $ey1]
          } else {
            set box [list $ex0 [expr {$at - $width / 2}] $ex1 [expr {$at + $width / 2}]]
          }
          set blocker {}
          foreach other [dict get $all $layer] {
            if {[near $box $other $clearance]} {
              set blocker $other
              break
            }
          }
          if {![llength $blocker]} {
            set placed 1
            break
          }
        }
        if {$placed} {
          break
        }
      }
      if {!$placed} {
        puts "Top straps: $net_name $layer strap at $centre left out, within [expr {$clearance / 1000}] um of $blocker"
        incr skipped
        continue
      }
      lappend new [list $net_name $layer $box]
    }
  }

  # Straps and their cuts. A crossing takes the cut array of a crossing of the same size.
  set cuts 0
  foreach item $new {
    lassign $item net_name layer box
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box STRIPE
    set other_layer [expr {$layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]
    set targets {}
    foreach shape [top_shapes $net_name] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $other_layer} {
        lappend targets [list $x0 $y0 $x1 $y1]
      }
    }
    foreach target $targets {
      set crossing [overlap_box $box $target]
      if {![llength $crossing]} {
        continue
      }
      lassign $crossing x0 y0 x1 y1
      set size "[expr {$x1 - $x0}] [expr {$y1 - $y0}]"
      if {![dict exists $vias $size]} {
        error "pdn_top: no TopVia2 array of pdngen's fills a crossing of $size dbu on $net_name"
      }
      odb::dbSBox_create $swire [dict get $vias $size] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
      incr cuts
    }
  }
  puts "Top straps: [llength $new] added, $skipped left out, $cuts TopVia2 arrays"
  if {![llength $new]} {
    error "pdn_top: no strap added"
  }
}
