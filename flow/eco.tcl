# Timing ECO on the routed database, sourced by route.tcl
#
# The routed wires are extracted and timed in every scene. With
# vt_swap_slack set, cells with setup slack first take their
# regular-threshold twins, and with spare_hold_margin set, hold buffers that
# every scene can then do without come out. Where setup or hold slack is
# below the repair margins, repair_timing mends it in place: only new and
# resized cells are legalized, the nets whose pins changed or moved lose
# their wires, and the router takes those nets up again.

extract_wires $results_dir/7_detail_route.spef
report_figures "detailed route, before the ECO"

# Delay that a path loses with a buffer taken out: from the output of the
# cell that drives the buffer to the pin that the buffer drives, with both
# wires. The router may take the merged net straight, away from where the
# buffer stood, so none of that wire delay is counted on.
proc delay_on_path {path_end inst_name} {
  set before ""
  set after ""
  set previous ""
  set inside 0
  foreach point [$path_end points] {
    set cell [get_cells -quiet -of_objects [$point pin]]
    set here [expr {$cell ne "" && [get_full_name $cell] eq $inst_name}]
    if {$here && !$inside} {
      set before $previous
      set inside 1
    } elseif {!$here && $inside} {
      set after [$point arrival]
      break
    }
    set previous [$point arrival]
  }
  if {$before eq "" || $after eq ""} {
    return ""
  }
  return [expr {$after - $before}]
}

# Hold buffers whose worst hold path, in every scene, keeps the margin
# without the buffer's delay, taken out one at a time so that the next one
# is judged on the timing without the last. A path from an input port is
# held to the port margin. Hold repair placed many of them
# on placement or global-route parasitics, and they are spare on the routed
# wires (run record kvb9600 area and power, section Hold paths).
proc remove_spare_hold_buffers {margin port_margin} {
  global scenes
  set removed 0
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  foreach name [lsort -dictionary $names] {
    set output_term [[[ord::get_db_block] findInst $name] getFirstOutput]
    set output [get_pins $name/[[$output_term getMTerm] getName]]
    set spare Inf
    set from_port 0
    foreach scene $scenes {
      set ends [find_timing_paths -path_delay min -through $output -scenes $scene -group_path_count 1]
      if {[llength $ends] == 0} {
        continue
      }
      set end [lindex $ends 0]
      set delay [delay_on_path $end $name]
      if {$delay eq ""} {
        set spare -Inf
        break
      }
      set spare [expr {min($spare, [$end slack] - $delay)}]
      if {[llength [get_ports -quiet [get_full_name [$end startpoint]]]] > 0} {
        set from_port 1
      }
    }
    # Path slacks and arrivals are in seconds, the margins in ns
    set needed [expr {$from_port ? $port_margin : $margin}]
    if {$spare ne "Inf" && $spare >= $needed * 1e-9} {
      remove_buffers $name
      incr removed
    }
  }
  return $removed
}

# Scenes whose slack is below the repair margins
proc failing_scenes {} {
  global scenes setup_margin hold_margin stage_figures
  set failing {}
  foreach scene $scenes {
    foreach {kind margin} [list setup $setup_margin hold $hold_margin] {
      if {[dict get $stage_figures ${kind}_wns_$scene] < $margin} {
        lappend failing "$kind in $scene"
      }
    }
  }
  return $failing
}

# With vt_swap_slack set, cells with that much setup slack in every scene
# take the regular-threshold twin of their cell, which has the same
# footprint and pins, leaks less and is slower, which hold welcomes. They go
# in batches from the most slack down, and a batch that leaves setup at SS
# under the limit, or under what it was if that is less, is taken back and
# ends the swap. Nothing moves, so a routed net needs no new wires.
proc output_pin {iterm} {
  return [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc regular_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} twin]} {
    return ""
  }
  return $twin
}

