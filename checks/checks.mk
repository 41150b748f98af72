# Design checks that the sign-off command does not make
# Included by the top Makefile after tools/tools.mk. Each check prints one
# summary line, "CHECK name figures PASS|FAIL", and keeps its log in build/checks.

CHECKS_OUT := $(BUILD)/checks/$(GRADE)
CHECK_TIMEOUT ?= 3600

# Inputs from the layout
FINAL_NETLIST ?= $(SYNTH_OUT)/final.v
FINAL_SPEF ?=
ifeq ($(GRADE),kvb)
# The final layout of kvb is an ECO of release 1.1, so its placement is the release's, and its chains are
# the release's with the functional ECO's new flop in its place
PLACED_DEF ?= $(ECO_START)/4_place_detail.def
SCAN_CHAINS ?= $(SYNTH_OUT)/11_eco_patch_scan_chains.txt
else
PLACED_DEF ?= $(SYNTH_OUT)/4_place_detail.def
SCAN_CHAINS ?= $(SYNTH_OUT)/5_cts_scan_chains.txt
endif

# Spare cells that the layout must keep, as flow/spares.py wrote them (flow/route.mk)

# Targets of the specification
SLVT_LIMIT_PCT := 35
SKEW_LIMIT_PS := 80
SKEW_CORNERS := ss ff
UTILIZATION_TOLERANCE_PCT := 1

CHECK_CLOCKS := $(call design," ".join(clock["port"] for clock in d["clocks"]))
CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_CLOCKS="$(CHECK_CLOCKS)"

.PHONY: checks checks-rtl checks-layout checks-netlist checks-cases \
  check-reset-rtl check-reset-netlist check-scan check-rules check-slvt check-utilization check-skew \
  check-rule-clock-layers check-rule-padding check-rule-reserved-tracks check-spares \
  case-reset case-reset-gate case-slvt case-scan case-small-layout case-placed case-spares \
  check-return-spacing check-return-spacing-directed case-return-spacing case-return-spacing-writeback

# $(call run_check,NAME,COMMAND) runs COMMAND with its log in build/checks/NAME.log and prints
# its summary line. A run that ends in error, runs out of time or prints no summary fails.
define run_check
@mkdir -p $(CHECKS_OUT)
@timeout $(CHECK_TIMEOUT) $(2) < /dev/null > $(CHECKS_OUT)/$(1).log 2>&1; status=$$?; \
summary=$$(grep -a '^CHECK ' $(CHECKS_OUT)/$(1).log | tail -n 1); \
if [ -z "$$summary" ]; then summary="CHECK $(1) error=no-summary exit=$$status FAIL"; [ $$status -ne 0 ] || status=1; fi; \
case "$$summary" in *" PASS") [ $$status -eq 0 ] || summary="$${summary% PASS} exit=$$status FAIL";; *) [ $$status -ne 0 ] || status=1;; esac; \
echo "$$summary"; \
[ $$status -eq 0 ]
endef

# $(call expect_failure,NAME,COMMAND,PATTERN) runs a check on a bad input. It passes only when the
# check fails and its summary line matches the extended regular expression PATTERN.
define expect_failure
@mkdir -p $(CHECKS_OUT)/cases
@timeout $(CHECK_TIMEOUT) $(2) < /dev/null > $(CHECKS_OUT)/cases/$(1).log 2>&1; status=$$?; \
summary=$$(grep -a '^CHECK ' $(CHECKS_OUT)/cases/$(1).log | tail -n 1); \
if [ $$status -ne 0 ] && echo "$$summary" | grep -qE ' FAIL$$' && echo "$$summary" | grep -qE '$(3)'; then \
  echo "CASE $(1) failed as it must: $$summary"; \
else \
  echo "CASE $(1) did not fail matching '$(3)' (exit $$status): $$summary"; exit 1; \
fi
endef

checks: checks-rtl checks-layout checks-netlist
checks-rtl: check-reset-rtl check-return-spacing
checks-layout: check-rules check-slvt check-utilization check-skew check-spares
checks-netlist: check-reset-netlist check-scan

