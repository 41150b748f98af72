# Clock tree of kvb, sourced by route.tcl
#
# Ports that meet logic or registers directly get a buffer first. The
# macros' clock pins are taken off the clock nets before the tree is built,
# so that the tree builder does not give them a branch of their own that
# arrives early. Afterwards each macro is clocked from just above the leaf of
# the registers that feed it.

source flow/scan.tcl
set block [ord::get_db_block]
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

buffer_bare_ports

proc sta_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Register clock pins, not those of clock gates, whose outputs carry a clock
proc is_register_clock {iterm} {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal]} {
      set pin [sta_pin $output]
      if {$pin ne "" && [llength [get_property $pin clocks]] > 0} {
        return 0
      }
    }
  }
  return 1
}

# Macro clock pins by macro, with the register clock pins that feed each
# macro from the same ungated clock net, and the other register clock pins
# of that net
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs {}
  set clock_iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta_pin $iterm]
    if {$pin eq ""} {
      continue
    }
    if {[llength [get_property $pin clocks]] > 0} {
      lappend clock_iterms $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $pin
    }
  }
  if {[llength $clock_iterms] == 0} {
    continue
  }
  set root [[lindex $clock_iterms 0] getNet]
  foreach iterm $clock_iterms {
    if {[$iterm getNet] ne $root} {
      error "cts: the clock pins of [$inst getName] are on different nets"
    }
  }
  set feeders {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set db_pin [sta::sta_to_db_pin $start]
    if {$db_pin ne "NULL" && [$db_pin getNet] eq $root} {
      lappend feeders $db_pin
    }
  }
  set registers {}
  foreach sink [$root getITerms] {
    if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock] && [is_register_clock $sink]} {
      lappend registers $sink
    }
  }
  lappend macro_clocks [list $inst $clock_iterms $feeders $registers]
  puts "cts: [$inst getName] off [$root getName], fed by [llength $feeders] registers on it"
}
foreach entry $macro_clocks {
  foreach iterm [lindex $entry 1] {
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}[setting_from_env CTS_ARGS ""]

# The leaf that clocks most of a macro's feeding registers, or with none of
# them on its clock, the leaf of the nearest register that shared its clock
# net before the tree
proc leaf_for_macro {inst feeders registers} {
  set votes [dict create]
  foreach feeder $feeders {
    dict incr votes [$feeder getNet]
  }
  set chosen NULL
  set most 0
  dict for {leaf count} $votes {
    if {$count > $most} {
      set chosen $leaf
      set most $count
    }
  }
  if {$chosen ne "NULL"} {
    return $chosen
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest Inf
  foreach register $registers {
    lassign [$register getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set chosen [$register getNet]
    }
  }
  return $chosen
}

# Just outside the macro's halo, level with its first clock pin, on the
# edge that the pin lies on
proc beside_pin {inst iterm} {
  global macro_halo dbu
  lassign [$iterm getAvgXY] found x y
  set box [$inst getBBox]
  set gap [expr {round(($macro_halo + 0.5) * $dbu)}]
  set edges [list \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $gap}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $gap}] $y] \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $gap}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $gap}]]]
  return [lindex [lsort -integer -index 0 -stride 2 $edges] 1]
}

# A macro clock pin loads the clock like some fifty register clock pins, so
# on the leaf itself it would make the leaf and its registers late. Each
# macro gets a buffer of its own instead, the tree's strongest, placed beside
# the macro.
#
# The fakeram inputs need 50 ps of hold, 55 ps with the derate of their
# typical views. With the macro clocked at the level of its registers most
# input pins took two or more hold buffers, while setup into the macros has
# over 440 ps to spare. So each macro buffer is fed from
# macro_clock_levels tree levels above the input of the leaf buffer, behind a
# feed buffer at the driver of that net. At one level the macros were clocked
# about 25 ps earlier at SS. Two levels took the hold buffers at the macro
# inputs from 3,288 to 1,567 and the clock skew at SS from 29.0 to 75.8 ps,
# against the 80 ps target, since the earliest macros are now about 70 ps
# ahead of the latest registers (run record Global-route overflow). Without
# the feed buffer the long wires to the macros load the upper net and delay
# the leaves below it, and the clock skew reached 79.9 ps. A feed shared by
# the macros of one source net drives all their long wires, which made it
# the slowest stage of their clock in kvb9600, so there each macro has a
# feed of its own (run record kvb9600 area and power).
proc clock_source_net {leaf} {
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set net [[input_iterm $leaf_buffer] getNet]
  for {set level 0} {$level < $::macro_clock_levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[input_iterm [$driver getInst]] getNet]
  }
  return $net
}

