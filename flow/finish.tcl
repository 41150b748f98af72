# Fill and final views of kvb, sourced by route.tcl

# Filler cells only, no decaps, because a decap placed after routing can come
# too close to the wires beside it. Each threshold flavour needs its own
# fillers, which continue the implant of the cells beside them.
set fill_masters {}
foreach tag $vt_tags {
  lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_masters
global_connect
check_placement

# Database, DEF and netlist before extraction, which drops the router's
# patches. The netlist leaves out the cells that have no logic.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $results_dir/final.v

set antenna_violations [check_antennas -report_file $results_dir/final_antenna.rpt]
extract_wires $results_dir/final.spef
dict set stage_figures antenna_violations $antenna_violations
report_figures "final"
write_figures
