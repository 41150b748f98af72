# Functional ECO of kvb on the routed layout of release 1.1
#
# The final views come from the release's routed database, rebuilt here from
# the release's own commit, with the spare cells added and the cones of the
# registers whose next state changed replaced. Placement, clock tree, pins and
# outline stay as the release left them.

ECO_START_COMMIT := 7b7a42e4dcba8dc17fa07ca22f463f7b79047eba
ECO_START_DEF_MD5 := 24735f9e3f13
ECO_START_DIR := $(BUILD)/release-1.1
ECO_START := $(ECO_START_DIR)/kvb
ECO_START_VIEWS := $(ECO_START)/final.odb $(ECO_START)/final.def $(ECO_START)/synth.v $(ECO_START)/5_cts_scan_chains.txt
ECO_CHAINS := $(LAYOUT)/11_eco_patch_scan_chains.txt

.PHONY: eco_start eco_spares eco_patch eco_route equiv-eco frozen_section doc_picture_eco eco_registers_report

eco_start: $(ECO_START)/final.odb
eco_spares: $(LAYOUT)/10_eco_spares.odb
eco_patch: $(LAYOUT)/11_eco_patch.odb
eco_route: $(LAYOUT)/12_eco_route.odb

# Release 1.1, built by its own rules from its commit. The build is
# reproducible (run record Release 1.1), so the start database is the one
# that was signed off. The commit's content never changes, so its name is the
# only input.
$(ECO_START_DIR)/commit.sha: FORCE
	$(call stamp,$@,/dev/null,$(ECO_START_COMMIT))

$(ECO_START_VIEWS) &: $(ECO_START_DIR)/commit.sha
	@git cat-file -e $(ECO_START_COMMIT)^{commit} 2>/dev/null || { \
	  echo "eco: the ECO starts from release 1.1, commit $(ECO_START_COMMIT), which this checkout does not hold."; \
	  echo "eco: clone the repository with its whole history (no --depth) and run make again."; exit 1; }
	@rm -rf $(ECO_START_DIR)/source && mkdir -p $(ECO_START_DIR)/source
	@git archive $(ECO_START_COMMIT) | tar -x -C $(ECO_START_DIR)/source
	@ln -sfn $(abspath $(ECO_START_DIR)) $(ECO_START_DIR)/source/build
	@echo "release 1.1 from commit $(ECO_START_COMMIT), log in $(ECO_START_DIR)/make.log"
	@env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS $(MAKE) -C $(ECO_START_DIR)/source final > $(ECO_START_DIR)/make.log 2>&1 \
	  || { tail -n 30 $(ECO_START_DIR)/make.log; exit 1; }
	@sum=$$(md5sum < $(ECO_START)/final.def | cut -c 1-12); \
	if [ $$sum != $(ECO_START_DEF_MD5) ]; then \
	  echo "eco: the rebuilt release DEF has checksum $$sum, not the released $(ECO_START_DEF_MD5)"; \
	  rm -f $(ECO_START_DIR)/commit.sha; exit 1; \
	fi; \
	echo "eco: start DEF checksum $$sum, as released"

# Registers whose next state changed (a committed list, flow/eco_registers.txt),
# and the cones that replace their old ones. The checker's sweep over both
# netlists is held to the list by make eco_registers_report; it no longer
# decides every point, so the build does not wait for it.
ECO_REGISTERS := flow/eco_registers.txt
eco_registers_report: $(SYNTH_OUT)/synth.v $(ECO_START)/synth.v
	$(call changed_registers,$(ECO_START)/synth.v,$(SYNTH_OUT)/synth.v,$(ECO_REGISTERS))

# Output ports whose gating changed (a committed list, flow/eco_outputs.txt)
ECO_OUTPUTS := flow/eco_outputs.txt

$(LAYOUT)/eco_cones.tcl: $(SYNTH_OUT)/synth.v $(ECO_REGISTERS) $(ECO_OUTPUTS) flow/eco_cones.py
	$(PYTHON_EXE) flow/eco_cones.py --netlist $(SYNTH_OUT)/synth.v --registers $(ECO_REGISTERS) \
	  --outputs $(ECO_OUTPUTS) --out $@

