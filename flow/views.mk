# Hand-off views of kvb for chip integration
#
# Included by the Makefile after flow/flow.mk and flow/route.mk. The views
# come from the routed database, DEF, netlist and GDS in $(VIEWS_FROM), and
# land in $(VIEWS) under the design's name.

VIEWS_FROM ?= $(SYNTH_OUT)
VIEWS ?= $(SYNTH_OUT)/views
VIEWS_LOGS := $(VIEWS)/logs
VIEW_THREADS ?= 4
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
VIEW_SDC_SOURCE ?= constraints/kvb.sdc
PYTHON_EXE ?= python3

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEW_PINS := $(VIEWS)/$(TOP)_pins.csv
VIEW_COPIES := $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).gds
VIEW_FILES := $(VIEWS)/$(TOP).lef $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_PINS) $(VIEW_COPIES)
VIEW_COMMON := flow/views.tcl flow/settings.tcl
VIEW_TIMING_INPUTS := $(VIEWS_FROM)/final.odb $(VIEW_COMMON)
lower = $(shell echo $(1) | tr A-Z a-z)

# $(call view_run,TOOL,LOG,ENVIRONMENT) runs one session of flow/views.tcl and prints its time
view_run = @mkdir -p $(VIEWS_LOGS) $(@D); start=$$(date +%s); \
  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(VIEWS_FROM) VIEWS_DIR=$(VIEWS) THREADS=$(VIEW_THREADS) \
  $(3) $(1) -exit flow/views.tcl > $(VIEWS_LOGS)/$(2).log 2>&1 || { tail -n 30 $(VIEWS_LOGS)/$(2).log; exit 1; }; \
  echo "views: $(2) in $$(( $$(date +%s) - start )) s, log in $(VIEWS_LOGS)/$(2).log"

.PHONY: views check_views check_views_mutants doc_pin_order check_pin_order check_pin_order_mutants handoff

views: $(VIEW_FILES)

# Abstract
$(VIEWS)/$(TOP)_covered.lef $(VIEWS)/$(TOP)_tracks.txt &: $(VIEWS_FROM)/final.odb flow/rules.tcl $(VIEW_COMMON)
	$(call view_run,$(PNR),lef,VIEW_STEP=lef)

$(VIEWS)/$(TOP).lef: $(VIEWS)/$(TOP)_covered.lef $(VIEWS)/$(TOP)_tracks.txt flow/abstract_lef.py
	@mkdir -p $(VIEWS_LOGS); start=$$(date +%s); \
	$(PYTHON_EXE) flow/abstract_lef.py --lef $< --tracks $(VIEWS)/$(TOP)_tracks.txt --out $@ > $(VIEWS_LOGS)/abstract.log 2>&1 \
	  || { tail -n 30 $(VIEWS_LOGS)/abstract.log; exit 1; }; \
	echo "views: abstract openings in $$(( $$(date +%s) - start )) s, log in $(VIEWS_LOGS)/abstract.log"

# Parasitics of each corner. The kit has one set of extraction rules, so the
# three files are the same extraction under the corners' names.
$(VIEWS)/$(TOP)_%.spef: $(VIEWS_FROM)/final.odb $(VIEW_COMMON)
	$(call view_run,$(PNR),spef_$*,VIEW_STEP=spef VIEW_CORNER=$(call lower,$*) VIEW_SPEF=$@)

# Timing models, one corner a session, from constraints without driving cells
$(VIEWS)/views.sdc: $(VIEW_SDC_SOURCE)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -n 'set_driving_cell' $@ || { echo "views: $@ still sets a driving cell"; rm $@; exit 1; }

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/views.sdc $(VIEWS)/$(TOP)_%.spef $(VIEW_TIMING_INPUTS)
	$(call view_run,$(PNR),liberty_$*,VIEW_STEP=liberty VIEW_CORNER=$(call lower,$*) VIEW_SDC=$< VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef)