# Cell models for simulation: the kit ships one threshold flavour, and the
# netlist uses three, so each model file is copied once for every flavour.
CELL_FLAVOURS := R L SL
KIT_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CELL_MODELS = $(foreach file,$(KIT_CELL_MODELS),$(foreach flavour,$(CELL_FLAVOURS),\
  $(CHECKS_OUT)/cells/$(basename $(notdir $(file)))_$(flavour).v))

$(CHECKS_OUT)/cells/cells.stamp: $(KIT_CELL_MODELS)
	@[ -n "$(KIT_CELL_MODELS)" ] || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for file in $(KIT_CELL_MODELS); do \
	  for flavour in $(CELL_FLAVOURS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(@D)/$$(basename $$file .v)_$$flavour.v; \
	  done; \
	done
	@touch $@

# Four-state reset, on the RTL and on the final netlist
RESET_HARNESS := checks/kvb_shell.sv checks/reset_x_tb.sv
SCAN_HARNESS := checks/kvb_shell.sv checks/scan_shift_tb.sv

check-reset-rtl: $(CHECKS_OUT)/cells/cells.stamp
	$(call run_check,reset_x_rtl,$(call check_sim,reset_x_tb,$(CELL_MODELS) $(SIM_MODELS) $(RTL_FILES) $(RESET_HARNESS)))

check-reset-netlist: $(CHECKS_OUT)/cells/cells.stamp
	$(call run_check,reset_x_netlist,$(call check_gate_sim,reset_x_tb,$(CELL_MODELS) $(SIM_MODELS) $(FINAL_NETLIST) $(RESET_HARNESS)))

# Scan shift through every chain of the final netlist
# Scan flops of a netlist, less the spare flops of the list, which are on no chain
SCAN_FLOPS = awk 'FNR == NR { split($$0, field, ","); if (field[2] ~ /^SDF/) spare[field[1]] = 1; next } \
  $$1 ~ /^SDF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$$/ && !($$2 in spare) { count++ } END { print count + 0 }' $(SPARES_LIST) $(1)

check-scan: $(CHECKS_OUT)/cells/cells.stamp
	$(call run_check,scan_shift,$(call check_gate_sim,scan_shift_tb,$(CELL_MODELS) $(SIM_MODELS) $(FINAL_NETLIST) \
	  $(SCAN_HARNESS) +chains=$(SCAN_CHAINS) +flops=$$($(call SCAN_FLOPS,$(FINAL_NETLIST)))))

# Manufacturability rules on the routed database
check-rules: check-rule-clock-layers check-rule-padding check-rule-reserved-tracks

check-rule-clock-layers:
	$(call run_check,rule_clock_layers,env $(CHECK_ENV) CHECK_DEF=$(FINAL_DEF) $(call openroad_script,checks/rule_clock_layers.tcl))

check-rule-padding:
	$(call run_check,rule_padding,env $(CHECK_ENV) CHECK_DEF=$(FINAL_DEF) $(call openroad_script,checks/rule_padding.tcl))

check-rule-reserved-tracks:
	$(call run_check,rule_reserved_tracks,env $(CHECK_ENV) CHECK_DEF=$(FINAL_DEF) $(call openroad_script,checks/rule_reserved_tracks.tcl))

# Spare cells in place, unused and off the clock
check-spares:
	$(call run_check,spares,env $(CHECK_ENV) CHECK_DEF=$(FINAL_DEF) CHECK_SPARES_LIST=$(SPARES_LIST) \
	  $(call openroad_script,checks/spares.tcl))

# Threshold mix, utilization at the start and skew
check-slvt:
	$(call run_check,slvt_share,env $(CHECK_ENV) CHECK_DEF=$(FINAL_DEF) CHECK_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  $(call openroad_script,checks/slvt_share.tcl))

check-utilization:
	$(call run_check,utilization,env $(CHECK_ENV) CHECK_DEF=$(PLACED_DEF) CHECK_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) \
	  $(call openroad_script,checks/utilization.tcl))

