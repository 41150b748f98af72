# Rundu-KVB constraints in ps and fF; KVB_MODE picks func (the default) or shift, KVB_GRADE the speed grade

# Speed grade
# kvb runs clk at 8,533 MT/s over 8 and kvb9600 at 9,600 MT/s over 8. Every port budget stays in ps.
if {[info exists ::env(KVB_GRADE)]} {
    set grade $::env(KVB_GRADE)
} else {
    set grade kvb
}
set grade_periods {kvb 937 kvb9600 833}
if {![dict exists $grade_periods $grade]} {
    error "KVB_GRADE is $grade, expected one of [dict keys $grade_periods]"
}

if {[info exists ::env(KVB_MODE)]} {
    set mode $::env(KVB_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "KVB_MODE is $mode, expected func or shift"
}

# Budgets by mode
if {$mode eq "func"} {
    set clk_period [dict get $grade_periods $grade]
    set pclk_period 10000
    set axi_in 375
    set axi_out 420
    set desc_in 470
    set desc_out 420
    set east_in 375
    set east_out 330
    set east_load 4
} else {
    set clk_period 10000
    set pclk_period 10000
    set axi_in 4000
    set axi_out 4000
    set desc_in 4000
    set desc_out 4000
    set east_in 4000
    set east_out 4000
    set east_load 8
}
set apb_in 4000
set apb_out 4000
set scan_in 4000
set scan_out 4000

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan in func
if {$mode eq "func"} {
    # Scan is off in func: the scan muxes select functional data and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}
# The chains are stitched in layout. Until then the scan ports reach nothing that case analysis or an exception could name.
set stitched [llength [get_fanout -from [get_ports scan_in*] -endpoints_only]]
if {$mode eq "func" && $stitched} {
    # scan_in loads only the SI pin of each chain's first flop. With scan_en at 0 every scan flop loads D, so no
    # value of scan_in changes any state in func, and it is timed as a constant. A false path would instead cut
    # the bound of the crossings from scan_in into the chain of the other clock.
    set_case_analysis 0 [get_ports scan_in*]
}

# Loads and drivers
proc inputs {patterns} {
    get_ports -quiet -filter "direction == input" $patterns
}
proc outputs {patterns} {
    get_ports -quiet -filter "direction == output" $patterns
}
set_load 8 [all_outputs]
set_load $east_load [outputs {k_* v_* rescale_* score_*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
set macros [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram7_256x32}]
if {[llength $macros]} {
    # The macros have a typical view only, so their delays carry twice the cells' derate, and their
    # setup and hold checks are both lengthened by 10% (the 50 ps hold of the views is timed as 55 ps).
    set_timing_derate -early 0.90 -cell_delay $macros
    set_timing_derate -late 1.10 -cell_delay $macros
    set_timing_derate -late 1.10 -cell_check $macros
    set_timing_derate -early 1.10 -cell_check $macros
}

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# West: AXI read master
set_input_delay {*}$core -min 0 [inputs axi_*]
set_input_delay {*}$core -max $axi_in [inputs axi_*]
set_output_delay {*}$core -min 0 [outputs axi_*]
set_output_delay {*}$core -max $axi_out [outputs axi_*]

# West: descriptors
set_input_delay {*}$core -min 0 [inputs desc_*]
set_input_delay {*}$core -max $desc_in [inputs desc_*]
set_output_delay {*}$core -min 0 [outputs desc_*]
set_output_delay {*}$core -max $desc_out [outputs desc_*]

# East: K, V and rescale streams, score return
set_input_delay {*}$core -min 0 [inputs {k_* v_* rescale_* score_*}]
set_input_delay {*}$core -max $east_in [inputs {k_* v_* rescale_* score_*}]
set_output_delay {*}$core -min 0 [outputs {k_* v_* rescale_* score_*}]
set_output_delay {*}$core -max $east_out [outputs {k_* v_* rescale_* score_*}]

# North: APB
set_input_delay {*}$apb -min 0 [inputs apb_*]
set_input_delay {*}$apb -max $apb_in [inputs apb_*]
set_output_delay {*}$apb -min 0 [outputs apb_*]
set_output_delay {*}$apb -max $apb_out [outputs apb_*]

# North: scan
# Layout picks which chain holds the pclk flops, so every scan port is timed against both clocks.
set_input_delay {*}$core -min 0 [inputs scan_*]
set_input_delay {*}$core -max $scan_in [inputs scan_*]
set_input_delay {*}$apb -min 0 -add_delay [inputs scan_*]
set_input_delay {*}$apb -max $scan_in -add_delay [inputs scan_*]
set_output_delay {*}$core -min 0 [outputs scan_*]
set_output_delay {*}$core -max $scan_out [outputs scan_*]
set_output_delay {*}$apb -min 0 -add_delay [outputs scan_*]
set_output_delay {*}$apb -max $scan_out -add_delay [outputs scan_*]

# Clock crossings
# clk and pclk are asynchronous. In func only the register handshake crosses between them.
set crossing_bound [expr {min($clk_period, $pclk_period)}]
# The APB request passes a two-flop synchronizer into clk, and the address, direction and write data it
# qualifies are held until the acknowledge comes back. One period of the faster clock keeps that data settled a
# full destination cycle before the synchronized request enables its capture, and leaves the first stage a cycle
# to resolve. The bound names the clocks rather than the registers, because synthesis reads the SDC and maps
# the handshake logic differently when the registers are named. In shift it also covers the pclk terms of the
# scan ports at clk flops, which stand for no transfer (see below).
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $crossing_bound
# The acknowledge passes a two-flop synchronizer into pclk, and the read data and error it qualifies are held
# until the request falls. Same bound as the request, and in shift the clk terms of the scan ports at pclk flops.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $crossing_bound
if {$mode eq "func"} {
    set apb_handshake [get_cells {u_apb.request$* u_apb.request_address*$* u_apb.request_write$* u_apb.request_wdata*$*}]
    set core_handshake [get_cells {u_regs.acknowledge$* u_regs.response_*$*}]
    if {![llength $apb_handshake] || ![llength $core_handshake]} {
        error "the handshake registers of u_apb and u_regs are missing"
    }
    # The request crossing has no hold relation, because the clocks have no fixed phase.
    set_false_path -hold -from $apb_handshake -to [get_clocks clk]
    # The acknowledge crossing has no hold relation either.
    set_false_path -hold -from $core_handshake -to [get_clocks pclk]
} else {
    # In shift a path between the clocks is either the register handshake or the term of a scan port against
    # the clock that its flop does not use, since every scan port carries a delay of both clocks. The same port
    # is timed against the flop's own clock, so the other term stands for no transfer, and its hold would compare
    # the latencies of two different trees. Only -through can tell a scan term from the real check of the same
    # port, and sign-off's exceptions check counts no path for such an exception, so the pair of clocks is named.
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
    # No hold from clk to pclk in shift either.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}

# Resets
# Both pins are asynchronous, so their input delay of 0 counts from the clock's edge at its source, with no tree
# latency, rst_n against clk and presetn against pclk. That leaves no path from them unclocked. The maximum delays
# below take the place of their setup checks, and the hold false paths remove hold. Every path from an
# asynchronous pin keeps a bound.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set rst_n_sync [get_cells {u_reset_sync.first_stage$* u_apb.u_rst_n_sync.first_stage$*}]
set presetn_sync [get_cells {u_apb.u_presetn_sync.first_stage$*}]
if {[llength $rst_n_sync] != 2 || [llength $presetn_sync] != 1} {
    error "the first stages of the reset synchronizers are missing"
}
# rst_n is asynchronous at the pin and enters two-flop synchronizers in clk and in pclk. The crossing bound
# lets a release reach both first stages within one cycle of the faster clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $rst_n_sync $crossing_bound
# The rst_n pin has no hold relation to the clock of either synchronizer.
set_false_path -hold -from [get_ports rst_n] -to $rst_n_sync
# presetn enters its own synchronizer in pclk, with the same bound as rst_n.
set_max_delay -ignore_clock_latency -from [get_ports presetn] -to $presetn_sync $crossing_bound
# The presetn pin has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn] -to $presetn_sync

# Handshake outputs gated by the raw resets
set core_handshake_outputs [get_ports {axi_arvalid axi_rready desc_ready score_ready k_valid v_valid rescale_valid}]
# Each handshake output is ANDed with its domain's reset pin and synchronized reset, so no transfer is offered
# or accepted while the logic behind it is in reset. The reset asserts against the peer's clock edge, and the
# peer's clock arrives through the chip's tree as ours does, so the tree latency is charged to neither end. The
# bound is one period from the pin, less the port's output budget and the setup uncertainty, which the output
# delay and the clock bring in. A reset that asserts a full cycle before an edge is then seen by the peer at
# that edge.
set_max_delay -from [get_ports rst_n] -to $core_handshake_outputs $clk_period
# The reset asserts asynchronously to the peer, so the path has no hold relation. Its release reaches no output,
# because the synchronized reset in the same AND is low when the pin rises.
set_false_path -hold -from [get_ports rst_n] -to $core_handshake_outputs
# As above for the APB slave in pclk.
set_max_delay -from [get_ports presetn] -to [get_ports apb_ready] $pclk_period
# No hold relation from presetn either.
set_false_path -hold -from [get_ports presetn] -to [get_ports apb_ready]
