# Scan flops and chains, by odb

proc net_of {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
}

proc port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${port_name}_net"]
    $bterm connect $net
  }
  return $net
}

# Swap every plain flop for its scan twin, keeping its name. A synchronizer's
# first stage stays a plain flop, so that only its second stage ever reads it.
proc swap_scan_flops {} {
  global scan_twins scan_excluded_pattern
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF[A-Z]*x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
      continue
    }
    set name [$inst getName]
    if {[string match $scan_excluded_pattern $name]} {
      lappend kept $name
      continue
    }
    if {![dict exists $scan_twins $base]} {
      error "scan: $name is a $master_name, which has no scan twin"
    }
    set twin [$db findMaster "[dict get $scan_twins $base]_$suffix"]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [net_of $inst $pin]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      connect_pin $flop $pin $net
    }
    connect_pin $flop SE $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, [llength $kept] synchronizer first stages kept plain"
  foreach name $kept {
    puts "scan:   kept $name"
  }
  return $swapped
}

# Clock port that reaches a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input ne "NULL" && $clock_input ne ""} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc instance_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A strip's chain runs down its west half and back up its east half
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $by_x $half end]]
  set order {}
  foreach entry [concat $west $east] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Chains by location. The pclk flops get the chain whose ports lie nearest
# them, and the clk flops are cut into vertical strips of equal count, matched
# to the other scan ports from west to east.
proc stitch_scan_chains {chain_file} {
  global scan_chains
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net $block scan_en]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    lassign [instance_center $inst] x y
    dict lappend domains $clock [list $inst $x $y]
  }
  if {[lsort [dict keys $domains]] ne {clk pclk}} {
    error "scan: expected scan flops on clk and pclk, found [dict keys $domains]"
  }

  set pairs {}
  for {set i 0} {$i < $scan_chains} {incr i} {
    lassign [bterm_center [$block findBTerm "scan_in\[$i\]"]] x y
    lappend pairs [list $i $x]
  }

  set pclk_flops [dict get $domains pclk]
  set centroid 0
  foreach entry $pclk_flops {
    set centroid [expr {$centroid + [lindex $entry 1]}]
  }
  set centroid [expr {$centroid / [llength $pclk_flops]}]
  set nearest [lindex [lsort -real -index 1 [lmap pair $pairs {
    list [lindex $pair 0] [expr {abs([lindex $pair 1] - $centroid)}]
  }]] 0 0]
  set chains [dict create $nearest [list pclk [strip_order $pclk_flops]]]

  set clk_pairs [lsort -integer -index 1 [lsearch -all -inline -not -index 0 $pairs $nearest]]
  set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
  set strips [llength $clk_pairs]
  set count [llength $clk_flops]
  for {set s 0} {$s < $strips} {incr s} {
    set first [expr {$s * $count / $strips}]
    set last [expr {($s + 1) * $count / $strips - 1}]
    set index [lindex $clk_pairs $s 0]
    dict set chains $index [list clk [strip_order [lrange $clk_flops $first $last]]]
  }

  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock flops
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $flops {
      connect_pin $flop SI $previous
      set previous [net_of $flop QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
        connect_pin $flop QN $previous
      }
    }

    # The last flop reaches scan_out through an AND with scan_en, so that the
    # port is 0 in the functional mode, as the RTL's constant is, and never
    # shows the unreset chain flop to the chip.
    set last_flop [lindex $flops end]
    regexp {_(ASAP7_75t_[A-Z]+)$} [[$last_flop getMaster] getName] -> suffix
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_$suffix] "scan_out_gate_$index"]
    $gate setLocation [[$last_flop getBBox] xMin] [[$last_flop getBBox] yMin]
    $gate setPlacementStatus PLACED
    connect_pin $gate A $previous
    connect_pin $gate B $scan_enable
    set previous [odb::dbNet_create $block "scan_out_gated_$index"]
    connect_pin $gate Y $previous

    # A port buffer on the scan output is kept and fed from the gate.
    # Any other driver, a tie cell from the RTL's constant, is cut away.
    set output [$block findBTerm "scan_out\[$index\]"]
    set old_net [$output getNet]
    set port_buffer ""
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] \
              && [llength [$old_net getITerms]] == 1} {
          set port_buffer $inst
        }
      }
    }
    if {$port_buffer ne ""} {
      connect_pin $port_buffer A $previous
    } else {
      if {$old_net ne "NULL"} {
        $output disconnect
        set remaining [$old_net getITerms]
        if {[llength $remaining] == 1 && [string match TIE* [[[lindex $remaining 0] getInst] getMaster] getName]]} {
          odb::dbInst_destroy [[lindex $remaining 0] getInst]
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
          odb::dbNet_destroy $old_net
        }
      }
      $output connect $previous
    }
    puts "scan: chain $index on $clock with [llength $flops] flops"
  }
  write_chain_file $chain_file "scan stage" $chains
}

