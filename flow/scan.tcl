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

  set file [open $chain_file w]
  puts $file "# Scan chains of kvb, written by the scan stage. A line 'chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT OUTPUT_INVERTED'"
  puts $file "# heads each chain, then a line 'INDEX POSITION INSTANCE INVERTED' for each flop from the scan input on."
  foreach index [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $index] clock flops
    set previous [port_net $block "scan_in\[$index\]"]
    set position 0
    set lines {}
    foreach flop $flops {
      connect_pin $flop SI $previous
      lappend lines "$index $position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
      set previous [net_of $flop QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
        connect_pin $flop QN $previous
      }
      incr position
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
    puts $file "chain $index $clock $position scan_in\[$index\] scan_out\[$index\] [expr {$position % 2}]"
    puts $file [join $lines "\n"]
    puts "scan: chain $index on $clock with $position flops"
  }
  close $file
}
