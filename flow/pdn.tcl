# Power grid of kvb

source flow/settings.tcl
set_thread_count $threads
read_db $results_dir/1_floorplan.odb
source flow/rules.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Every M5 to M8 via stack must land between reserved tracks, so M5 straps
# are centred midway between two reserved M7 tracks, M8 straps midway between
# two reserved M6 tracks, and the stacks are held to two cuts a side. Strap
# offsets count from the core edge to the strap centre.
set core [$block getCoreArea]
proc first_strap_offset {layer_name core_start strap_pitch} {
  global reserved_tracks reserved_every dbu tech
  set period [expr {$reserved_every * [[$tech findLayer $layer_name] getPitch]}]
  set step [expr {round($strap_pitch / 2 * $dbu)}]
  if {$step % $period != 0} {
    error "pdn: half the strap pitch $strap_pitch um is no whole number of $layer_name reserved-track periods"
  }
  set phase [expr {[lindex [dict get $reserved_tracks $layer_name] 0] + $period / 2}]
  set centre [expr {$phase + $step * int(ceil(($core_start + $dbu - $phase) / double($step)))}]
  return [expr {($centre - $core_start) / double($dbu)}]
}
set strap5_offset [first_strap_offset M7 [$core xMin] $strap5_pitch]
set strap8_offset [first_strap_offset M6 [$core yMin] $strap8_pitch]
set strap9_offset [expr {$strap9_pitch / 4}]

define_pdn_grid -name core -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -pitch $strap5_pitch -offset $strap5_offset
add_pdn_stripe -grid core -layer M8 -width $strap8_width -pitch $strap8_pitch -offset $strap8_offset
add_pdn_stripe -grid core -layer M9 -width $strap9_width -pitch $strap9_pitch -offset $strap9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows $stack_cuts -max_columns $stack_cuts -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# Bank supply pins (M4) to the M5 straps that cross them
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name banks -macro -cells $bank_master -halo $halo
add_pdn_connect -grid banks -layers {M4 M5}

# The state and page-list macros are narrow, so only one or two core straps
# would cross each. They get straps of their own at a finer pitch, from the
# middle of a reserved-track period and stopping a micron short of the pins.
set period [expr {$reserved_every * [[$tech findLayer M7] getPitch]}]
set phase [expr {[lindex [dict get $reserved_tracks M7] 0] + $period / 2}]
set fine_pitch [expr {round($macro_strap5_pitch * $dbu)}]
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $state_master $page_list_master]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {$phase + $period * int(ceil(([$box xMin] + $dbu / 4 - $phase) / double($period)))}]
  set straps [expr {([$box xMax] - $dbu - $first - $fine_pitch / 2) / $fine_pitch + 1}]
  set grid fine_[incr index]
  define_pdn_grid -name $grid -macro -instances "^[string map {\\ \\\\ . \\. [ \\[ ] \\]} [$inst getName]]\$" -halo $halo
  add_pdn_stripe -grid $grid -layer M5 -width $strap5_width -pitch $macro_strap5_pitch \
    -offset [expr {($first - [$box xMin]) / double($dbu)}] -number_of_straps $straps
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -max_rows $stack_cuts -max_columns $stack_cuts -cut_pitch $cut_pitch_v6
}

pdngen
clear_supply_stacks
reserve_tracks

write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