check-skew: $(addprefix check-skew-,$(SKEW_CORNERS))

check-skew-%:
	$(call run_check,clock_skew_$*,env $(CHECK_ENV) CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) CHECK_CORNER=$* \
	  CHECK_SDC=constraints/kvb.sdc \
	  CHECK_LIMIT_PS=$(SKEW_LIMIT_PS) CHECK_TABLE=$(CHECKS_OUT)/clock_skew_$*.tsv $(call openroad_script,checks/clock_skew.tcl))

# Spacing of score returns for one state row
# $(call return_spacing,LOGS,RUNS,OPTIONS) runs the bench runs of the design file, or those given as
# --run PLUSARGS in RUNS, with the monitor bound into kvb_softmax. OPTIONS go before the monitor.
RETURN_SPACING_MONITOR := checks/return_spacing.sv
return_spacing = python3 checks/return_spacing.py --design $(DESIGN_FILE) --period $(FIRST_PERIOD) --logs $(1) $(2) \
  -- $(call bench_run,$(3) $(RETURN_SPACING_MONITOR))

# The directed run has a testbench of its own, whose score engine holds the returns of four
# one-tile pages and sends them back to back, so that row r of a page follows row r of the page
# before by exactly 16 returns and 16 cycles. $(call return_spacing_directed,LOGS,RTL) runs it on
# the RTL files given, and fails unless the closest pair is within RETURN_SPACING_TARGET cycles.
RETURN_BENCH_TOP := kvb_return_tb
RETURN_BENCH_FILES := tb/kvb_tb_pkg.sv tb/kvb_return_tb.sv
RETURN_BENCH_RUN := +test=back_to_back
RETURN_SPACING_TARGET := 16
return_spacing_directed = python3 checks/return_spacing.py --name return_spacing_directed --design $(DESIGN_FILE) \
  --period $(FIRST_PERIOD) --logs $(1) --run "$(RETURN_BENCH_RUN)" --target $(RETURN_SPACING_TARGET) \
  -- $(call check_sim,$(RETURN_BENCH_TOP),$(SIM_MODELS) $(2) $(RETURN_BENCH_FILES) $(RETURN_SPACING_MONITOR))

check-return-spacing: check-return-spacing-directed
	$(call run_check,return_spacing,$(call return_spacing,$(CHECKS_OUT)/return_spacing))

check-return-spacing-directed:
	$(call run_check,return_spacing_directed,$(call return_spacing_directed,$(CHECKS_OUT)/return_spacing_directed,$(RTL_FILES)))

# Bad inputs: every check must fail on its own, made here from the project's files
CASES_OUT := $(CHECKS_OUT)/cases

checks-cases: case-reset case-reset-gate case-slvt case-scan case-small-layout case-placed case-spares case-return-spacing \
  case-return-spacing-writeback

# A copy of the RTL in which axi_arvalid loses its reset
case-reset: $(CHECKS_OUT)/cells/cells.stamp
	@mkdir -p $(CASES_OUT)/reset
	@sed '/if (reset) begin/,/end else begin/{/axi_arvalid_q <= 1.b0;/d}' rtl/kvb_fill.sv > $(CASES_OUT)/reset/kvb_fill.sv
	@! cmp -s rtl/kvb_fill.sv $(CASES_OUT)/reset/kvb_fill.sv || { echo "CASE reset_x: the edit no longer applies"; exit 1; }
	$(call expect_failure,reset_x,$(call check_sim,reset_x_tb,$(CELL_MODELS) $(SIM_MODELS) \
	  $(patsubst rtl/kvb_fill.sv,$(CASES_OUT)/reset/kvb_fill.sv,$(RTL_FILES)) $(RESET_HARNESS)),unknown=[1-9])

# A netlist synthesized from RTL whose softmax clock gate lacks the reset in its
# enable. The RTL run cannot show this one, because a rising edge from an
# unknown clock still clocks an RTL flop, so the netlist is checked.
GATE_CASE := $(CASES_OUT)/reset_gate