# Spare cells, then the patch, each placed into free sites with every cell
# of the release locked
$(LAYOUT)/10_eco_spares.odb: $(ECO_START)/final.odb $(SPARES_LIST) flow/spares.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(PNR),flow/spares.tcl,10_eco_spares,SPARES_INPUT=$< SPARES_OUTPUT=$@ SPARES_LIST=$(SPARES_LIST))

$(LAYOUT)/11_eco_patch.odb $(ECO_CHAINS) &: $(LAYOUT)/10_eco_spares.odb $(LAYOUT)/eco_cones.tcl \
  $(ECO_START)/5_cts_scan_chains.txt flow/eco_patch.tcl $(LAYOUT_COMMON)
	$(call layout_run,$(PNR),flow/eco_patch.tcl,11_eco_patch,ECO_INPUT=$< ECO_OUTPUT=$(LAYOUT)/11_eco_patch.odb \
	  ECO_CONES=$(LAYOUT)/eco_cones.tcl ECO_CHAINS_IN=$(ECO_START)/5_cts_scan_chains.txt ECO_CHAINS_OUT=$(ECO_CHAINS) \
	  ECO_CHANGES=$(LAYOUT)/11_eco_patch_changes.txt)

# Repair on the patched paths, routing of the changed nets and refill
$(LAYOUT)/12_eco_route.odb: $(LAYOUT)/11_eco_patch.odb flow/eco_route.tcl $(ROUTE_COMMON)
	$(call route_stage,eco_route,12_eco_route)

# The patched layout's netlist against the new RTL, with scan held off
equiv-eco: $(LAYOUT)/final.v
	$(call equiv_check,$<,eco,$(SCAN_OUTPUTS),$(SCAN_HELD))

# The sign-off configuration's [frozen] section names what the patch removed
# and added, so it is written from the patch stage's list and committed
frozen_section: $(LAYOUT)/11_eco_patch.odb flow/frozen_section.py
	$(PYTHON_EXE) flow/frozen_section.py --changes $(LAYOUT)/11_eco_patch_changes.txt \
	  --start $(ECO_START)/final.def --out signoff/frozen.toml

# Picture of the patch (red) and the spare cells (blue) over the macros,
# committed with this rule as its generator
doc_picture_eco: $(LAYOUT)/final.def flow/eco_picture.py
	$(PYTHON_EXE) flow/eco_picture.py --def $< --out doc/layout_eco.png

# The final DEF
# An edit for the other grade in a shared RTL file, constraint or script can
# change the synthesis of a patched cone, and so the ECO, while every proof
# still passes. The build of kvb therefore stops when its final DEF differs
# from the checksum below. A justified change commits the new checksum here
# with its reason. 7952438ab6ee: the ECO also replaces the gating of the
# seven clk handshake outputs and apb_ready, which now take the synchronized
# resets too, and the eco_route stage repairs hold against the macros' hold
# derate (release 1.2's was 7adbd010fa1c).
FINAL_DEF_MD5 := 7952438ab6ee
FINAL_DEF_CHECKED := $(LAYOUT)/final_def_checked.txt

define final_def_check
sum=$$(md5sum < $(1) | cut -c 1-12); \
if [ "$$sum" != "$(FINAL_DEF_MD5)" ]; then \
  echo "final_def: $(1) has checksum $$sum, not the committed $(FINAL_DEF_MD5)"; exit 1; \
fi; \
echo "final_def: $(1) has the committed checksum $$sum"
endef

.PHONY: check_final_def case_final_def

check_final_def: $(FINAL_DEF_CHECKED)

$(FINAL_DEF_CHECKED): $(LAYOUT)/final.def
	@$(call final_def_check,$<) > $@.new || { cat $@.new; rm -f $@.new $@; exit 1; }
	@mv $@.new $@ && cat $@

route gds: $(FINAL_DEF_CHECKED)

# The check must fail on a copy of the final DEF with one cell moved by one site
case_final_def: $(LAYOUT)/final.def
	@mkdir -p $(LAYOUT)/cases
	@awk '!done && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break }; done = 1 } { print }' \
	  $< > $(LAYOUT)/cases/final_moved.def
	@! cmp -s $< $(LAYOUT)/cases/final_moved.def || { echo "case_final_def: no placed cell to move"; exit 1; }
	@if ( $(call final_def_check,$(LAYOUT)/cases/final_moved.def) ); then \
	  echo "case_final_def: the moved copy passed"; exit 1; \
	else \
	  echo "case_final_def: the moved copy failed as it must"; \
	fi
