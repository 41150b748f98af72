# Case for the reserved track rule: a copy of a layout DEF with one signal wire
# on a reserved M6 track, one VDD strap on a reserved M7 track and one extra
# port pin shape on another reserved M7 track, so three violations more than
# the source has. A second wire on the free track next to the first one must
# not count.

source flow/settings.tcl
source checks/kit.tcl
read_case_layout
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# Signal wires along a reserved M6 track and the free one above it, on the
# first nets with no wire yet
set m6 [$tech findLayer M6]
set encoder [odb::new_dbWireEncoder]
foreach y [list [lindex [reserved_track_positions M6] 300] [lindex [layer_tracks M6] [expr {300 * $reserved_every + 1}]]] {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
      break
    }
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  $encoder newPath $m6 ROUTED
  $encoder addPoint [expr {[$core xMin] + 20000}] $y
  $encoder addPoint [expr {[$core xMin] + 30000}] $y
  $encoder end
  puts "case: wire of [$net getName] on M6 at y [expr {$y / 1000.0}] um"
}

# VDD strap along a reserved M7 track
set m7 [$tech findLayer M7]
set x [lindex [reserved_track_positions M7] 200]
set half_width [expr {[$m7 getWidth] / 2}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m7 [expr {$x - $half_width}] [$core yMin] [expr {$x + $half_width}] [$core yMax] STRIPE
puts "case: VDD strap on M7 at x [expr {$x / 1000.0}] um"

# Second pin shape of the clock port, on a reserved M7 track at the north edge
set x [lindex [reserved_track_positions M7] 300]
set die [$block getDieArea]
set bpin [odb::dbBPin_create [$block findBTerm clk]]
odb::dbBox_create $bpin $m7 [expr {$x - $half_width}] [expr {[$die yMax] - 240}] [expr {$x + $half_width}] [$die yMax]
$bpin setPlacementStatus PLACED
puts "case: clk pin on M7 at x [expr {$x / 1000.0}] um"

write_def $out_dir/reserved_bad.def
