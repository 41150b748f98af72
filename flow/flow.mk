# Layout of kvb through placement
#
# Each stage reads the database of the one before and writes its own .odb and
# a DEF. Make restarts from the first stage whose inputs changed.

LAYOUT := $(SYNTH_OUT)
LAYOUT_LOGS := $(LAYOUT)/logs
LAYOUT_ENV = RESULTS_DIR=$(LAYOUT) NETLIST=$(SYNTH_OUT)/synth.v SDC_FILE=$(SYNTH_OUT)/synth.sdc \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(TOOL_THREADS)
LAYOUT_COMMON := flow/settings.tcl flow/rules.tcl
PLACED_STAGE ?= 4_place_detail

# $(call layout_run,TOOL,SCRIPT,LOG,ENVIRONMENT)
layout_run = @mkdir -p $(LAYOUT_LOGS); echo "$(3), log in $(LAYOUT_LOGS)/$(3).log"; \
  $(LAYOUT_ENV) $(4) $(1) -exit $(2) > $(LAYOUT_LOGS)/$(3).log 2>&1 \
  || { tail -n 30 $(LAYOUT_LOGS)/$(3).log; exit 1; }

.PHONY: floorplan power_grid global_place scan_stitch detail_place layout_picture doc_picture doc_picture_routed repair_buffers \
  check_floorplan check_floorplan_mutants region_density region_density_global region_density_mutants

floorplan: $(LAYOUT)/1_floorplan.odb
power_grid: $(LAYOUT)/2_pdn.odb
global_place: $(LAYOUT)/3_place_global.odb
scan_stitch: $(LAYOUT)/3_scan.odb
detail_place: $(LAYOUT)/4_place_detail.odb
layout_picture: $(LAYOUT)/4_place_detail.png

$(LAYOUT)/1_floorplan.odb: $(SYNTH_OUT)/synth.v flow/floorplan.tcl flow/pins.tcl flow/scan.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(PNR),flow/floorplan.tcl,1_floorplan)
	@grep -E '^floorplan:' $(LAYOUT_LOGS)/1_floorplan.log

$(LAYOUT)/2_pdn.odb: $(LAYOUT)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(PNR),flow/pdn.tcl,2_pdn)

$(LAYOUT)/3_place_global.odb: $(LAYOUT)/2_pdn.odb $(SYNTH_OUT)/synth.sdc flow/place.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(PNR),flow/place.tcl,3_place_global,PLACE_STEP=global)

$(LAYOUT)/3_scan.odb: $(LAYOUT)/3_place_global.odb flow/place.tcl flow/scan.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(PNR),flow/place.tcl,3_scan,PLACE_STEP=scan)
	@grep -E '^scan:' $(LAYOUT_LOGS)/3_scan.log

$(LAYOUT)/4_place_detail.odb: $(LAYOUT)/3_scan.odb $(SYNTH_OUT)/synth.sdc flow/place.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(PNR),flow/place.tcl,4_place_detail,PLACE_STEP=detail)
	@grep -E '^place:|^Design area' $(LAYOUT_LOGS)/4_place_detail.log

$(LAYOUT)/4_place_detail.png: $(LAYOUT)/4_place_detail.odb flow/picture.tcl
	$(call layout_run,$(OPENROAD) -no_splash,flow/picture.tcl,picture,QT_QPA_PLATFORM=offscreen)

# Small pictures for the README, committed with these rules as their generator,
# with the grade in the name for grades other than kvb
DOC_PICTURE_SUFFIX := $(if $(filter kvb,$(GRADE)),,_$(GRADE))
doc_picture: $(LAYOUT)/4_place_detail.odb flow/picture.tcl
	$(call layout_run,$(OPENROAD) -no_splash,flow/picture.tcl,doc_picture,QT_QPA_PLATFORM=offscreen PICTURE_RESOLUTION=0.2 PICTURE_FILE=doc/layout_placed$(DOC_PICTURE_SUFFIX).png)

doc_picture_routed: $(LAYOUT)/final.def flow/picture.tcl
	$(call layout_run,$(OPENROAD) -no_splash,flow/picture.tcl,doc_picture_routed,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT)/final.def PICTURE_RESOLUTION=0.25 PICTURE_FILE=doc/layout_routed$(DOC_PICTURE_SUFFIX).png)

# Repair buffers of placement by the net that each tree serves, and cell area by kind
REPAIR_STAGE ?= 4_place_detail
repair_buffers: $(LAYOUT)/$(REPAIR_STAGE).odb flow/repair_buffers.tcl
	$(call layout_run,$(PNR),flow/repair_buffers.tcl,repair_buffers_$(REPAIR_STAGE),REPAIR_STAGE=$(REPAIR_STAGE))
	@grep '^repair_buffers: ' $(LAYOUT_LOGS)/repair_buffers_$(REPAIR_STAGE).log

# Cell density by region of the placed design, and after global route with
# the congested routing cells of each region
region_density: $(LAYOUT)/$(PLACED_STAGE).odb flow/region_density.tcl
	$(call layout_run,$(OPENROAD) -no_splash,flow/region_density.tcl,region_density,REGION_DEF=$(LAYOUT)/$(PLACED_STAGE).def)
	@grep '^region:' $(LAYOUT_LOGS)/region_density.log

