# Floorplan of kvb

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $threads

read_kit_lefs
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan flops before sizing, so that the core is sized with them
set synthesized_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set synthesized_area [expr {$synthesized_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
swap_scan_flops

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at the target utilization. A core of 4k sites by k rows is exactly
# 1.25 times as tall as wide, so k alone is chosen, nearest the target.
foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set site_ratio [expr {$row_height / ($core_aspect * $site_width)}]
if {abs($site_ratio - round($site_ratio)) > 1e-6} {
  error "floorplan: rows of $row_height um and sites of $site_width um give no whole ratio for aspect $core_aspect"
}
set site_ratio [expr {round($site_ratio)}]
set rows [expr {round(sqrt($core_target / ($site_ratio * $site_width * $row_height)))}]
set sites [expr {$site_ratio * $rows}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
lassign $core_box core_llx core_lly core_urx core_ury

puts [format "floorplan: synthesized cells %.1f um2, with scan %.1f um2 (+%.1f), macros %.1f um2" \
        $synthesized_area $cell_area [expr {$cell_area - $synthesized_area}] $macro_area]
puts [format "floorplan: core %d sites x %d rows = %.3f x %.3f um, %.1f um2, utilization %.3f%%, aspect %.4f" \
        $sites $rows $core_width $core_height [expr {$core_width * $core_height}] [expr {100 * $utilization}] \
        [expr {$core_height / $core_width}]]
puts [format "floorplan: die %.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $platform_dir/openRoad/make_tracks.tcl
source flow/rules.tcl

# Macros by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}
set banks [macros_of $bank_master]
set state_macros [macros_of $state_master]
set page_list_macros [macros_of $page_list_master]
if {[llength $banks] != 8 || [llength $state_macros] != 1 || [llength $page_list_macros] != 1} {
  error "floorplan: expected 8 banks, 1 state and 1 page-list macro, found [llength $banks], [llength $state_macros], [llength $page_list_macros]"
}
set bank_master_db [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master_db getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master_db getHeight] / double($dbu)}]

# Each half of the bank stack holds two banks a halo apart, and the channel
# lies between the halves. The lower K bank of each column is turned R180, so
# that its read pins face those of the bank above and the pair's read bus no
# longer runs past its write pins.
set stack_height [expr {4 * $bank_height + 2 * $macro_halo + $half_channel}]
set north_band [expr {$core_height - $south_band - $stack_height}]
puts [format "floorplan: bank stack 4 x %.1f + 2 x %.1f halo + %.1f channel = %.1f um; south band %.1f, north band %.1f of %.1f um" \
        $bank_height $macro_halo $half_channel $stack_height $south_band $north_band $core_height]
if {$north_band < $north_band_min} {
  error "floorplan: the north band of $north_band um is under $north_band_min um"
}

# Macro positions on whole rows and sites
proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-9) : ceil($steps - 1e-9)}]
  return [expr {$origin + $steps * $step}]
}
# The M5 straps of the grid stand at a fixed step from the middle of two
# reserved M7 tracks. Each macro's pin edge goes midway between two straps,
# so that no strap runs along its pins.
set strap_phase [expr {([lindex [dict get $reserved_tracks M7] 0] + $reserved_every * [[$tech findLayer M7] getPitch] / 2) / double($dbu)}]
set strap_step [expr {$strap5_pitch / 2}]
proc pin_edge_clear {x width} {
  global strap_phase strap_step core_llx site_width
  set edge [expr {$x + $width}]
  set gap [expr {floor(($edge - $strap_phase) / $strap_step)}]
  set edge [expr {$strap_phase + ($gap + 0.5) * $strap_step}]
  return [expr {$core_llx + round(($edge - $width - $core_llx) / $site_width) * $site_width}]
}

set west_column_x [pin_edge_clear [expr {$core_llx + $west_strip}] $bank_width]
set east_column_x [pin_edge_clear [expr {$west_column_x + $bank_width + $column_channel}] $bank_width]
set east_strip [expr {$core_urx - $east_column_x - $bank_width}]
puts [format "floorplan: west strip %.2f, columns at %.2f and %.2f, column channel %.2f, east strip %.2f um" \
        [expr {$west_column_x - $core_llx}] $west_column_x $east_column_x \
        [expr {$east_column_x - $west_column_x - $bank_width}] $east_strip]

