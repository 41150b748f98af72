# Floorplan and scan targets, held against a floorplan or placed DEF and the flow's settings

source flow/settings.tcl
source flow/scan.tcl

# A floorplan DEF is held to utilization, outline, macros, pins and settings.
# A placed one is held to all of these but utilization, and to the rules and
# the scan chains as well.
set stage [setting_from_env CHECK_STAGE placed]
set def_file [setting_from_env CHECK_DEF $results_dir/4_place_detail.def]

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "check: pass  $name: $detail"
  } else {
    puts "check: FAIL  $name: $detail"
    incr failures
  }
}

read_kit_lefs
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Settings against the targets
result settings:utilization [expr {$target_utilization == 0.46}] "target $target_utilization"
result settings:aspect [expr {$core_aspect == 1.25}] "core aspect $core_aspect"
set signal_low [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set signal_high [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
result settings:signal_layers [expr {$signal_low >= 1 && $signal_high <= 7}] "signals on [join $signal_layers -]"
result settings:clock_trunks [expr {$clock_trunk_layers eq {M5 M7}}] "clock trunks on [join $clock_trunk_layers -]"
result settings:reserved_tracks [expr {$reserved_layers eq {M6 M7} && $reserved_every == 4}] "every $reserved_every track of $reserved_layers"
result settings:padding [expr {$padding_sites == 1 && $padding_min_signal_pins == 5}] "$padding_sites site beside cells with $padding_min_signal_pins or more signal pins"
result settings:scan_chains [expr {$scan_chains == 16}] "$scan_chains chains"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
# One row or one site more or less moves the aspect by about 0.002
result outline:core_aspect [expr {abs($core_height / $core_width - 1.25) <= 0.002}] \
  [format "core %.3f x %.3f um, aspect %.4f" $core_width $core_height [expr {$core_height / $core_width}]]
result outline:die_aspect [expr {abs($die_height / $die_width - 1.25) <= 0.002}] \
  [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_height / $die_width}]]

# Utilization of the netlist's cells and the macros, before taps and repairs.
# The core is whole sites by whole rows at an aspect of 1.25, and the nearest
# such core lies within 0.06 points of the target, so 0.1 points are allowed.
if {$stage eq "floorplan"} {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  result floorplan:utilization [expr {abs($utilization - 46.0) <= 0.1}] \
    [format "cells %.1f um2 and macros %.1f um2 over a core of %.1f um2: %.3f%%" \
       $cell_area $macro_area [expr {$core_width * $core_height}] $utilization]
}

# Macros
set macros {}
set macro_counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict incr macro_counts [[$inst getMaster] getName]
  }
}
set expected [dict create $bank_master 8 $state_master 1 $page_list_master 1]
result macros:count [expr {[lsort -stride 2 $macro_counts] eq [lsort -stride 2 $expected]}] "$macro_counts"
# Macro pins must sit on the M4 tracks, or the router finds no access point
set m4_tracks [dict create]
foreach y [[$block findTrackGrid [$tech findLayer M4]] getGridY] {
  dict set m4_tracks $y 1
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_sites [expr {([$box xMin] - [$core xMin]) % round($site_width * $dbu) == 0}]
  set pin_x 0.0
  set pins 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    if {![dict exists $m4_tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]} {
      incr off_track
    }
    incr pins
  }
  set on_rows [expr {$on_sites && $off_track == 0}]
  set facing_east [expr {$pins > 0 && $pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0}]
  set status [$inst getPlacementStatus]
  result macro:$name [expr {$inside && $on_rows && $facing_east && $status in {FIRM LOCKED COVER}}] \
    [format "(%.3f, %.3f) %s %s, inside core %d, on sites and pins on tracks %d, pins east %d" \
       [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $status $inside $on_rows $facing_east]
}

