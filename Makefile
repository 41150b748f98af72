# Rundu-KVB build: synthesis, bench, lint, sign-off
# The team's tools are named in tools/tools.mk; the layout's rules are in flow/flow.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := synth

TOP := kvb
MACROS := fakeram7_64x256 fakeregfile_64x64 fakeram7_256x32

# Speed grade of this build, both of the top module kvb: kvb at 1.067 GHz, on the layout of release 1.2,
# and kvb9600 at 1.2 GHz, on a layout of its own. The constraints read the grade from KVB_GRADE.
GRADES := kvb kvb9600
GRADE ?= kvb
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), expected one of $(GRADES))
endif
export KVB_GRADE := $(GRADE)
DESIGN_FILE := $(if $(filter kvb,$(GRADE)),design.json,designs/$(GRADE).json)
CONFIG := signoff/$(GRADE).toml

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_FILE)")); print($(1))')
RTL_FILES := $(call design," ".join(d["files"]))
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))
FIRST_PERIOD := $(call design,d["clocks"][0]["period_ns"])
SIM_MODELS := $(wildcard models/*.sv)

OPENROAD ?= openroad

BUILD := build
SYNTH_OUT := $(BUILD)/$(GRADE)
LOGS := $(BUILD)/synth/$(GRADE)

# Contexts of the top, when synthesis is to override the RTL's default
CONTEXTS ?=
SYNTH_EXTRA = $(if $(CONTEXTS),contexts=$(CONTEXTS))
SYNTH_SETTINGS = grade=$(GRADE) $(SYNTH_EXTRA)

include tools/tools.mk
-include flow/flow.mk
-include flow/route.mk
ifeq ($(GRADE),kvb)
-include flow/eco.mk
endif
-include flow/views.mk
-include model/model.mk
-include checks/checks.mk
-include flow/exceptions.mk
-include checks/reset_min.mk

EARLY_INPUT ?= $(SYNTH_OUT)/synth.v
FINAL_DEF ?= $(SYNTH_OUT)/final.def
FINAL_GDS ?= $(SYNTH_OUT)/final.gds

.PHONY: synth bench lint equiv equiv-placed case-equiv-placed equiv-placed-case signoff-landing signoff-ci \
  early-placed model-test ci signoff signoff-grade model clean FORCE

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
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

# The constraints copy is written with the netlist
$(SYNTH_OUT)/synth.sdc: $(SYNTH_OUT)/synth.v ;

$(SYNTH_OUT)/synth.v: $(SYNTH_OUT)/synth.sha
	@mkdir -p $(LOGS)
	@echo "synthesis of $(TOP) $(SYNTH_EXTRA), log in $(SYNTH_LOG)"
	@$(call synth_run,$(SYNTH_OUT),$(SYNTH_EXTRA)) > $(SYNTH_LOG) 2>&1 || { tail -n 30 $(SYNTH_LOG); exit 1; }
	@$(call synth_counts,$@,$(SYNTH_OUT)/synth_counts.txt) >> $(SYNTH_LOG) 2>&1
	@grep -E '^(cells|registers|area|worst slack|total negative slack)' $(SYNTH_OUT)/synth_results.txt

# Equivalence with the RTL
# $(call equiv_check,NETLIST,NAME,REMOVED,HELD) proves NETLIST equal to the RTL in $(EQUIV_ROOT)/NAME. The ports
# in REMOVED are taken off the reference and off a copy of the netlist, and HELD lists the inputs held constant.
# The checker refuses paths through links and inputs in its working folder, so it runs in the real folder
# behind build/ with its inputs one level down.
EQUIV_ROOT = $(shell readlink -f $(BUILD))/equiv/$(GRADE)

define equiv_check
@echo "equivalence of $(1) with the RTL, log in $(LOGS)/equiv_$(2).log"
@rm -rf $(EQUIV_ROOT)/$(2)
@mkdir -p $(EQUIV_ROOT)/$(2)/in $(LOGS)
@$(if $(3),$(call strip_ports,$(1),$(EQUIV_ROOT)/$(2)/in/netlist.v,$(3)),cp $(1) $(EQUIV_ROOT)/$(2)/in/netlist.v)
@cp -r $(SYNTH_OUT)/stages $(EQUIV_ROOT)/$(2)/in/stages
@$(call equiv_ref,$(if $(CONTEXTS),-G CONTEXTS=$(CONTEXTS)),$(EQUIV_ROOT)/$(2)/in/ref.v,$(3)) \
  > $(LOGS)/equiv_$(2)_ref.log 2>&1 || { tail -n 30 $(LOGS)/equiv_$(2)_ref.log; exit 1; }
@$(call equiv_job,netlist.v,stages,$(4)) > $(EQUIV_ROOT)/$(2)/job.yaml
@cd $(EQUIV_ROOT)/$(2) && $(EQUIV_RUN) > $(CURDIR)/$(LOGS)/equiv_$(2).log 2>&1 \
  || { tail -n 30 $(CURDIR)/$(LOGS)/equiv_$(2).log; exit 1; }
@tail -n 3 $(LOGS)/equiv_$(2).log
endef

equiv: $(SYNTH_OUT)/synth.v
	$(call equiv_check,$<,synth)

# The placed netlist has scan, so scan_en is held at 0 and scan_out is left out of the comparison
PLACED := $(SYNTH_OUT)/4_place_detail

$(PLACED).v: $(PLACED).odb flow/netlist.tcl
	$(call layout_run,$(PNR),flow/netlist.tcl,netlist)

equiv-placed: $(PLACED).v
	$(call equiv_check,$<,placed,$(SCAN_OUTPUTS),$(SCAN_HELD))

# The same check on a copy of the placed netlist with one AND gate made an OR gate must find a difference
EQUIV_CASE := $(BUILD)/equiv-case/$(GRADE)

case-equiv-placed: $(PLACED).v
	@mkdir -p $(EQUIV_CASE)
	@awk '!done && /^ *AND2x2_ASAP7_75t_[LS]* / { sub(/AND2x2/, "OR2x2"); print "changed:", $$0 > "/dev/stderr"; done = 1 } { print }' \
	  $< > $(EQUIV_CASE)/placed_or.v
	@! cmp -s $< $(EQUIV_CASE)/placed_or.v || { echo "CASE equiv: no AND2x2 gate to change"; exit 1; }
	@! $(MAKE) --no-print-directory equiv-placed-case > $(EQUIV_CASE)/make.log 2>&1 || { echo "CASE equiv: the changed netlist passed"; exit 1; }
	@grep -q 'Verdict: NOT-EQUIVALENT' $(LOGS)/equiv_placed_or.log \
	  || { echo "CASE equiv: the changed netlist failed without a difference"; tail -n 5 $(LOGS)/equiv_placed_or.log; exit 1; }
	@echo "CASE equiv: the changed netlist failed as it must"
	@grep -E 'Found difference|diagnosis: suspect' $(LOGS)/equiv_placed_or.log | sed 's/^.*\] //'

equiv-placed-case:
	$(call equiv_check,$(EQUIV_CASE)/placed_or.v,placed_or,$(SCAN_OUTPUTS),$(SCAN_HELD))

# Testbench runs, one for each plusargs entry of design.json
bench:
	@mkdir -p $(BUILD)/bench/$(GRADE)
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))' > $(BUILD)/bench/$(GRADE)/runs.txt
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(BUILD)/bench/$(GRADE)/$$name.log; \
	  if $(call bench_run,$$plusargs +period_ns=$(FIRST_PERIOD)) < /dev/null > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BUILD)/bench/$(GRADE)/runs.txt; \
	[ $$failed -eq 0 ]

# Lint
lint:
	@mkdir -p $(BUILD)/lint
	$(LINT_RUN) > $(BUILD)/lint/lint.log 2>&1 || { cat $(BUILD)/lint/lint.log; exit 1; }

# Sign-off checks of every landing, and the early check of the constraints; both run, and either fails it
# Coverage and mutants judge the RTL and bench, which both grades share, so they run once, with kvb
CI_CHECKS_kvb := lock,design,bench,coverage,mutants
CI_CHECKS_kvb9600 := lock,design,bench
CI_CHECKS ?= $(CI_CHECKS_$(GRADE))
SIGNOFF_JOBS ?= 8

signoff-landing:
	signoff run $(CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/$(GRADE)

signoff-ci: $(EARLY_INPUT)
	@failed=0; \
	$(MAKE) --no-print-directory signoff-landing || failed=1; \
	signoff run $(CONFIG) --early $(EARLY_INPUT) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early/$(GRADE) || failed=1; \
	[ $$failed -eq 0 ]

# Early check of the constraints on the placed design
early-placed: $(PLACED).odb
	signoff run $(CONFIG) --early $(PLACED).def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early/$(GRADE)

# Reference model self-tests
model-test:
	python3 -m unittest model.test_kvb_softmax model.test_kvb_model

# Continuous integration
# Every step runs even after one has failed, with its output kept in $(CI_LOGS). A step written GRADE/TARGET runs
# for that grade, the others for kvb. The steps on the placed design take the layout as it is (make -o), so that
# a layout that failed is not built again by each of them.
CI_LOGS := $(BUILD)/ci
CI_STEPS := model-test lint check-reset-rtl check-reset-min-rtl case-reset-min check-return-spacing-directed \
  kvb9600/check-return-spacing-directed signoff-landing detail_place kvb9600/signoff-landing kvb9600/detail_place
CI_PLACED_STEPS := equiv-placed early-placed check_floorplan check-reset-min-synth kvb9600/equiv-placed \
  kvb9600/early-placed kvb9600/check_floorplan kvb9600/check-reset-min-synth
layout_kept = -o $(BUILD)/$(1)/1_floorplan.odb -o $(BUILD)/$(1)/4_place_detail.odb

ci:
	@mkdir -p $(CI_LOGS)
	@set -o pipefail; passed=0; failed=0; results=; \
	for step in $(CI_STEPS) $(CI_PLACED_STEPS); do \
	  grade=kvb; target=$$step; \
	  case $$step in */*) grade=$${step%%/*}; target=$${step#*/};; esac; \
	  options="GRADE=$$grade"; \
	  case " $(CI_PLACED_STEPS) " in *" $$step "*) options="$$options $(call layout_kept,$$grade)";; esac; \
	  echo "==== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$options $$target < /dev/null 2>&1 | tee $(CI_LOGS)/$$(echo $$step | tr / -).log; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  results="$$results$$(printf '%-4s %-38s %5d s' $$result $$step $$(( $$(date +%s) - start )))\n"; \
	done; \
	echo "==== summary"; \
	printf "$$results"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Whole sign-off of both grades, each on the layout that the flow builds for it