set stack_y [snap [expr {$core_lly + $south_band}] $core_lly $row_height up]
set bank_step [snap [expr {$bank_height + $macro_halo}] 0 $row_height up]
set channel_step [snap [expr {$bank_height + $half_channel}] 0 $row_height up]
set half_rows [dict create \
  V1 $stack_y \
  V0 [expr {$stack_y + $bank_step}] \
  K0 [expr {$stack_y + $bank_step + $channel_step}] \
  K1 [expr {$stack_y + 2 * $bank_step + $channel_step}]]
set channel_y [expr {$stack_y + $bank_step + $bank_height + ($channel_step - $bank_height) / 2}]

# Bank role from the generate index in its path
foreach bank $banks {
  set name [$bank getName]
  if {![regexp $bank_path_pattern [string map {\\ {}} $name] -> index]} {
    error "floorplan: bank $name does not match $bank_path_pattern"
  }
  set stream [expr {$index < 4 ? "K" : "V"}]
  set pair [expr {($index % 4) / 2}]
  set half [expr {$index % 2 == 0 ? "low" : "high"}]
  set x [expr {$half eq "low" ? $west_column_x : $east_column_x}]
  set y [dict get $half_rows $stream$pair]
  # Without -exact the macro moves the few nm that put its pins on the routing
  # tracks; an exact row position left every macro pin without an access point.
  set orientation [expr {"$stream$pair" in $turned_banks || [list $stream$pair $half] in $turned_banks ? "R180" : "MY"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "floorplan: bank %-32s %s pair %d %-4s at (%.3f, %.3f) %s" $name $stream $pair $half $x $y $orientation]
}

# Page list in the north-west corner, state macro in the east strip beside the V banks
set page_list [lindex $page_list_macros 0]
set page_list_master_db [$page_list getMaster]
set page_list_x [pin_edge_clear $core_llx [expr {[$page_list_master_db getWidth] / double($dbu)}]]
set page_list_y [snap [expr {$core_ury - [$page_list_master_db getHeight] / double($dbu)}] $core_lly $row_height down]
place_macro -macro_name [$page_list getName] -location [list $page_list_x $page_list_y] -orientation MY
set page_list_box [list $page_list_x $page_list_y \
  [expr {$page_list_x + [$page_list_master_db getWidth] / double($dbu)}] [expr {$page_list_y + [$page_list_master_db getHeight] / double($dbu)}]]

set state [lindex $state_macros 0]
set state_height [expr {[[$state getMaster] getHeight] / double($dbu)}]
set state_x [pin_edge_clear [expr {$east_column_x + $bank_width + $state_macro_gap}] [expr {[[$state getMaster] getWidth] / double($dbu)}]]
if {$state_macro_place eq "high"} {
  set state_y [snap [expr {[dict get $half_rows V0] + $bank_height - $state_height}] $core_lly $row_height down]
} else {
  set state_y [snap [expr {([dict get $half_rows V1] + [dict get $half_rows V0] + $bank_height - $state_height) / 2}] $core_lly $row_height down]
}
place_macro -macro_name [$state getName] -location [list $state_x $state_y] -orientation MY
puts [format "floorplan: page list %s at (%.3f, %.3f) MY, state %s at (%.3f, %.3f) MY" \
        [$page_list getName] $page_list_x $page_list_y [$state getName] $state_x $state_y]

foreach inst [concat $banks $state_macros $page_list_macros] {
  $inst setPlacementStatus FIRM
}

# Cell-free lanes along the pin faces of both columns, over the whole stack,
# for the buses that run past the pin fields. Each lane starts four sites past
# the halo, so that the two-site cap at the end of every row stays outside it,
# because placement stops on a fixed cell under a blockage.
set stack_top [expr {[dict get $half_rows K1] + $bank_height}]
foreach x [list $west_column_x $east_column_x] {
  set lane_x [expr {$x + $bank_width + $macro_halo + 4 * $site_width}]
  create_blockage -region [list $lane_x $stack_y [expr {$lane_x + $pin_lane}] $stack_top]
  puts [format "floorplan: lane %.3f to %.3f um, from %.3f to %.3f um" $lane_x [expr {$lane_x + $pin_lane}] $stack_y $stack_top]
}

# Density caps beside the read fields named in read_field_caps, from the
# lane's outer edge. A mirrored bank has its read field at its lower edge, a
# turned one at its upper edge.
foreach cap $read_field_caps {
  lassign $cap row half density width height
  set x [expr {$half eq "low" ? $west_column_x : $east_column_x}]
  set y [dict get $half_rows $row]
  if {$row in $turned_banks || [list $row $half] in $turned_banks} {
    set y [expr {$y + $bank_height - $height}]
  }
  set cap_x [expr {$x + $bank_width + $macro_halo + 4 * $site_width + $pin_lane}]
  create_blockage -region [list $cap_x $y [expr {$cap_x + $width}] [expr {$y + $height}]] -max_density $density
  puts [format "floorplan: density at most %d%% from %.3f to %.3f um, from %.3f to %.3f um, beside the read field of %s %s" \
          $density $cap_x [expr {$cap_x + $width}] $y [expr {$y + $height}] $row $half]
}

# Density caps across the seams named in seam_caps, from the read field of
# the lower bank, which is turned, to that of the upper bank, which is
# mirrored, with the halo gap between them
foreach cap $seam_caps {
  lassign $cap lower upper half density width height
  set x [expr {$half eq "low" ? $west_column_x : $east_column_x}]
  set from_y [expr {[dict get $half_rows $lower] + $bank_height - $height}]
  set to_y [expr {[dict get $half_rows $upper] + $height}]
  set cap_x [expr {$x + $bank_width + $macro_halo + 4 * $site_width + $pin_lane}]
  create_blockage -region [list $cap_x $from_y [expr {$cap_x + $width}] $to_y] -max_density $density
  puts [format "floorplan: density at most %d%% from %.3f to %.3f um, from %.3f to %.3f um, across the seam of %s and %s %s" \
          $density $cap_x [expr {$cap_x + $width}] $from_y $to_y $lower $upper $half]
}

# Density caps beside every bank's write field, from the lane's outer edge,
# over the height of its write data pins and half a micron either side
if {$write_field_cap ne ""} {
  lassign $write_field_cap density width
  foreach bank $banks {
    set low Inf
    set high -Inf
    foreach iterm [$bank getITerms] {
      if {[string match wd_in* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set low [expr {min($low, [$box yMin] / double($dbu))}]
        set high [expr {max($high, [$box yMax] / double($dbu))}]
      }
    }
    if {$low == Inf} {
      error "floorplan: [$bank getName] has no write data pins"
    }
    set cap_x [expr {[[$bank getBBox] xMax] / double($dbu) + $macro_halo + 4 * $site_width + $pin_lane}]
    set from_y [expr {$low - 0.5}]
    set to_y [expr {$high + 0.5}]
    create_blockage -region [list $cap_x $from_y [expr {$cap_x + $width}] $to_y] -max_density $density
    puts [format "floorplan: density at most %d%% from %.3f to %.3f um, from %.3f to %.3f um, beside the write field of %s" \
            $density $cap_x [expr {$cap_x + $width}] $from_y $to_y [$bank getName]]
  }
}

# Lanes widened beside the banks named in bus_lanes, past the outer edge of
# the pin lane
foreach bus_lane $bus_lanes {
  lassign $bus_lane row half width from
  set x [expr {$half eq "low" ? $west_column_x : $east_column_x}]
  set lane_x [expr {$x + $bank_width + $macro_halo + 4 * $site_width + $pin_lane}]
  set low_y [dict get $half_rows $row]
  create_blockage -region [list $lane_x [expr {$low_y + $from}] [expr {$lane_x + $width}] [expr {$low_y + $bank_height}]]
  puts [format "floorplan: lane widened from %.3f to %.3f um, from %.3f to %.3f um, beside %s %s" \
          $lane_x [expr {$lane_x + $width}] [expr {$low_y + $from}] [expr {$low_y + $bank_height}] $row $half]
}

# Density caps past the widened lanes named in lane_caps, over the same height
foreach lane_cap $lane_caps {
  lassign $lane_cap row half density width
  set lane [lsearch -inline -index 0 [lsearch -all -inline -index 1 $bus_lanes $half] $row]
  if {$lane eq ""} {
    error "floorplan: lane_caps names $row $half, which bus_lanes does not widen"
  }
  set x [expr {$half eq "low" ? $west_column_x : $east_column_x}]
  set cap_x [expr {$x + $bank_width + $macro_halo + 4 * $site_width + $pin_lane + [lindex $lane 2]}]
  set low_y [dict get $half_rows $row]
  set from_y [expr {$low_y + [lindex $lane 3]}]
  create_blockage -region [list $cap_x $from_y [expr {$cap_x + $width}] [expr {$low_y + $bank_height}]] -max_density $density
  puts [format "floorplan: density at most %d%% from %.3f to %.3f um, from %.3f to %.3f um, past the widened lane of %s %s" \
          $density $cap_x [expr {$cap_x + $width}] $from_y [expr {$low_y + $bank_height}] $row $half]
}

# Taps, with rows cut a halo away from the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/pins.tcl

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
