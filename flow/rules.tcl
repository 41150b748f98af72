# Manufacturability rules, from the kit's technology LEF and track grid
#
# Every stage sources this file after loading its database. The tree stage
# relies on the clock layer range set here, which the database also keeps.
# global_route holds every clock net that reaches no register or macro clock
# pin (the trunks) to M5 to M7, and the leaf nets take the signal range.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set row_site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Clock trunks on M5 to M7
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]

# One site of padding beside every cell with five or more signal pins
set padded_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins >= $padding_min_signal_pins} {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left $padding_sites -right $padding_sites
puts "rules: padding of $padding_sites site ([expr {$row_site_width / double($dbu)}] um) on [llength $padded_masters] masters with $padding_min_signal_pins or more signal pins"

# Every fourth M6 and M7 track kept free, counted from the first track of
# each layer's grid
set reserved_tracks [dict create]
foreach layer_name $reserved_layers {
  set layer [$tech findLayer $layer_name]
  set tracks [preferred_tracks $layer]
  set reserved {}
  for {set i 0} {$i < [llength $tracks]} {incr i $reserved_every} {
    lappend reserved [lindex $tracks $i]
  }
  dict set reserved_tracks $layer_name $reserved
  puts [format "rules: %s %s pitch %.3f um, first track %.3f um, %d of %d tracks reserved" \
          $layer_name [string tolower [$layer getDirection]] [expr {[$layer getPitch] / double($dbu)}] \
          [expr {[lindex $tracks 0] / double($dbu)}] [llength $reserved] [llength $tracks]]
}

# Obstructions of wire width over the reserved tracks keep the router off
# them. The power grid goes in first, because pdngen refuses any via stack
# whose crossing meets an obstruction, even where the stack itself stays
# clear between two reserved tracks.
proc reserve_tracks {} {
  global reserved_tracks
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  dict for {layer_name reserved} $reserved_tracks {
    set layer [$tech findLayer $layer_name]
    foreach obstruction [$block getObstructions] {
      if {[[$obstruction getBBox] getTechLayer] eq $layer} {
        error "rules: $layer_name already has obstructions"
      }
    }
    set half_width [expr {[$layer getWidth] / 2}]
    foreach track $reserved {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$track - $half_width}] [$die yMin] [expr {$track + $half_width}] [$die yMax]
      }
    }
    puts "rules: [llength $reserved] $layer_name tracks obstructed"
  }
}

# Where a strap ends inside a crossing, pdngen centres the via stack on the
# part that overlaps and can put it on a reserved track. Such stacks, with the
# M6 and M7 pads that go with them, are taken out whole, and the full
# crossings beside them carry the current.
proc near_reserved_track {layer low high} {
  global reserved_tracks reserved_every
  set first [lindex [dict get $reserved_tracks [$layer getName]] 0]
  set period [expr {$reserved_every * [$layer getPitch]}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set nearest [expr {$first + $period * round((($low + $high) / 2.0 - $first) / $period)}]
  return [expr {$nearest + $reach > $low && $nearest - $reach < $high}]
}

proc reserved_shapes {box} {
  global reserved_tracks
  set shapes {}
  if {[$box isVia]} {
    set via [$box getBlockVia]
    set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
    lassign [$box getViaXY] x y
  } else {
    set boxes [list $box]
    lassign {0 0} x y
  }
  foreach shape $boxes {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [dict exists $reserved_tracks [$layer getName]]} {
      lappend shapes [list $layer [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                                  [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
    }
  }
  return $shapes
}

proc clear_supply_stacks {} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      set stacks [dict create]
      set flagged [dict create]
      set pads {}
      foreach box [$swire getWires] {
        set shapes [reserved_shapes $box]
        if {[llength $shapes] == 0} {
          continue
        }
        if {[$box isVia]} {
          dict lappend stacks [$box getViaXY] $box
        }
        foreach shape $shapes {
          lassign $shape layer x1 y1 x2 y2
          set near [expr {[$layer getDirection] eq "HORIZONTAL" ? [near_reserved_track $layer $y1 $y2] : [near_reserved_track $layer $x1 $x2]}]
          if {$near && [$box isVia]} {
            dict set flagged [$box getViaXY] 1
          } elseif {$near} {
            lappend pads $box
          }
        }
      }
      dict for {location boxes} $stacks {
        if {[dict exists $flagged $location]} {
          lappend pads {*}$boxes
        }
      }
      foreach box [lsort -unique $pads] {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  puts "rules: $removed supply shapes near reserved tracks removed"
}
