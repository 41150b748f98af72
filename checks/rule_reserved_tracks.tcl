# Manufacturability rule: every fourth M6 and M7 track free of wires, pins and straps
#
# The reserved tracks are counted along each layer's preferred-direction grid
# from the DEF's TRACKS, as checks/kit.tcl defines them. The flow's
# obstructions are not read here, so a route that ignored them is still found.

set check_name rule_reserved_tracks
source checks/layout.tcl

# Reserved tracks and the band each one covers
set reserved [dict create]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  if {[catch {set tracks [layer_tracks $layer_name]} message]} {
    check_abort $message
  }
  set positions [reserved_track_positions $layer_name]
  if {[llength $positions] < 2} {
    check_abort "$layer_name has too few tracks"
  }
  dict set reserved $layer_name [dict create \
    direction [$layer getDirection] \
    half_width [expr {[$layer getWidth] / 2}] \
    positions $positions]
  puts [format "rule_reserved_tracks: %s %s, %d of %d tracks reserved, first at %s um, period %s um" \
          $layer_name [string tolower [$layer getDirection]] [llength $positions] [llength $tracks] \
          [micron [lindex $positions 0]] [micron [expr {[lindex $positions 1] - [lindex $positions 0]}]]]
}

# Reserved tracks that a box on a layer crosses
proc tracks_hit {layer_name x0 y0 x1 y1} {
  global reserved
  if {![dict exists $reserved $layer_name]} {
    return {}
  }
  set entry [dict get $reserved $layer_name]
  set half_width [dict get $entry half_width]
  if {[dict get $entry direction] eq "HORIZONTAL"} {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  set positions [dict get $entry positions]
  set index [lsearch -integer -sorted -bisect $positions [expr {$high + $half_width - 1}]]
  set hits {}
  while {$index >= 0 && [lindex $positions $index] > $low - $half_width} {
    lappend hits [lindex $positions $index]
    incr index -1
  }
  return $hits
}

set violations [dict create signal_wire 0 pin 0 supply_wire 0]
set reported 0
proc record {kind what layer_name x0 y0 x1 y1} {
  global violations reported
  foreach track [tracks_hit $layer_name $x0 $y0 $x1 $y1] {
    dict incr violations $kind
    if {$reported < 30} {
      puts [format "rule_reserved_tracks: %s %s on %s track %s um, shape (%s, %s) to (%s, %s)" \
              $kind $what $layer_name [micron $track] [micron $x0] [micron $y0] [micron $x1] [micron $y1]]
      incr reported
    }
  }
}

# A via's metal, from its definition placed at its origin. Vias that reach
# no reserved layer are passed over, since supply rail vias hold thousands of cuts.
proc record_via {kind what via origin} {
  global reserved
  if {![dict exists $reserved [[$via getBottomLayer] getName]] && ![dict exists $reserved [[$via getTopLayer] getName]]} {
    return
  }
  lassign $origin x y
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL"} {
      record $kind $what [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
    }
  }
}

# Signal and clock wires
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set name "net [$net getName]"
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        record_via signal_wire $name [$shape getTechVia] [$shape getViaXY]
      } else {
        record signal_wire $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# Supply straps and their via stacks, and any other special wiring
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    set name "special net [$net getName]"
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        record_via supply_wire $name $via [$sbox getViaXY]
      } else {
        record supply_wire $name [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# Block pins, then pins of instances whose masters reach these layers
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      record pin "port [$bterm getName]" [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || ![dict exists $reserved [$layer getName]]} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        record pin "pin [$inst getName]/[$mterm getName]" [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
  }
}

set total [expr {[dict get $violations signal_wire] + [dict get $violations pin] + [dict get $violations supply_wire]}]
check_result "violations=$total signal_wires=[dict get $violations signal_wire] pins=[dict get $violations pin] supply_wires=[dict get $violations supply_wire] routed_nets=$routed_nets" \
  [expr {$total == 0}]
