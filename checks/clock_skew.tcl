# Clock skew at one corner, under the constraints' on-chip variation

# We read the layout with extracted parasitics and the block's own constraints
# in the functional mode, so that each sink's arrival is taken late and early
# with the OCV derates. The skew of two sinks is the late arrival at one less
# the early arrival at the other, less the pessimism of the clock path that
# they share (the late less the early arrival at the pin where their paths
# part). The figure is the largest over every pair of sinks of a clock,
# register and macro clock pins alike, whether or not a path joins them, so it
# covers both the setup and the hold sense. Clock gates are cells of the
# tree, not sinks. One corner a session, so that no corner's slews leak into
# another's.

set check_name clock_skew
source checks/layout.tcl

set corner [check_env CHECK_CORNER]
set limit_ps [check_env CHECK_LIMIT_PS]
set clock_ports [check_env CHECK_CLOCKS]
set table_file [check_env CHECK_TABLE]
set sdc_file [check_env CHECK_SDC]

foreach library [corner_libraries $corner] {
  read_liberty $library
}

# Parasitics from the layout's own SPEF, or extracted here
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef_file $::env(CHECK_SPEF)
} else {
  set spef_file [file rootname $table_file].spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_file
}
if {![file readable $spef_file]} {
  check_abort "no parasitics at $spef_file"
}
read_spef $spef_file

# Constraints of the functional mode, with the tree built
if {![file readable $sdc_file]} {
  check_abort "no constraints at $sdc_file"
}
set ::env(KVB_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set time_unit [sta::unit_scale time]

# Arrivals at every sink, late and early, for the table
set table [open $table_file w]
set sink_arrivals [dict create]
puts $table "clock\tsink\tlate_ps\tearly_ps"
set unannotated 0
foreach port $clock_ports {
  if {[get_clocks -quiet $port] eq ""} {
    check_abort "the constraints define no clock $port"
  }
  set sinks {}
  foreach pin [all_registers -clock $port -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[lsearch -exact [get_property $pin clocks] [get_clocks $port]] >= 0 && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
  if {[llength $sinks] == 0} {
    check_abort "clock $port reaches no sink"
  }
  foreach pin $sinks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      incr unannotated
      puts "clock_skew: no arrival at [get_full_name $pin]"
      continue
    }
    set late [expr {$late * $time_unit * 1e12}]
    set early [expr {$early * $time_unit * 1e12}]
    dict lappend sink_arrivals $port $pin $late $early
    puts $table [format "%s\t%s\t%.1f\t%.1f" $port [get_full_name $pin] $late $early]
  }
}
close $table

# The tree above the sinks: each sink's clock pin, then each driving pin up
# to the clock port, named by the driving cell's output pin
proc driver_of_pin {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  if {[llength [get_ports -quiet -of_objects $net]] > 0} {
    return port
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      return $other
    }
  }
  return ""
}

proc clock_input_of {output} {
  set inputs [get_pins -quiet -of_objects [get_cells -of_objects $output] -filter "direction == input"]
  if {[llength $inputs] == 1} {
    return $inputs
  }
  foreach pin $inputs {
    if {[get_property $pin is_clock]} {
      return $pin
    }
  }
  return ""
}

proc arrival_ps {pin side} {
  global time_unit
  set value [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $value]} {
    return ""
  }
  return [expr {$value * $time_unit * 1e12}]
}

proc depth_of {node} {
  global parent depth
  if {[dict exists $depth $node]} {
    return [dict get $depth $node]
  }
  set value [expr {[dict exists $parent $node] ? [depth_of [dict get $parent $node]] + 1 : 0}]
  dict set depth $node $value
  return $value
}

