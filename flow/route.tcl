# Clock tree, routing and final views of kvb
#
# ROUTE_STEP picks the stage: cts goes from 4_place_detail to 5_cts, global
# to 6_global_route, detail to 7_detail_route and eco to 8_eco. eco_route
# goes from the functional ECO's patched release layout, 11_eco_patch, to
# 12_eco_route, and finish from there to the final views. The tree, ECO and
# finishing steps are in cts.tcl, eco.tcl, eco_route.tcl and finish.tcl.

source flow/settings.tcl
set_thread_count $threads
set step [setting_from_env ROUTE_STEP cts]
set stage_inputs [dict create cts 4_place_detail global [setting_from_env GLOBAL_ROUTE_FROM 5_cts] detail 6_global_route \
  eco 7_detail_route eco_route 11_eco_patch finish [setting_from_env FINISH_FROM 12_eco_route]]
set stage_input [dict get $stage_inputs $step]
set stage_output [dict get {cts 5_cts global 6_global_route detail 7_detail_route eco 8_eco eco_route 12_eco_route finish final} $step]

# Timing in both modes at the slow and fast corners. The functional scenes
# take the corners' names, and the shift scenes carry the mode in front.
set modes {func shift}
proc scene_name {mode corner} {
  return [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
}
set libraries {}
foreach corner $corners {
  lappend libraries {*}[corner_libraries $corner]
}
foreach library [lsort -unique $libraries] {
  read_liberty $library
}
read_db $results_dir/$stage_input.odb
foreach mode $modes {
  set_mode $mode
}
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    define_scene [scene_name $mode $corner] -mode $mode -liberty [corner_libraries $corner]
    lappend scenes [scene_name $mode $corner]
  }
}

# The SDC picks its mode by KVB_MODE. Once the tree stands, its port budgets
# count from the registers' mean clock arrival, which it looks up only when
# clock_tree_built is set.
proc read_constraints {} {
  global modes sdc_file
  foreach mode $modes {
    set ::env(KVB_MODE) $mode
    read_sdc -mode $mode $sdc_file
    if {$::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}
set ::clock_tree_built [expr {$step ne "cts"}]
read_constraints
source flow/rules.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
set_dont_use $dont_use_cells

# Repair margins, in ns. The hold margin at both corners covers the most by
# which the flow's hold slack was seen above sign-off's (flow/route.mk).
set setup_margin [setting_from_env SETUP_SLACK_MARGIN 0.0]
set hold_margin [setting_from_env HOLD_SLACK_MARGIN 0.0094]
# With a port margin set, the margin above is that of paths from registers
# and macros, and paths from the input ports get this one
set port_hold_margin [setting_from_env PORT_HOLD_SLACK_MARGIN ""]
proc ns {value} {
  return [sta::time_sta_ui [expr {$value * 1e-9}]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "route: [$inst getName] has no input"
}

# A buffer on every port that meets anything but buffers and inverters,
# which sign-off's electrical check asks for. Repair can take out a buffer
# or inverter that stood between a port and its logic or register, so this
# runs again after every repair.
proc isolates_port {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}

proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst port_buffer_$index] ne "NULL" || [$block findNet port_net_$index] ne "NULL"} {
    incr index
  }
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master port_buffer_$index]
  set inner [odb::dbNet_create $block port_net_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [input_iterm $buffer] connect $net
    [$buffer getFirstOutput] connect $inner
  } else {
    [input_iterm $buffer] connect $inner
    [$buffer getFirstOutput] connect $net
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc buffer_bare_ports {} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[get_full_name [get_property $clock sources]]
  }
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![isolates_port [[$iterm getInst] getMaster]]} {
        buffer_port $bterm $master
        incr count
        break
      }
    }
  }
  puts "route: $count ports buffered"
}

