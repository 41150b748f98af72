# Small routed layout for the layout checks, in two variants.
#
# The netlist is generated here: 48 flops (every other one a scan flop, which
# has five signal pins), 16 of them behind a clock gate. RULES=1 sources the
# flow's manufacturability rules; otherwise the clock may route on the layers
# in CLOCK_LAYERS. DELAY_CHAIN buffers in series are put in front of the clock
# pin of the last flop once the tree is built, to skew it.

source flow/settings.tcl
source checks/kit.tcl
set out_dir $::env(CASE_DIR)
set rules $::env(RULES)
set delay_chain $::env(DELAY_CHAIN)
file mkdir $out_dir

# Netlist
set netlist $out_dir/small.v
set file [open $netlist w]
puts $file "module small (input clk, input d, input enable, input test_enable, output q);"
puts $file "  wire gated_clk;"
for {set i 0} {$i <= 48} {incr i} {
  puts $file "  wire n$i;"
}
puts $file "  assign n0 = d;"
puts $file "  ICGx2_ASAP7_75t_L gate (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
for {set i 0} {$i < 48} {incr i} {
  set clock [expr {$i < 32 ? "clk" : "gated_clk"}]
  set next n[expr {$i + 1}]
  if {$i % 2 == 0} {
    puts $file "  SDFHx1_ASAP7_75t_L flop$i (.CLK($clock), .D(n$i), .SE(test_enable), .SI(d), .QN($next));"
  } else {
    puts $file "  DFFHQNx1_ASAP7_75t_L flop$i (.CLK($clock), .D(n$i), .QN($next));"
  }
}
puts $file "  assign q = n48;"
puts $file "endmodule"
close $file

# Design
read_kit_views
foreach library [corner_libraries ss] {
  read_liberty $library
}
read_verilog $netlist
link_design small

# Floorplan
initialize_floorplan -site $site -die_area {0 0 14 14} -core_area {2 2 12 12}
source $platform_dir/openRoad/make_tracks.tcl
if {$rules} {
  source flow/rules.tcl
} else {
  set_routing_layers -signal M2-M7 -clock $::env(CLOCK_LAYERS)
}
place_pins -hor_layers M4 -ver_layers M5
create_clock -name clk -period 500 [get_ports clk]
source $platform_dir/setRC.tcl

# Placement and a tree with small clusters, so that it has trunk levels
global_placement -density 0.6 -skip_initial_place
detailed_placement
clock_tree_synthesis -buf_list BUFx4_ASAP7_75t_L -root_buf BUFx4_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 4 -sink_clustering_max_diameter 5

# Delay chain past the tree
set block [ord::get_db_block]
set flop [$block findInst flop47]
set clock_pin [$flop findITerm CLK]
set previous [$clock_pin getNet]
$clock_pin disconnect
for {set i 1} {$i <= $delay_chain} {incr i} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] delay$i]
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block delayed_clk_$i]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation {*}[$flop getLocation]
  $buffer setPlacementStatus PLACED
}
$clock_pin connect $previous
detailed_placement

# Routing
global_route
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 0
write_def $out_dir/small.def
