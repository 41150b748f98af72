# Cell density and global-route congestion by region, from the banks on a DEF

source flow/settings.tcl
set def_file [setting_from_env REGION_DEF $results_dir/4_place_detail.def]
set congestion_file [setting_from_env REGION_CONGESTION ""]

if {![file readable $def_file]} {
  error "region: no DEF at $def_file"
}
if {$congestion_file ne "" && ![file readable $congestion_file]} {
  error "region: no congestion report at $congestion_file"
}
read_kit_lefs
read_def $def_file

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getRows]] == 0} {
  error "region: $def_file holds no rows"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Bank columns, stack and the channel between the K and V halves
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "region: expected 8 banks of $bank_master in $def_file, found [llength $banks]"
}
set columns [lsort -integer -unique [lmap bank $banks {[$bank getBBox] xMin}]]
if {[llength $columns] != 2} {
  error "region: expected 2 bank columns, found [llength $columns]"
}
lassign $columns low_x high_x
set bank_width [[[lindex $banks 0] getBBox] getDX]
set low_right [expr {$low_x + $bank_width}]
set high_right [expr {$high_x + $bank_width}]

set low_banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap bank $banks {expr {[[$bank getBBox] xMin] == $low_x ? $bank : [continue]}}]]
set stack_bottom [[[lindex $low_banks 0] getBBox] yMin]
set stack_top [[[lindex $low_banks end] getBBox] yMax]
set channel_bottom 0
set channel_top 0
for {set i 1} {$i < [llength $low_banks]} {incr i} {
  set below [[[lindex $low_banks $i-1] getBBox] yMax]
  set above [[[lindex $low_banks $i] getBBox] yMin]
  if {$above - $below > $channel_top - $channel_bottom} {
    set channel_bottom $below
    set channel_top $above
  }
}
set channel_middle [expr {($channel_bottom + $channel_top) / 2}]

# Regions as lists of boxes, none overlapping
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_llx core_lly core_urx core_ury
set regions [list \
  "north band" [list [list $core_llx $stack_top $core_urx $core_ury]] \
  "west strip" [list [list $core_llx $stack_bottom $low_x $stack_top]] \
  "low column" [list [list $low_x $stack_bottom $low_right $channel_bottom] [list $low_x $channel_top $low_right $stack_top]] \
  "column channel" [list [list $low_right $stack_bottom $high_x $channel_bottom] [list $low_right $channel_top $high_x $stack_top]] \
  "high column" [list [list $high_x $stack_bottom $high_right $channel_bottom] [list $high_x $channel_top $high_right $stack_top]] \
  "K/V channel" [list [list $low_x $channel_bottom $high_right $channel_top]] \
  "east strip, K" [list [list $high_right $channel_middle $core_urx $stack_top]] \
  "east strip, V" [list [list $high_right $stack_bottom $core_urx $channel_middle]] \
  "south band" [list [list $core_llx $core_lly $core_urx $stack_bottom]]]

proc region_of {x y} {
  global regions
  foreach {name boxes} $regions {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        return $name
      }
    }
  }
  return ""
}

proc overlap {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  set dx [expr {min($x2, $bx2) - max($x1, $bx1)}]
  set dy [expr {min($y2, $by2) - max($y1, $by1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

proc overlap_box {box x1 y1 x2 y2} {
  lassign $box bx1 by1 bx2 by2
  return [list [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}] [expr {min($x2, $bx2)}] [expr {min($y2, $by2)}]]
}

# Hard placement blockages, which take their rows out of the free area
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Free area of each region, its rows less the hard blockages on them
set free [dict create]
set cell_area [dict create]
set cell_count [dict create]
set markers [dict create]
foreach {name boxes} $regions {
  dict set free $name 0.0
  dict set cell_area $name 0.0
  dict set cell_count $name 0
  dict set markers $name 0
}
dict set markers "core margin" 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach {name boxes} $regions {
    foreach box $boxes {
      set part [overlap_box $box [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
      set area [overlap $part {*}$part]
      foreach blocked $hard_blockages {
        set area [expr {$area - [overlap $blocked {*}$part]}]
      }
      dict set free $name [expr {[dict get $free $name] + $area}]
    }
  }
}

# Logic cells by centre; taps and fillers have no signal pins and are left out
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    continue
  }
  set box [$inst getBBox]
  set name [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$name eq ""} {
    error "region: [$inst getName] lies outside every region"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
  dict incr cell_count $name
  set total_area [expr {$total_area + $area}]
}

# Congested routing cells by the centre of each marker's box
set congested 0
if {$congestion_file ne ""} {
  set file [open $congestion_file]
  set lines [split [read $file] "\n"]
  close $file
  set pending ""
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      if {$pending ne ""} {
        error "region: no box for the marker \"$pending\" in $congestion_file"
      }
      set pending $kind
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      if {$pending eq ""} {
        error "region: box without a marker in $congestion_file: $line"
      }
      set name [region_of [expr {round(($x1 + $x2) / 2 * $dbu)}] [expr {round(($y1 + $y2) / 2 * $dbu)}]]
      if {$name eq ""} {
        set name "core margin"
      }
      dict incr markers $name
      incr congested
      set pending ""
    } elseif {![regexp {^\s*(srcs|comment):} $line] && [string trim $line] ne ""} {
      error "region: unexpected line in $congestion_file: $line"
    }
  }
  if {$pending ne ""} {
    error "region: no box for the marker \"$pending\" in $congestion_file"
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc um2 {value} {
  global dbu
  return [expr {$value / double($dbu) / $dbu}]
}

puts [format "region: bank columns at %.2f and %.2f um, stack %.2f to %.2f um, K/V channel %.2f to %.2f um" \
        [um $low_x] [um $high_x] [um $stack_bottom] [um $stack_top] [um $channel_bottom] [um $channel_top]]
puts [format "region: %-15s %9s %9s %7s %9s %7s %9s" name width_um rows_um2 cells cells_um2 density congested]
foreach {name boxes} $regions {
  set width [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}]
  set rows [dict get $free $name]
  set density [expr {$rows > 0 ? 100 * [dict get $cell_area $name] / $rows : 0.0}]
  puts [format "region: %-15s %9.2f %9.1f %7d %9.1f %6.1f%% %9s" "$name" [um $width] [um2 $rows] \
          [dict get $cell_count $name] [um2 [dict get $cell_area $name]] $density \
          [expr {$congestion_file eq "" ? "-" : [dict get $markers $name]}]]
}
if {$congestion_file ne ""} {
  puts [format "region: %-15s %9s %9s %7s %9s %7s %9s" "core margin" - - - - - [dict get $markers "core margin"]]
}
puts [format "region: all cells %.1f um2, congested routing cells %s, from %s" [um2 $total_area] \
        [expr {$congestion_file eq "" ? "not read" : $congested}] $def_file]
