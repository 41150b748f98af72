# Scan netlists for the scan shift check, stitched by the flow's own procedures
# on the synthesized netlist, with instances spread by a hash instead of a
# placement. Writes good.v, its chain list chains.txt, and bad.v, in which
# chain 3 is cut after 500 flops and chain 5 gains an inverter at its output.

source flow/settings.tcl
source checks/kit.tcl
source flow/scan.tcl
set out_dir $::env(CASE_DIR)
file mkdir $out_dir

read_kit_views
read_verilog $::env(NETLIST)
link_design $design

initialize_floorplan -site $site -utilization 40 -aspect_ratio 1.25 -core_space 2
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5 -random

swap_scan_flops
set block [ord::get_db_block]
set core [$block getCoreArea]
set index 0
foreach inst [$block getInsts] {
  set x [expr {[$core xMin] + (($index * 7919) % 1000) * [$core dx] / 1000}]
  set y [expr {[$core yMin] + (($index * 104729) % 997) * [$core dy] / 997}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
stitch_scan_chains $out_dir/chains.txt
write_verilog $out_dir/good.v

# Chain 3: the flop in the middle takes its scan input from chain 4's input
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  error "case: the chain stops at net [$net getName]"
}
set flop [scan_successor [[$block findBTerm "scan_in\[3\]"] getNet]]
for {set i 0} {$i < 500} {incr i} {
  set flop [scan_successor [[$flop findITerm QN] getNet]]
}
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [[$block findBTerm "scan_in\[4\]"] getNet]
puts "case: chain 3 cut at [$flop getName]"

# Chain 5: an inverter between the last flop and scan_out
set output [$block findBTerm "scan_out\[5\]"]
set net [$output getNet]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver $iterm
  }
}
set inverted_net [odb::dbNet_create $block scan_out_5_inverted]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] scan_case_inverter]
$driver disconnect
$driver connect $inverted_net
[$inverter findITerm A] connect $inverted_net
[$inverter findITerm Y] connect $net
puts "case: chain 5 output inverted after [[$driver getInst] getName]"
write_verilog $out_dir/bad.v
