# Minimum-width resets in mid-traffic, on the RTL and two netlists, with the macros of checks/checks.mk

RESET_MIN_TOP := kvb_reset_min_tb
RESET_MIN_BENCH := tb/kvb_reset_min_tb.sv
RESET_MIN_RUN = $(RESET_MIN_BENCH) $(1) +period_ns=$(FIRST_PERIOD)

.PHONY: check-reset-min-rtl check-reset-min-synth check-reset-min-netlist case-reset-min

# Both parts in one run: the core reset in traffic, then the APB reset during an access
check-reset-min-rtl: $(CHECKS_OUT)/cells/cells.stamp
	$(call run_check,reset_min_rtl,$(call check_sim,$(RESET_MIN_TOP),$(CELL_MODELS) $(SIM_MODELS) $(RTL_FILES) \
	  $(call RESET_MIN_RUN)))

check-reset-min-synth: $(CHECKS_OUT)/cells/cells.stamp
	$(call run_check,reset_min_synth,$(call check_gate_sim,$(RESET_MIN_TOP),$(CELL_MODELS) $(SIM_MODELS) \
	  $(SYNTH_OUT)/synth.v $(call RESET_MIN_RUN)))

check-reset-min-netlist: $(CHECKS_OUT)/cells/cells.stamp
	$(call run_check,reset_min_netlist,$(call check_gate_sim,$(RESET_MIN_TOP),$(CELL_MODELS) $(SIM_MODELS) \
	  $(FINAL_NETLIST) $(call RESET_MIN_RUN)))

# A copy of the RTL in which the seven core handshakes follow the pin alone and apb_ready ignores
# the synchronized APB reset. Each part must fail on it, for its own reason.
RESET_MIN_CASE := $(CASES_OUT)/reset_min
RESET_MIN_CASE_RTL = $(patsubst rtl/kvb_apb.sv,$(RESET_MIN_CASE)/kvb_apb.sv,\
  $(patsubst rtl/kvb.sv,$(RESET_MIN_CASE)/kvb.sv,$(RTL_FILES)))

case-reset-min: $(CHECKS_OUT)/cells/cells.stamp
	@mkdir -p $(RESET_MIN_CASE)
	@sed 's/^\(  assign [a-z_]* = [a-z_]* && \)port_enable;$$/\1rst_n;/' rtl/kvb.sv > $(RESET_MIN_CASE)/kvb.sv
	@[ "$$(diff rtl/kvb.sv $(RESET_MIN_CASE)/kvb.sv | grep -c '^>')" = 7 ] \
	  || { echo "CASE reset_min: the edit of kvb.sv no longer gives seven handshakes"; exit 1; }
	@sed 's/= ready & presetn & presetn_sync;/= ready \& presetn;/' rtl/kvb_apb.sv > $(RESET_MIN_CASE)/kvb_apb.sv
	@! cmp -s rtl/kvb_apb.sv $(RESET_MIN_CASE)/kvb_apb.sv || { echo "CASE reset_min: the edit of kvb_apb.sv no longer applies"; exit 1; }
	$(call expect_failure,reset_min_core,$(call check_sim,$(RESET_MIN_TOP),$(CELL_MODELS) $(SIM_MODELS) \
	  $(RESET_MIN_CASE_RTL) $(call RESET_MIN_RUN,+part=core)),part=core .*errors=[1-9])
	@grep -q 'handshake output high at edge [1-3] after rst_n rose' $(CHECKS_OUT)/cases/reset_min_core.log \
	  || { echo "CASE reset_min_core: the run failed without a handshake high after the reset"; exit 1; }
	$(call expect_failure,reset_min_apb,$(call check_sim,$(RESET_MIN_TOP),$(CELL_MODELS) $(SIM_MODELS) \
	  $(RESET_MIN_CASE_RTL) $(call RESET_MIN_RUN,+part=apb)),part=apb .*errors=[1-9])
	@grep -q 'CONFIG read set up at edge [12] of the APB reset returned' $(CHECKS_OUT)/cases/reset_min_apb.log \
	  || { echo "CASE reset_min_apb: the run failed without a wrong CONFIG read"; exit 1; }
	@grep -h -m 1 '^ERROR' $(CHECKS_OUT)/cases/reset_min_core.log $(CHECKS_OUT)/cases/reset_min_apb.log

# The directed bench joins the RTL and netlist checks of make signoff, and its bad input the cases
checks-rtl: check-reset-min-rtl
checks-netlist: check-reset-min-synth check-reset-min-netlist
checks-cases: case-reset-min
