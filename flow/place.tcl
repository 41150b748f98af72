# Placement of kvb
#
# PLACE_STEP picks the stage. The global step goes from 2_pdn to
# 3_place_global, scan to 3_scan and detail to 4_place_detail.

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $threads
set step [setting_from_env PLACE_STEP global]
set stage_input [dict get {global 2_pdn scan 3_place_global detail 3_scan} $step]
set stage_output [dict get {global 3_place_global scan 3_scan detail 4_place_detail} $step]

# Scan stitching needs no timing
if {$step eq "scan"} {
  read_db $results_dir/$stage_input.odb
  source flow/rules.tcl
  stitch_scan_chains $results_dir/scan_chains.txt
  write_db $results_dir/$stage_output.odb
  write_def $results_dir/$stage_output.def
  exit
}

# Timing at the slow and fast corners
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $results_dir/$stage_input.odb
read_sdc $sdc_file
source flow/rules.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
set_dont_use $dont_use_cells

# Uncertainty and derates, where the SDC leaves them out
set file [open $sdc_file]
set sdc_text [read $file]
close $file
if {![regexp -line {^\s*set_clock_uncertainty} $sdc_text]} {
  set_clock_uncertainty -setup [expr {$setup_uncertainty * 1000}] [all_clocks]
  set_clock_uncertainty -hold [expr {$hold_uncertainty * 1000}] [all_clocks]
  puts "place: the SDC has no uncertainty; setup $setup_uncertainty ns and hold $hold_uncertainty ns are set here"
}
if {![regexp -line {^\s*set_timing_derate} $sdc_text]} {
  set_timing_derate -early [expr {1 - $derate}]
  set_timing_derate -late [expr {1 + $derate}]
  puts "place: the SDC has no derates; early and late derates of [expr {100 * $derate}]% are set here"
}

proc report_stage {title} {
  global corners
  puts "\n==== $title"
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
  }
  puts "place: corner setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns"
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach kind {max min} {
      lappend figures [expr {1e9 * [sta::worst_slack_scene $scene $kind]}]
      lappend figures [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $kind]}]
    }
    puts [format "place: %-6s %12.4f %12.4f %11.4f %11.4f" $corner {*}$figures]
  }
  report_design_area
}

if {$step eq "global"} {
  # Routability as well as timing, judged on the routing capacity that
  # global routing will have
  set_global_routing_layer_adjustment [join $signal_layers -] $routing_layer_adjustment
  global_placement -timing_driven -routability_driven -routability_target_rc_metric $routability_target \
    -density $place_density
  estimate_parasitics -placement
  report_stage "global placement"
} else {
  global_connect

  # The scan enable is held in the functional mode and shifts at 10 ns, so
  # its tree needs only the slew and load limits. Timing-driven placement
  # builds it of its largest buffers, which repair_design would keep.
  if {$scan_enable_buffer ne ""} {
    set smallest [[ord::get_db] findMaster $scan_enable_buffer]
    set resized 0
    set nets [list [port_net [ord::get_db_block] scan_en]]
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
          if {![$iterm isInputSignal] || $cell eq "" || ![get_property $cell is_buffer]} {
            continue
          }
          if {[$inst getMaster] ne $smallest} {
            $inst swapMaster $smallest
            incr resized
          }
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
      set nets $next
    }
    puts "place: $resized buffers of the scan enable's tree sized down to $scan_enable_buffer"
  }

  estimate_parasitics -placement
  repair_design -case_ports
  detailed_placement
  improve_placement
  check_placement
  global_connect
  estimate_parasitics -placement
  report_stage "detailed placement"
  report_checks -path_delay max -scenes ss -path_group clk -group_path_count 5 -fields {capacitance slew fanout}
  report_checks -path_delay min -scenes ff -path_group clk -group_path_count 5
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  check_setup -verbose > $results_dir/4_place_detail_check_setup.rpt

  # Supplies joined, and a static IR estimate at SS, fed from the M9 pins,
  # with default activity and the macros' Liberty power
  check_power_grid -net VDD
  check_power_grid -net VSS
  foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply_voltage -corner ss
  set_pdnsim_net_voltage -net VSS -voltage 0 -corner ss
  analyze_power_grid -net VDD -corner ss -source_type FULL
  analyze_power_grid -net VSS -corner ss -source_type FULL
}

write_db $results_dir/$stage_output.odb
write_def $results_dir/$stage_output.def
