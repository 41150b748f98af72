# Team tools and their command lines

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 8

# Slow-corner libraries that synthesis reads, macros last
SYNTH_LIBS = $(foreach vt,LVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Versions, for content stamps and tools/README.rst
TOOL_VERSIONS = { $(SYNTH) --version; $(PNR) --version; $(SIM) --version; $(EQUIV) --version; }

# Technology and cell views for the wire estimate
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Synthesis: $(call synth_run,OUT,EXTRA) with EXTRA such as contexts=6
synth_run = $(SYNTH) tools/synth.tcl out=$(1) threads=$(TOOL_THREADS) rc=$(PLATFORM_DIR)/setRC.tcl \
  $(foreach lib,$(SYNTH_LIBS),lib=$(lib)) $(foreach lef,$(SYNTH_LEFS),lef=$(lef)) $(2) $(RTL_FILES)

# Cell counts of a netlist
synth_counts = $(SYNTH) counts --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) -o $(2) $(1)

# Lint of the RTL as hand-written SystemVerilog; the macro models and the kit cells' ports are trusted
LINT_RUN = $(SYNTH) lint --rules chip --portable --top $(TOP) --empty-blackboxes \
  $(foreach file,$(SIM_MODELS),--ours $(file)) $(RTL_FILES)

# Testbench runs: $(call bench_run,PLUSARGS)
bench_run = $(SIM) sim --top $(BENCH_TOP) --seed 1 --threads 4 $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) $(1)

# Equivalence of a netlist with the RTL
# $(call equiv_ref,OPTIONS,OUT,REMOVED) writes the reference as the synthesizer's own help gives it, without the
# ports in REMOVED, and $(call equiv_job,NETLIST,STAGES,HELD) fills tools/equiv.yaml.
equiv_ref = $(SYNTH) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) --findings $(2).found -o $(2) $(1) $(RTL_FILES)
equiv_job = sed -e 's|@NETLIST@|$(1)|' -e 's|@STAGES@|$(2)|' -e 's|@TOP@|$(TOP)|' \
  -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' -e 's|@HELD@|$(3)|' \
  -e 's|@THREADS@|$(TOOL_THREADS)|' tools/equiv.yaml
EQUIV_RUN = $(EQUIV) --config job.yaml

# Scan in a netlist: scan_en held at 0, and scan_out taken off the reference and off a copy of the netlist
SCAN_HELD = constants: {scan_en: 0}
SCAN_OUTPUTS = scan_out
strip_ports = tclsh tools/strip_ports.tcl $(1) $(2) $(3)

comma := ,
space := $(subst ,, )

# Own checks: OpenROAD scripts and the simulator's four-state runs
openroad_script = $(OPENROAD) -exit -no_init -threads 4 $(1)
check_sim = $(SIM) sim --top $(1) --seed 1 --threads 4 $(2)
check_gate_sim = $(SIM) sim --top $(1) --seed 1 --threads 4 -nospecify $(2)

# Router hooks: the layout tool's own command that keeps clock trunks on M5 to M7
PRE_GLOBAL_ROUTE_TCL := tools/trunk_layers.tcl
PRE_DETAIL_ROUTE_TCL := tools/trunk_layers.tcl

# Registers whose next state differs between two synthesis netlists, by one
# sweep of the checker over every point of a register-by-register comparison,
# held to a committed list: $(call changed_registers,RELEASE,NEW,LIST). The
# sweep must find a difference (exit 1) or leave points undecided (exit 2).
define changed_registers
@echo "registers changed from $(1) to $(2), log in $(EQUIV_ROOT)/changed/eqcheck.log"
@rm -rf $(EQUIV_ROOT)/changed && mkdir -p $(EQUIV_ROOT)/changed/in
@cp $(1) $(EQUIV_ROOT)/changed/in/release.v && cp $(2) $(EQUIV_ROOT)/changed/in/new.v
@sed -e 's|@TOP@|$(TOP)|' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(SYNTH_LIBS)))|' \
  -e 's|@THREADS@|$(TOOL_THREADS)|' tools/changed_registers.yaml > $(EQUIV_ROOT)/changed/job.yaml
@cd $(EQUIV_ROOT)/changed && { $(EQUIV_RUN) > run.log 2>&1; status=$$?; }; \
  [ $$status -eq 1 ] || [ $$status -eq 2 ] || { tail -n 20 $(EQUIV_ROOT)/changed/run.log; echo "changed_registers: exit $$status"; exit 1; }
@python3 tools/changed_registers.py $(EQUIV_ROOT)/changed/report.json --list $(3)
endef