proc swap_to_regular {slack_limit setup_limit batch} {
  set db [ord::get_db]
  # A layout already under the limit keeps what it has
  set setup_limit [expr {min($setup_limit, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]])}]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [$inst isDoNotTouch] || [regexp {^(clkbuf|spare|TAP|FILL|PHY)} $name]
        || [string match ICG* [$master getName]]} {
      continue
    }
    set twin [regular_twin [$master getName]]
    if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
      continue
    }
    set worst Inf
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [output_pin $iterm] slack_max]
        if {[string is double -strict $slack]} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
    if {$worst ne "Inf" && $worst >= $slack_limit} {
      lappend candidates [list $inst $worst $master $twin]
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  set swapped 0
  for {set start 0} {$start < [llength $candidates]} {incr start $batch} {
    set group [lrange $candidates $start [expr {$start + $batch - 1}]]
    foreach entry $group {
      lassign $entry inst slack master twin
      $inst swapMaster [$db findMaster $twin]
    }
    if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]] < $setup_limit} {
      foreach entry $group {
        lassign $entry inst slack master twin
        $inst swapMaster $master
      }
      break
    }
    incr swapped [llength $group]
  }
  return [list [llength $candidates] $swapped]
}

# Regular-threshold cells where setup allows, on the routed wires. They are
# slower, so the hold buffers that they make spare come out below with the
# others.
set vt_slack [setting_from_env VT_SWAP_SLACK $vt_swap_slack]
if {$vt_slack ne ""} {
  lassign [swap_to_regular [ns $vt_slack] [ns [expr {$setup_margin + $vt_swap_setup_margin}]] $vt_swap_batch] candidates swapped
  puts "eco: $swapped of $candidates cells with [expr {1000 * $vt_slack}] ps of setup slack swapped to regular threshold"
  dict set stage_figures eco_vt_swapped $swapped
  report_figures "regular-threshold swap"
}

set spare_margin [setting_from_env SPARE_HOLD_MARGIN $spare_hold_margin]
set failing [failing_scenes]
if {[llength $failing] == 0 && $spare_margin eq "" && $vt_slack eq ""} {
  puts "eco: every scene meets the margins, so the routed database passes unchanged"
  dict set stage_figures eco_changed_nets 0
  write_stage
  write_figures
  return
}

# With the spare hold buffers taken out, their merged nets are routed and
# extracted before anything is repaired, since repair on nets without wires
# puts them back. Then rounds of repair follow while a margin is missed.
set changed_total 0
set round 0
if {$spare_margin ne ""} {
  incr round
  set snapshot [layout_snapshot]
  global_route -start_incremental
  # Paths from the input ports keep their own margin, raised as much
  set port_spare_margin $spare_margin
  if {$port_hold_margin ne ""} {
    set port_spare_margin [expr {$spare_margin - $hold_margin + $port_hold_margin}]
  }
  set removed [remove_spare_hold_buffers $spare_margin $port_spare_margin]
  puts "eco: $removed spare hold buffers removed"
  dict set stage_figures eco_spare_hold_removed $removed
  set changed [unroute_changed_nets $snapshot]
  puts "eco: $changed nets to route again"
  incr changed_total $changed
  global_route -end_incremental
  finish_detailed_route "spare hold buffers removed"
  set failing [failing_scenes]
}
while {[llength $failing] > 0 && $round < 3} {
  incr round
  set snapshot [layout_snapshot]
  global_route -start_incremental
  puts "eco: round $round, repairing [join $failing {, }]"
  repair_setup_and_hold
  legalize_new_cells $snapshot
  set changed [unroute_changed_nets $snapshot]
  puts "eco: $changed nets to route again"
  incr changed_total $changed
  global_route -end_incremental
  finish_detailed_route "after round $round of the ECO"
  set failing [failing_scenes]
}
dict set stage_figures eco_changed_nets $changed_total
if {$round == 0} {
  write_stage
}
write_figures
