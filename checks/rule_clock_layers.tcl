# Manufacturability rule: clock trunks on the clock trunk layers only

set check_name rule_clock_layers
source checks/layout.tcl

foreach library [corner_libraries ss] {
  read_liberty $library
}
set clock_ports [check_env CHECK_CLOCKS]
foreach port $clock_ports {
  create_clock -name $port -period 1000 [get_ports $port]
}
set_propagated_clock [all_clocks]

# Layers by routing level, from the technology LEF
set routing_levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing_levels [$layer getName] [$layer getRoutingLevel]
  }
}
lassign $clock_trunk_layers lowest_name highest_name
set lowest [dict get $routing_levels $lowest_name]
set highest [dict get $routing_levels $highest_name]

# Pin access allowance. Wires below the trunk layers are allowed only where a
# trunk net climbs to or from a pin. The global router leaves that climb to the
# pin's routing cell, so we allow one routing cell (the DEF's GCELLGRID step)
# around each pin shape.
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL" || [llength [$gcell_grid getGridX]] < 2} {
  check_abort "$source_file has no GCELLGRID, so it was not routed"
}
lassign [$gcell_grid getGridX] first_x second_x
set allowance [expr {$second_x - $first_x}]

proc pin_boxes {net} {
  global allowance
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $allowance}] [expr {[$box yMin] - $allowance}] \
                        [expr {[$box xMax] + $allowance}] [expr {[$box yMax] + $allowance}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [expr {[$box xMin] - $allowance}] [expr {[$box yMin] - $allowance}] \
                            [expr {[$box xMax] + $allowance}] [expr {[$box yMax] + $allowance}]]
      }
    }
  }
  return $boxes
}

proc inside_any {shape boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {[$shape xMin] >= $x0 && [$shape yMin] >= $y0 && [$shape xMax] <= $x1 && [$shape yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

# Clock network, traced from the clock ports through every cell whose output
# carries a clock (buffers, inverters and clock gates)
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    check_abort "no clock port $port"
  }
  lappend queue [$bterm getNet]
}
set clock_nets [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  set trunk 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set trunk 0
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set pin [get_pins -quiet [$inst getName]/[[$output getMTerm] getName]]
        if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set trunk 0
    }
  }
  if {$loads == 0} {
    set trunk 0
  }
  dict set clock_nets [$net getName] [list $net $trunk]
}

# Wires of every trunk net
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set trunk_count 0
set leaf_count 0
set unrouted 0
set violations 0
set allowed_length 0
set access_length 0
set reported 0
dict for {name entry} $clock_nets {
  lassign $entry net trunk
  if {!$trunk} {
    incr leaf_count
    continue
  }
  incr trunk_count
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    puts "rule_clock_layers: trunk net $name has no routed wire"
    continue
  }
  set boxes [pin_boxes $net]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set length 0
      } else {
        set layers [list [[$shape getTechLayer] getName]]
        set length [expr {max([$shape getDX], [$shape getDY])}]
      }
      set level_low [dict get $routing_levels [lindex $layers 0]]
      set level_high [dict get $routing_levels [lindex $layers end]]
      if {$level_low >= $lowest && $level_high <= $highest} {
        set allowed_length [expr {$allowed_length + $length}]
      } elseif {$level_high <= $highest && [inside_any $shape $boxes]} {
        set access_length [expr {$access_length + $length}]
      } else {
        incr violations
        if {$reported < 20} {
          puts [format "rule_clock_layers: %s %s on %s from (%s, %s) to (%s, %s)" $name \
                  [expr {[$shape isVia] ? "via" : "wire"}] [join $layers -] \
                  [micron [$shape xMin]] [micron [$shape yMin]] [micron [$shape xMax]] [micron [$shape yMax]]]
          incr reported
        }
      }
    }
  }
}

puts [format "rule_clock_layers: %d clock nets, %d trunk and %d last-level; trunk wire %.1f um on %s to %s, %.1f um of pin access below" \
        [dict size $clock_nets] $trunk_count $leaf_count [micron $allowed_length] $lowest_name $highest_name [micron $access_length]]
puts "rule_clock_layers: pin access allowance [micron $allowance] um around each pin"
check_result "violations=$violations unrouted_trunks=$unrouted trunks=$trunk_count" \
  [expr {$violations == 0 && $unrouted == 0}]
