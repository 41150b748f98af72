# Spare cells of kvb on the routed database, from the list that flow/spares.py writes

source flow/settings.tcl
set_thread_count $threads
set input [setting_from_env SPARES_INPUT $results_dir/final.odb]
set output [setting_from_env SPARES_OUTPUT $results_dir/9_spares.odb]
set list_file [setting_from_env SPARES_LIST flow/spares.csv]

source flow/spares_list.tcl
set entries [read_spares_list $list_file]

read_db $input
source flow/rules.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Start cells as they stand, fillers aside
set start [dict create]
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
set fillers [expr {[llength [$block getInsts]] - [dict size $start]}]
remove_fillers
puts "spares: $fillers fillers removed, [dict size $start] start cells"

# Spares at their places, with the list's DEF orientations. FIRM is the
# database's name for DEF's FIXED.
set orientations {N R0 S R180 FN MY FS MX}
set clusters [dict create]
foreach entry $entries {
  lassign $entry name cell x y orient region cluster
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no master $cell for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "spares: $name is already in the design"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {![dict exists $orientations $orient]} {
    error "spares: $name has the orientation $orient, which no row has"
  }
  $inst setOrient [dict get $orientations $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)} {
    error "spares: $name lies at ([$box xMin], [$box yMin]), not at its listed place"
  }
  dict lappend clusters $cluster $inst
}

# Tie nets: the flops' inputs on the first tie cell of their cluster, by
# name, and the gates' inputs on the last. Outputs stay open, and a flop's
# clock pin is tied like its other inputs.
set tie_nets 0
set tied_pins 0
dict for {cluster members} $clusters {
  set ties {}
  set gates {}
  foreach inst $members {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      lappend ties [list [$inst getName] $inst]
    } else {
      lappend gates $inst
    }
  }
  if {[llength $ties] == 0} {
    error "spares: cluster $cluster has no tie cell"
  }
  set nets {}
  foreach tie [lsort -index 0 $ties] {
    set inst [lindex $tie 1]
    set net [odb::dbNet_create $block "[$inst getName]_net"]
    [$inst getFirstOutput] connect $net
    lappend nets $net
    incr tie_nets
  }
  foreach inst $gates {
    set net [lindex $nets [expr {[string match SDF* [[$inst getMaster] getName]] ? 0 : "end"}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
        incr tied_pins
      }
    }
  }
}
puts "spares: [llength $entries] cells in [dict size $clusters] clusters, $tied_pins inputs on $tie_nets tie nets"

# dont_touch only now, since the database refuses connections to a dont_touch cell
foreach entry $entries {
  set inst [$block findInst [lindex $entry 0]]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    [[$inst getFirstOutput] getNet] setDoNotTouch 1
  }
  $inst setDoNotTouch 1
}

# Supplies, then the placement and the start cells
global_connect
set unpowered 0
foreach entry $entries {
  set inst [$block findInst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "spares: $unpowered supply pins of spares left unconnected"
}
check_placement
puts "spares: check_placement passed"

set moved 0
dict for {name place} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne $place} {
    puts "spares: start cell $name moved or lost"
    incr moved
  }
}
if {$moved > 0} {
  error "spares: $moved start cells moved or lost"
}
puts "spares: every one of the [dict size $start] start cells kept its place, orientation and status"

write_db $output
write_def [file rootname $output].def
