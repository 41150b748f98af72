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
  power_split paths drc_windows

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

# Windows that sampled DRC runs judged, each run in a folder of its own:
# make drc_windows DRC_RUNS="build/signoff/GRADE build/signoff-drc-2 ..."
DRC_RUNS ?= $(BUILD)/signoff/$(GRADE)
drc_windows:
	$(PYTHON_EXE) flow/drc_windows.py --def $(FINAL_DEF) $(DRC_RUNS) \
	  --lef $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
