# Synthesis of kvb with gatesyn: gatesyn tools/synth.tcl key=value.. sources..
# Keys: out (result folder), lib and lef (repeated, in reading order), rc (wire figures), sdc,
# contexts (optional) and threads.

array set setting {threads 8 sdc constraints/kvb.sdc lib {} lef {}}
set sources {}
foreach word $argv {
    if {[regexp {^(lib|lef)=(.*)$} $word -> key value]} {
        lappend setting($key) $value
    } elseif {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        set setting($key) $value
    } else {
        lappend sources $word
    }
}
foreach key {out rc} {
    if {![info exists setting($key)]} {
        error "synth.tcl needs $key=..."
    }
}
set out $setting(out)
file mkdir $out
set_thread_count $setting(threads)

# Libraries at SS: LVT first, so flops and clock buffers come from it, then SLVT, then the macros
read_liberty {*}$setting(lib)

# Wires of the process
read_lef {*}$setting(lef)
flow_source $setting(rc)

# Cells kept out
# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL) for the swap in layout, so the
# Q-output and set/reset flops are barred, as are latches. The xp cells are barred as the platform bars
# them in layout, so that synthesis and repair pick from the same cells.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# Registers as written
# Keeping constant and equal registers lets the sign-off check pair every register of the RTL with
# one of the netlist, and same polarity keeps them from holding complements.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set parameters {}
if {[info exists setting(contexts)]} {
    lappend parameters -parameter CONTEXTS=$setting(contexts)
}
read_rtl -top kvb {*}$parameters {*}$sources
link_design kvb

# Instantiated clock gates stay, including any whose enable is constant
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Constraints of the func mode
read_sdc -read_dir /opt/signoff $setting(sdc)

# Synthesis
synthesize -stages $out/stages

# Results
write_netlist $out/synth.v
file copy -force $setting(sdc) $out/synth.sdc
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_results
