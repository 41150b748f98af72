# Kit views, signal pins and the reserved track grid, shared by the layout checks and their cases

proc read_kit_views {} {
  global tech_lef cell_lefs macro_masters platform_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Signal pins of a master: every pin but supplies
proc signal_pin_count {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Tracks of a layer's preferred direction, sorted; the first one and every
# reserved_every-th after it are reserved.
proc layer_tracks {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name"
  }
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid for $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

proc reserved_track_positions {layer_name} {
  global reserved_every
  set tracks [layer_tracks $layer_name]
  set positions {}
  for {set i 0} {$i < [llength $tracks]} {incr i $reserved_every} {
    lappend positions [lindex $tracks $i]
  }
  return $positions
}

# A case's source layout, read into a fresh database; its output folder is made
proc read_case_layout {} {
  global out_dir
  set out_dir $::env(CASE_DIR)
  file mkdir $out_dir
  read_kit_views
  read_def $::env(SOURCE_DEF)
}
