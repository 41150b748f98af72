# Functional ECO of kvb: the changed registers' new fan-in cones on the routed database

source flow/settings.tcl
set_thread_count $threads

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_patch: $name is not set"
  }
  return $::env($name)
}
set input_db [required_env ECO_INPUT]
set cones_file [required_env ECO_CONES]
set chains_in [required_env ECO_CHAINS_IN]
set output_db [setting_from_env ECO_OUTPUT $results_dir/eco_patch.odb]
set chains_out [setting_from_env ECO_CHAINS_OUT $results_dir/eco_patch_scan_chains.txt]
set changes_file [setting_from_env ECO_CHANGES $results_dir/eco_patch_changes.txt]
set output_base [file rootname $output_db]

read_db $input_db
set block [ord::get_db_block]
set db [ord::get_db]
source flow/rules.tcl
source flow/scan.tcl

# Fillers out
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict incr fillers [[$inst getMaster] getName]
    odb::dbInst_destroy $inst
  }
}
dict for {master count} $fillers {
  puts "eco_patch: $count $master fillers removed"
}

# Cells, places and net connections before the patch
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set cells_before [dict create]
set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  dict set insts_by_name [plain_name [$inst getName]] $inst
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

proc find_inst {name} {
  global insts_by_name
  if {![dict exists $insts_by_name $name]} {
    return NULL
  }
  return [dict get $insts_by_name $name]
}

proc find_iterm {inst pin_name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $pin_name} {
      return $iterm
    }
  }
  error "eco_patch: [$inst getName] has no pin $pin_name"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_state {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The database escapes the brackets of instance names
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc word_name {name} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

# Cone description
set registers {}
set outputs {}
set gates {}
set leaves [dict create]
set file [open $cones_file]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  switch -- [lindex $line 0] {
    register { lappend registers [lrange $line 1 end] }
    output { lappend outputs [lrange $line 1 end] }
    gate { lappend gates [lrange $line 1 end] }
    leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
    default { error "eco_patch: cannot read the line '$line' of $cones_file" }
  }
}
close $file
puts "eco_patch: [llength $registers] registers, [llength $outputs] output ports, [llength $gates] gates and\
  [dict size $leaves] leaves in $cones_file"

set added {}
proc add_inst {master_name name} {
  global block db added insts_by_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco_patch: no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco_patch: an instance $name is already in the database"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  dict set insts_by_name [plain_name $name] $inst
  return $inst
}

proc add_net {name} {
  global block
  if {[$block findNet $name] ne "NULL"} {
    error "eco_patch: a net $name is already in the database"
  }
  return [odb::dbNet_create $block $name]
}

