# Rundu-KVB build: synthesis, bench, lint, sign-off
# The team's tools are named in tools/tools.mk; the layout's rules are in flow/flow.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := synth

TOP := kvb
CONFIG := signoff/kvb.toml
MACROS := fakeram7_64x256 fakeregfile_64x64 fakeram7_256x32

design = $(shell python3 -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL_FILES := $(call design," ".join(d["files"]))
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))
FIRST_PERIOD := $(call design,d["clocks"][0]["period_ns"])
SIM_MODELS := $(wildcard models/*.sv)

OPENROAD ?= openroad

BUILD := build
SYNTH_OUT := $(BUILD)/kvb
LOGS := $(BUILD)/synth

# Contexts of the top, when synthesis is to override the RTL's default
CONTEXTS ?=
SYNTH_EXTRA = $(if $(CONTEXTS),contexts=$(CONTEXTS))

include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include checks/checks.mk

EARLY_INPUT ?= $(SYNTH_OUT)/synth.v
FINAL_DEF ?= $(SYNTH_OUT)/final.def
FINAL_GDS ?= $(SYNTH_OUT)/final.gds

.PHONY: synth bench lint equiv signoff-ci signoff model clean FORCE

# Content stamps
# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the inputs' content, the settings or the
# tools' versions change, so a target that depends on FILE is redone on content, never on dates.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo "settings: $(3)"; $(TOOL_VERSIONS); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) constraints/kvb.sdc tools/synth.tcl tools/tools.mk

synth: $(SYNTH_OUT)/synth.v

SYNTH_LOG = $(LOGS)/$(notdir $(SYNTH_OUT)).log

$(SYNTH_OUT)/synth.sha: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_EXTRA))

$(SYNTH_OUT)/synth.v: $(SYNTH_OUT)/synth.sha
	@mkdir -p $(LOGS)
	@echo "synthesis of $(TOP) $(SYNTH_EXTRA), log in $(SYNTH_LOG)"
	@$(call synth_run,$(SYNTH_OUT),$(SYNTH_EXTRA)) > $(SYNTH_LOG) 2>&1 || { tail -n 30 $(SYNTH_LOG); exit 1; }
	@$(call synth_counts,$@,$(SYNTH_OUT)/synth_counts.txt) >> $(SYNTH_LOG) 2>&1
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SYNTH_OUT)/synth_results.txt

# Equivalence of the synthesized netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# folder behind build/ with its inputs one level down.
EQUIV_DIR = $(shell readlink -f $(BUILD))/equiv/synth

equiv: $(SYNTH_OUT)/synth.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(LOGS)
	cp $(SYNTH_OUT)/synth.v $(EQUIV_DIR)/in/synth.v
	cp -r $(SYNTH_OUT)/stages $(EQUIV_DIR)/in/stages
	$(call equiv_ref,$(if $(CONTEXTS),-G CONTEXTS=$(CONTEXTS)),$(EQUIV_DIR)/in/ref.v) > $(LOGS)/equiv_ref.log 2>&1
	$(call equiv_job,synth.v,stages) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) > $(CURDIR)/$(LOGS)/equiv.log 2>&1 || { tail -n 30 $(CURDIR)/$(LOGS)/equiv.log; exit 1; }
	@tail -n 3 $(LOGS)/equiv.log

# Testbench runs, one for each plusargs entry of design.json
bench:
	@mkdir -p $(BUILD)/bench
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BUILD)/bench/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(BUILD)/bench/$$name.log; \
	  if $(call bench_run,$$plusargs +period_ns=$(FIRST_PERIOD)) < /dev/null > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BUILD)/bench/runs.txt; \
	[ $$failed -eq 0 ]

# Lint
lint:
	@mkdir -p $(BUILD)/lint
	$(LINT_RUN) > $(BUILD)/lint/lint.log 2>&1 || { cat $(BUILD)/lint/lint.log; exit 1; }

# Sign-off checks of every landing, and the early check of the constraints; both run, and either fails it
CI_CHECKS ?= lock,design,bench

signoff-ci: $(EARLY_INPUT)
	@failed=0; \
	signoff run $(CONFIG) --only $(CI_CHECKS) --out $(BUILD)/signoff-ci || failed=1; \
	signoff run $(CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff-early || failed=1; \
	[ $$failed -eq 0 ]

# Whole sign-off, on the layout that flow/flow.mk builds
signoff: $(SYNTH_OUT)/synth.v $(FINAL_DEF) $(FINAL_GDS)
	signoff run $(CONFIG)

# The protocol models come with model/model.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing, so no model was run"; exit 1
endif

clean::
	rm -rf $(SYNTH_OUT) $(LOGS) $(BUILD)/bench $(BUILD)/lint $(BUILD)/equiv $(BUILD)/signoff-ci $(BUILD)/signoff-early $(BUILD)/signoff/$(TOP)

FORCE:
