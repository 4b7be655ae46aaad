read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad] || [string match "sg13g2_IOPad*" [$master getName]] || [string match "bondpad*" [$master getName]]} {
    set kind pad
  } elseif {[string match spare_* $name]} {
    set kind spare
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1
          && [$master getName] ne "sg13g2_tielo"} {
        set kind spare_used
      }
    }
  } elseif {[$master isCore] && ![$master isFiller]} {
    regexp {^u_core\.(u_[a-z_]+[a-z])} $name match unit
    if {![info exists unit] || ![regexp {^u_core\.} $name]} {
      set kind cell_other
    } else {
      set kind cell_$unit
    }
    unset -nocomplain unit
  } else {
    continue
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# NETS OF A CHANGE
# PICTURE_NETS names a file of nets. Each is drawn as lines from its driver to its loads where one end is a
# spare, so that an existing net shows only its new branch.
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  set in [open $::env(PICTURE_NETS)]
  foreach name [split [string trim [read $in]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "layout_picture: no net $name"
    }
    if {[string match clknet* $name] || [string match spare_*_tie_net_* $name]} {
      continue
    }
    set driver {}
    set from_spare 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set driver [list $x $y]
        set from_spare [string match spare_* [[$iterm getInst] getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[llength $driver] && ![$iterm isOutputSignal]
          && ($from_spare || [string match spare_* [[$iterm getInst] getName]])} {
        lassign [[$iterm getInst] getLocation] x y
        puts $out "wire [join $driver] $x $y"
      }
    }
  }
  close $in
}
close $out
