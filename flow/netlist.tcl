# Verilog netlist of a placed stage, for the equivalence check

source flow/settings.tcl
set stage [setting_from_env NETLIST_STAGE 4_place_detail]

read_db $results_dir/$stage.odb

# Tap cells have no logic and no Liberty view
write_verilog -remove_cells [list $tap_master] $results_dir/$stage.v
puts "netlist: $results_dir/$stage.v from $stage.odb"
