# Routing and repair of the functional ECO, sourced by route.tcl
#
# The patch stage left its new cells placed and its changed nets unrouted or
# with the wires of pins that it took away. Those nets are routed first, so
# that the patched paths can be timed on real wires. Repair may then touch
# only the patch: every other cell and net is dont_touch, and the cells of
# the release stay locked while new ones are legalized.

set block [ord::get_db_block]

# Cells and nets of the patch. Its new nets may be repaired; the nets of the
# release that gained or lost a pin (a clock leaf, the scan enable, register
# outputs) are only routed again.
set changes_file [setting_from_env ECO_CHANGES $results_dir/11_eco_patch_changes.txt]
set patch_cells [dict create]
set patch_nets [dict create]
set new_nets [dict create]
set file [open $changes_file]
foreach line [split [read $file] \n] {
  if {[regexp {^added\s+(\S+)} $line -> name]} {
    dict set patch_cells $name 1
  } elseif {[regexp {^net\s+(\S+)\s+(new|changed)$} $line -> name kind]} {
    dict set patch_nets $name 1
    if {$kind eq "new"} {
      dict set new_nets $name 1
    }
  }
}
close $file
if {[dict size $patch_cells] == 0} {
  error "eco_route: $changes_file names no added cell"
}
foreach name [dict keys $patch_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_route: $name of the patch is not in the database"
  }
}
puts "eco_route: [dict size $patch_cells] cells and [dict size $patch_nets] nets in the patch"

proc route_nets_again {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# First route of the patch
set congestion_report $results_dir/12_eco_route_congestion.rpt
file delete $congestion_report
global_route -start_incremental
route_nets_again [dict keys $patch_nets]
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
set first_overflow [drc_count $congestion_report]
if {$first_overflow > [setting_from_env ROUTE_OVERFLOW_LIMIT 0] && ![setting_from_env ROUTE_ANYWAY 0]} {
  error "eco_route: the incremental global route left $first_overflow congested cells"
}
route_in_detail $results_dir/12_eco_route_first_drc.rpt
extract_wires $results_dir/12_eco_route_first.spef
report_figures "patch routed"
set patched [dict create {*}$stage_figures]

# Repair of slew, load and timing on the patched paths alone. The spare
# cells are dont_touch already and stay so.
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

set snapshot [layout_snapshot]
global_route -start_incremental
repair_design
repair_setup_and_hold
legalize_new_cells $snapshot
set changed [unroute_changed_nets $snapshot]
puts "eco_route: repair changed $changed nets"
dict set stage_figures eco_repair_nets $changed
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
dict set stage_figures overflow_cells [expr {max($first_overflow, [drc_count $congestion_report])}]

foreach object $held {
  $object setDoNotTouch 0
}
finish_detailed_route "after the ECO"

# Before and after the repair
foreach key [lsort [dict keys $patched]] {
  if {[string match *_wns_* $key]} {
    puts [format "eco_route: %-22s %8s -> %8s" $key [dict get $patched $key] [dict get $stage_figures $key]]
  }
}
