# Endpoints covered by each timing exception of the constraints

source flow/settings.tcl

proc fail {message} {
  puts stderr "exceptions: $message"
  exit 1
}

set step [setting_from_env EXCEPTIONS_STEP count]
set sdc [setting_from_env EXCEPTIONS_SDC constraints/kvb.sdc]
set modes [setting_from_env EXCEPTIONS_MODES {func shift}]
set counts_dir [setting_from_env EXCEPTIONS_DIR $results_dir/exceptions]
set exception_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups create_generated_clock}

# Exception commands as the SDC's text gives them, with the comment above each as its reason. An exception
# of the SDC is found again by the text of its command, which read_sdc reports for each call.
proc sdc_commands {sdc} {
  global exception_commands
  if {[catch {open $sdc} channel]} {
    fail "cannot read $sdc"
  }
  set lines [split [read $channel] \n]
  close $channel
  set found {}
  set comment {}
  set number 0
  foreach line $lines {
    incr number
    set text [string trim $line]
    if {[string match "#*" $text]} {
      lappend comment [string trim [string range $text 1 end]]
      continue
    }
    # A group's label may open the comment above its first exception
    set first [lindex $comment 0]
    if {[llength $comment] > 1 && [regexp -all {\S+} $first] <= 5 && ![string match {*[.:]} $first]} {
      set comment [lrange $comment 1 end]
    }
    set command [lindex [split $text " "] 0]
    if {$command in $exception_commands} {
      if {[string index $text end] eq "\\"} {
        fail "$sdc line $number: an exception must stand on one line"
      }
      set reason [join $comment " "]
      if {[regexp {;\s*#\s*(.*)$} $text -> trailing]} {
        set text [string trim [regsub {;\s*#.*$} $text ""]]
        set reason [string trim "$reason $trailing"]
      }
      if {$reason eq ""} {
        fail "$sdc line $number: $command has no comment above it to give its reason"
      }
      lappend found [dict create line $number text $text reason $reason]
    }
    set comment {}
  }
  return $found
}

# Step count: one mode a session, on the routed layout
proc count_mode {mode} {
  global results_dir sdc counts_dir threads exception_commands
  set routed_db [setting_from_env ROUTED_DB $results_dir/final.odb]
  set spef [setting_from_env ROUTED_SPEF $results_dir/final.spef]
  foreach file [list $routed_db $spef] {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
  }
  set_thread_count $threads
  foreach library [corner_libraries ss] {
    read_liberty $library
  }
  read_db $routed_db
  read_spef $spef

  # Record each exception and each port delay as read_sdc runs it
  set ::calls {}
  set ::port_clocks [dict create]
  foreach command [concat $exception_commands set_input_delay set_output_delay] {
    rename ::$command ::sdc_$command
    proc ::$command {args} [string map [list @COMMAND@ $command] {
      lappend ::calls [list @COMMAND@ $args [dict get [info frame -1] cmd]]
      uplevel 1 [list ::sdc_@COMMAND@ {*}$args]
    }]
  }
  set ::clock_tree_built 1
  set ::env(KVB_MODE) $mode
  read_sdc $sdc
  foreach command [concat $exception_commands set_input_delay set_output_delay] {
    rename ::$command {}
    rename ::sdc_$command ::$command
  }
  set_propagated_clock [all_clocks]

  # Clocks of each port's delays
  foreach call $::calls {
    lassign $call command arguments
    if {$command in {set_input_delay set_output_delay}} {
      record_port_delay $command $arguments
    }
  }

  # Endpoints with a setup or hold slack in this mode. Outputs of cells that the timer lists as endpoints
  # (unloaded adder carries) have no check and are left out.
  set timed_names {}
  foreach vertex [sta::endpoints] {
    set pin [$vertex pin]
    if {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
      continue
    }
    if {[sta::Pin_slack $pin max] < 1e29 || [sta::Pin_slack $pin min] < 1e29} {
      lappend timed_names [get_full_name $pin]
    }
  }

  # Each exception matched to its line of the SDC
  set listed [sdc_commands $sdc]
  set used {}
  set file_name $counts_dir/$mode.tsv
  file mkdir $counts_dir
  set out [open $file_name.new w]
  puts $out "mode\t$mode"
  puts $out "timed\t[llength $timed_names]"
  set union [dict create]
  foreach call $::calls {
    lassign $call command arguments text
    if {$command in {set_input_delay set_output_delay}} {
      continue
    }
    set line ""
    foreach entry $listed {
      if {[dict get $entry text] eq [string trim $text] && [dict get $entry line] ni $used} {
        set line [dict get $entry line]
        break
      }
    }
    if {$line eq ""} {
      fail "cannot find \"$text\" on a line of $sdc"
    }
    lappend used $line
    lassign [covered_endpoints $command $arguments] checks endpoints
    puts $out "exception\t$line\t$checks\t[llength $endpoints]"
    foreach endpoint $endpoints {
      puts $out "covered\t$line\t$endpoint"
      dict set union $endpoint 1
    }
  }
  puts $out "union\t[dict size $union]"
  close $out
  file rename -force $file_name.new $file_name
  puts "exceptions: $mode, [llength $used] exceptions cover [dict size $union] of [llength $timed_names] endpoints, in $file_name"
}

proc names {objects} {
  lsort -unique [lmap object $objects { get_full_name $object }]
}

proc record_port_delay {command arguments} {
  set clock ""
  set add 0
  set skip ""
  set rest {}
  foreach argument $arguments {
    if {$skip ne ""} {
      if {$skip eq "-clock"} {
        set clock [get_name [lindex [get_clocks $argument] 0]]
      }
      set skip ""
      continue
    }
    switch -- $argument {
      -clock - -reference_pin - -clock_fall - -network_latency_included - -source_latency_included {
        if {$argument eq "-clock" || $argument eq "-reference_pin"} {
          set skip $argument
        }
      }
      -add_delay { set add 1 }
      default { lappend rest $argument }
    }
  }
  set kind [expr {$command eq "set_input_delay" ? "input" : "output"}]
  foreach port [lindex $rest end] {
    set key [list $kind [get_full_name $port]]
    if {$add && [dict exists $::port_clocks $key]} {
      dict set ::port_clocks $key [lsort -unique [concat [dict get $::port_clocks $key] $clock]]
    } else {
      dict set ::port_clocks $key [list $clock]
    }
  }
}

# The objects of one option, by kind
proc classify {objects where} {
  set kinds [dict create Clock {} Port {} Pin {} Instance {} Net {}]
  foreach object $objects {
    if {[catch {sta::object_type $object} kind] || ![dict exists $kinds $kind]} {
      fail "$where: cannot use \"$object\""
    }
    dict lappend kinds $kind $object
  }
  return $kinds
}

# Startpoints that an option -from names, as pins to trace from
proc startpoints {kinds} {
  set pins {}
  foreach clock [dict get $kinds Clock] {
    set name [get_name $clock]
    lappend pins {*}[all_registers -clock $clock -output_pins]
    dict for {key clocks} $::port_clocks {
      lassign $key kind port
      if {$kind eq "input" && $name in $clocks} {
        lappend pins [get_ports $port]
      }
    }
  }
  lappend pins {*}[dict get $kinds Port]
  foreach pin [dict get $kinds Pin] {
    if {[get_property $pin is_register_clock]} {
      lappend pins {*}[get_pins -of_objects [$pin instance] -filter "direction == output"]
    } else {
      lappend pins $pin
    }
  }
  foreach instance [dict get $kinds Instance] {
    lappend pins {*}[get_pins -of_objects $instance -filter "direction == output"]
  }
  return $pins
}

# Clocks that capture at an endpoint: a port's output delays, or the clocks at its cell's clock pins
proc capture_clocks {endpoint} {
  if {[sta::object_type $endpoint] eq "Port" || [sta::Pin_is_top_level_port $endpoint]} {
    set key [list output [get_full_name $endpoint]]
    return [expr {[dict exists $::port_clocks $key] ? [dict get $::port_clocks $key] : {}}]
  }
  set instance [$endpoint instance]
  set name [get_full_name $instance]
  if {![dict exists $::instance_clocks $name]} {
    set clocks {}
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend clocks {*}[lmap clock [get_property $pin clocks] { get_name $clock }]
      }
    }
    dict set ::instance_clocks $name [lsort -unique $clocks]
  }
  dict get $::instance_clocks $name
}
set instance_clocks [dict create]

# Endpoints that an option -to names, kept from the traced set
proc keep_targets {endpoints kinds} {
  set clocks [lmap clock [dict get $kinds Clock] { get_name $clock }]
  set pins [names [concat [dict get $kinds Port] [dict get $kinds Pin]]]
  set instances [names [dict get $kinds Instance]]
  set kept {}
  foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set keep [expr {$name in $pins}]
    if {!$keep && [llength $instances] && [sta::object_type $endpoint] eq "Pin" && ![sta::Pin_is_top_level_port $endpoint]} {
      set keep [expr {[get_full_name [$endpoint instance]] in $instances}]
    }
    if {!$keep && [llength $clocks]} {
      foreach clock [capture_clocks $endpoint] {
        if {$clock in $clocks} {
          set keep 1
          break
        }
      }
    }
    if {$keep} {
      lappend kept $endpoint
    }
  }
  return $kept
}

# {checks endpoints} of one exception in this mode
proc covered_endpoints {command arguments} {
  if {$command eq "set_case_analysis"} {
    if {[llength $arguments] != 2} {
      fail "set_case_analysis $arguments: expected a value and the objects"
    }
    set kinds [classify [lindex $arguments 1] "set_case_analysis"]
    set pins [concat [dict get $kinds Port] [dict get $kinds Pin]]
    if {[llength [dict get $kinds Clock]] || [llength [dict get $kinds Instance]] || [llength [dict get $kinds Net]]
        || ![llength $pins]} {
      fail "set_case_analysis $arguments: expected ports or pins"
    }
    return [list constant [names [get_fanout -from $pins -endpoints_only -trace_arcs all]]]
  }
  if {$command ni {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
    fail "$command: counting its endpoints is not implemented"
  }

  set from {}
  set to {}
  set throughs {}
  set setup 0
  set hold 0
  set values {}
  set key ""
  foreach argument $arguments {
    if {$key ne ""} {
      if {$key ne "-comment" && ![llength $argument]} {
        fail "$command: $key names nothing, so the exception would cover every path"
      }
      switch -- $key {
        -from { lappend from {*}$argument }
        -to { lappend to {*}$argument }
        -through { lappend throughs $argument }
      }
      set key ""
      continue
    }
    switch -- $argument {
      -from - -to - -through - -comment { set key $argument }
      -setup { set setup 1 }
      -hold { set hold 1 }
      -ignore_clock_latency - -start - -end {}
      default {
        if {[string match -* $argument] && ![string is double -strict $argument]} {
          fail "$command: cannot count an exception with $argument"
        }
        lappend values $argument
      }
    }
  }
  if {$key ne ""} {
    fail "$command: $key without a value"
  }
  switch -- $command {
    set_max_delay { set checks setup }
    set_min_delay { set checks hold }
    set_multicycle_path { set checks [expr {$hold ? "hold" : "setup"}] }
    set_false_path {
      set checks [expr {$setup == $hold ? "setup, hold" : ($setup ? "setup" : "hold")}]
    }
  }
  if {$command ne "set_false_path" && [llength $values] != 1} {
    fail "$command: expected one value, found \"$values\""
  }
  if {![llength $from] && ![llength $to] && ![llength $throughs]} {
    fail "$command: no -from, -through or -to"
  }

  # Trace from the startpoints through each -through in turn
  if {[llength $from]} {
    set kinds [classify $from "$command -from"]
    if {[llength [dict get $kinds Net]]} {
      fail "$command -from: expected clocks, cells, ports or pins"
    }
    set sources [startpoints $kinds]
  } else {
    set sources [concat [all_inputs] [all_registers -output_pins]]
  }
  foreach through $throughs {
    set kinds [classify $through "$command -through"]
    if {[llength [dict get $kinds Clock]] || [llength [dict get $kinds Instance]]} {
      fail "$command -through: expected nets, ports or pins"
    }
    set pins [concat [dict get $kinds Port] [dict get $kinds Pin]]
    foreach net [dict get $kinds Net] {
      lappend pins {*}[get_pins -quiet -of_objects $net] {*}[get_ports -quiet -of_objects $net]
    }
    set reached [dict create]
    foreach name [names [concat $sources [get_fanout -from $sources -trace_arcs enabled]]] {
      dict set reached $name 1
    }
    set sources {}
    foreach pin $pins {
      if {[dict exists $reached [get_full_name $pin]]} {
        lappend sources $pin
      }
    }
  }
  if {![llength $sources]} {
    return [list $checks {}]
  }
  set endpoints [get_fanout -from $sources -endpoints_only -trace_arcs enabled]
  if {[llength $to]} {
    set kinds [classify $to "$command -to"]
    if {[llength [dict get $kinds Net]]} {
      fail "$command -to: expected clocks, cells, ports or pins"
    }
    set endpoints [keep_targets $endpoints $kinds]
  }
  return [list $checks [names $endpoints]]
}

# Step table: the counts of every mode as reStructuredText
proc write_table {} {
  global sdc modes counts_dir
  set table_file [setting_from_env EXCEPTIONS_TABLE [file dirname $counts_dir]/exceptions.rst]
  set listed [sdc_commands $sdc]
  set rows [dict create]
  foreach mode $modes {
    set file_name $counts_dir/$mode.tsv
    if {[catch {open $file_name} channel]} {
      fail "cannot read $file_name"
    }
    foreach line [split [read $channel] \n] {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        timed { dict set timed $mode [lindex $fields 1] }
        union { dict set union $mode [lindex $fields 1] }
        exception {
          lassign $fields - number checks count
          dict set rows $number checks $checks
          dict set rows $number $mode $count
        }
        mode - covered - "" {}
        default { fail "$file_name: cannot read \"$line\"" }
      }
    }
    close $channel
    foreach key {timed union} {
      if {![info exists $key] || ![dict exists [set $key] $mode]} {
        fail "$file_name has no $key count"
      }
    }
  }

  set out [open $table_file.new w]
  puts $out ".. Generated by make exceptions (flow/exceptions.tcl) from the routed layout and [file tail $sdc]."
  puts $out ".. Edit the constraints and run it again rather than edit this table."
  puts $out ""
  puts $out ".. list-table:: Endpoints covered by each timing exception"
  puts $out "   :header-rows: 1"
  puts $out "   :widths: 34 8 8 8 42"
  puts $out ""
  puts $out "   * - exception"
  puts $out "     - check"
  foreach mode $modes {
    puts $out "     - ``$mode``"
  }
  puts $out "     - reason"
  foreach entry $listed {
    set number [dict get $entry line]
    if {![dict exists $rows $number]} {
      fail "$sdc line $number: [dict get $entry text] is set in no mode"
    }
    puts $out "   * - ``[dict get $entry text]``"
    puts $out "     - [dict get $rows $number checks]"
    foreach mode $modes {
      puts $out "     - [expr {[dict exists $rows $number $mode] ? [grouped [dict get $rows $number $mode]] : "not set"}]"
    }
    puts $out "     - [dict get $entry reason]"
  }
  puts $out "   * - path exceptions, summed"
  puts $out "     -"
  foreach mode $modes {
    set sum 0
    dict for {number row} $rows {
      if {[dict get $row checks] ne "constant" && [dict exists $row $mode]} {
        incr sum [dict get $row $mode]
      }
    }
    puts $out "     - [grouped $sum]"
  }
  puts $out "     - Each endpoint once for every exception other than a case analysis that covers it."
  puts $out "   * - any exception"
  puts $out "     -"
  foreach mode $modes {
    puts $out "     - [grouped [dict get $union $mode]]"
  }
  puts $out "     - Endpoints covered by one exception or more, case analysis included."
  puts $out "   * - timed endpoints"
  puts $out "     -"
  foreach mode $modes {
    puts $out "     - [grouped [dict get $timed $mode]]"
  }
  puts $out "     - Endpoints with a setup or hold slack in the mode."
  close $out
  file rename -force $table_file.new $table_file
  puts "exceptions: [dict size $rows] exceptions in $table_file"
}

# Step check: the generated table against the one in the document
proc check_table {} {
  global counts_dir
  set table_file [setting_from_env EXCEPTIONS_TABLE [file dirname $counts_dir]/exceptions.rst]
  set document [setting_from_env EXCEPTIONS_DOC doc/specification.rst]
  foreach file [list $table_file $document] {
    if {![file readable $file]} {
      puts "CHECK exceptions_table error=\"cannot read $file\" FAIL"
      exit 1
    }
  }
  set channel [open $table_file]
  set generated [split [string trimright [read $channel]] \n]
  close $channel

  # The committed table runs from its first comment line to the end of its list-table
  set channel [open $document]
  set committed {}
  set inside 0
  set table 0
  foreach line [split [read $channel] \n] {
    if {!$inside && $line eq [lindex $generated 0]} {
      set inside 1
    } elseif {$table && $line ne "" && ![string match " *" $line]} {
      break
    }
    if {$inside} {
      lappend committed $line
      if {[string match ".. list-table::*" $line]} {
        set table 1
      }
    }
  }
  close $channel
  set committed [split [string trimright [join $committed \n]] \n]
  if {![llength $committed]} {
    puts "CHECK exceptions_table error=\"no generated table in $document\" FAIL"
    exit 1
  }

  set differences 0
  set count [expr {max([llength $generated], [llength $committed])}]
  for {set index 0} {$index < $count} {incr index} {
    if {[lindex $generated $index] ne [lindex $committed $index]} {
      incr differences
      puts "line [expr {$index + 1}] of the table: document \"[lindex $committed $index]\", generated \"[lindex $generated $index]\""
    }
  }
  set passed [expr {$differences == 0}]
  puts "CHECK exceptions_table lines=[llength $generated] differences=$differences [expr {$passed ? "PASS" : "FAIL"}]"
  exit [expr {$passed ? 0 : 1}]
}

proc grouped {number} {
  regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

if {$step eq "count"} {
  count_mode [setting_from_env KVB_MODE func]
} elseif {$step eq "table"} {
  write_table
} elseif {$step eq "check"} {
  check_table
} else {
  fail "unknown EXCEPTIONS_STEP $step"
}