# The integrator's constraints of each mode, with the port budgets resolved at SS
$(VIEWS)/$(TOP)_%.sdc: $(VIEW_SDC_SOURCE) $(VIEWS)/$(TOP)_SS.spef $(VIEW_TIMING_INPUTS)
	$(call view_run,$(PNR),sdc_$*,VIEW_STEP=sdc VIEW_CORNER=ss VIEW_MODE=$* VIEW_SDC=$< VIEW_SPEF=$(VIEWS)/$(TOP)_SS.spef)

# Layout and netlist as the router left them
$(VIEWS)/$(TOP).v: $(VIEWS_FROM)/final.v
$(VIEWS)/$(TOP).gds: $(VIEWS_FROM)/final.gds
$(VIEW_COPIES):
	@mkdir -p $(@D)
	cp $< $@

# Pin order, beside the views and committed in doc/ for the abutting engines
PIN_ORDER := doc/$(TOP)_pins.csv
PIN_ORDER_LAYOUT ?= the routed layout
PIN_ORDER_RUN = $(PYTHON_EXE) flow/pin_order.py --def $(1) --out $(2) --target $(3) --layout "$(PIN_ORDER_LAYOUT)"

$(VIEW_PINS): $(VIEWS_FROM)/final.def flow/pin_order.py
	@mkdir -p $(@D)
	$(call PIN_ORDER_RUN,$<,$@,views)

doc_pin_order: $(VIEWS_FROM)/final.def flow/pin_order.py
	$(call PIN_ORDER_RUN,$<,$(PIN_ORDER),doc_pin_order)

# Checks of the views: the abstract against the routed DEF and GDS; each
# model read back by OpenROAD and timed under a wrapper, against the layout
# timed at the same corner; and the corners' clock-to-output in order
VIEW_CHECKS := $(VIEWS)/checks
VIEW_WRAPPER := $(VIEW_CHECKS)/$(TOP)_wrapper.v
VIEW_ARRIVALS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/$(TOP)_$(corner)_layout.txt $(VIEW_CHECKS)/$(TOP)_$(corner)_model.txt)
VIEW_LEF_CHECK = $(PYTHON_EXE) flow/check_views.py lef --def $(VIEWS_FROM)/final.def --gds $(VIEWS_FROM)/final.gds \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --top $(TOP) --threads $(VIEW_THREADS)
VIEW_LIBERTY_CHECK = $(PYTHON_EXE) flow/check_views.py liberty --clock clk --outputs k_

$(VIEW_WRAPPER): $(VIEWS)/$(TOP).v flow/check_views.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/check_views.py wrapper --netlist $< --top $(TOP) --out $@

$(VIEW_CHECKS)/$(TOP)_%_layout.txt: $(VIEWS)/views.sdc $(VIEWS)/$(TOP)_%.spef $(VIEW_TIMING_INPUTS)
	$(call view_run,$(PNR),layout_arrivals_$*,VIEW_STEP=layout_arrivals VIEW_CORNER=$(call lower,$*) VIEW_SDC=$< \
	  VIEW_SPEF=$(VIEWS)/$(TOP)_$*.spef VIEW_ARRIVALS=$@)

$(VIEW_CHECKS)/$(TOP)_%_model.txt: $(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP).lef $(VIEW_WRAPPER) $(VIEW_COMMON)
	$(call view_run,$(OPENROAD) -no_splash,model_arrivals_$*,VIEW_STEP=model_arrivals VIEW_LIBERTY=$< VIEW_WRAPPER=$(VIEW_WRAPPER) VIEW_ARRIVALS=$@)
	@! grep -E '\[ERROR|^Error' $(VIEWS_LOGS)/model_arrivals_$*.log
	@echo "views: $(<F) read back with $$(grep -c '\[WARNING' $(VIEWS_LOGS)/model_arrivals_$*.log) warnings"