region_density_global: $(LAYOUT)/6_global_route.odb flow/region_density.tcl
	$(call layout_run,$(OPENROAD) -no_splash,flow/region_density.tcl,region_density_global,REGION_DEF=$(LAYOUT)/6_global_route.def REGION_CONGESTION=$(LAYOUT)/6_global_route_congestion.rpt)
	@grep '^region:' $(LAYOUT_LOGS)/region_density_global.log

# The report must stop on a bank moved 10 um east, out of its column, and on
# a congestion marker whose box it cannot read
region_density_mutants: $(LAYOUT)/6_global_route.odb flow/region_density.tcl
	awk '!done && /fakeram7_64x256 \+ (FIXED|FIRM|PLACED)/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 10000; break }; done = 1 } { print }' \
	  $(LAYOUT)/6_global_route.def > $(LAYOUT)/mutant_region_column.def
	{ cat $(LAYOUT)/6_global_route_congestion.rpt; printf 'violation type: Vertical congestion\n\tbbox = [60.0, 130.0] - [60.5, 130.5]\n'; } \
	  > $(LAYOUT)/mutant_region_congestion.rpt
	@for mutant in column congestion; do \
	  def=$(LAYOUT)/6_global_route.def; report=$(LAYOUT)/6_global_route_congestion.rpt; \
	  [ $$mutant = column ] && def=$(LAYOUT)/mutant_region_column.def; \
	  [ $$mutant = congestion ] && report=$(LAYOUT)/mutant_region_congestion.rpt; \
	  if $(LAYOUT_ENV) REGION_DEF=$$def REGION_CONGESTION=$$report $(OPENROAD) -no_splash -exit flow/region_density.tcl \
	       > $(LAYOUT_LOGS)/region_mutant_$$mutant.log 2>&1; then \
	    echo "region_density passed the $$mutant mutant"; exit 1; \
	  fi; \
	  grep -E '^Error: .*region: ' $(LAYOUT_LOGS)/region_mutant_$$mutant.log || { tail -n 20 $(LAYOUT_LOGS)/region_mutant_$$mutant.log; exit 1; }; \
	done

# Floorplan and scan targets, on the floorplan and on the placed design
check_floorplan: $(LAYOUT)/1_floorplan.odb $(LAYOUT)/$(PLACED_STAGE).odb flow/check_floorplan.tcl
	$(call layout_run,$(OPENROAD) -no_splash,flow/check_floorplan.tcl,check_floorplan,CHECK_STAGE=floorplan CHECK_DEF=$(LAYOUT)/1_floorplan.def)
	$(call layout_run,$(OPENROAD) -no_splash,flow/check_floorplan.tcl,check_placed,CHECK_STAGE=placed CHECK_DEF=$(LAYOUT)/$(PLACED_STAGE).def)
	@grep -h '^check: [0-9]* failures' $(LAYOUT_LOGS)/check_floorplan.log $(LAYOUT_LOGS)/check_placed.log

# The check must fail on a bank moved 10 um east, on a pin moved onto the
# reserved M6 track below it, every fourth from the first of the DEF's tracks,
# and on chain 0's output gate cut from scan_en
check_floorplan_mutants: $(LAYOUT)/$(PLACED_STAGE).odb flow/check_floorplan.tcl
	awk '!done && /fakeram7_64x256 \+ (FIXED|FIRM|PLACED)/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 10000; break }; done = 1 } { print }' \
	  $(LAYOUT)/$(PLACED_STAGE).def > $(LAYOUT)/mutant_macro.def
	awk '/^TRACKS Y .* LAYER M6 ;/ { first = $$3; period = 4 * $$7 } \
	  /\+ LAYER M6/ && !done { moving = 1 } \
	  moving && /\+ (FIXED|PLACED)/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 2) = first + period * int(($$(i + 2) - first) / period); break }; moving = 0; done = 1 } \
	  { print }' \
	  $(LAYOUT)/$(PLACED_STAGE).def > $(LAYOUT)/mutant_pin.def
	sed 's/ ( scan_out_gate_0 B )//' $(LAYOUT)/$(PLACED_STAGE).def > $(LAYOUT)/mutant_gate.def
	@! cmp -s $(LAYOUT)/$(PLACED_STAGE).def $(LAYOUT)/mutant_gate.def || { echo "check_floorplan: the gate mutant no longer applies"; exit 1; }
	@for mutant in macro pin gate; do \
	  if $(LAYOUT_ENV) CHECK_STAGE=placed CHECK_DEF=$(LAYOUT)/mutant_$$mutant.def $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl \
	       > $(LAYOUT_LOGS)/check_mutant_$$mutant.log 2>&1; then \
	    echo "check_floorplan passed the $$mutant mutant"; exit 1; \
	  fi; \
	  grep -E '^check: FAIL' $(LAYOUT_LOGS)/check_mutant_$$mutant.log || { tail -n 20 $(LAYOUT_LOGS)/check_mutant_$$mutant.log; exit 1; }; \
	done