case-reset-gate: $(CHECKS_OUT)/cells/cells.stamp
	@mkdir -p $(GATE_CASE)
	@sed 's/ || reset),$$/),/' rtl/kvb_softmax.sv > $(GATE_CASE)/kvb_softmax.sv
	@! cmp -s rtl/kvb_softmax.sv $(GATE_CASE)/kvb_softmax.sv || { echo "CASE reset_x_gate: the edit no longer applies"; exit 1; }
	@$(MAKE) --no-print-directory synth SYNTH_OUT=$(GATE_CASE)/synth LOGS=$(GATE_CASE) \
	  RTL_FILES="$(patsubst rtl/kvb_softmax.sv,$(GATE_CASE)/kvb_softmax.sv,$(RTL_FILES))" > $(GATE_CASE)/make.log 2>&1 \
	  || { tail -n 20 $(GATE_CASE)/make.log; exit 1; }
	$(call expect_failure,reset_x_gate,$(call check_gate_sim,reset_x_tb,$(CELL_MODELS) $(SIM_MODELS) \
	  $(GATE_CASE)/synth/synth.v $(RESET_HARNESS)),unknown=[1-9])

# The synthesized netlist with every cell moved to SLVT
case-slvt:
	@[ -f $(SYNTH_OUT)/synth.v ] || { echo "CASE slvt_share needs $(SYNTH_OUT)/synth.v from make synth"; exit 1; }
	@mkdir -p $(CASES_OUT)/slvt
	@sed 's/_ASAP7_75t_[LR] /_ASAP7_75t_SL /' $(SYNTH_OUT)/synth.v > $(CASES_OUT)/slvt/synth_slvt.v
	$(call expect_failure,slvt_share,env $(CHECK_ENV) CHECK_NETLIST=$(CASES_OUT)/slvt/synth_slvt.v \
	  CHECK_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(call openroad_script,checks/slvt_share.tcl),pct=100\.0 )

# Scan netlists stitched from the synthesized one: good.v must pass, bad.v
# (chain 3 cut, chain 5 inverted) must fail on exactly those two chains
case-scan: $(CHECKS_OUT)/cells/cells.stamp
	@[ -f $(SYNTH_OUT)/synth.v ] || { echo "CASE scan_shift needs $(SYNTH_OUT)/synth.v from make synth"; exit 1; }
	@mkdir -p $(CASES_OUT)/scan
	@env $(CHECK_ENV) CASE_DIR=$(CASES_OUT)/scan NETLIST=$(SYNTH_OUT)/synth.v \
	  $(call openroad_script,tests/cases/scan_chains/stitch.tcl) > $(CASES_OUT)/scan/stitch.log 2>&1 \
	  || { tail -n 20 $(CASES_OUT)/scan/stitch.log; exit 1; }
	$(call run_check,cases/scan_shift_good,$(call check_gate_sim,scan_shift_tb,$(CELL_MODELS) $(SIM_MODELS) \
	  $(CASES_OUT)/scan/good.v $(SCAN_HARNESS) +chains=$(CASES_OUT)/scan/chains.txt \
	  +flops=$$($(call SCAN_FLOPS,$(CASES_OUT)/scan/good.v))))
	$(call expect_failure,scan_shift,$(call check_gate_sim,scan_shift_tb,$(CELL_MODELS) $(SIM_MODELS) \
	  $(CASES_OUT)/scan/bad.v $(SCAN_HARNESS) +chains=$(CASES_OUT)/scan/chains.txt \
	  +flops=$$($(call SCAN_FLOPS,$(CASES_OUT)/scan/bad.v))),errors=2 )

# A small routed layout with the flow's rules, which must pass the rule checks,
# and one without them, with its clock on M2 to M4 and one flop clocked
# through eight more buffers
SMALL_GOOD := $(CASES_OUT)/small_good/small.def
SMALL_BAD := $(CASES_OUT)/small_bad/small.def
SMALL_SDC := tests/cases/small_layout/small.sdc

