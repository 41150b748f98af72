# Hand-off views of the routed kvb, one kind a session

source flow/settings.tcl
set_thread_count $threads
set step [setting_from_env VIEW_STEP liberty]
set routed_db [setting_from_env ROUTED_DB $results_dir/final.odb]
set views_dir [setting_from_env VIEWS_DIR $results_dir/views]
file mkdir $views_dir

# One corner a session. With several corners loaded, a model does not keep to
# its own corner's delays.
dict set corner_tags tt TT
set corner [setting_from_env VIEW_CORNER ss]
set mode [setting_from_env VIEW_MODE func]

# Extraction rules by corner. The kit's rules hold a single density model, so
# every corner is extracted with the same file, as sign-off does.
set rcx_rules [dict create]
foreach name {ss tt ff} {
  dict set rcx_rules $name $platform_dir/rcx_patterns.rules
}

proc load_corner {sdc} {
  global corner mode routed_db results_dir
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db $routed_db
  read_spef [setting_from_env VIEW_SPEF $results_dir/final.spef]

  # Port budgets count from the built tree's mean arrival
  set ::clock_tree_built 1
  set ::env(KVB_MODE) $mode
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_checks -path_delay max -group_path_count 1 -format end
  report_checks -path_delay min -group_path_count 1 -format end
}

# Earliest and latest arrival from clk at every K-stream output, under one
# load that both the layout and the model sessions set
proc write_arrivals {file} {
  set ports [get_ports -filter "direction == output" k_*]
  set_load 4 $ports
  set out [open $file w]
  foreach side {min max} {
    with_output_to_variable text [list report_checks -from [get_clocks clk] -to $ports -path_delay $side -format end \
      -group_path_count [llength $ports] -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach line [split $text \n] {
      if {[regexp {^(\S+) \(output\)\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> port arrival]} {
        puts $out "$side $port $arrival"
      }
    }
  }
  close $out
  puts "views: arrivals at [llength $ports] ports in $file"
}

if {$step eq "lef"} {
  # Every layer in use is covered whole. flow/abstract_lef.py then opens the
  # reserved M6 and M7 tracks and the pins, which the writer would cover too.
  read_db $routed_db
  source flow/rules.tcl
  write_abstract_lef -bloat_occupied_layers $views_dir/${design}_covered.lef

  # Routing layers and reserved tracks, in database units
  set file [open $views_dir/${design}_tracks.txt w]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $file "layer [$layer getName] [$layer getDirection] [$layer getWidth] [$layer getPitch]"
    }
  }
  dict for {layer_name positions} $reserved_tracks {
    puts $file "reserved $layer_name $positions"
  }
  close $file

} elseif {$step eq "spef"} {
  read_db $routed_db

  # Cut resistances from the kit's RC settings (kilohms there, ohms here).
  # The technology LEF gives vias none, and sign-off extracts with these.
  set tech [ord::get_db_tech]
  set file [open $platform_dir/setRC.tcl]
  set cuts 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
      [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $file
  if {$cuts == 0} {
    error "views: no via resistances in $platform_dir/setRC.tcl"
  }
  puts "views: resistances of $cuts cut layers from $platform_dir/setRC.tcl"

  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file [dict get $rcx_rules $corner]
  write_spef [setting_from_env VIEW_SPEF ""]

} elseif {$step eq "liberty"} {
  # Without set_driving_cell, which write_timing_model would count into every arc
  load_corner [setting_from_env VIEW_SDC $views_dir/views.sdc]
  set tag [dict get $corner_tags $corner]
  write_timing_model -library_name ${design}_$tag -cell_name $design $views_dir/${design}_$tag.lib

} elseif {$step eq "sdc"} {
  load_corner [setting_from_env VIEW_SDC $sdc_file]
  write_sdc $views_dir/${design}_$mode.sdc

} elseif {$step eq "layout_arrivals"} {
  # The layout timed at one corner, for the check of its model. The model
  # leaves out set_timing_derate, so the layout is timed without it too. The
  # model session gives no input a delay, so paths from inputs (rst_n into
  # k_valid) are left out here.
  load_corner [setting_from_env VIEW_SDC $views_dir/views.sdc]
  unset_timing_derate
  set_false_path -from [all_inputs -no_clocks]
  write_arrivals [setting_from_env VIEW_ARRIVALS ""]

} elseif {$step eq "model_arrivals"} {
  # The model read back and timed as the chip would time it, under a wrapper
  # with the block's ports
  read_lef $tech_lef
  read_lef $views_dir/$design.lef
  read_liberty [setting_from_env VIEW_LIBERTY ""]
  read_verilog [setting_from_env VIEW_WRAPPER ""]
  link_design ${design}_wrapper
  create_clock -name clk -period [dict get {kvb 937 kvb9600 833} $grade] [get_ports clk]
  set_propagated_clock [all_clocks]
  set_output_delay 0 -clock clk [get_ports -filter "direction == output" k_*]
  write_arrivals [setting_from_env VIEW_ARRIVALS ""]

} else {
  error "views: unknown VIEW_STEP $step"
}