# New registers, as scan flops beside the register of the nearest bit of
# their own bus. They take its clock leaf and scan enable.
set new_flops {}
foreach entry $registers {
  lassign $entry name master_name root
  if {[find_inst $name] ne "NULL"} {
    continue
  }
  if {![regexp {^(.*)\[([0-9]+)\](.*)$} $name -> bus bit tail]} {
    error "eco_patch: the new register $name is no bit of a bus, so no sibling gives its clock leaf"
  }
  set sibling ""
  set best ""
  dict for {other inst} $insts_by_name {
    if {[regexp {^(.*)\[([0-9]+)\](.*)$} $other -> other_bus other_bit other_tail]
        && $other_bus eq $bus && $other_tail eq $tail && [is_state [$inst getMaster]]} {
      set distance [list [expr {abs($other_bit - $bit)}] $other_bit]
      if {$best eq "" || [lindex $distance 0] < [lindex $best 0]
          || ([lindex $distance 0] == [lindex $best 0] && [lindex $distance 1] < [lindex $best 1])} {
        set best $distance
        set sibling $inst
      }
    }
  }
  if {$sibling eq ""} {
    error "eco_patch: no register of $bus\[N\]$tail beside the new $name"
  }

  # A synchronizer's first stage stays a plain flop off the chains, as the scan stage leaves it
  if {[string match $scan_excluded_pattern $name]} {
    set flop [add_inst $master_name [database_name $name]]
    [$flop findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  } else {
    if {![regexp {^(DFF[A-Z]*x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix] || ![dict exists $scan_twins $base]} {
      error "eco_patch: $name is a $master_name, which has no scan twin"
    }
    set twin "[dict get $scan_twins $base]_$suffix"
    if {$twin ne [[$sibling getMaster] getName]} {
      puts "eco_patch: note: $name is a $twin, its sibling [$sibling getName] a [[$sibling getMaster] getName]"
    }
    set flop [add_inst $twin [database_name $name]]
    foreach pin {CLK SE} {
      [$flop findITerm $pin] connect [[$sibling findITerm $pin] getNet]
    }
    lappend new_flops [list $flop $sibling]
  }
  [$flop findITerm QN] connect [add_net eco_net_[word_name $name]_qn]
  puts "eco_patch: new register [$flop getName] ([[$flop getMaster] getName]) on the clock leaf [[[$flop findITerm CLK] getNet] getName] of [$sibling getName]"
}

# Leaves: a register's QN net, the net behind a port's buffer, a macro's pin net
proc leaf_net {key} {
  global leaves block
  lassign [dict get $leaves $key] kind name pin
  switch -- $kind {
    register - macro {
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco_patch: no $kind $name in the database for the leaf $key"
      }
      set iterm [find_iterm $inst $pin]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [add_net eco_net_[word_name $name/$pin]]
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco_patch: no connected port $name for the leaf $key"
      }
      set loads [[$bterm getNet] getITerms]
      set buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
      if {$buffer eq "" || ![string match port_buffer_* [$buffer getName]]} {
        error "eco_patch: the port $name meets more than its port buffer"
      }
      return [[$buffer getFirstOutput] getNet]
    }
  }
  error "eco_patch: the leaf $key is a $kind, which has no net"
}

# New cones. Each constant input gets a tie cell of its own.
proc tie_net {value name} {
  global ties
  set tie [add_inst [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}] eco_tie_$name]
  set net [add_net eco_net_tie_$name]
  [$tie getFirstOutput] connect $net
  incr ties
  return $net
}

proc is_constant {key} {
  global leaves
  return [expr {[dict exists $leaves $key] && [lindex [dict get $leaves $key] 0] eq "constant"}]
}

set cone_nets [dict create]
set leaf_nets [dict create]
set ties 0
foreach entry $gates {
  lassign $entry name master_name pins
  set inst [add_inst $master_name $name]
  foreach {pin key} $pins {
    if {[is_constant $key]} {
      set net [tie_net [lindex [dict get $leaves $key] 1] [word_name ${name}_$pin]]
    } elseif {[dict exists $leaves $key]} {
      if {![dict exists $leaf_nets $key]} {
        dict set leaf_nets $key [leaf_net $key]
      }
      set net [dict get $leaf_nets $key]
    } else {
      if {![dict exists $cone_nets $key]} {
        dict set cone_nets $key [add_net $key]
      }
      set net [dict get $cone_nets $key]
    }
    [find_iterm $inst $pin] connect $net
  }
}
puts "eco_patch: [llength $gates] cone gates, $ties tie cells and [dict size $cone_nets] nets of the cones added"

proc root_net {key register} {
  global leaves cone_nets
  if {[dict exists $cone_nets $key]} {
    return [dict get $cone_nets $key]
  }
  if {[is_constant $key]} {
    return [tie_net [lindex [dict get $leaves $key] 1] [word_name $register]_D]
  }
  if {[dict exists $leaves $key]} {
    return [leaf_net $key]
  }
  error "eco_patch: the root $key of $register is no cone net and no leaf net"
}

# The first pin of a private buffer chain in front of a pin: hold and
# repair buffers whose output net has that one load only. The chain stays,
# so that its hold padding stays.
proc chain_start {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      return $iterm
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $iterm
    }
    set inst [$driver getInst]
    if {![regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]] || [string match port_buffer_* [$inst getName]]} {
      return $iterm
    }
    set iterm [input_iterm $inst]
  }
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "eco_patch: [$inst getName] has no input"
}

# The pin at START leaves its old net, which joins the seeds of the sweep,
# for NET. Returns whether anything changed.
proc take_cone {start net} {
  global seeds
  set old [$start getNet]
  if {$old eq $net} {
    return 0
  }
  if {$old ne "NULL"} {
    $start disconnect
    lappend seeds $old
  }
  $start connect $net
  return 1
}

