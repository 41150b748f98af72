# Clock tree, routing and hand-off views of kvb
#
# Each stage reads the database of the one before, starting from the placed
# database of flow/flow.mk. Routing in detail starts only from a global route
# without overflow and with setup nearly met (see flow/route.tcl).

# After placement the layout is timed with the constraints that sign-off reads
ROUTE_SDC ?= constraints/kvb.sdc
ROUTE_COMMON := flow/route.tcl $(LAYOUT_COMMON) $(ROUTE_SDC)
PYTHON_EXE ?= python3

# Tool-specific options of each step, which tools/tools.mk may set
CTS_ARGS ?=
GLOBAL_ROUTE_ARGS ?=
ROUTING_LAYER_ADJUSTMENT ?=
DETAILED_ROUTE_ARGS ?=
# Hold margin in ns. On the same endpoints the flow's final hold slack at FF
# was up to 9.37 ps above sign-off's, on an input port's path, and up to
# 4.65 ps on paths between registers (run record "Hold buffers at their
# cause", section Hold margin).
HOLD_SLACK_MARGIN ?= 0.0094
PORT_HOLD_SLACK_MARGIN ?=
# kvb9600 keeps the 9.4 ps on the paths from input ports alone, and gives the
# paths from registers the 4.7 ps that they need (same record)
ifeq ($(GRADE),kvb9600)
HOLD_SLACK_MARGIN := 0.0047
PORT_HOLD_SLACK_MARGIN := 0.0094
endif
SETUP_SLACK_MARGIN ?=
ROUTE_SETUP_LIMIT ?=
# Congested routing cells let through from global to detailed routing: none.
# Global routing of the final layout ends with no cell over the derated
# capacity, after the supply stacks, the west K pair select, the east V read
# bus and the state macro were dealt with (run record Global-route overflow).
ROUTE_OVERFLOW_LIMIT ?= 0
PRE_GLOBAL_ROUTE_TCL ?=
PRE_DETAIL_ROUTE_TCL ?=
ROUTE_ANYWAY ?=
ROUTE_ENV = SDC_FILE=$(ROUTE_SDC) GLOBAL_ROUTE_FROM=$(GLOBAL_ROUTE_FROM) FINISH_FROM=$(FINISH_FROM) CTS_ARGS="$(CTS_ARGS)" GLOBAL_ROUTE_ARGS="$(GLOBAL_ROUTE_ARGS)" DETAILED_ROUTE_ARGS="$(DETAILED_ROUTE_ARGS)" \
  ROUTING_LAYER_ADJUSTMENT=$(ROUTING_LAYER_ADJUSTMENT) \
  HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) PORT_HOLD_SLACK_MARGIN=$(PORT_HOLD_SLACK_MARGIN) SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) \
  ROUTE_SETUP_LIMIT=$(ROUTE_SETUP_LIMIT) ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT) ROUTE_ANYWAY=$(ROUTE_ANYWAY) \
  PRE_GLOBAL_ROUTE_TCL=$(PRE_GLOBAL_ROUTE_TCL) PRE_DETAIL_ROUTE_TCL=$(PRE_DETAIL_ROUTE_TCL)

# $(call route_stage,STEP,LOG) runs one step of flow/route.tcl and prints its figures
route_stage = $(call layout_run,$(PNR),flow/route.tcl,$(2),ROUTE_STEP=$(1) $(ROUTE_ENV)) \
  && grep -E '^$(1): ' $(LAYOUT_LOGS)/$(2).log | tail -n 40

FINAL_VIEWS := $(LAYOUT)/final.odb $(LAYOUT)/final.def $(LAYOUT)/final.v $(LAYOUT)/final.spef

