# Spare cells: every listed spare in place, unused and off the clock
#
# A spare fails when it is missing, has another master, lies elsewhere or is
# turned, is no longer FIXED, has an output that reaches any other pin or
# port, or has an input on a net that is not driven by a tie cell of its own
# cluster alone. A tie cell of the list may drive only inputs of spares of its
# cluster. Each pin counts once. A flop's clock pin on a clock net, or on a
# net with a clock port, counts apart, since that is how a used spare flop
# shows.

set check_name spares
source checks/layout.tcl

set list_file [check_env CHECK_SPARES_LIST]
if {![file readable $list_file]} {
  check_abort "no spare list at $list_file"
}

source flow/spares_list.tcl
if {[catch {read_spares_list $list_file} entries]} {
  check_abort $entries
}
set spares [dict create]
foreach fields $entries {
  dict set spares [lindex $fields 0] $fields
}
if {[dict size $spares] == 0} {
  check_abort "$list_file lists no spares"
}

set clock_ports [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : ""}]
set orientations {N R0 S R180 FN MY FS MX}

set faults [dict create missing 0 master 0 moved 0 unfixed 0 outputs 0 inputs 0 clock 0]
set reported 0
proc fault {kind message} {
  global faults reported
  dict incr faults $kind
  if {$reported < 40} {
    puts "spares: $kind: $message"
    incr reported
  }
}

# Instance of a listed spare, or empty where it is missing
proc spare_inst {name} {
  global block
  set inst [$block findInst $name]
  return [expr {$inst eq "NULL" ? "" : $inst}]
}

proc listed_cluster {inst} {
  global spares
  set name [$inst getName]
  return [expr {[dict exists $spares $name] ? [lindex [dict get $spares $name] 6] : ""}]
}

set flops 0
dict for {name entry} $spares {
  lassign $entry name cell x y orient region cluster
  set inst [spare_inst $name]
  if {$inst eq ""} {
    fault missing "$name ($cell) is not in the layout"
    continue
  }

  # Master and place
  set master [[$inst getMaster] getName]
  if {$master ne $cell} {
    fault master "$name is a $master, listed as $cell"
  }
  set box [$inst getBBox]
  set listed_x [expr {round($x * $dbu)}]
  set listed_y [expr {round($y * $dbu)}]
  if {[$box xMin] != $listed_x || [$box yMin] != $listed_y
      || ![dict exists $orientations $orient] || [$inst getOrient] ne [dict get $orientations $orient]} {
    fault moved "$name at ([micron [$box xMin]], [micron [$box yMin]]) [$inst getOrient], listed at ($x, $y) $orient"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fault unfixed "$name is [$inst getPlacementStatus]"
  }

  # Pins
  set is_tie [string match TIE* $master]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} {
        if {$is_tie} {
          fault outputs "$name/$pin drives no spare"
        }
        continue
      }
      set reached {}
      set spare_loads 0
      foreach bterm [$net getBTerms] {
        lappend reached "port [$bterm getName]"
      }
      foreach other [$net getITerms] {
        set load [$other getInst]
        if {$other eq $iterm} {
          continue
        }
        if {$is_tie && [listed_cluster $load] eq $cluster && [$other isInputSignal]} {
          incr spare_loads
          continue
        }
        lappend reached "[$load getName]/[[$other getMTerm] getName]"
      }
      if {$is_tie && $spare_loads == 0} {
        fault outputs "$name/$pin drives no spare"
      }
      if {[llength $reached] > 0} {
        fault outputs "$name/$pin reaches [join [lrange $reached 0 2] {, }][expr {[llength $reached] > 3 ? " and [expr {[llength $reached] - 3}] more" : ""}]"
      }
      continue
    }

    # Inputs: the net's only driver is a tie cell of the same cluster
    set driver ""
    set drivers 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
          incr drivers
        }
      }
    }
    if {$net eq "NULL"} {
      fault inputs "$name/$pin is open"
    } elseif {$drivers != 1 || [llength [$net getBTerms]] > 0 || ![string match TIE* [[$driver getMaster] getName]]
              || [listed_cluster $driver] ne $cluster} {
      fault inputs "$name/$pin is on [$net getName], not on a tie cell of $cluster"
    }

    # Clock pin of a flop
    if {[$mterm getSigType] eq "CLOCK"} {
      incr flops
      if {$net ne "NULL"} {
        set on_port 0
        foreach bterm [$net getBTerms] {
          if {[$bterm getName] in $clock_ports} {
            set on_port 1
          }
        }
        if {[$net getSigType] eq "CLOCK" || $on_port} {
          fault clock "$name/$pin is on the clock net [$net getName]"
        }
      }
    }
  }
}

puts "spares: [dict size $spares] spares listed in $list_file, $flops flop clock pins checked"
set total [tcl::mathop::+ {*}[dict values $faults]]
set figures "listed=[dict size $spares]"
dict for {kind count} $faults {
  append figures " $kind=$count"
}
check_result $figures [expr {$total == 0 && $flops > 0}]