# The two layouts are built side by side, and the two runs of the sign-off command take turns, since one run
# takes most of the machine's memory. The command's verdict and the project's own checks are both kept when
# either fails. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_LOCK := $(BUILD)/signoff.lock
GRADE_OWN_CHECKS_kvb := check_final_def
GRADE_OWN_CHECKS_kvb9600 :=

signoff:
	@$(MAKE) --no-print-directory -j 2 $(addsuffix /signoff-grade,$(GRADES))

signoff-grade: $(SYNTH_OUT)/synth.v $(FINAL_DEF) $(FINAL_GDS)
	@failed=0; \
	flock $(SIGNOFF_LOCK) signoff run $(CONFIG) -j 6 $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory -k checks check_pin_order check_exceptions $(GRADE_OWN_CHECKS_$(GRADE)) || failed=1; \
	exit $$failed

# Any target for one grade, as GRADE/TARGET: make kvb9600/detail_place
define grade_target
$(1)/%: FORCE
	@$$(MAKE) --no-print-directory GRADE=$(1) $$*
endef
$(foreach grade,$(GRADES),$(eval $(call grade_target,$(grade))))

# The protocol models come with model/model.mk
ifeq ($(wildcard model/model.mk),)
model:
	@echo "model/model.mk is missing, so no model was run"; exit 1
endif

clean::
	rm -rf $(SYNTH_OUT) $(LOGS) $(BUILD)/bench/$(GRADE) $(BUILD)/lint $(EQUIV_ROOT) $(EQUIV_CASE) \
	  $(BUILD)/signoff-ci/$(GRADE) $(BUILD)/signoff-early/$(GRADE) $(BUILD)/signoff/$(GRADE) $(CI_LOGS)

FORCE:
