# Share of SLVT cells among the logic cells of a netlist or DEF
#
# Cells without signal pins (fillers, decaps and taps) and macros are not
# counted, because the layout adds them whatever the logic needs.

set check_name slvt_share
source checks/layout.tcl

set limit_pct [check_env CHECK_LIMIT_PCT]
set counts [dict create]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [signal_pin_count $master] == 0} {
    continue
  }
  incr cells
  if {[regexp {_([A-Z]+)$} [$master getName] -> tag]} {
    dict incr counts $tag
    if {$tag eq "SL"} {
      incr slvt
    }
  } else {
    check_abort "no threshold tag in [$master getName]"
  }
}
if {$cells == 0} {
  check_abort "no logic cells in $source_file"
}

set share [expr {100.0 * $slvt / $cells}]
dict for {tag count} $counts {
  puts [format "slvt_share: %-2s %6d cells, %5.1f%%" $tag $count [expr {100.0 * $count / $cells}]]
}
check_result [format "pct=%.1f limit=%s slvt=%d cells=%d" $share $limit_pct $slvt $cells] [expr {$share <= $limit_pct}]