check_views: $(VIEW_FILES) $(VIEW_ARRIVALS)
	@start=$$(date +%s); \
	$(VIEW_LEF_CHECK) --lef $(VIEWS)/$(TOP).lef > $(VIEW_CHECKS)/lef.log 2>&1; status=$$?; \
	grep -E '^views: (pass|FAIL)|^CHECK' $(VIEW_CHECKS)/lef.log || tail -n 20 $(VIEW_CHECKS)/lef.log; \
	echo "views: LEF check in $$(( $$(date +%s) - start )) s"; [ $$status -eq 0 ]
	@$(VIEW_LIBERTY_CHECK) --ss $(VIEWS)/$(TOP)_SS.lib --tt $(VIEWS)/$(TOP)_TT.lib --ff $(VIEWS)/$(TOP)_FF.lib \
	  $(foreach corner,$(VIEW_CORNERS),--arrivals $(corner) $(VIEW_CHECKS)/$(TOP)_$(corner)_layout.txt $(VIEW_CHECKS)/$(TOP)_$(corner)_model.txt) \
	  > $(VIEW_CHECKS)/liberty.log 2>&1; status=$$?; \
	grep -E '^views: |^CHECK' $(VIEW_CHECKS)/liberty.log || tail -n 20 $(VIEW_CHECKS)/liberty.log; [ $$status -eq 0 ]

# Each check must fail on a bad view: the abstract as written, whose
# obstructions cover the reserved tracks and the pins; the abstract without
# its M3 obstructions; k_valid moved by one M6 pitch; and the SS model given
# as the FF one, as a session with both corners loaded could leave it.
VIEW_CASES := $(VIEWS)/cases

# $(call view_case,NAME,COMMAND,FAILURES) passes when COMMAND fails and its summary names FAILURES
view_case = @mkdir -p $(VIEW_CASES); $(2) > $(VIEW_CASES)/$(1).log 2>&1; status=$$?; \
  summary=$$(grep '^CHECK' $(VIEW_CASES)/$(1).log); \
  if [ $$status -ne 0 ] && echo "$$summary" | grep -qE ' $(3) FAIL$$'; then \
    echo "views: case $(1) failed as it must: $$summary"; \
  else \
    echo "views: case $(1) did not fail on $(3) (exit $$status): $$summary"; tail -n 5 $(VIEW_CASES)/$(1).log; exit 1; \
  fi

$(VIEW_CASES)/$(TOP)_FF_model.txt: $(VIEWS)/$(TOP)_SS.lib $(VIEWS)/$(TOP).lef $(VIEW_WRAPPER) $(VIEW_COMMON)
	$(call view_run,$(OPENROAD) -no_splash,case_model_arrivals,VIEW_STEP=model_arrivals VIEW_LIBERTY=$< VIEW_WRAPPER=$(VIEW_WRAPPER) VIEW_ARRIVALS=$@)

check_views_mutants: $(VIEWS)/$(TOP)_covered.lef $(VIEWS)/$(TOP).lef $(VIEW_LIBS) $(VIEW_ARRIVALS) $(VIEW_CASES)/$(TOP)_FF_model.txt
	@mkdir -p $(VIEW_CASES)
	awk '/^  OBS/ { obs = 1 } obs && /LAYER M3 ;/ { skip = 1; next } skip && /LAYER/ { skip = 0 } !skip { print }' \
	  $(VIEWS)/$(TOP).lef > $(VIEW_CASES)/no_m3.lef
	awk '/^  PIN k_valid$$/ { pin = 1 } pin && /^ *RECT / { $$3 += 0.064; $$5 += 0.064; pin = 0 } { print }' \
	  $(VIEWS)/$(TOP).lef > $(VIEW_CASES)/moved_pin.lef
	@! cmp -s $(VIEWS)/$(TOP).lef $(VIEW_CASES)/no_m3.lef && ! cmp -s $(VIEWS)/$(TOP).lef $(VIEW_CASES)/moved_pin.lef \
	  || { echo "views: a case edit no longer applies"; exit 1; }
	$(call view_case,covered_tracks,$(VIEW_LEF_CHECK) --lef $(VIEWS)/$(TOP)_covered.lef --cover-layers,reserved_M6 reserved_M7 pin_access)
	$(call view_case,no_m3,$(VIEW_LEF_CHECK) --lef $(VIEW_CASES)/no_m3.lef --cover-layers M3,cover_M3)
	$(call view_case,moved_pin,$(VIEW_LEF_CHECK) --lef $(VIEW_CASES)/moved_pin.lef --cover-layers,pins pin_access)
	$(call view_case,slow_as_fast,$(VIEW_LIBERTY_CHECK) --ss $(VIEWS)/$(TOP)_SS.lib --tt $(VIEWS)/$(TOP)_TT.lib \
	  --ff $(VIEWS)/$(TOP)_SS.lib --arrivals FF $(VIEW_CHECKS)/$(TOP)_FF_layout.txt $(VIEW_CASES)/$(TOP)_FF_model.txt,corner_order model_FF)

