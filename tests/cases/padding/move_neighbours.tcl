# Case for the padding rule: a copy of a placed DEF in which the east
# neighbours of five padded cells are moved west to abut them, so exactly five
# violations. A sixth neighbour is moved to exactly one site away, which is
# legal and must not count.

source flow/settings.tcl
source checks/kit.tcl
read_case_layout
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Cells by row
set rows [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] $inst]
  }
}

# Padded cells whose east neighbour is an unpadded logic cell one to three sites away
set moved 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells] - 1 && $moved < 6} {incr i} {
    set inst [lindex $cells $i 1]
    set neighbour [lindex $cells [expr {$i + 1}] 1]
    set pins [signal_pin_count [$inst getMaster]]
    set neighbour_pins [signal_pin_count [$neighbour getMaster]]
    if {$pins < $padding_min_signal_pins || $neighbour_pins == 0 || $neighbour_pins >= $padding_min_signal_pins} {
      continue
    }
    set gap [expr {[[$neighbour getBBox] xMin] - [[$inst getBBox] xMax]}]
    if {$gap < $site_width || $gap > 3 * $site_width} {
      continue
    }
    set target [expr {[[$inst getBBox] xMax] + ($moved == 5 ? $site_width : 0)}]
    lassign [$neighbour getLocation] x y
    $neighbour setLocation [expr {$x - ([[$neighbour getBBox] xMin] - $target)}] $y
    puts "case: [$neighbour getName] moved to [expr {$moved == 5 ? "one site from" : "abut"}] [$inst getName]"
    incr moved
    incr i
  }
  if {$moved == 6} {
    break
  }
}
write_def $out_dir/padding_bad.def
