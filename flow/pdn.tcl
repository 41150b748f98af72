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
# are centred midway between two reserved M7 tracks and M8 straps midway
# between two reserved M6 tracks. Strap offsets count from the core edge to
# the strap centre. The stacks have one cut per level. Two cuts make an M6
# pad 0.132 um tall, which the LEF treats as a wide wire, and it would stand
# 0.046 um from a route on the reserved track where 0.072 um is needed.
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

# Strap widths from the technology LEF. Each VDD strap has a VSS strap half a
# pitch away, centre to centre, along the whole core, so the spacing table is
# read at the core's full length, which is never less than the run they share.
proc spacing_needed {layer width run_length} {
  set needed [$layer getSpacing]
  if {[$layer hasV55SpacingRules]} {
    set needed [expr {max($needed, [$layer findV55Spacing $width $run_length])}]
  }
  return $needed
}

proc widest_strap {layer_name pitch width_limit run_length} {
  global tech dbu
  set layer [$tech findLayer $layer_name]
  set half_pitch [expr {round($pitch / 2 * $dbu)}]
  set step [expr {2 * max(1, [$tech getManufacturingGrid])}]
  set width [expr {round($width_limit * $dbu) / $step * $step}]
  if {[$layer hasMaxWidth]} {
    set width [expr {min($width, [$layer getMaxWidth] / $step * $step)}]
  }
  for {} {$width >= [$layer getMinWidth]} {incr width -$step} {
    set needed [spacing_needed $layer $width $run_length]
    if {$half_pitch - $width >= $needed} {
      puts [format "pdn: %s straps %.3f um wide at pitch %.3f um, %.3f um apart where the LEF asks %.3f um" \
              $layer_name [expr {$width / double($dbu)}] $pitch \
              [expr {($half_pitch - $width) / double($dbu)}] [expr {$needed / double($dbu)}]]
      return $width
    }
  }
  error [format "pdn: no %s strap from %.3f to %.3f um wide leaves VDD and VSS the spacing that the technology LEF asks at pitch %.3f um" \
           $layer_name [expr {[$layer getMinWidth] / double($dbu)}] $width_limit $pitch]
}

set strap8_width [expr {[widest_strap M8 $strap8_pitch $strap_width_limit [$core dx]] / double($dbu)}]
set strap9_width [expr {[widest_strap M9 $strap9_pitch $strap_width_limit [$core dy]] / double($dbu)}]

# M5 straps keep their width, which is one of the layer's allowed widths, so
# they are only checked at both pitches.
foreach pitch [list $strap5_pitch $macro_strap5_pitch] {
  if {[widest_strap M5 $pitch $strap5_width [$core dy]] != round($strap5_width * $dbu)} {
    error "pdn: M5 straps of $strap5_width um at pitch $pitch um break the LEF's spacing between VDD and VSS"
  }
}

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

