# Layout settings for kvb, by stage

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design and files
set design kvb
set grade [setting_from_env KVB_GRADE kvb]
set results_dir [setting_from_env RESULTS_DIR build/kvb]
set netlist [setting_from_env NETLIST $results_dir/synth.v]
set sdc_file [setting_from_env SDC_FILE $results_dir/synth.sdc]
set threads [setting_from_env THREADS 8]

# Kit
set platform_dir [setting_from_env PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set bank_master fakeram7_64x256
set state_master fakeregfile_64x64
set page_list_master fakeram7_256x32
set macro_masters [list $bank_master $state_master $page_list_master]
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

proc read_kit_lefs {} {
  global tech_lef cell_lefs macro_masters platform_dir
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Legalize the cells named in the dict movable while every other placed cell
# is locked, so that nothing else moves
proc legalize_with_others_locked {movable} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Track positions across a layer's preferred direction
proc preferred_tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [lsort -integer -unique [$grid getGridY]]
  }
  return [lsort -integer -unique [$grid getGridX]]
}

# Liberty by corner, of the flavours that synthesis maps to. The macros have
# one view, read in both corners.
set corners {ss ff}
set corner_tags {ss SS ff FF}
set liberty_vts {LVT SLVT}
proc corner_libraries {corner} {
  global platform_dir liberty_vts corner_tags macro_masters
  set tag [dict get $corner_tags $corner]
  set lib_dir $platform_dir/lib/NLDM
  set files {}
  foreach vt $liberty_vts {
    foreach family {AO_ OA_ SIMPLE_} {
      lappend files $lib_dir/asap7sc7p5t_${family}${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

# Cells that repair and resizing may not choose
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}

# Cells for hold repair, which the list above bars from every other step.
# HB4xp67 in LVT has the most delay per area of the kit's buffers and delay
# cells at SS and at FF: 36 ps at FF for 1.4 times the area of BUFx2, which
# gives 14 ps.
set hold_cells {HB4xp67_ASAP7_75t_L}
# Hold slack in ns that a hold buffer's worst path must keep in every scene
# without the buffer's delay for the ECO stage to take it out (empty: none
# is taken out). In kvb9600 it is the repair margin of the paths from
# registers (flow/route.mk) and 1 ps more, and the port margin is raised as
# much. The path is judged without the wires on both sides of the buffer,
# since the router may take the merged net straight, so routing it again
# leaves the path above its margin (run record kvb9600 area and power).
set spare_hold_margin {}
# Setup slack in ns from which the ECO stage swaps a cell to its
# regular-threshold twin (empty: no swap), the setup slack in ns above the
# repair margin that the swap must leave at SS, and the cells swapped at a time
set vt_swap_slack {}
set vt_swap_setup_margin 0.022
set vt_swap_batch 2000
# Tree levels above the input of its registers' leaf buffer from which each
# macro's clock buffer is fed (flow/cts.tcl)
set macro_clock_levels 2
# Whether the macros clocked from one source net share one feed buffer
# there, or each has its own (flow/cts.tcl)
set macro_feed_shared 1
# Most by which the latest register's late clock arrival at SS may lead a
# macro's early one, in ps, and the most clock buffers put in series ahead
# of a macro's own buffer to keep to it (empty: none, flow/cts.tcl)
set macro_skew_limit {}
set macro_delay_limit 4

# Floorplan
set target_utilization 0.46
set core_aspect 1.25
# Margins of whole sites and rows, in the ratio 1.25, so that the die keeps the core's aspect
set core_margin_sites 40
set core_margin_rows 10
set macro_halo 2.0
set west_strip 19.0
set column_channel 23.0
set pin_lane 3.0
# Banks turned by 180 degrees (R180), by row (both columns) or as {row half}:
# their read field faces that of the bank above, so that the pair select
# takes both inputs from one place and no read bus runs past a write field.
# The west lower V bank stays mirrored (run record Global-route overflow).
set turned_banks {K0 {V1 high}}
# Density caps beside a bank's read field, as {row half percent width_um
# height_um}, just past the pin lane, from the field's end at the bank's edge
# (the field is 12.3 um). The pair-select cells of the west K pair are pulled
# north towards their captured registers and packed in the band of the upper
# bank's read field, so all 512 read nets of the pair crossed into one field's
# height (run record Global-route overflow).
set read_field_caps {{K1 low 40 8.0 12.4}}
# Lanes widened beside a bank, as {row half width_um from_um}: the west lower
# V bank is mirrored, so its read bus runs north past its own write field and
# address pins, beside the column's write data, from the end of the read
# field (12.4 um above the bank's lower edge) to the bank's top (run record
# Global-route overflow).
set bus_lanes {{V1 low 3.0 12.4}}
# Density caps past a widened lane, as {row half percent width_um}
set lane_caps {}
# Density caps across the seam of two read fields that face each other, as
# {lower_row upper_row half percent width_um field_height_um}
set seam_caps {}
# Density cap beside each bank's write field, as {percent width_um} (empty:
# none)
set write_field_cap {}
set half_channel 10.0
set south_band 4.0
set north_band_min 20.0
set state_macro_gap 20.0
# The state macro's top is level with the upper V banks' top (high), out of
# the path of the V read stream eastwards, or it is centred on the V half
set state_macro_place high
# Bank wrappers by generate index. Banks 0 to 3 hold K and 4 to 7 V, and even banks are the low halves.
set bank_path_pattern {g_bank\[([0-9]+)\]}

# Pins
set pin_layers {west {M4 M6} east {M4 M6} north {M5 M7}}
set pin_length 0.24
set pin_groups {
  west  {desc_* axi_ar* axi_r*}
  east  {k_* v_* rescale_* score_*}
  north {apb_* pclk presetn clk rst_n scan_en}
}

# Power grid
set supply_voltage 0.63
set rail_width 0.018
set strap5_width 0.12
set strap5_pitch 5.12
set macro_strap5_pitch 1.024
set strap8_pitch 5.12
set strap9_pitch 10.24
# M8 and M9 straps take the widest width up to this limit that keeps VDD and
# VSS at the spacing the technology LEF asks at their pitch (flow/pdn.tcl)
set strap_width_limit 1.6
set stack_cuts 1
set cut_pitch_v6 0.078
set cut_pitch_v8 0.114
# Neither M8 nor M9 has a resistance in the kit, so the extraction rules' values are given
set upper_layer_rc {M8 8.4e-3 M9 8.9e-3}

# Manufacturability rules
set signal_layers {M2 M7}
set clock_trunk_layers {M5 M7}
set reserved_layers {M6 M7}
set reserved_every 4
set padding_min_signal_pins 5
set padding_sites 1

# Scan
set scan_chains 16
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_excluded_pattern {*first_stage*}

# Placement
set place_density 0.55
# Global routing's capacity cut on every signal layer, which placement's
# routability pass sees too, and that pass's aim: demand at 80% of the cut
# capacity
set routing_layer_adjustment 0.25
set routability_target 0.8
# Buffer to which the scan enable's tree from timing-driven placement is
# sized down before repair, which grows it again where a limit asks (empty:
# the tree stays as placement left it)
set scan_enable_buffer {}
set setup_uncertainty 0.030
set hold_uncertainty 0.008
set derate 0.05

# Speed grade kvb9600
# The first global route at 0.833 ns had two congested routing cells in the
# west column channel (run record kvb9600 closure). Past the widened lane
# beside the west lower V bank, that bank's read bus runs north beside the
# write registers of its own bank and their hold buffers. The pair-select
# cells of the west K pair, pushed out of the capped band at the upper bank's
# read field, bunched just below its edge, in front of the lower bank's read
# field. The caps spread both groups. With the macros' hold derate the
# global route had one congested cell at each of three seams: just past the
# west K cap, at the east K seam, which had no cap, and at the west V seam,
# where the read bus of the west lower V bank leaves its widened lane (run
# record kvb9600 reset and hold). The west K cap is 2 um wider, and both
# other seams are capped. The placer's routability pass aims lower, and the
# strip beside each bank's write field, which placement had filled to 90 to
# 100% with the write registers and their hold buffers, is capped at 80%.
# The tree of that placement clocked two V banks over 80 ps ahead of the
# latest registers under OCV, so such a macro gets delay buffers in its
# clock path (macro_skew_limit).
if {$grade eq "kvb9600"} {
  set read_field_caps {}
  set seam_caps {{K0 K1 low 40 10.0 12.4} {K0 K1 high 40 8.0 12.4} {V1 V0 high 40 8.0 12.4} {V1 V0 low 40 8.0 12.4}}
  set routability_target 0.7
  set write_field_cap {80 6.0}
  set lane_caps {{V1 low 50 6.0}}
  set scan_enable_buffer BUFx2_ASAP7_75t_L
  set macro_feed_shared 0
  set macro_skew_limit 80.0
  set spare_hold_margin 0.0057
  # The regular-threshold cells are read for the swap of the ECO stage, and
  # barred from every repair
  lappend liberty_vts RVT
  lappend dont_use_cells *_ASAP7_75t_R
  set vt_swap_slack 0.030
}