# kvb's final views are the functional ECO on release 1.1 (flow/eco.mk), and the spare cells are those of
# the committed list. Stages 5 to 8 still take the new RTL's own placement to a routed layout. kvb9600 is
# finished from its own layout, whose spare cells are placed after the clock tree, before routing.
ifeq ($(GRADE),kvb)
SPARES_LIST := flow/spares.csv
FINISH_FROM := 12_eco_route
GLOBAL_ROUTE_FROM := 5_cts
else
SPARES_LIST := $(LAYOUT)/spares.csv
FINISH_FROM := 8_eco
GLOBAL_ROUTE_FROM := 5_spares
endif

.PHONY: clock_tree global_route detail_route eco final gds route_picture route signoff-route hold_buffers hold_paths \
  power_split paths drc_windows drc_die drc_stock case_drc_die

clock_tree: $(LAYOUT)/5_cts.odb
global_route: $(LAYOUT)/6_global_route.odb
detail_route: $(LAYOUT)/7_detail_route.odb
eco: $(LAYOUT)/8_eco.odb
final: $(FINAL_VIEWS)
gds: $(LAYOUT)/final.gds
route_picture: $(LAYOUT)/final.png
route: final gds route_picture

$(LAYOUT)/5_cts.odb: $(LAYOUT)/4_place_detail.odb flow/cts.tcl flow/scan.tcl $(ROUTE_COMMON)
	$(call route_stage,cts,5_cts)

# Spare cells of kvb9600: clusters in the free sites of its placement with the clock tree, every other
# cell kept where it is
$(LAYOUT)/spares.csv: $(LAYOUT)/5_cts.odb flow/spares.py
	$(PYTHON_EXE) flow/spares.py --def $(LAYOUT)/5_cts.def --out $@ --source "$(GRADE) after the clock tree" \
	  > $(LAYOUT_LOGS)/spares_list.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/spares_list.log; exit 1; }
	@tail -n 3 $(LAYOUT_LOGS)/spares_list.log

$(LAYOUT)/5_spares.odb: $(LAYOUT)/5_cts.odb $(LAYOUT)/spares.csv flow/spares.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(PNR),flow/spares.tcl,5_spares,SPARES_INPUT=$< SPARES_OUTPUT=$@ SPARES_LIST=$(LAYOUT)/spares.csv)

$(LAYOUT)/6_global_route.odb: $(LAYOUT)/$(GLOBAL_ROUTE_FROM).odb $(ROUTE_COMMON)
	$(call route_stage,global,6_global_route)

$(LAYOUT)/7_detail_route.odb: $(LAYOUT)/6_global_route.odb $(ROUTE_COMMON)
	$(call route_stage,detail,7_detail_route)

$(LAYOUT)/8_eco.odb: $(LAYOUT)/7_detail_route.odb flow/eco.tcl $(ROUTE_COMMON)
	$(call route_stage,eco,8_eco)

$(FINAL_VIEWS) &: $(LAYOUT)/$(FINISH_FROM).odb flow/finish.tcl $(ROUTE_COMMON)
	$(call route_stage,finish,final)

# Stream from the DEF with the kit's cell layouts; the macros have none
$(LAYOUT)/final.gds: $(LAYOUT)/final.def flow/gds.py
	@mkdir -p $(LAYOUT_LOGS)
	$(PYTHON_EXE) flow/gds.py --def $< --platform $(PLATFORM_DIR) --out $@ > $(LAYOUT_LOGS)/gds.log 2>&1 \
	  || { tail -n 30 $(LAYOUT_LOGS)/gds.log; exit 1; }
	@tail -n 3 $(LAYOUT_LOGS)/gds.log

$(LAYOUT)/final.png: $(LAYOUT)/final.def flow/picture.tcl
	$(call layout_run,$(OPENROAD) -no_splash,flow/picture.tcl,final_picture,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$<)

# Sign-off groups that need only the routed layout
signoff-route: $(LAYOUT)/final.def
	signoff run $(CONFIG) --only slack,electrical,clocks,routing,antenna --out $(BUILD)/signoff-route/$(GRADE)

