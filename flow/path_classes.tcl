# Worst setup path of each class at SS on a stage's database

source flow/settings.tcl
set_thread_count $threads
set stage [setting_from_env PATHS_STAGE 4_place_detail]
set sdc [setting_from_env PATHS_SDC constraints/kvb.sdc]
set corner [setting_from_env PATHS_CORNER ss]
set ::env(KVB_MODE) func

foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $results_dir/$stage.odb

# Before the tree the clocks are ideal and wires are estimated from the
# placement. After it the clocks are propagated, and the routed stages read
# their extracted parasitics.
set ::clock_tree_built [expr {[file exists $results_dir/$stage.figures] && $stage ne "4_place_detail"}]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer [lindex $clock_trunk_layers 0]
if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
  set parasitics "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "paths: stage $stage, corner $corner, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}], parasitics $parasitics, constraints $sdc"

# Register and macro cells
set macros {}
set flops {}
foreach cell [all_registers -cells] {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory] || [string match fake* [get_property $cell ref_name]]} {
    lappend macros $cell
  } else {
    lappend flops $cell
  }
}
if {![llength $macros] || ![llength $flops]} {
  error "paths: found [llength $flops] flops and [llength $macros] macros"
}
set clock_ports [get_ports {clk pclk}]
set reset_ports [get_ports {rst_n presetn}]
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in {clk pclk rst_n presetn} ? [continue] : $port}}]
set handshake_outputs [get_ports {axi_arvalid axi_rready desc_ready score_ready k_valid v_valid rescale_valid apb_ready}]

# Each class as its -from and -to lists
set classes [list \
  register [list -from $flops -to $flops] \
  "macro to register" [list -from $macros -to $flops] \
  "register to macro" [list -from $flops -to $macros] \
  input [list -from $data_inputs -to [concat $flops $macros]] \
  output [list -from [concat $flops $macros] -to [all_outputs]] \
  "crossing pclk to clk" [list -from [get_clocks pclk] -to [get_clocks clk]] \
  "crossing clk to pclk" [list -from [get_clocks clk] -to [get_clocks pclk]] \
  "reset into synchronizers" [list -from $reset_ports -to [concat $flops $macros]] \
  "reset bound" [list -from $reset_ports -to $handshake_outputs]]

set summary {}
dict for {name arguments} $classes {
  puts "\n==== $name"
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$arguments]
  if {![llength $paths]} {
    error "paths: no path in class $name"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  report_checks -path_delay max {*}$arguments -format full_clock_expanded -fields {fanout cap slew} -digits 1
  lappend summary [format "paths: %-26s %8.1f ps  %s -> %s" $name $slack $start $end]
}

puts ""
foreach line $summary {
  puts $line
}