$(SMALL_GOOD) $(SMALL_BAD): tests/cases/small_layout/layout.tcl flow/rules.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@env $(CHECK_ENV) CASE_DIR=$(@D) \
	  $(if $(findstring small_good,$@),RULES=1 DELAY_CHAIN=0 CLOCK_LAYERS=,RULES=0 DELAY_CHAIN=8 CLOCK_LAYERS=M2-M4) \
	  $(call openroad_script,tests/cases/small_layout/layout.tcl) > $(@D)/layout.log 2>&1 \
	  || { tail -n 20 $(@D)/layout.log; exit 1; }

case-small-layout: $(SMALL_GOOD) $(SMALL_BAD)
	$(call run_check,cases/rule_clock_layers_good,env $(CHECK_ENV) CHECK_CLOCKS=clk CHECK_DEF=$(SMALL_GOOD) \
	  $(call openroad_script,checks/rule_clock_layers.tcl))
	$(call expect_failure,rule_clock_layers,env $(CHECK_ENV) CHECK_CLOCKS=clk CHECK_DEF=$(SMALL_BAD) \
	  $(call openroad_script,checks/rule_clock_layers.tcl),violations=[1-9])
	$(call run_check,cases/rule_reserved_tracks_good,env $(CHECK_ENV) CHECK_DEF=$(SMALL_GOOD) \
	  $(call openroad_script,checks/rule_reserved_tracks.tcl))
	$(call run_check,cases/rule_padding_good,env $(CHECK_ENV) CHECK_DEF=$(SMALL_GOOD) \
	  $(call openroad_script,checks/rule_padding.tcl))
	$(call expect_failure,rule_padding_small,env $(CHECK_ENV) CHECK_DEF=$(SMALL_BAD) \
	  $(call openroad_script,checks/rule_padding.tcl),violations=[1-9])
	$(call run_check,cases/clock_skew_good,env $(CHECK_ENV) CHECK_CLOCKS=clk CHECK_DEF=$(SMALL_GOOD) CHECK_CORNER=ss \
	  CHECK_SDC=$(SMALL_SDC) CHECK_LIMIT_PS=$(SKEW_LIMIT_PS) CHECK_TABLE=$(CASES_OUT)/small_good/clock_skew_ss.tsv \
	  $(call openroad_script,checks/clock_skew.tcl))
	$(call expect_failure,clock_skew,env $(CHECK_ENV) CHECK_CLOCKS=clk CHECK_DEF=$(SMALL_BAD) CHECK_CORNER=ss \
	  CHECK_SDC=$(SMALL_SDC) CHECK_LIMIT_PS=$(SKEW_LIMIT_PS) CHECK_TABLE=$(CASES_OUT)/small_bad/clock_skew_ss.tsv \
	  $(call openroad_script,checks/clock_skew.tcl),skew_ps=)
	$(call expect_failure,utilization,env $(CHECK_ENV) CHECK_DEF=$(SMALL_BAD) \
	  CHECK_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) $(call openroad_script,checks/utilization.tcl),pct=)

# Copies of the placed design: five cells moved against padded neighbours, and
# a wire, a strap and a pin on reserved tracks. The padding case counts on a
# placed design that keeps the rule, and the track case on one without wires.
case-placed:
	@mkdir -p $(CASES_OUT)/padding $(CASES_OUT)/reserved
	@env $(CHECK_ENV) CASE_DIR=$(CASES_OUT)/padding SOURCE_DEF=$(PLACED_DEF) \
	  $(call openroad_script,tests/cases/padding/move_neighbours.tcl) > $(CASES_OUT)/padding/case.log 2>&1 \
	  || { tail -n 20 $(CASES_OUT)/padding/case.log; exit 1; }
	$(call expect_failure,rule_padding,env $(CHECK_ENV) CHECK_DEF=$(CASES_OUT)/padding/padding_bad.def \
	  $(call openroad_script,checks/rule_padding.tcl),violations=5 )
	@env $(CHECK_ENV) CASE_DIR=$(CASES_OUT)/reserved SOURCE_DEF=$(PLACED_DEF) \
	  $(call openroad_script,tests/cases/reserved_tracks/add_violations.tcl) > $(CASES_OUT)/reserved/case.log 2>&1 \
	  || { tail -n 20 $(CASES_OUT)/reserved/case.log; exit 1; }
	$(call expect_failure,rule_reserved_tracks,env $(CHECK_ENV) CHECK_DEF=$(CASES_OUT)/reserved/reserved_bad.def \
	  $(call openroad_script,checks/rule_reserved_tracks.tcl),signal_wires=1 pins=1 supply_wires=[1-9])