# A single-cut stack gets M6 and M7 patches for minimum area, centred on its
# vias. Where clear_supply_stacks took the vias out, the patches are left
# floating, so they go too.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set via_places [dict create]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict set via_places [$box getViaXY] 1
      }
    }
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "DRCFILL"} {
        continue
      }
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {![dict exists $via_places $centre]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: $removed patches without a via removed"

# A second single-cut stack along the M5 strap, midway between two further
# reserved M6 tracks, gives each crossing as many cuts as a two-cut stack. It
# stands two reserved-track periods (0.512 um) away where the M8 strap allows,
# so that the two stacks of a crossing mostly fall in different global-routing
# cells (0.57 um), and one period away elsewhere. It is built from the kit's
# default vias, whose M8 pad stays inside the strap, and takes a copy of the
# first stack's patches.
proc default_via {bottom_name} {
  foreach via [[ord::get_db_tech] getVias] {
    if {[$via isDefault] && [[$via getBottomLayer] getName] eq $bottom_name} {
      return $via
    }
  }
  error "pdn: the kit has no default via from $bottom_name"
}

proc via_bottom {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [[$via getBottomLayer] getName]
}

proc strap_covers {straps x y via} {
  foreach shape [$via getBoxes] {
    set layer [$shape getTechLayer]
    if {$layer eq "NULL" || ![dict exists $straps [$layer getName]]} {
      continue
    }
    set covered 0
    foreach strap [dict get $straps [$layer getName]] {
      lassign $strap x1 y1 x2 y2
      if {$x1 <= $x + [$shape xMin] && $y1 <= $y + [$shape yMin] && $x2 >= $x + [$shape xMax] && $y2 >= $y + [$shape yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

set stack_layers {M5 M6 M7}
set stack_vias {}
foreach layer_name $stack_layers {
  lappend stack_vias [default_via $layer_name]
}
set stack_step [expr {$reserved_every * [[$tech findLayer M6] getPitch]}]
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set straps [dict create M5 {} M8 {}]
    set levels [dict create]
    set patches [dict create]
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict lappend levels [$box getViaXY] [via_bottom $box]
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {[dict exists $straps $layer_name]} {
        dict lappend straps $layer_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict lappend patches $centre $box
      }
    }
    dict for {place bottoms} $levels {
      set complete 1
      foreach layer_name $stack_layers {
        if {$layer_name ni $bottoms} {
          set complete 0
        }
      }
      if {!$complete} {
        continue
      }
      lassign $place x y
      foreach shift [list [expr {2 * $stack_step}] [expr {-2 * $stack_step}] $stack_step [expr {-$stack_step}]] {
        set target [expr {$y + $shift}]
        if {[dict exists $levels [list $x $target]]} {
          continue
        }
        set fits 1
        foreach via $stack_vias {
          if {![strap_covers $straps $x $target $via]} {
            set fits 0
            break
          }
        }
        if {!$fits} {
          continue
        }
        foreach via $stack_vias {
          odb::dbSBox_create $swire $via $x $target STRIPE
        }
        if {[dict exists $patches $place]} {
          foreach box [dict get $patches $place] {
            odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
              [$box xMax] [expr {[$box yMax] + $shift}] DRCFILL
          }
        }
        dict set levels [list $x $target] $stack_layers
        incr added
        break
      }
    }
  }
}
puts "pdn: $added second stacks added"

# The grid tool's minimum-area patch on M6 is 0.054 um wide across M6's
# direction. Being wider than 0.032 um it takes the wide-wire spacing of
# 0.072 um, which shuts the two tracks beside the stack's own, so each stack
# closed all three free M6 tracks between two reserved ones, and global
# routing overflowed at the stacks (run record Global-route overflow). A bar
# along the track, as tall as the vias' M6 pads (the layer's width), long
# enough for the layer's minimum area and a whole number of 4 nm steps on
# each side, shuts only the stack's own track.
set m6 [$tech findLayer M6]
set bar_height [$m6 getWidth]
set bar_length [expr {2 * int(ceil(double([$m6 getArea]) / $bar_height / 2.0))}]
set bar_length [expr {$bar_length + ($bar_length % 4 == 0 ? 0 : 2)}]
set bars 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set patches {}
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "DRCFILL" && [[$box getTechLayer] getName] eq "M6"} {
        lappend patches $box
      }
    }
    foreach box $patches {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m6 [expr {$x - $bar_length / 2}] [expr {$y - $bar_height / 2}] \
        [expr {$x + $bar_length / 2}] [expr {$y + $bar_height / 2}] DRCFILL
      incr bars
    }
  }
}
puts "pdn: $bars M6 patches made bars of [expr {$bar_length / double($dbu)}] x [expr {$bar_height / double($dbu)}] um"

reserve_tracks

# The router's checker on the grid, with the reserved tracks standing in for
# the chip's routes on them
set drc_report $results_dir/2_pdn_drc.rpt
file delete $drc_report
drt::check_drc -output_file $drc_report
set file [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$markers > 0} {
  error "pdn: the grid has $markers DRC markers, listed in $drc_report"
}

write_db $results_dir/2_pdn.odb
write_def $results_dir/2_pdn.def
