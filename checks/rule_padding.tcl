# Manufacturability rule: one site of padding beside every cell with many signal pins
#
# Padding is the width of padding_sites sites on each side of the cell, in its
# row. Only cells without signal pins (fillers, decaps and taps) may stand in
# it, and no macro may reach into it.

set check_name rule_padding
source checks/layout.tcl

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding [expr {$padding_sites * $site_width}]

# Cells by row, from west to east
set masters [dict create]
set rows [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {![$inst isPlaced]} {
    check_abort "[$inst getName] is not placed"
  }
  set name [$master getName]
  if {![dict exists $masters $name]} {
    dict set masters $name [signal_pin_count $master]
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict get $masters $name] $inst]
}

set widest 0
dict for {y cells} $rows {
  foreach cell $cells {
    set widest [expr {max($widest, [lindex $cell 1] - [lindex $cell 0])}]
  }
}

set padded 0
set violations 0
set reported 0
proc report_violation {inst side neighbour} {
  global violations reported
  incr violations
  if {$reported < 30} {
    set box [$inst getBBox]
    puts [format "rule_padding: %s (%s) at (%s, %s) has %s on its %s side" [$inst getName] \
            [[$inst getMaster] getName] [micron [$box xMin]] [micron [$box yMin]] $neighbour $side]
    incr reported
  }
}

dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x0 x1 pins inst
    if {$pins < $padding_min_signal_pins} {
      continue
    }
    incr padded

    # West side: every cell that ends inside the padding
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      lassign [lindex $cells $j] other_x0 other_x1 other_pins other
      if {$other_x0 + $widest <= $x0 - $padding} {
        break
      }
      if {$other_x1 > $x0 - $padding && $other_pins > 0} {
        report_violation $inst west [$other getName]
        break
      }
    }

    # East side: every cell that starts inside the padding
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $cells $j] other_x0 other_x1 other_pins other
      if {$other_x0 >= $x1 + $padding} {
        break
      }
      if {$other_pins > 0} {
        report_violation $inst east [$other getName]
        break
      }
    }

    # Macros
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$box yMin] < [expr {$y + [[$inst getMaster] getHeight]}] && [$box yMax] > $y} {
        if {([$box xMax] > $x0 - $padding && [$box xMin] < $x0) || ([$box xMin] < $x1 + $padding && [$box xMax] > $x1)} {
          report_violation $inst side [$macro getName]
        }
      }
    }
  }
}

puts "rule_padding: $padded cells with $padding_min_signal_pins or more signal pins, padding [micron $padding] um a side"
check_result "violations=$violations padded_cells=$padded" [expr {$violations == 0}]
