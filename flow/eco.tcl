# Timing ECO on the routed database of kvb, sourced by route.tcl
#
# The routed wires are extracted and timed in every scene. Where setup or
# hold slack is below the repair margins, repair_timing mends it in place:
# only new and resized cells are legalized, the nets whose pins changed or
# moved lose their wires, and the router takes those nets up again.

set block [ord::get_db_block]
extract_wires $results_dir/7_detail_route.spef
report_figures "detailed route, before the ECO"

# Slack below the repair margins in any scene
set failing {}
foreach scene $scenes {
  foreach {kind margin} [list setup $setup_margin hold $hold_margin] {
    if {[dict get $stage_figures ${kind}_wns_$scene] < $margin} {
      lappend failing "$kind in $scene"
    }
  }
}

if {[llength $failing] == 0} {
  puts "eco: every scene meets the margins, so the routed database passes unchanged"
  dict set stage_figures eco_changed_nets 0
  write_stage
  write_figures
  return
}
puts "eco: repairing [join $failing {, }]"

# Cells and net connections as they stand
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

global_route -start_incremental
repair_setup_and_hold

# Unchanged cells are locked while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of new, resized or moved cells, and nets whose pins changed
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [dict exists $changed $name]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"
dict set stage_figures eco_changed_nets [dict size $changed]

global_route -end_incremental
finish_detailed_route "after the ECO"