# A copy of the final layout with six spares spoiled, one in each way that the
# spare check counts apart
case-spares:
	@mkdir -p $(CASES_OUT)/spares
	@env $(CHECK_ENV) CASE_DIR=$(CASES_OUT)/spares SOURCE_DEF=$(FINAL_DEF) SPARES_LIST=$(SPARES_LIST) \
	  $(call openroad_script,tests/cases/spares/break_spares.tcl) > $(CASES_OUT)/spares/case.log 2>&1 \
	  || { tail -n 20 $(CASES_OUT)/spares/case.log; exit 1; }
	$(call expect_failure,spares,env $(CHECK_ENV) CHECK_DEF=$(CASES_OUT)/spares/spares_bad.def CHECK_SPARES_LIST=$(SPARES_LIST) \
	  $(call openroad_script,checks/spares.tcl),missing=1 master=1 moved=1 unfixed=1 outputs=1 inputs=1 clock=1 FAIL)

# The workload run judged against a minimum spacing above the one that it keeps
RETURN_SPACING_CASE_MINIMUM := 200

case-return-spacing:
	$(call expect_failure,return_spacing,$(call return_spacing,$(CASES_OUT)/return_spacing,--run +test=workload,\
	  -D RETURN_SPACING_MINIMUM=$(RETURN_SPACING_CASE_MINIMUM)),minimum=$(RETURN_SPACING_CASE_MINIMUM) below=[1-9])

# The directed run on a copy of kvb_softmax whose state write port lags by RETURN_WRITEBACK_DELAY
# cycles (tests/cases/return_spacing/late_writeback.sed). At 3 a row is written in the same edge
# as the read of its next return, and the read gives the old word. The run must reach 16 cycles
# and fail on the rescale rows.
RETURN_WRITEBACK_DELAY := 3
WRITEBACK_CASE := $(CASES_OUT)/return_spacing_writeback
WRITEBACK_RUN_LOG = $(WRITEBACK_CASE)/runs/$(subst $(space),$(comma),$(subst +,,$(RETURN_BENCH_RUN))).log

case-return-spacing-writeback:
	@mkdir -p $(WRITEBACK_CASE)
	@sed 's/@DELAY@/$(RETURN_WRITEBACK_DELAY)/g' tests/cases/return_spacing/late_writeback.sed > $(WRITEBACK_CASE)/late_writeback.sed
	@sed -f $(WRITEBACK_CASE)/late_writeback.sed rtl/kvb_softmax.sv > $(WRITEBACK_CASE)/kvb_softmax.sv
	@[ "$$(grep -c 'late_[a-z]*\[$(RETURN_WRITEBACK_DELAY)\])' $(WRITEBACK_CASE)/kvb_softmax.sv)" = 3 ] \
	  || { echo "CASE return_spacing_writeback: the edit no longer applies"; exit 1; }
	$(call expect_failure,return_spacing_writeback,$(call return_spacing_directed,$(WRITEBACK_CASE)/runs,\
	  $(patsubst rtl/kvb_softmax.sv,$(WRITEBACK_CASE)/kvb_softmax.sv,$(RTL_FILES))),failed=1 .*closest=16 )
	@grep -q '^SUMMARY .* mismatches=[1-9]' $(WRITEBACK_RUN_LOG) \
	  || { echo "CASE return_spacing_writeback: the run failed without a wrong rescale row"; exit 1; }
	@grep -E '^(SUMMARY|first failure)' $(WRITEBACK_RUN_LOG)

clean::
	rm -rf $(CHECKS_OUT)