# One line 'chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT OUTPUT_INVERTED' for
# each chain, then one 'INDEX POSITION INSTANCE INVERTED' for each of its
# flops from the scan input on. QN feeds the next flop, so every other flop
# holds its data inverted.
proc write_chain_file {chain_file writer chains} {
  set file [open $chain_file w]
  puts $file "# Scan chains of kvb, written by the $writer. A line 'chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT OUTPUT_INVERTED'"
  puts $file "# heads each chain, then a line 'INDEX POSITION INSTANCE INVERTED' for each flop from the scan input on."
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock flops
    set length [llength $flops]
    puts $file "chain $index $clock $length scan_in\[$index\] scan_out\[$index\] [expr {$length % 2}]"
    set position 0
    foreach flop $flops {
      puts $file "$index $position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
      incr position
    }
  }
  close $file
}

# Chains of a chain file, by index: the clock and the instances in order
proc read_chain_file {chain_file} {
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set flops [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set clocks [dict create]
  set members [dict create]
  set file [open $chain_file]
  foreach line [split [read $file] "\n"] {
    if {[string match chain* $line]} {
      dict set clocks [lindex $line 1] [lindex $line 2]
    } elseif {[regexp {^[0-9]} $line]} {
      lassign $line index position name
      if {![dict exists $flops $name]} {
        error "scan: $name of $chain_file is no scan flop of the design"
      }
      dict lappend members $index [dict get $flops $name]
    }
  }
  close $file
  set chains [dict create]
  dict for {index clock} $clocks {
    dict set chains $index [list $clock [dict get $members $index]]
  }
  return $chains
}

# Leaves of a set of flops: the net on each flop's clock pin, with the mean
# location of its flops and their earliest clock arrival
proc group_by_leaf {flops} {
  set leaves [dict create]
  foreach flop $flops {
    lassign [instance_center $flop] x y
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
    dict lappend leaves [[$flop findITerm CLK] getNet] [list $flop $x $y $arrival]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set count [llength $members]
    set x 0.0
    set y 0.0
    set arrival Inf
    foreach member $members {
      lassign $member flop flop_x flop_y flop_arrival
      set x [expr {$x + $flop_x / $count}]
      set y [expr {$y + $flop_y / $count}]
      set arrival [expr {min($arrival, $flop_arrival)}]
    }
    lappend groups [list $leaf $x $y $arrival $members]
  }
  return $groups
}

# Net that clocks a leaf's driver, a tree buffer or a clock gate
proc leaf_parent {leaf} {
  set output [$leaf getFirstOutput]
  if {$output eq "NULL"} {
    return $leaf
  }
  set driver [$output getInst]
  set clock_input [$driver findITerm CLK]
  if {$clock_input ne "NULL" && $clock_input ne ""} {
    return [$clock_input getNet]
  }
  return [[input_iterm $driver] getNet]
}

# Leaves that share a parent net, with the mean location of their flops
proc group_by_parent {leaf_groups} {
  set parents [dict create]
  foreach group $leaf_groups {
    dict lappend parents [leaf_parent [lindex $group 0]] $group
  }
  set groups {}
  dict for {parent leaves} $parents {
    set count 0
    set x 0.0
    set y 0.0
    foreach leaf $leaves {
      set flops [llength [lindex $leaf 4]]
      incr count $flops
      set x [expr {$x + [lindex $leaf 1] * $flops}]
      set y [expr {$y + [lindex $leaf 2] * $flops}]
    }
    lappend groups [list $parent [expr {$x / $count}] [expr {$y / $count}] $leaves]
  }
  return $groups
}

# Entries {name x y ...} down the west half and back up the east half, as
# strip_order does for flops, each with its direction of travel appended
proc serpentine {entries} {
  set by_x [lsort -real -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach entry [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]] {
    lappend order [concat $entry down]
  }
  foreach entry [lsort -real -index 2 [lrange $by_x $half end]] {
    lappend order [concat $entry up]
  }
  return $order
}

# Sibling leaves in the direction of travel. A neighbour pair is swapped
# where that makes the link launch later than it captures, at a price of
# 2 um of wire for each picosecond gained.
proc sibling_order {leaves direction} {
  set order [lsort -real -index 2 $leaves]
  if {$direction eq "down"} {
    set order [lreverse $order]
  }
  set improved 1
  for {set pass 0} {$improved && $pass < 20} {incr pass} {
    set improved 0
    for {set i 0} {$i + 1 < [llength $order]} {incr i} {
      set first [expr {max($i - 1, 0)}]
      set last [expr {min($i + 2, [llength $order] - 1)}]
      set swapped [lreplace $order $i [expr {$i + 1}] [lindex $order [expr {$i + 1}]] [lindex $order $i]]
      if {[link_cost $swapped $first $last] < [link_cost $order $first $last] - 0.01} {
        set order $swapped
        set improved 1
      }
    }
  }
  return $order
}

# Lateness of capture over launch in ps, and half the distance in um, over
# the links from position first to position last of a leaf order
proc link_cost {order first last} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cost 0.0
  for {set i $first} {$i < $last} {incr i} {
    lassign [lindex $order $i] leaf x y arrival
    lassign [lindex $order [expr {$i + 1}]] next_leaf next_x next_y next_arrival
    set distance [expr {(abs($next_x - $x) + abs($next_y - $y)) / double($dbu)}]
    set cost [expr {$cost + max(0.0, $next_arrival - $arrival) + 0.5 * $distance}]
  }
  return $cost
}