# Bank columns and halves
set banks [lmap inst $macros {expr {[[$inst getMaster] getName] eq $bank_master ? $inst : [continue]}}]
set columns [lsort -integer -unique [lmap bank $banks {[$bank getBBox] xMin}]]
set layout_ok [expr {[llength $columns] == 2}]
set detail "columns at [lmap x $columns {um $x}]"
if {$layout_ok} {
  set bank_width [[[lindex $banks 0] getBBox] getDX]
  set column_gap [um [expr {[lindex $columns 1] - [lindex $columns 0] - $bank_width}]]
  set stream_order {}
  foreach bank [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks] {
    regexp $bank_path_pattern [string map {\\ {}} [$bank getName]] -> index
    lappend stream_order [expr {$index < 4 ? "K" : "V"}][expr {$index % 2 == 0 ? "low" : "high"}]
  }
  set west_column [lmap bank $banks {expr {[[$bank getBBox] xMin] == [lindex $columns 0] ? [string map {\\ {}} [$bank getName]] : [continue]}}]
  set west_low [expr {[llength [lsearch -all -regexp $west_column {\[[0246]\]}]] == 4}]
  set south [lrange $stream_order 0 3]
  set north [lrange $stream_order 4 7]
  set halves_ok [expr {[llength [lsearch -all $south V*]] == 4 && [llength [lsearch -all $north K*]] == 4}]
  set layout_ok [expr {$west_low && $halves_ok && $column_gap >= 19.5}]
  append detail [format ", column channel %.2f um, low banks west %d, V south and K north %d" $column_gap $west_low $halves_ok]
}
result macros:bank_array $layout_ok $detail

# Keep-outs around macros
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      set example "[$inst getName] by [$macro getName]"
    }
  }
}
result macros:halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro $example"

# Reserved tracks from the grid, as the flow finds them
set reserved_tracks [dict create]
foreach layer_name $reserved_layers {
  set tracks [preferred_tracks [$tech findLayer $layer_name]]
  set reserved {}
  for {set i 0} {$i < [llength $tracks]} {incr i $reserved_every} {
    lappend reserved [lindex $tracks $i]
  }
  dict set reserved_tracks $layer_name $reserved
}
proc near_reserved {layer_name low high} {
  global reserved_tracks tech
  set layer [$tech findLayer $layer_name]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  foreach track [dict get $reserved_tracks $layer_name] {
    if {$track + $reach > $low && $track - $reach < $high} {
      return $track
    }
  }
  return ""
}

# Pin sides, layers and tracks
set side_of [dict create]
foreach {edge patterns} $pin_groups {
  foreach pattern $patterns {
    dict set side_of $pattern $edge
  }
}
dict set side_of scan_in* north
dict set side_of scan_out* north
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  set want ""
  dict for {pattern edge} $side_of {
    if {[string match $pattern $name]} {
      set want $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    lappend pin_faults "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer_name [[$box getTechLayer] getName]
  set side ""
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  }
  if {$side ne $want} {
    lappend pin_faults "$name on the $side edge, not $want"
  } elseif {$layer_name ni [dict get $pin_layers $side]} {
    lappend pin_faults "$name on $layer_name"
  } elseif {[dict exists $reserved_tracks $layer_name]} {
    set horizontal [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
    set track [expr {$horizontal ? [near_reserved $layer_name [$box yMin] [$box yMax]] : [near_reserved $layer_name [$box xMin] [$box xMax]]}]
    if {$track ne ""} {
      lappend pin_faults "$name on $layer_name beside reserved track [um $track]"
    }
  }
}
result pins:sides_layers_tracks [expr {[llength $pin_faults] == 0}] \
  "$pin_count pins, [llength $pin_faults] faults [lrange $pin_faults 0 4]"

# Signal layers
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high_signal 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  for {set i 0} {$i < [$wire count]} {incr i} {
    $wire getShape $i $shape
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      incr high_signal
      break
    }
  }
}
result layers:signals [expr {$high_signal == 0}] "$high_signal signal nets above [lindex $signal_layers 1]"

if {$stage eq "floorplan"} {
  puts "check: $failures failures"
  exit [expr {$failures > 0}]
}