set macro_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]
set feeds [dict create]
set macro_feeds {}
set index 0
foreach entry $macro_clocks {
  lassign $entry inst clock_iterms feeders registers
  set leaf [leaf_for_macro $inst $feeders $registers]
  if {$leaf eq "NULL"} {
    error "cts: no leaf found for [$inst getName]"
  }
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set source [clock_source_net $leaf]
  set feed_key [expr {$macro_feed_shared ? [$source getName] : [$inst getName]}]
  if {![dict exists $feeds $feed_key]} {
    set feed_index [dict size $feeds]
    set feed [odb::dbInst_create $block $macro_buffer clkbuf_macro_feed_${feed_index}]
    set feed_net [odb::dbNet_create $block clknet_macro_feed_${feed_index}]
    $feed_net setSigType CLOCK
    [input_iterm $feed] connect $source
    [$feed getFirstOutput] connect $feed_net
    $feed setLocation {*}[[[$source getFirstOutput] getInst] getLocation]
    $feed setPlacementStatus PLACED
    dict set feeds $feed_key $feed_net
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_${index}]
  set net [odb::dbNet_create $block clknet_macro_${index}]
  $net setSigType CLOCK
  [input_iterm $buffer] connect [dict get $feeds $feed_key]
  [$buffer getFirstOutput] connect $net
  foreach iterm $clock_iterms {
    $iterm connect $net
  }
  $buffer setLocation {*}[beside_pin $inst [lindex $clock_iterms 0]]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked by [$buffer getName], a [$macro_buffer getName] fed from [$source getName], above [$leaf_buffer getName]"
  lappend macro_feeds [list $inst [lindex $clock_iterms 0] $buffer]
  incr index
}

# Port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# A macro clocked too far ahead of the latest registers breaks the skew
# target, which counts the late arrival at one sink against the early one at
# another. Such a macro gets clock buffers in series ahead of its own
# buffer, one a round, until the latest register's late arrival less the
# macro's early arrival, taken from its late one by the derates, is within
# macro_skew_limit (ps). The common path's pessimism is not credited here,
# which leaves a margin for routing. A level lower in the tree would move a
# macro by 30 to 70 ps, and its inputs would need as many more hold buffers.
proc sink_late_ps {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "cts: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [expr {$value * [sta::unit_scale time] * 1e12}]
}

if {$macro_skew_limit ne ""} {
  set early_ratio [expr {(1.0 - $derate) / (1.0 + $derate)}]
  set delay_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set register_clocks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock] && [is_register_clock $iterm]} {
      lappend register_clocks $iterm
    }
  }
  if {[llength $register_clocks] == 0} {
    error "cts: no register clock pins for the macros' skew"
  }
  set delays 0
  for {set round 0} {$round < $macro_delay_limit} {incr round} {
    set latest 0.0
    foreach iterm $register_clocks {
      set latest [expr {max($latest, [sink_late_ps $iterm])}]
    }
    set added 0
    foreach entry $macro_feeds {
      lassign $entry inst clock_iterm buffer
      set late [sink_late_ps $clock_iterm]
      set gap [expr {$latest - $early_ratio * $late}]
      if {$gap <= $macro_skew_limit} {
        continue
      }
      set buffer_input [input_iterm $buffer]
      set source [$buffer_input getNet]
      set delay [odb::dbInst_create $block $delay_master clkbuf_macro_delay_$delays]
      set net [odb::dbNet_create $block clknet_macro_delay_$delays]
      $net setSigType CLOCK
      [input_iterm $delay] connect $source
      [$delay getFirstOutput] connect $net
      $buffer_input disconnect
      $buffer_input connect $net
      $delay setLocation {*}[$buffer getLocation]
      $delay setPlacementStatus PLACED
      puts [format "cts: %s %.1f ps behind the latest register (%.1f ps late, %.1f ps), %s added" \
              [$inst getName] $gap $latest $late [$delay getName]]
      incr delays
      incr added
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }
  foreach entry $macro_feeds {
    lassign $entry inst clock_iterm
    puts [format "cts: %s clock %.1f ps late at SS, latest register %.1f ps" [$inst getName] [sink_late_ps $clock_iterm] $latest]
  }
}

# The scan stage chained flops by location alone, so neighbours in a chain
# were often clocked by different leaves and most links needed hold buffers.
# With the leaves known, the chains are stitched again leaf by leaf.
restitch_scan_chains $results_dir/scan_chains.txt $results_dir/5_cts_scan_chains.txt
estimate_parasitics -placement
report_figures "clock tree"

repair_setup_and_hold
detailed_placement
check_placement
estimate_parasitics -placement
report_figures "clock tree, repaired"

write_stage
write_figures
