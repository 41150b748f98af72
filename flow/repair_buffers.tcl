# Buffers that placement's repair added, by the net that each tree of them
# serves, and the cell area of a placed stage by kind of cell

source flow/settings.tcl
set stage [setting_from_env REPAIR_STAGE 4_place_detail]
set database [setting_from_env REPAIR_DB $results_dir/$stage.odb]
set table_file [setting_from_env REPAIR_TABLE $results_dir/${stage}_repair_buffers.txt]
if {![file readable $database]} {
  puts "repair_buffers: cannot read $database"
  exit 1
}
foreach library [corner_libraries ss] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Timing-driven placement names its buffers rebuffer, and repair_design at
# detailed placement load_slew
proc is_repair_buffer {inst} {
  return [regexp {^(rebuffer|load_slew)[0-9]+$} [$inst getName]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The net that a tree of repair buffers serves: its driver, back through the tree
proc tree_root {inst} {
  while {1} {
    set net [input_net $inst]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    if {![is_repair_buffer [$driver getInst]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set inst [$driver getInst]
  }
}

# Area by kind of cell
set kinds [dict create]
proc add_kind {kind area} {
  global kinds
  if {![dict exists $kinds $kind]} {
    dict set kinds $kind {0 0.0}
  }
  lassign [dict get $kinds $kind] count total
  dict set kinds $kind [list [incr count] [expr {$total + $area}]]
}
set trees [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $cell] || [string match FILL* $cell]} {
    set kind tap_or_filler
  } elseif {[is_repair_buffer $inst]} {
    set kind [expr {[string match rebuffer* $name] ? "buffer_timing_driven_placement" : "buffer_detailed_placement"}]
    dict lappend trees [tree_root $inst] $inst
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    set kind register
  } elseif {[string match ICG* $cell]} {
    set kind clock_gate
  } elseif {[string match TIE* $cell]} {
    set kind tie
  } else {
    set library_cell [lindex [get_lib_cells -quiet */$cell] 0]
    if {$library_cell ne "" && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
      set kind logic_buffer_or_inverter
    } else {
      set kind logic
    }
  }
  add_kind $kind [area_of $master]
}

# Each tree by its loads: fan-out, or the span of its loads
set classes [dict create]
set roots {}
dict for {root buffers} $trees {
  set loads 0
  set xs {}
  set ys {}
  set area 0.0
  foreach buffer $buffers {
    set area [expr {$area + [area_of [$buffer getMaster]]}]
    set net [[$buffer getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_repair_buffer [$iterm getInst]]} {
        incr loads
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  set span 0.0
  if {[llength $xs] > 0} {
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  }
  if {$loads >= 32} {
    set class "fan-out of 32 or more"
  } elseif {$loads >= 9} {
    set class "fan-out of 9 to 31"
  } elseif {$span >= 60} {
    set class "fan-out under 9, loads over 60 um"
  } else {
    set class "fan-out under 9, loads within 60 um"
  }
  if {![dict exists $classes $class]} {
    dict set classes $class {0 0 0.0}
  }
  lassign [dict get $classes $class] count nets total
  dict set classes $class [list [expr {$count + [llength $buffers]}] [incr nets] [expr {$total + $area}]]
  lappend roots [list $root [llength $buffers] $loads $area]
}

set lines {}
lappend lines [format "%-36s %8s %10s" kind cells area_um2]
dict for {kind figures} $kinds {
  lappend lines [format "%-36s %8d %10.1f" $kind {*}$figures]
}
lappend lines ""
lappend lines [format "%-36s %8s %8s %10s" "repair buffer trees" buffers nets area_um2]
dict for {class figures} $classes {
  lappend lines [format "%-36s %8d %8d %10.1f" $class {*}$figures]
}
lappend lines ""
lappend lines [format "%-48s %8s %8s %10s" "largest trees, by driver" buffers loads area_um2]
foreach entry [lrange [lsort -real -decreasing -index 3 $roots] 0 9] {
  lappend lines [format "%-48s %8d %8d %10.1f" {*}$entry]
}
set file [open $table_file w]
puts $file "# Repair buffers and cell area of $database, written by flow/repair_buffers.tcl"
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  puts "repair_buffers: $line"
}