# Hold repair pads with the hold cells alone. They are barred from every
# other step, and the other buffers are barred while hold is repaired.
proc repair_setup_and_hold {} {
  global setup_margin hold_margin port_hold_margin hold_cells dont_use_cells
  repair_timing -setup -setup_margin [ns $setup_margin]

  set other_buffers {}
  foreach cell [get_lib_cells *] {
    if {[get_property $cell is_buffer] && [get_name $cell] ni $hold_cells} {
      lappend other_buffers $cell
    }
  }
  unset_dont_use [get_lib_cells [lmap cell $hold_cells {string cat */ $cell}]]
  set_dont_use $other_buffers
  repair_timing -hold -hold_margin [ns $hold_margin] -max_buffer_percent [setting_from_env HOLD_BUFFER_PERCENT 60]

  # The paths from the input ports again, to their own margin, with the
  # paths from registers cut out of the hold check meanwhile
  if {$port_hold_margin ne "" && $port_hold_margin > $hold_margin} {
    foreach mode $::modes {
      set_mode $mode
      set_false_path -hold -from [all_registers]
    }
    repair_timing -hold -hold_margin [ns $port_hold_margin] -max_buffer_percent [setting_from_env HOLD_BUFFER_PERCENT 60]
    # Taking the cut back also takes the constraints' own hold exceptions
    # from registers, such as those of the crossings, so the constraints are
    # read again
    foreach mode $::modes {
      set_mode $mode
      unset_path_exceptions -hold -from [all_registers]
    }
    read_constraints
  }
  unset_dont_use $other_buffers
  set_dont_use $dont_use_cells

  buffer_bare_ports
}

# Cells with their master and place, and signal nets with their pins, so
# that an ECO can tell what it changed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc layout_snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}

# New and resized cells are legalized, the others stay where they are
proc legalize_new_cells {snapshot} {
  set cells_before [lindex $snapshot 0]
  set movable [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      dict set movable $name 1
    }
  }
  legalize_with_others_locked $movable
}

# Nets of new, resized or moved cells, and nets whose pins changed, lose
# their wires so that the router takes them up again. Returns their count.
proc unroute_changed_nets {snapshot} {
  lassign $snapshot cells_before nets_before
  set block [ord::get_db_block]
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $changed $name]} {
      continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict size $changed]
}

# Figures of a stage, to the log and to STAGE.figures for the next stage:
# worst and total slack in ns at each corner, skew of each clock in ps and
# the cell area
set stage_figures [dict create]
proc report_figures {title} {
  global corners scenes step stage_figures
  puts "\n==== $title"
  foreach name $scenes {
    set scene [sta::find_scene $name]
    foreach {kind side} {setup max hold min} {
      dict set stage_figures ${kind}_wns_$name [format %.4f [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
      dict set stage_figures ${kind}_tns_$name [format %.4f [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
    }
  }

  # Spread of the register clock arrivals; it holds the 5% derates too
  foreach corner $corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      with_output_to_variable text {report_clock_latency -scenes $corner -clocks $name}
      puts $text
      if {[regexp {(-?[0-9.]+) skew} $text -> skew]} {
        dict set stage_figures skew_${name}_$corner $skew
      }
    }
  }
  report_checks -path_delay max -scenes ss -group_path_count 3 -format end
  report_checks -path_delay min -scenes ff -group_path_count 3 -format end
  report_checks -path_delay min -scenes {shift_ss shift_ff} -group_path_count 3 -format end
  report_checks -path_delay max -scenes ss -fields {capacitance slew fanout}
  report_checks -path_delay min -scenes ff
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  with_output_to_variable text {report_design_area}
  puts $text
  if {[regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)%} $text -> area utilization]} {
    dict set stage_figures area_um2 $area
    dict set stage_figures utilization_pct $utilization
  }
  dict for {key value} $stage_figures {
    puts [format "%s: %-22s %s" $step $key $value]
  }
}

proc write_figures {} {
  global results_dir stage_output stage_figures
  set file [open $results_dir/$stage_output.figures w]
  dict for {key value} $stage_figures {
    puts $file "$key $value"
  }
  close $file
}

proc read_figures {stage} {
  global results_dir
  set file [open $results_dir/$stage.figures]
  set figures [dict create {*}[read $file]]
  close $file
  return $figures
}

# Parasitics from the routed wires, with the kit's extraction rules
proc extract_wires {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc write_stage {} {
  global results_dir stage_output
  write_db $results_dir/$stage_output.odb
  write_def $results_dir/$stage_output.def
}

# Hooks named by PRE_GLOBAL_ROUTE_TCL and PRE_DETAIL_ROUTE_TCL, for the
# router's own settings
proc source_hook {name} {
  set hook [setting_from_env $name ""]
  if {$hook ne ""} {
    puts "route: $name is $hook"
    uplevel #0 [list source $hook]
  }
}

# Clock nets whose loads are all buffers or inverters: the trunks, which
# rule 1 keeps on the trunk layers. They go to ::clock_trunk_nets for the
# hooks.
proc find_clock_trunks {} {
  set ::clock_trunk_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads 0
    set trunk 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set trunk 0
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        set trunk 0
        break
      }
    }
    if {$trunk && $loads > 0} {
      lappend ::clock_trunk_nets [sta::db_net_to_sta $net]
    }
  }
  puts "route: [llength $::clock_trunk_nets] clock trunk nets"
}