# Reserved tracks
set obstructed [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer_name [[$box getTechLayer] getName]
  if {![dict exists $reserved_tracks $layer_name]} {
    continue
  }
  set horizontal [expr {[[$box getTechLayer] getDirection] eq "HORIZONTAL"}]
  set centre [expr {$horizontal ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  set full [expr {$horizontal ? [$box getDX] == [$die dx] : [$box getDY] == [$die dy]}]
  if {$full && $centre in [dict get $reserved_tracks $layer_name]} {
    dict incr obstructed $layer_name
  }
}
foreach layer_name $reserved_layers {
  set have [expr {[dict exists $obstructed $layer_name] ? [dict get $obstructed $layer_name] : 0}]
  set want [llength [dict get $reserved_tracks $layer_name]]
  result tracks:obstructed:$layer_name [expr {$have == $want}] "$have of $want reserved tracks obstructed over the die"
}
set supply_faults 0
set supply_shapes 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    result grid:$net_name 0 "no net"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set shapes {}
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes]}]
        lassign [$box getViaXY] x y
        foreach via_box $boxes {
          set layer [$via_box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $reserved_layers} {
            lappend shapes [list [$layer getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                                                  [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] in $reserved_layers} {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach shape $shapes {
        lassign $shape layer_name x1 y1 x2 y2
        incr supply_shapes
        set horizontal [expr {[[$tech findLayer $layer_name] getDirection] eq "HORIZONTAL"}]
        if {[near_reserved $layer_name {*}[expr {$horizontal ? [list $y1 $y2] : [list $x1 $x2]}]] ne ""} {
          incr supply_faults
        }
      }
    }
  }
}
result tracks:supply [expr {$supply_shapes > 0 && $supply_faults == 0}] "$supply_faults of $supply_shapes supply shapes on M6 and M7 too near a reserved track"

# Padding
set rows [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set site [expr {round($site_width * $dbu)}]
set padded 0
set crowded 0
set example ""
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x1 x2 inst
    set signal_pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins < $padding_min_signal_pins} {
      continue
    }
    incr padded
    set left_gap [expr {$i > 0 ? $x1 - [lindex $cells $i-1 1] : $site}]
    set right_gap [expr {$i < [llength $cells] - 1 ? [lindex $cells $i+1 0] - $x2 : $site}]
    if {$left_gap < $padding_sites * $site || $right_gap < $padding_sites * $site} {
      incr crowded
      set example [$inst getName]
    }
  }
}
result padding [expr {$padded > 0 && $crowded == 0}] "$crowded of $padded cells with $padding_min_signal_pins or more signal pins lack a free site beside them $example"

# Scan chains, traced from each scan input through buffers and inverter
# pairs to the next scan input pin, and on to the scan output
proc repeater_kind {master_name} {
  if {[regexp {^(CK)?INV} $master_name]} {
    return inverter
  } elseif {[regexp {^(BUF|HB)} $master_name]} {
    return buffer
  }
  return ""
}

# Whether a net is scan_en itself or reached from it through buffers, not inverted
proc from_scan_enable {net} {
  set parity 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne "" && [$port getName] eq "scan_en"} {
      return [expr {$parity == 0}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [set kind [repeater_kind [[$driver getMaster] getName]]] eq ""} {
      return 0
    }
    set parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A chain passes repeaters and, at its end, an AND with scan_en
proc scan_loads {net} {
  set found {}
  set inverted {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[set kind [repeater_kind $master_name]] ne ""} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$kind eq "inverter" ? 1 - $parity : $parity}]]
        }
      } elseif {[string match AND2x* $master_name]} {
        set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
        set output [$inst findITerm Y]
        if {[from_scan_enable [$other getNet]] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $parity]
        }
      }
    }
  }
  return $found
}

# The clock tree stage stitches the chains again, so a DEF with a clock tree
# is held to that stage's chain file and an earlier one to the scan stage's
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
set chain_file [setting_from_env CHECK_CHAINS \
  [expr {$clock_nets > 0 ? "$results_dir/5_cts_scan_chains.txt" : "$results_dir/scan_chains.txt"}]]

