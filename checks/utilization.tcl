# Utilization as the floorplan defines it: logic cells and macros over the core
#
# Taps, fillers and decaps are left out, as they were when the core was sized.

set check_name utilization
source checks/layout.tcl

set tolerance_pct [check_env CHECK_TOLERANCE_PCT]
set cell_area 0
set macro_area 0
set physical_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[signal_pin_count $master] == 0} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  check_abort "$source_file has no core area"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * $target_utilization}]
set square [expr {double($dbu) * $dbu}]
puts [format "utilization: core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] \
        [expr {[$core dy] / double($dbu)}] [expr {$core_area / $square}]]
puts [format "utilization: cells %.1f um2, macros %.1f um2, taps, fillers and decaps %.1f um2 (not counted)" \
        [expr {$cell_area / $square}] [expr {$macro_area / $square}] [expr {$physical_area / $square}]]
check_result [format "pct=%.2f target=%.2f tolerance=%s" $utilization $target $tolerance_pct] \
  [expr {abs($utilization - $target) <= $tolerance_pct}]
