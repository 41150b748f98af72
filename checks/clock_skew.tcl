# Clock skew at one corner: the spread of the rising-edge arrival over every
# sink of each clock (register clock pins and macro clock pins), on the routed
# layout with extracted parasitics. One corner a session, so that no corner's
# slews leak into another's.

set check_name clock_skew
source checks/layout.tcl

set corner [check_env CHECK_CORNER]
set limit_ps [check_env CHECK_LIMIT_PS]
set clock_ports [check_env CHECK_CLOCKS]
set table_file [check_env CHECK_TABLE]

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

# Clocks at the ports, with the tree's own delays
foreach port $clock_ports {
  if {[get_ports -quiet $port] eq ""} {
    check_abort "no clock port $port"
  }
  create_clock -name $port -period 1000 [get_ports $port]
}
set_propagated_clock [all_clocks]
set time_unit [sta::unit_scale time]

# Sinks of each clock
set table [open $table_file w]
puts $table "clock\tsink\tlatency_ps"
set worst_skew 0.0
set figures {}
set unannotated 0
foreach port $clock_ports {
  set sinks [all_registers -clock $port -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[lsearch -exact [get_property $pin clocks] [get_clocks $port]] >= 0} {
        lappend sinks $pin
      }
    }
  }
  if {[llength $sinks] == 0} {
    check_abort "clock $port reaches no sink"
  }

  set latencies {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      incr unannotated
      puts "clock_skew: no arrival at [get_full_name $pin]"
      continue
    }
    set latency [expr {$arrival * $time_unit * 1e12}]
    lappend latencies $latency
    puts $table [format "%s\t%s\t%.1f" $port [get_full_name $pin] $latency]
  }
  set sorted [lsort -real $latencies]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  set skew [expr {$latest - $earliest}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  puts [format "clock_skew: %s at %s, %d sinks, latency %.1f to %.1f ps, skew %.1f ps" \
          $port $corner [llength $sinks] $earliest $latest $skew]
  lappend figures [format "%s=%.1f" $port $skew]
}
close $table

check_result [format "corner=%s skew_ps=%.1f limit=%s %s" $corner $worst_skew $limit_ps [join $figures " "]] \
  [expr {$worst_skew <= $limit_ps && $unannotated == 0}]
