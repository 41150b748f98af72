# Murphi models of the page ring and the softmax pipe

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/murphi
MODEL_TIME_LIMIT := 300
MODEL_THREADS := 4
RUMUR ?= rumur
MODEL_CC ?= cc

# One checker run: $(1) run name, $(2) model, $(3) constants as NAME=VALUE,
# $(4) deadlock detection, $(5) the message that the run must stop on, or
# nothing when it must find no error. Runs that must fail use one thread so
# that the trace is the same every time.
define model_run
-@set -u; \
run=$(MODEL_BUILD)/$(1); \
expect='$(5)'; \
rm -f $$run.result; \
cp $(MODEL_SOURCE)/$(2).m $$run.m; \
for setting in $(3); do \
  name=$${setting%%=*}; \
  value=$${setting#*=}; \
  sed -i "s/^  $$name: [^;]*;/  $$name: $$value;/" $$run.m; \
  if ! grep -q "^  $$name: $$value;" $$run.m; then \
    echo "model $(1): FAIL, $(2).m has no constant $$name"; \
    echo fail > $$run.result; \
    exit 1; \
  fi; \
done; \
threads=$(MODEL_THREADS); \
if [ -n "$$expect" ]; then threads=1; fi; \
$(RUMUR) --quiet --colour off --deadlock-detection $(4) --threads $$threads \
  --output $$run.c $$run.m > $$run.log 2>&1 \
  && $(MODEL_CC) -std=c11 -O2 -mcx16 -o $$run $$run.c -lpthread >> $$run.log 2>&1; \
if [ $$? -ne 0 ]; then \
  echo "model $(1): FAIL, the checker did not build (see $$run.log)"; \
  echo fail > $$run.result; \
  exit 1; \
fi; \
start=$$(date +%s); \
timeout $(MODEL_TIME_LIMIT) $$run > $$run.out 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
explored=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* fired in .*/\1/p' $$run.out | tail -n 1); \
sed -n -e 's/^Startstate "\(.*\)" fired\.$$/start: \1/p' -e 's/^Rule "\([^"]*\)"\(.*\) fired\.$$/\1\2/p' \
  $$run.out > $$run.trace; \
if [ $$status -eq 124 ]; then \
  verdict="FAIL, cut at $(MODEL_TIME_LIMIT) s"; \
elif [ -z "$$expect" ]; then \
  if [ $$status -eq 0 ] && grep -q 'No error found' $$run.out; then \
    verdict=pass; \
  else \
    verdict="FAIL, $$(grep -m 1 -A 2 'error trace for' $$run.out | sed -n '3s/^[[:space:]]*//p')"; \
  fi; \
elif [ $$status -ne 0 ] && grep -qF -- "$$expect" $$run.out; then \
  verdict="pass, stopped as expected on: $$expect"; \
else \
  verdict="FAIL, expected the checker to stop on: $$expect"; \
fi; \
echo "model $(1): $$verdict ($${explored:-no} states, $$seconds s)"; \
case "$$verdict" in pass*) echo pass > $$run.result ;; *) echo fail > $$run.result ;; esac
endef

MODEL_RUNS := ring ring_wide \
  ring_fault1 ring_fault2 ring_fault3 ring_fault4 ring_fault5 ring_fault6 ring_fault7 ring_fault8 ring_fault9 \
  softmax softmax_deep softmax_deep_value softmax_head_tiles softmax_fault1 softmax_fault2

# Counterexamples kept as testbench cases
MODEL_CASES := softmax_deep softmax_head_tiles

.PHONY: model model-tools model-cases

model-tools:
	@command -v $(RUMUR) > /dev/null \
	  || { echo "model: $(RUMUR) not found, install the Debian package rumur" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null \
	  || { echo "model: no C compiler $(MODEL_CC)" >&2; exit 1; }
	@command -v timeout > /dev/null \
	  || { echo "model: timeout not found" >&2; exit 1; }

model: model-tools
	@mkdir -p $(MODEL_BUILD)

# page ring, as specified and at three slots
	$(call model_run,ring,ring,,stuck,)
	$(call model_run,ring_wide,ring,SLOTS=3 CONTEXTS=3 BEATS=2 ROWS=1,stuck,)

# page ring, seeded faults
	$(call model_run,ring_fault1,ring,FAULT=1,stuck,K pass repeated on a page)
	$(call model_run,ring_fault2,ring,FAULT=2,stuck,read of a beat that has not landed)
	$(call model_run,ring_fault3,ring,FAULT=3,stuck,page retired while a pass holds it)
	$(call model_run,ring_fault4,ring,FAULT=4,stuck,V pass began before its rescale rows)
	$(call model_run,ring_fault5,ring,FAULT=5,stuck,V pass out of return order)
	$(call model_run,ring_fault6,ring,FAULT=6,off,liveness property "the ring drains" violated)
	$(call model_run,ring_fault7,ring,FAULT=7,stuck,a beat from before the core reset landed in a slot)
	$(call model_run,ring_fault8,ring,FAULT=8,stuck,return tag differs from the pass the block expects)
	$(call model_run,ring_fault9,ring,FAULT=9,stuck,K pass on a context whose V beats wait in the value engine)

# softmax pipe, as specified
	$(call model_run,softmax,softmax_pipe,,stuck,)

# softmax pipe one stage deeper than the row spacing allows
	$(call model_run,softmax_deep,softmax_pipe,STAGES=4,stuck,row read while its previous update is still in the pipeline)
	$(call model_run,softmax_deep_value,softmax_pipe,STAGES=4 ROW_CHECK=false,stuck,state read returned a stale value)

# softmax pipe, broken contract and seeded faults
	$(call model_run,softmax_head_tiles,softmax_pipe,HEAD_TILES_RULE=false,stuck,row used before the first page of its head)
	$(call model_run,softmax_fault1,softmax_pipe,FAULT=1,stuck,m - t taken with an infinite operand)
	$(call model_run,softmax_fault2,softmax_pipe,FAULT=2,stuck,invariant "rows at rest hold their last update" failed)

	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  if [ "$$(cat $(MODEL_BUILD)/$$run.result 2> /dev/null)" != pass ]; then \
	    echo "model $$run: no pass" >&2; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "model: FAIL" >&2; exit 1; fi; \
	echo "model: all $(words $(MODEL_RUNS)) runs as expected"

model-cases: model
	@mkdir -p tests/cases/models
	@for run in $(MODEL_CASES); do \
	  { echo "# Generated by make model-cases: trace of run $$run, one rule firing a line"; \
	    cat $(MODEL_BUILD)/$$run.trace; } > tests/cases/models/$$run.trace; \
	  echo "model-cases: tests/cases/models/$$run.trace"; \
	done