# Changed registers take the new cone at the head of their private chain
set seeds {}
set rewired 0
foreach entry $registers {
  lassign $entry name master_name root
  set flop [find_inst $name]
  set start [chain_start [$flop findITerm D]]
  if {![take_cone $start [root_net $root $name]]} {
    continue
  }
  incr rewired
  if {$start ne [$flop findITerm D]} {
    puts "eco_patch: $name takes its new cone through [[$start getInst] getName]"
  }
}
puts "eco_patch: $rewired registers take their new cones"

# Changed output ports take the new cone at the input of their port buffer,
# ahead of any hold or repair chain in front of it
set rewired 0
foreach entry $outputs {
  lassign $entry port root
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco_patch: no connected output port $port"
  }
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL" || ![string match port_buffer_* [[$driver getInst] getName]]} {
    error "eco_patch: the output port $port is not driven by its port buffer"
  }
  set start [chain_start [input_iterm [$driver getInst]]]
  if {![take_cone $start [root_net $root $port]]} {
    continue
  }
  incr rewired
  puts "eco_patch: $port takes its new cone at [[$start getInst] getName]"
}
puts "eco_patch: $rewired output ports take their new cones"

# Sweep of the logic that drives nothing now. Registers, macros, port
# buffers, taps, clock cells, the scan output gates and the dont_touch spare
# cells, whose outputs are open on purpose, stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [is_state $master]
      || [regexp {^(port_buffer|scan_out_gate)_} [$inst getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    incr outputs
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -unique -index 0 $named] {lindex $entry 1}]
}

set removed {}
set removed_nets {}
set candidates {}
foreach net $seeds {
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend candidates [[$driver getInst] getName]
  }
}
foreach inst [$block getInsts] {
  if {[sweepable $inst]} {
    lappend candidates [$inst getName]
  }
}
while {[llength $candidates] > 0} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![sweepable $inst]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    if {[string match eco_* $name]} {
      error "eco_patch: the new cell $name drives nothing"
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    dict unset insts_by_name [plain_name $name]
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets [$net getName]
        odb::dbNet_destroy $net
      } elseif {[set driver [driver_of $net]] ne "NULL"} {
        lappend next [[$driver getInst] getName]
      }
    }
  }
  set candidates $next
}
puts "eco_patch: [llength $removed] cells and [llength $removed_nets] nets swept"
foreach entry [lsort -index 0 $removed] {
  puts "eco_patch:   removed [join $entry { }]"
}