# A leaf's flops from the one nearest the given point, each followed by the
# nearest one left
proc nearest_path {members x y} {
  set path {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance Inf
    for {set i 0} {$i < [llength $members]} {incr i} {
      lassign [lindex $members $i] flop member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $members $best] flop x y
    lappend path $flop
    set members [lreplace $members $best $best]
  }
  return [list $path $x $y]
}

# Flops in tree order: parent after parent and its leaves one after another.
# Within a leaf the chain goes to the nearest flop each time, which on these
# leaves made the links a third shorter than sorting by height.
proc tree_order {flops} {
  set order {}
  set x ""
  set y ""
  foreach parent [serpentine [group_by_parent [group_by_leaf $flops]]] {
    lassign $parent net parent_x parent_y leaves direction
    foreach leaf [sibling_order $leaves $direction] {
      set members [lindex $leaf 4]
      if {$x eq ""} {
        set first [lindex [lsort -integer -index 2 $members] [expr {$direction eq "down" ? "end" : 0}]]
        lassign $first flop x y
      }
      lassign [nearest_path $members $x $y] path x y
      lappend order {*}$path
    }
  }
  return $order
}

# Chains again once the clock tree stands. Each clock keeps the chains and
# ports that the scan stage gave it. The flops are grouped by leaf and the
# leaves by the net above them, the groups are sorted from west to east and
# cut into chains of equal length, and each chain is stitched in tree order.
# A link between two leaves of one parent is clocked apart only by the two
# leaf buffers, while one between cousins also carries the derate on the
# branches above them, which the common path does not credit. Each chain
# keeps its head, the net that fed its first scan input, and its output gate.
proc restitch_scan_chains {stage_chain_file chain_file} {
  set block [ord::get_db_block]
  set stitched [read_chain_file $stage_chain_file]

  set flops_by_clock [dict create]
  set indices_by_clock [dict create]
  set heads [dict create]
  dict for {index entry} $stitched {
    lassign $entry clock flops
    dict lappend indices_by_clock $clock $index
    dict lappend flops_by_clock $clock {*}$flops
    dict set heads $index [[[lindex $flops 0] findITerm SI] getNet]
  }

  # Scan inputs are cut from their nets first, so that no flop keeps a link
  # of the old order
  set old_links [dict create]
  dict for {clock flops} $flops_by_clock {
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      dict set old_links [[$scan_input getNet] getName] 1
      $scan_input disconnect
    }
  }

  set chains [dict create]
  set crossings 0
  set cousins 0
  dict for {clock indices} $indices_by_clock {
    set ports {}
    foreach index $indices {
      lassign [bterm_center [$block findBTerm "scan_in\[$index\]"]] x y
      lappend ports [list $index $x]
    }
    set ports [lsort -integer -index 1 $ports]
    set ordered {}
    foreach parent [lsort -real -index 1 [group_by_parent [group_by_leaf [dict get $flops_by_clock $clock]]]] {
      foreach leaf [lsort -real -index 2 [lindex $parent 3]] {
        foreach member [lsort -integer -index 2 [lindex $leaf 4]] {
          lappend ordered [lindex $member 0]
        }
      }
    }
    set count [llength $ordered]
    set parts [llength $ports]
    for {set part 0} {$part < $parts} {incr part} {
      set first [expr {$part * $count / $parts}]
      set last [expr {($part + 1) * $count / $parts - 1}]
      set index [lindex $ports $part 0]
      set order [tree_order [lrange $ordered $first $last]]
      dict set chains $index [list $clock $order]

      set previous [dict get $heads $index]
      set previous_leaf ""
      foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [net_of $flop QN]
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
          incr crossings
          if {[leaf_parent $leaf] ne [leaf_parent $previous_leaf]} {
            incr cousins
          }
        }
        set previous_leaf $leaf
      }
      set gate_input [[$block findInst "scan_out_gate_$index"] findITerm A]
      $gate_input disconnect
      $gate_input connect $previous
    }
  }

  # Repeaters that drove nothing but the old links go, and their nets with them
  set removed 0
  foreach name [dict keys $old_links] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set input [[input_iterm $driver] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }

  write_chain_file $chain_file "clock tree stage" $chains
  dict for {index entry} $chains {
    puts "scan: chain $index on [lindex $entry 0] with [llength [lindex $entry 1]] flops"
  }
  puts "scan: $crossings links cross from one clock leaf to another, $cousins of them between leaves of different parents"
  puts "scan: $removed repeaters of the old links removed"
}
