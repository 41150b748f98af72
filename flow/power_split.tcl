# Power at SS by part of the design, on the final layout with its parasitics
# and the activity that the sign-off command's workload run gave each pin
# (its power/ and activity/ folders). The registers' clock pins are counted
# with the clock network: their share is what the registers draw with every
# other pin still.

source flow/settings.tcl
set liberty_vts {LVT SLVT RVT}
set def_file [setting_from_env POWER_DEF $results_dir/final.def]
set spef_file [setting_from_env POWER_SPEF $results_dir/final.spef]
set activity_file [setting_from_env POWER_ACTIVITY ""]
set table_file [setting_from_env POWER_TABLE $results_dir/power_split.txt]
foreach file [list $def_file $spef_file $activity_file] {
  if {![file readable $file]} {
    puts "power_split: cannot read '$file'"
    exit 1
  }
}

read_kit_lefs
foreach library [corner_libraries ss] {
  read_liberty $library
}
read_def $def_file
read_spef $spef_file
set ::env(KVB_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The sign-off run's activity of each pin
namespace eval ::so {}
source $activity_file
set annotated [llength [array names ::so::activity]]
puts "power_split: [clock format [clock seconds] -format %T] activity of $annotated pins and ports read"

proc part_of {inst name cell} {
  if {[string match fake* $cell]} {
    return macros
  }
  if {[string match ICG* $cell] || [regexp {^clkbuf} $name]} {
    return clock_network
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    return hold_buffers
  }
  if {[regexp {^spare} $name] || [string match TIE* $cell]} {
    return spares_and_ties
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
    return registers
  }
  return logic
}

set parts {macros clock_network registers logic hold_buffers spares_and_ties}
set figures [dict create]
foreach part [concat $parts register_clock_pins] {
  dict set figures $part {0 0 0 0}
}
proc add {part values} {
  global figures
  dict set figures $part [lmap old [dict get $figures $part] new [lrange $values 0 3] {expr {$old + $new}}]
}

set registers {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    continue
  }
  set name [get_full_name $inst]
  set part [part_of $inst $name $cell]
  add $part [sta::instance_power $inst [sta::cmd_scene]]
  if {$part eq "registers"} {
    lappend registers $inst
  }
}

puts "power_split: [clock format [clock seconds] -format %T] instances summed"

# The registers again with every pin but the clock still
# Each query of an activity after a change propagates them all again, so
# the duties are read first and set after
set stilled {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_clock] && [get_property $pin direction] ne "internal"} {
      lappend stilled $pin [expr {[lindex [get_property $pin activity] 1] >= 0.5 ? 1 : 0}]
    }
  }
}
foreach {pin duty} $stilled {
  sta::set_power_pin_activity $pin 0 $duty
}
puts "power_split: [clock format [clock seconds] -format %T] register data pins stilled"
foreach inst $registers {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  # Leakage stays with the registers
  add register_clock_pins [list [lindex $values 0] [lindex $values 1] 0 [expr {[lindex $values 0] + [lindex $values 1]}]]
}

set file [open $table_file w]
puts $file "# Power at SS of $def_file by part, in mW, written by flow/power_split.tcl"
puts $file "# activity: $activity_file ($annotated pins and ports)"
puts $file [format "%-22s %9s %9s %9s %9s" part internal switching leakage total]
set total 0
foreach part $parts {
  set values [dict get $figures $part]
  set clock_pins [dict get $figures register_clock_pins]
  if {$part eq "clock_network"} {
    set values [lmap a $values b $clock_pins {expr {$a + $b}}]
  } elseif {$part eq "registers"} {
    set values [lmap a $values b $clock_pins {expr {$a - $b}}]
  }
  puts $file [format "%-22s %9.3f %9.3f %9.3f %9.3f" $part {*}[lmap value $values {expr {$value * 1e3}}]]
  set total [expr {$total + [lindex $values 3]}]
}
puts $file [format "%-22s %9.3f %9.3f %9.3f %9.3f" "  of which clock pins" \
  {*}[lmap value [dict get $figures register_clock_pins] {expr {$value * 1e3}}]]
puts $file [format "%-22s %39.3f" total [expr {$total * 1e3}]]
close $file
set file [open $table_file]
puts [read $file]
close $file