# New flops on the chain of their sibling, right after it, or after the
# nearest flop of the same clock leaf that is on a chain
set chains [read_chain_file $chains_in]
proc chain_place {chains flop} {
  dict for {index entry} $chains {
    set position [lsearch -exact [lindex $entry 1] $flop]
    if {$position >= 0} {
      return [list $index $position]
    }
  }
  return ""
}
proc distance {first second} {
  lassign [instance_center $first] x1 y1
  lassign [instance_center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set scan_report {}
foreach entry $new_flops {
  lassign $entry flop sibling
  set leaf [[$flop findITerm CLK] getNet]
  set after $sibling
  if {[chain_place $chains $sibling] eq ""} {
    set after ""
    foreach iterm [$leaf getITerms] {
      set other [$iterm getInst]
      if {$other ne $flop && [chain_place $chains $other] ne ""
          && ($after eq "" || [distance $other $sibling] < [distance $after $sibling])} {
        set after $other
      }
    }
    if {$after eq ""} {
      error "eco_patch: no flop of the clock leaf [$leaf getName] is on a chain"
    }
  }
  lassign [chain_place $chains $after] index position
  lassign [dict get $chains $index] clock flops

  # The link that fed the next flop, or the output gate, now starts at the new flop
  if {$position + 1 < [llength $flops]} {
    set next_pin [[lindex $flops [expr {$position + 1}]] findITerm SI]
  } else {
    set next_pin [[$block findInst scan_out_gate_$index] findITerm A]
  }
  set link_start [chain_start $next_pin]
  set source [[$after findITerm QN] getNet]
  if {[$link_start getNet] ne $source} {
    error "eco_patch: chain $index of $chains_in does not run from [$after getName] to [[$next_pin getInst] getName] in the database"
  }
  $link_start disconnect
  $link_start connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $source
  dict set chains $index [list $clock [linsert $flops [expr {$position + 1}] $flop]]
  lappend scan_report [list [$flop getName] $index [expr {$position + 1}] [$after getName] [$leaf getName]]
  puts "eco_patch: [$flop getName] is flop [expr {$position + 1}] of chain $index ($clock), after [$after getName], now [expr {[llength $flops] + 1}] flops"
}
write_chain_file $chains_out "functional ECO stage" $chains

# Places: each new cell starts at the mean of the nets that it meets, each
# net taken at the mean of its other pins, new cells among them. A new flop
# so stays near its clock leaf and chain. Then the new cells are legalized
# with every other cell locked.
set is_new [dict create]
foreach inst $added {
  dict set is_new $inst 1
}
set new_nets [dict create]
set fixed_sums [dict create]
foreach inst $added {
  set links {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $fixed_sums $net]} {
      set x 0.0
      set y 0.0
      set count 0
      set movers {}
      foreach other [$net getITerms] {
        if {[dict exists $is_new [$other getInst]]} {
          lappend movers [$other getInst]
        } else {
          lassign [instance_center [$other getInst]] px py
          set x [expr {$x + $px}]
          set y [expr {$y + $py}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [bterm_center $bterm] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
      dict set fixed_sums $net [list $x $y $count $movers]
    }
    lappend links $net
  }
  dict set new_nets $inst $links
}

proc link_point {net inst positions} {
  global fixed_sums
  lassign [dict get $fixed_sums $net] x y count movers
  foreach mover $movers {
    if {$mover ne $inst && [dict exists $positions $mover]} {
      lassign [dict get $positions $mover] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set positions [dict create]
for {set round 0} {$round < 40} {incr round} {
  set moved [dict create]
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach net [dict get $new_nets $inst] {
      set point [link_point $net $inst $positions]
      if {$point ne ""} {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set moved $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    } elseif {[dict exists $positions $inst]} {
      dict set moved $inst [dict get $positions $inst]
    }
  }
  set positions $moved
}

set core [$block getCoreArea]
foreach inst $added {
  if {![dict exists $positions $inst]} {
    error "eco_patch: [$inst getName] meets no placed cell"
  }
  lassign [dict get $positions $inst] x y
  set master [$inst getMaster]
  set x [expr {min(max(round($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(round($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set movable [dict create]
foreach inst [dict keys $is_new] {
  dict set movable [$inst getName] 1
}
legalize_with_others_locked $movable

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    puts "eco_patch: [$inst getName] of the start database moved"
    incr moved
  }
}
if {$moved > 0} {
  error "eco_patch: $moved cells of the start database moved"
}
global_connect

# Changes for the next stage, which reroutes every net listed here
set changed_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $nets_before $name]} {
    dict set changed_nets $name new
  } elseif {[dict get $nets_before $name] ne [net_pins $net]} {
    dict set changed_nets $name changed
  }
}
set added_by_master [dict create]
foreach inst $added {
  dict incr added_by_master [[$inst getMaster] getName]
}

set file [open $changes_file w]
puts $file "# Functional ECO of kvb from [file tail $input_db]: cells added and removed, and every net whose pins"
puts $file "# changed, as lines 'added CELL MASTER', 'removed CELL MASTER', 'net NAME new|changed' and"
puts $file "# 'net NAME removed'. The router takes up again every net marked new or changed."
foreach inst [by_name $added] {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach entry [lsort -index 0 $removed] {
  puts $file "removed [join $entry { }]"
}
foreach name [lsort [dict keys $changed_nets]] {
  puts $file "net $name [dict get $changed_nets $name]"
}
foreach name [lsort $removed_nets] {
  puts $file "net $name removed"
}
foreach entry $scan_report {
  lassign $entry name index position after leaf
  set flop [$block findInst $name]
  lassign [$flop getLocation] x y
  puts $file [format "scan %s chain %d position %d after %s leaf %s at %.3f %.3f um" $name $index $position $after $leaf \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $file

puts "eco_patch: cells added [llength $added], removed [llength $removed]; nets new [llength [lsearch -all [dict values $changed_nets] new]],\
 changed [llength [lsearch -all [dict values $changed_nets] changed]], removed [llength $removed_nets]"
foreach master [lsort [dict keys $added_by_master]] {
  puts "eco_patch:   added [dict get $added_by_master $master] $master"
}

# Database, and the DEF and netlist beside it for checking
write_db $output_db
write_def $output_base.def
write_verilog -remove_cells [list $tap_master] $output_base.v
puts "eco_patch: $output_db, $output_base.def, $output_base.v, $chains_out and $changes_file written"
