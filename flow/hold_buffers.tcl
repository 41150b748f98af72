# Hold buffers of a stage by the kind of pin they pad

source flow/settings.tcl
set stage [setting_from_env HOLD_STAGE final]
set database [setting_from_env HOLD_DB $results_dir/$stage.odb]
set table_file [setting_from_env HOLD_TABLE $results_dir/${stage}_hold_buffers.txt]

if {![file readable $database]} {
  puts "hold_buffers: cannot read $database"
  exit 1
}
if {[string match *.def $database]} {
  read_kit_lefs
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "hold_buffers: no cells in $database"
  exit 1
}

# Repair names each hold buffer hold followed by a number, and later steps
# keep the name when they resize it.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set master_name [$master getName]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match SDF* $master_name] && $pin eq "SI"} {
    return scan
  }
  if {[regexp {^(SDF|DFF)} $master_name] && $pin eq "D"} {
    return data
  }
  return other
}

# Pins at the end of a buffer's chain, through the hold buffers after it
proc chain_ends {inst} {
  set ends {}
  set queue [list [[$inst getFirstOutput] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lappend ends [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_hold_buffer $load]} {
        lappend queue [[$load getFirstOutput] getNet]
      } else {
        lappend ends [list [pin_class $iterm] "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $ends
}

# Logic cells, as the threshold check counts them: no macros, taps or fillers
proc has_signal_pins {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set classes {scan data macro other shared}
set labels {scan scan_link data flop_data_input macro macro_input other other shared several_classes}
set buffers [dict create]
set ends [dict create]
set area 0.0
foreach class $classes {
  dict set buffers $class 0
  dict set ends $class [dict create]
}
set cells 0
set hold_count 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [has_signal_pins $master]} {
    incr cells
  }
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr hold_count
  dict incr masters [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  set kinds {}
  foreach end [chain_ends $inst] {
    lassign $end class pin
    if {$class eq "port"} {
      set class other
    }
    lappend kinds $class
    dict set ends $class $pin 1
  }
  set kinds [lsort -unique $kinds]
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "shared"}]
  dict incr buffers $class
}
set dbu [$block getDbUnitsPerMicron]
set area [expr {$area / double($dbu) / $dbu}]

set lines {}
lappend lines [format "%-18s %8s %8s" class buffers ends]
foreach class $classes {
  lappend lines [format "%-18s %8d %8d" [dict get $labels $class] [dict get $buffers $class] [dict size [dict get $ends $class]]]
}
lappend lines [format "%-18s %8d" all $hold_count]
lappend lines [format "%-18s %8d" cells $cells]
lappend lines [format "%-18s %8.1f" hold_pct [expr {$cells > 0 ? 100.0 * $hold_count / $cells : 0}]]
lappend lines [format "%-18s %8.1f" hold_area_um2 $area]
dict for {name count} $masters {
  lappend lines [format "%-18s %8d" $name $count]
}

set file [open $table_file w]
puts $file "# Hold buffers of $database, written by flow/hold_buffers.tcl"
puts $file [join $lines "\n"]
close $file
foreach line $lines {
  puts "hold_buffers: $line"
}
