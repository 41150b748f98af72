# Timing ECO on the routed database of kvb, sourced by route.tcl
#
# The routed wires are extracted and timed in every scene. Where setup or
# hold slack is below the repair margins, repair_timing mends it in place:
# only new and resized cells are legalized, the nets whose pins changed or
# moved lose their wires, and the router takes those nets up again.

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
set snapshot [layout_snapshot]

global_route -start_incremental
repair_setup_and_hold
legalize_new_cells $snapshot

set changed [unroute_changed_nets $snapshot]
puts "eco: $changed nets to route again"
dict set stage_figures eco_changed_nets $changed

global_route -end_incremental
finish_detailed_route "after the ECO"