proc route_in_detail {drc_report} {
  global signal_layers
  find_clock_trunks
  source_hook PRE_DETAIL_ROUTE_TCL
  detailed_route -output_drc $drc_report -verbose 1 \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    {*}[setting_from_env DETAILED_ROUTE_ARGS ""]
}

# Markers left in a router report
proc drc_count {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set file [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# Antenna check, and one round of repair and routing if it finds anything
proc repair_antenna_violations {drc_report} {
  global results_dir stage_output stage_figures
  set violations [check_antennas -report_file $results_dir/${stage_output}_antenna.rpt]
  if {$violations > 0} {
    repair_antennas -ratio_margin 10
    route_in_detail $drc_report
    set violations [check_antennas -report_file $results_dir/${stage_output}_antenna.rpt]
  }
  dict set stage_figures antenna_violations $violations
}

# Detailed route with antenna repair, then the stage's views and figures.
# The database and DEF go out before extraction, which drops the router's
# patches.
proc finish_detailed_route {title} {
  global results_dir stage_output stage_figures
  set drc_report $results_dir/${stage_output}_drc.rpt
  route_in_detail $drc_report
  repair_antenna_violations $drc_report
  dict set stage_figures drc_markers [drc_count $drc_report]
  write_stage
  extract_wires $results_dir/$stage_output.spef
  report_figures $title
  write_figures
}

if {$step eq "cts"} {
  source flow/cts.tcl
} elseif {$step eq "global"} {
  set congestion_report $results_dir/6_global_route_congestion.rpt
  file delete $congestion_report
  set_global_routing_layer_adjustment [join $signal_layers -] [setting_from_env ROUTING_LAYER_ADJUSTMENT $routing_layer_adjustment]
  find_clock_trunks
  source_hook PRE_GLOBAL_ROUTE_TCL
  global_route -congestion_iterations 100 -congestion_report_file $congestion_report -allow_congestion -verbose \
    {*}[setting_from_env GLOBAL_ROUTE_ARGS ""]
  estimate_parasitics -global_routing
  report_figures "global route"

  # Repair on the global routes, whose nets are routed again at the end
  if {![setting_from_env SKIP_INCREMENTAL_REPAIR 0]} {
    file delete $congestion_report
    global_route -start_incremental
    repair_design
    repair_setup_and_hold
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $congestion_report -allow_congestion
    estimate_parasitics -global_routing
  }

  # Each congested routing cell is one marker in the report
  dict set stage_figures overflow_cells [drc_count $congestion_report]
  report_figures "global route, repaired"
  write_stage
  write_figures
} elseif {$step eq "detail"} {
  # Routing in detail only from a global route without overflow and with
  # setup nearly met at SS. ROUTE_ANYWAY=1 routes regardless and says so.
  set global [read_figures 6_global_route]
  set worst_allowed [setting_from_env ROUTE_SETUP_LIMIT -0.030]
  set overflow_allowed [setting_from_env ROUTE_OVERFLOW_LIMIT 0]
  if {[dict get $global overflow_cells] > $overflow_allowed || [dict get $global setup_wns_ss] < $worst_allowed} {
    set verdict "global route has [dict get $global overflow_cells] congested cells and setup WNS [dict get $global setup_wns_ss] ns at SS (limit $worst_allowed ns)"
    if {![setting_from_env ROUTE_ANYWAY 0]} {
      error "route: $verdict"
    }
    puts "route: $verdict; routing anyway"
  }
  finish_detailed_route "detailed route"
} elseif {$step eq "eco"} {
  source flow/eco.tcl
} elseif {$step eq "eco_route"} {
  source flow/eco_route.tcl
} elseif {$step eq "finish"} {
  source flow/finish.tcl
} else {
  error "route: unknown ROUTE_STEP $step"
}