set listed [dict create]
set listed_header [dict create]
if {[file exists $chain_file]} {
  set file [open $chain_file]
  foreach line [split [read $file] "\n"] {
    if {[string match chain* $line]} {
      dict set listed_header [lindex $line 1] [lrange $line 2 end]
    } elseif {[regexp {^[0-9]} $line]} {
      lassign $line index position name inverted
      dict lappend listed $index [list $name $inverted]
    }
  }
  close $file
}
result scan:chain_list [file exists $chain_file] $chain_file

set chained [dict create]
set chain_summary {}
set pclk_chains 0
set clk_lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result scan:chain$index 0 "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$port getNet]
  set order {}
  set clocks [dict create]
  set parity 0
  set fault ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after [llength $order] flops"
      break
    }
    lassign [lindex $loads 0] kind object extra
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]" || $extra != 0} {
        set fault "ends at $object with inversion $extra"
      }
      break
    }
    if {$extra != 0} {
      set fault "odd inverters before [$object getName]"
      break
    }
    set name [string map {\\ {}} [$object getName]]
    if {[dict exists $chained $name]} {
      set fault "$name already chained"
      break
    }
    dict set chained $name $index
    lappend order [list $name [expr {[llength $order] % 2}]]
    dict incr clocks [clock_source [$object findITerm CLK]]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set fault "$name has no output net"
      break
    }
  }
  set clock_names [dict keys $clocks]
  if {$fault eq "" && [llength $clock_names] != 1} {
    set fault "clocks $clocks"
  }
  if {$fault eq "" && (![dict exists $listed $index] || [dict get $listed $index] ne $order)} {
    set fault "differs from the chain list"
  }
  if {$clock_names eq "pclk"} {
    incr pclk_chains
  } elseif {$clock_names eq "clk"} {
    lappend clk_lengths [llength $order]
  }
  result scan:chain$index [expr {$fault eq ""}] "[llength $order] flops on $clock_names $fault"
}

set scan_flops 0
set unchained {}
set first_stages {}
set pclk_flops 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match $scan_excluded_pattern $name]} {
    lappend first_stages $inst
  }
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  incr scan_flops
  if {![dict exists $chained $name]} {
    lappend unchained $name
  }
  if {[clock_source [$inst findITerm CLK]] eq "pclk"} {
    incr pclk_flops
  }
}
result scan:all_flops [expr {[llength $unchained] == 0}] "[dict size $chained] of $scan_flops scan flops in chains [lrange $unchained 0 4]"
result scan:pclk_chain [expr {$pclk_chains == 1}] "$pclk_chains chain on pclk, $pclk_flops pclk flops in all"
set clk_balanced [expr {[llength $clk_lengths] > 0 && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] <= 1}]
result scan:clk_chains $clk_balanced "clk chain lengths [lsort -integer -unique $clk_lengths]"

# Synchronizer first stages stay out of the chains and feed no scan input
set stage_faults {}
foreach inst $first_stages {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $chained $name] || [string match SDF* [[$inst getMaster] getName]]} {
    lappend stage_faults "$name is a scan flop"
  }
  set output [$inst findITerm QN]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [scan_loads [$output getNet]]] > 0} {
    lappend stage_faults "$name feeds a scan input"
  }
}
result scan:first_stages [expr {[llength $first_stages] > 0 && [llength $stage_faults] == 0}] \
  "[llength $first_stages] synchronizer first stages [lrange $stage_faults 0 4]"

# Scan enable tree
set enable_faults 0
set enable_cells [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SE] getNet]
  set parity 0
  set reached 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne "" && [$port getName] eq "scan_en"} {
      set reached [expr {$parity == 0}]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [set kind [repeater_kind [[$driver getMaster] getName]]] eq ""} {
      break
    }
    dict set enable_cells [$driver getName] 1
    set parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
    set net [[$driver findITerm A] getNet]
  }
  if {!$reached} {
    incr enable_faults
  }
}
set port_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
result scan:enable [expr {$enable_faults == 0 && [dict size $enable_cells] > 0}] \
  "$enable_faults scan flops not reached from scan_en, [dict size $enable_cells] tree cells, $port_loads loads on the port"

puts "check: $failures failures"
exit [expr {$failures > 0}]