# Hold buffers by the pins they pad, on a stage's database (HOLD_STAGE=5_cts and so on)
HOLD_STAGE ?= final
hold_buffers:
	$(call layout_run,$(PNR),flow/hold_buffers.tcl,hold_buffers_$(HOLD_STAGE),HOLD_STAGE=$(HOLD_STAGE))
	@grep '^hold_buffers: ' $(LAYOUT_LOGS)/hold_buffers_$(HOLD_STAGE).log

# Hold paths through the hold buffers of a stage, in each mode and corner, joined by flow/hold_table.py.
# Stages before routing are timed on placement parasitics (HOLD_SPEF=placement).
HOLD_SPEF ?= $(LAYOUT)/$(HOLD_STAGE).spef
HOLD_SCENES := func_ss func_ff shift_ss shift_ff
hold_paths:
	@for scene in $(HOLD_SCENES); do \
	  mode=$${scene%_*}; corner=$${scene#*_}; \
	  $(LAYOUT_ENV) SDC_FILE=$(ROUTE_SDC) HOLD_STAGE=$(HOLD_STAGE) HOLD_SPEF=$(HOLD_SPEF) HOLD_MODE=$$mode HOLD_CORNER=$$corner \
	    HOLD_PATHS_TABLE=$(LAYOUT)/$(HOLD_STAGE)_hold_paths_$$scene.tsv \
	    $(PNR) -exit flow/hold_paths.tcl > $(LAYOUT_LOGS)/hold_paths_$(HOLD_STAGE)_$$scene.log 2>&1 & \
	done; failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	[ $$failed -eq 0 ] || { tail -n 20 $(LAYOUT_LOGS)/hold_paths_$(HOLD_STAGE)_*.log; exit 1; }
	$(PYTHON_EXE) flow/hold_table.py --margin $$(python3 -c 'print(1000 * $(HOLD_SLACK_MARGIN))') \
	  $(foreach scene,$(HOLD_SCENES),$(scene)=$(LAYOUT)/$(HOLD_STAGE)_hold_paths_$(scene).tsv) \
	  | tee $(LAYOUT)/$(HOLD_STAGE)_hold_table.txt

# Power at SS by part of the final layout, on the activity of the sign-off run in build/signoff/GRADE
POWER_RUN ?= $(BUILD)/signoff/$(GRADE)
power_split: $(LAYOUT)/final.def
	$(call layout_run,$(OPENROAD) -no_splash,flow/power_split.tcl,power_split,SDC_FILE=$(ROUTE_SDC) POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl)
	@grep -v '^#' $(LAYOUT)/power_split.txt

# Worst setup path of each class at SS on a stage's database, such as
# make GRADE=kvb9600 paths PATHS_STAGE=5_cts
PATHS_STAGE ?= 4_place_detail
PATHS_SDC ?= constraints/kvb.sdc
paths: flow/path_classes.tcl
	$(call layout_run,$(PNR),flow/path_classes.tcl,paths_$(PATHS_STAGE),PATHS_STAGE=$(PATHS_STAGE) PATHS_SDC=$(PATHS_SDC))
	@grep '^paths:' $(LAYOUT_LOGS)/paths_$(PATHS_STAGE).log

# Whole-die DRC with the flow's KLayout deck, in tiles side by side. It
# stands in for the windows that sign-off's sampled drc check leaves out
# (signoff/pending, row drc-windows). A rule counts as stock where the
# stock flow's own design breaks it (make drc_stock), or where sign-off's
# drc check marked it in windows that it passed (DRC_SIGNOFF_RUNS, run
# folders of this layout).
DRC_DECK ?= $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc
DRC_JOBS ?= 6
DRC_DIE ?= $(LAYOUT)/drc_die
DRC_SIGNOFF_RUNS ?= $(BUILD)/signoff/$(GRADE)
DRC_STOCK := $(BUILD)/drc_stock
drc_die: $(FINAL_GDS) drc_stock
	@$(PYTHON_EXE) flow/drc_die.py $(FINAL_GDS) --deck $(DRC_DECK) --out $(DRC_DIE) --jobs $(DRC_JOBS) \
	  --stock $$(cat $(DRC_STOCK)/rules.txt) --signoff-runs $(DRC_SIGNOFF_RUNS) > $(DRC_DIE).log 2>&1; \
	  status=$$?; grep -v ': tile [0-9]*:' $(DRC_DIE).log; echo "drc_die: tiles in $(DRC_DIE).log"; exit $$status

# The stock flow's own design, gcd, to GDS, and the rules that the deck marks
# in it. The deck's run is kept while the clip and the deck are unchanged.
DRC_STOCK_GDS := $(DRC_STOCK)/results/asap7/gcd/base/6_final.gds
$(DRC_STOCK_GDS):
	@rm -rf $(DRC_STOCK) && mkdir -p $(DRC_STOCK)
	@$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	  WORK_HOME=$(abspath $(DRC_STOCK)) NUM_CORES=4 > $(DRC_STOCK)/gcd.log 2>&1 || { tail -n 20 $(DRC_STOCK)/gcd.log; exit 1; }
drc_stock: $(DRC_STOCK_GDS)
	@$(PYTHON_EXE) flow/drc_die.py $(DRC_STOCK_GDS) --deck $(DRC_DECK) --out $(DRC_STOCK)/drc --tiles 1 1 \
	  --halo-um 0 --jobs 1 --reference --rules-out $(DRC_STOCK)/rules.txt > $(DRC_STOCK)/drc.log 2>&1 \
	  || { cat $(DRC_STOCK)/drc.log; rm -f $(DRC_STOCK)/rules.txt; exit 1; }
	@echo "drc_stock: rules that the stock flow's gcd breaks: $$(tr '\n' ' ' < $(DRC_STOCK)/rules.txt)"

# The check seen to fail: a clip of the final GDS with an M1 bar of half the
# rule's width is failed on M1.W.1, and the same clip without it has no such marker
case_drc_die: $(FINAL_GDS) drc_stock
	@mkdir -p $(LAYOUT)/cases
	@$(PYTHON_EXE) flow/drc_case.py $(FINAL_GDS) $(LAYOUT)/cases/drc_clean.gds --clean
	@$(PYTHON_EXE) flow/drc_case.py $(FINAL_GDS) $(LAYOUT)/cases/drc_bad.gds
	@for kind in clean bad; do \
	  $(PYTHON_EXE) flow/drc_die.py $(LAYOUT)/cases/drc_$$kind.gds --deck $(DRC_DECK) --out $(LAYOUT)/cases/drc_$$kind \
	    --tiles 1 1 --halo-um 0 --jobs 1 --stock $$(cat $(DRC_STOCK)/rules.txt) > $(LAYOUT)/cases/drc_$$kind.log 2>&1; \
	  echo $$? > $(LAYOUT)/cases/drc_$$kind.status; \
	done
	@grep -q 'tiles read' $(LAYOUT)/cases/drc_clean.log || { echo "case_drc_die: the clean clip's run ended early"; exit 1; }
	@! grep -q '^drc_die: M1.W.1 ' $(LAYOUT)/cases/drc_clean.log || { echo "case_drc_die: the clean clip has M1.W.1"; exit 1; }
	@grep '^drc_die: M1.W.1 .*FAIL' $(LAYOUT)/cases/drc_bad.log || { echo "case_drc_die: the bar was not failed"; exit 1; }
	@[ "$$(cat $(LAYOUT)/cases/drc_bad.status)" = 1 ] || { echo "case_drc_die: the bad clip's run did not fail"; exit 1; }
	@echo "case_drc_die: the clip with the bar failed on M1.W.1 as it must"

# Windows that sampled DRC runs judged, each run in a folder of its own:
# make drc_windows DRC_RUNS="build/signoff/GRADE build/signoff-drc-2 ..."
DRC_RUNS ?= $(BUILD)/signoff/$(GRADE)
drc_windows:
	$(PYTHON_EXE) flow/drc_windows.py --def $(FINAL_DEF) $(DRC_RUNS) \
	  --lef $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