set worst_skew 0.0
set figures {}
foreach port $clock_ports {
  # Children of each tree pin, and the late and early arrival below each
  set parent [dict create]
  set late_below [dict create]
  set early_below [dict create]
  set crpr [dict create]
  set unresolved 0
  foreach {sink late early} [dict get $sink_arrivals $port] {
    set node [get_full_name $sink]
    dict set late_below $node [list $late $node]
    dict set early_below $node [list $early $node]
    set pin $sink
    while {1} {
      set driver [driver_of_pin $pin]
      if {$driver eq ""} {
        incr unresolved
        puts "clock_skew: the clock path of [get_full_name $sink] is broken at [get_full_name $pin]"
        break
      }
      set driver_name [expr {$driver eq "port" ? "port" : [get_full_name $driver]}]
      if {[dict exists $parent $node]} {
        break
      }
      dict set parent $node $driver_name
      if {$driver eq "port" || [dict exists $crpr $driver_name]} {
        break
      }
      set driver_late [arrival_ps $driver max]
      set driver_early [arrival_ps $driver min]
      if {$driver_late eq "" || $driver_early eq ""} {
        incr unresolved
        puts "clock_skew: no arrival at the tree pin [get_full_name $driver]"
        break
      }
      dict set crpr $driver_name [expr {$driver_late - $driver_early}]
      set node $driver_name
      set pin [clock_input_of $driver]
      if {$pin eq ""} {
        incr unresolved
        puts "clock_skew: no clock input on [get_full_name $driver]"
        break
      }
    }
  }
  if {$unresolved > 0} {
    check_abort "$unresolved clock paths of $port could not be traced"
  }
  dict set crpr port 0.0

  # Bottom up: at each tree pin, the worst pair of sinks below two different
  # children, less the pin's own pessimism
  set children [dict create]
  dict for {node up} $parent {
    dict lappend children $up $node
  }
  set depth [dict create]
  set order {}
  dict for {node kids} $children {
    lappend order [list [depth_of $node] $node]
  }
  set skew -1e9
  set pair {}
  foreach entry [lsort -integer -decreasing -index 0 $order] {
    set node [lindex $entry 1]
    set kids [dict get $children $node]
    set late_kids {}
    set early_kids {}
    foreach kid $kids {
      lappend late_kids [concat [dict get $late_below $kid] [list $kid]]
      lappend early_kids [concat [dict get $early_below $kid] [list $kid]]
    }
    set late_kids [lsort -real -decreasing -index 0 $late_kids]
    set early_kids [lsort -real -increasing -index 0 $early_kids]
    if {[llength $kids] > 1} {
      # The latest and the earliest from two different children
      foreach {late_index early_index} {0 0 0 1 1 0} {
        set late_entry [lindex $late_kids $late_index]
        set early_entry [lindex $early_kids $early_index]
        if {$late_entry eq "" || $early_entry eq "" || [lindex $late_entry 2] eq [lindex $early_entry 2]} {
          continue
        }
        set value [expr {[lindex $late_entry 0] - [lindex $early_entry 0] - [dict get $crpr $node]}]
        if {$value > $skew} {
          set skew $value
          set pair [list $node [lrange $late_entry 0 1] [lrange $early_entry 0 1]]
        }
      }
    }
    dict set late_below $node [lrange [lindex $late_kids 0] 0 1]
    dict set early_below $node [lrange [lindex $early_kids 0] 0 1]
  }
  if {$skew < 0} {
    set skew 0.0
  }
  lassign $pair node late_sink early_sink
  puts [format "clock_skew: %s at %s, %d sinks, skew %.1f ps with OCV and CRPR, parting at %s (pessimism %.1f ps)" \
          $port $corner [expr {[llength [dict get $sink_arrivals $port]] / 3}] $skew $node [dict get $crpr $node]]
  puts [format "clock_skew:   late %.1f ps at %s, early %.1f ps at %s" [lindex $late_sink 0] [lindex $late_sink 1] \
          [lindex $early_sink 0] [lindex $early_sink 1]]
  set worst_skew [expr {max($worst_skew, $skew)}]
  lappend figures [format "%s=%.1f" $port $skew]
}

check_result [format "corner=%s skew_ps=%.1f limit=%s %s" $corner $worst_skew $limit_ps [join $figures " "]] \
  [expr {$worst_skew <= $limit_ps && $unannotated == 0}]
