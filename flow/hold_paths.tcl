# Hold paths through the hold buffers of a layout, at FF, by the kind of pin
# that each chain of hold buffers pads. One line a padded pin, and a summary
# by kind and by register group.

source flow/settings.tcl
set_thread_count $threads
set stage [setting_from_env HOLD_STAGE final]
set database [setting_from_env HOLD_DB $results_dir/$stage.odb]
set spef [setting_from_env HOLD_SPEF $results_dir/$stage.spef]
set table_file [setting_from_env HOLD_PATHS_TABLE $results_dir/${stage}_hold_paths.tsv]
set corner [setting_from_env HOLD_CORNER ff]
set mode [setting_from_env HOLD_MODE func]

# The routed stages have their SPEF; earlier ones are timed on placement
# parasitics, with the clock on the trunk layer as the flow times it
foreach file [list $database {*}[expr {$spef eq "placement" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    puts "hold_paths: cannot read $file"
    exit 1
  }
}

# One corner in the session, as sign-off times it
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $database
set ::env(KVB_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$spef eq "placement"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set block [ord::get_db_block]
set time_unit [sta::unit_scale time]
proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc pin_class {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro_input
  }
  if {[string match SDF* [$master getName]] && $pin eq "SI"} {
    return scan_link
  }
  if {[regexp {^(SDF|DFF)} [$master getName]] && $pin eq "D"} {
    return flop_data_input
  }
  return other
}

# The pin that drives a chain of hold buffers, back through the chain
proc chain_driver {inst} {
  while {1} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    if {![is_hold_buffer [$driver getInst]]} {
      return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    }
    set inst [$driver getInst]
  }
}

# Pins that a chain of hold buffers ends on, with the chain's driver
set padded [dict create]
set drivers [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![is_hold_buffer [$iterm getInst]] } {
      dict set padded "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [pin_class $iterm]
      dict set drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [chain_driver $inst]
    }
  }
}
if {[dict size $padded] == 0} {
  puts "hold_paths: no hold buffer of the $mode mode in $database"
  exit 1
}

# Register group of an instance: its name without bit indices
proc group_of {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_[A-Z_]+$} $name {} name
  return $name
}

set table [open $table_file w]
puts $table [join {pin class driver start_group launch_ps capture_ps hold_time_ps crpr_ps data_ps hold_buffers_ps slack_ps slack_without_ps} "\t"]
dict for {pin class} $padded {
  # A chain that ends on the input of logic, such as an inverter before
  # registers, is judged on the worst path through that input
  set ends [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1]
  if {[llength $ends] == 0} {
    set ends [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 1]
  }
  # A pin may be padded for the other mode alone, such as a scan input for
  # the shift mode; flow/hold_table.py fails on a pin with no path in any
  if {[llength $ends] == 0} {
    puts $table [join [list $pin $class [dict get $drivers $pin] - - - - - - - - -] "\t"]
    continue
  }
  set end [lindex $ends 0]
  set points [$end points]
  set first [lindex $points 0]
  set start_pin [$first pin]
  set start_name [get_full_name [get_cells -of_objects $start_pin]]
  if {[get_property $start_pin direction] eq "input" && [llength [get_ports -quiet [get_full_name $start_pin]]] > 0} {
    set start_name [get_full_name $start_pin]
  }
  # Launch: the clock arrival at the start register's clock pin
  set launch [$end source_clk_latency]
  set clock_pins [get_pins -quiet -of_objects [get_cells -quiet $start_name] -filter "is_clock == 1"]
  if {[llength $clock_pins] > 0} {
    set launch [get_property [lindex $clock_pins 0] arrival_min_rise]
    set launch [expr {$launch * $time_unit}]
  }
  # Delay of the hold buffers on the path, with the wires between them
  set padding 0.0
  set entered ""
  foreach point $points {
    set point_pin [$point pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
    if {$inst ne "NULL" && [is_hold_buffer $inst]} {
      if {$entered eq ""} {
        set entered $previous_arrival
      }
      set left [$point arrival]
    }
    set previous_arrival [$point arrival]
  }
  if {$entered ne ""} {
    set after_padding [lindex [lmap point $points {$point arrival}] end]
    set padding [expr {$left - $entered}]
  }
  set slack [$end slack]
  puts $table [join [list $pin $class [dict get $drivers $pin] [group_of $start_name] \
    [format %.1f [ps $launch]] [format %.1f [ps [$end target_clk_arrival]]] [format %.1f [ps [$end margin]]] \
    [format %.1f [ps [$end check_crpr]]] [format %.1f [ps [expr {[$end data_arrival_time] - $launch}]]] \
    [format %.1f [ps $padding]] [format %.1f [ps $slack]] [format %.1f [ps [expr {$slack - $padding}]]]] "\t"]
}
close $table
puts "hold_paths: [dict size $padded] padded pins in the $mode mode at $corner, table in $table_file"