# Pin order of the layout against the committed table
PIN_CHECK = $(PYTHON_EXE) flow/pin_order.py --def $(1) --check $(PIN_ORDER)

check_pin_order: $(VIEWS_FROM)/final.def flow/pin_order.py $(PIN_ORDER)
	@mkdir -p $(VIEW_CHECKS)
	@$(call PIN_CHECK,$<) > $(VIEW_CHECKS)/pin_order.log 2>&1; status=$$?; \
	summary=$$(grep '^CHECK pin_order' $(VIEW_CHECKS)/pin_order.log); \
	echo "$${summary:-CHECK pin_order error=no-summary exit=$$status FAIL}"; \
	[ $$status -eq 0 ] && echo "$$summary" | grep -q ' PASS$$' || { grep -v '^CHECK' $(VIEW_CHECKS)/pin_order.log | tail -n 10; exit 1; }

# The check must fail on a copy of the DEF with k_valid moved by one M6
# pitch along the east edge
check_pin_order_mutants: $(VIEWS_FROM)/final.def flow/pin_order.py $(PIN_ORDER)
	@mkdir -p $(VIEW_CASES)
	awk '/^ *- k_valid \+/ { pin = 1 } pin && /\+ (FIXED|PLACED) \(/ { $$5 += 64; pin = 0 } { print }' \
	  $< > $(VIEW_CASES)/moved_pin.def
	@! cmp -s $< $(VIEW_CASES)/moved_pin.def || { echo "pin order: the case edit no longer applies"; exit 1; }
	@$(call PIN_CHECK,$(VIEW_CASES)/moved_pin.def) > $(VIEW_CASES)/pin_order.log 2>&1; status=$$?; \
	summary=$$(grep '^CHECK pin_order' $(VIEW_CASES)/pin_order.log); \
	if [ $$status -ne 0 ] && echo "$$summary" | grep -qE ' moved=1 .* FAIL$$'; then \
	  echo "pin order: case moved_pin failed as it must: $$summary"; \
	else \
	  echo "pin order: case moved_pin did not fail on the moved pin (exit $$status): $$summary"; tail -n 5 $(VIEW_CASES)/pin_order.log; exit 1; \
	fi

# Deliverables for chip integration, from the layout, its views, the whole
# sign-off run of that layout and the project's own checks. HANDOFF_RUN names
# the run in the index and in the figures that the integration notes take.
HANDOFF ?= $(SYNTH_OUT)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(GRADE)
HANDOFF_RUN ?=

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
ifeq ($(HANDOFF_RUN),)
$(error handoff: name the run, as in make handoff HANDOFF_RUN=NAME)
endif
endif

handoff: check_views check_pin_order
	@$(PYTHON_EXE) flow/handoff.py --layout $(VIEWS_FROM) --views $(VIEWS) --pin-order $(PIN_ORDER) \
	  --signoff $(HANDOFF_SIGNOFF) --checks $(CHECKS_OUT) --run "$(HANDOFF_RUN)" --notes doc/integration.rst --chains $(SCAN_CHAINS) --out $(HANDOFF)

clean::
	rm -rf $(VIEWS) $(HANDOFF)
