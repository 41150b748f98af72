# Pin placement by interface, and the pin order file
#
# Sourced by the floorplan, which sets core_box, channel_y, page_list_box and reserved_tracks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Free tracks of each pin layer, less the reserved ones
set free_tracks [dict create]
set used_tracks [dict create]
foreach {edge layers} $pin_layers {
  foreach layer_name $layers {
    if {[dict exists $free_tracks $layer_name]} {
      continue
    }
    set tracks [preferred_tracks [$tech findLayer $layer_name]]
    if {[dict exists $reserved_tracks $layer_name]} {
      set reserved [dict get $reserved_tracks $layer_name]
      set tracks [lmap track $tracks {expr {$track in $reserved ? [continue] : $track}}]
    }
    dict set free_tracks $layer_name $tracks
    dict set used_tracks $layer_name {}
  }
}

proc nearest_free_track {layer_name position} {
  global free_tracks used_tracks
  set tracks [dict get $free_tracks $layer_name]
  set used [dict get $used_tracks $layer_name]
  set index [lsearch -integer -sorted -bisect $tracks $position]
  for {set step 0} {$step < [llength $tracks]} {incr step} {
    foreach candidate [list [expr {$index + $step}] [expr {$index - $step + 1}]] {
      if {$candidate < 0 || $candidate >= [llength $tracks]} {
        continue
      }
      set track [lindex $tracks $candidate]
      if {![dict exists $used $track]} {
        dict set used_tracks $layer_name $track 1
        return $track
      }
    }
  }
  error "pins: no free $layer_name track near $position"
}

# Places ports in order at even steps from one end of a stretch of an edge to
# the other, on alternate layers, each on the nearest free track
set pin_order {}
proc place_pin_row {edge ports first last} {
  global block dbu die pin_layers pin_length tech pin_order
  set layers [dict get $pin_layers $edge]
  set count [llength $ports]
  set step [expr {($last - $first) / double($count)}]
  set index 0
  foreach port $ports {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer_name] getWidth] / double($dbu)}]
    set along [expr {round(($first + ($index + 0.5) * $step) * $dbu)}]
    set track [expr {[nearest_free_track $layer_name $along] / double($dbu)}]
    switch $edge {
      west {
        set location [list [expr {[$die xMin] / double($dbu) + $pin_length / 2}] $track]
        set size [list $pin_length $width]
      }
      east {
        set location [list [expr {[$die xMax] / double($dbu) - $pin_length / 2}] $track]
        set size [list $pin_length $width]
      }
      north {
        set location [list $track [expr {[$die yMax] / double($dbu) - $pin_length / 2}]]
        set size [list $width $pin_length]
      }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
    lappend pin_order [list $edge $layer_name {*}$location $port]
    incr index
  }
}

# Ports by interface
set all_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  set name [$bterm getName]
  expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $name}
}]]
set remaining $all_ports
set group_ports [dict create]
foreach {edge patterns} $pin_groups {
  foreach pattern $patterns {
    set matched {}
    foreach port $remaining {
      if {[string match $pattern $port]} {
        lappend matched $port
      }
    }
    set remaining [lmap port $remaining {expr {$port in $matched ? [continue] : $port}}]
    dict set group_ports $pattern $matched
  }
}
set scan_ports [lsearch -all -inline -regexp $remaining {^scan_(in|out)\[}]
set remaining [lmap port $remaining {expr {$port in $scan_ports ? [continue] : $port}}]
if {[llength $remaining] > 0} {
  error "pins: ports with no edge: $remaining"
}
proc ports_of {patterns} {
  global group_ports
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[dict get $group_ports $pattern]
  }
  return $ports
}

lassign $core_box core_llx core_lly core_urx core_ury
set edge_margin 1.0

# West edge, descriptors by the page list and then AXI, from north to south
place_pin_row west [ports_of [dict get $pin_groups west]] \
  [expr {[lindex $page_list_box 1] - $macro_halo - $edge_margin}] [expr {$core_lly + $edge_margin}]

# East edge, the K stream beside the K banks and the rest beside the V banks
place_pin_row east [ports_of k_*] [expr {$core_ury - $edge_margin}] [expr {$channel_y + $edge_margin}]
place_pin_row east [ports_of {v_* rescale_* score_*}] [expr {$channel_y - $edge_margin}] [expr {$core_lly + $edge_margin}]

# North: APB, clocks and resets in the middle with clk at the centre, scan
# pairs spread to either side
set cluster_pitch 0.5
set cluster [ports_of [dict get $pin_groups north]]
set clock_index [lsearch $cluster clk]
set center_x [expr {($core_llx + $core_urx) / 2}]
set cluster_first [expr {$center_x - ($clock_index + 0.5) * $cluster_pitch}]
set cluster_last [expr {$cluster_first + [llength $cluster] * $cluster_pitch}]
place_pin_row north $cluster $cluster_first $cluster_last

set pairs [expr {[llength $scan_ports] / 2}]
set west_pairs {}
set east_pairs {}
for {set i 0} {$i < $pairs} {incr i} {
  set pair [list "scan_in\[$i\]" "scan_out\[$i\]"]
  if {$i < $pairs / 2} {
    lappend west_pairs {*}$pair
  } else {
    lappend east_pairs {*}$pair
  }
}
place_pin_row north $west_pairs [expr {$core_llx + $edge_margin}] [expr {$cluster_first - 2 * $edge_margin}]
place_pin_row north $east_pairs [expr {$cluster_last + 2 * $edge_margin}] [expr {$core_urx - $edge_margin}]

set file [open $results_dir/pin_order.txt w]
puts $file "# Pin order of $design, written by the floorplan stage: edge layer x_um y_um port"
foreach entry $pin_order {
  puts $file [format "%-5s %s %9.3f %9.3f %s" {*}$entry]
}
close $file
puts "pins: [llength $pin_order] pins placed, order in $results_dir/pin_order.txt"
