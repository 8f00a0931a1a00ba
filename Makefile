# Lomma-MSCH: build, test and sign-off targets.
# Tool commands come from tools/tools.mk; the partition's and the top's layout targets from flow/.

include flow/flow.mk
-include flow/msch.mk
-include model/model.mk
-include sim/checks.mk
-include flow/handoff.mk
-include flow/spares.mk

SIGNOFF ?= signoff
SEED ?= 1
TEST ?= workload
DESIGN ?= design.json
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v
json_files = $(shell $(PYTHON) -c "import json,sys; d=json.load(open('$(1)')); print(' '.join(d['files']+d['bench']['files']))")
# the core clock's period, as sign-off gives it to the bench
json_period = $(shell $(PYTHON) -c "import json; print(json.load(open('$(1)'))['clocks'][0]['period_ns'])")

.PHONY: all ci sim-channel sim-block function-channel function-block early ci-flow

all: place-channel

# one bench run in the project's simulator, four-state
sim-channel:
	@mkdir -p build/sim
	$(call sim_run,msch_channel_tb,$(SEED),$(call json_files,designs/msch_channel.json) $(MACRO_MODELS),$(CELL_MODELS),+test=$(TEST) +period_ns=$(or $(PERIOD_NS),$(call json_period,designs/msch_channel.json)))

sim-block:
	@mkdir -p build/sim
	$(call sim_run,msch_tb,$(SEED),$(call json_files,$(DESIGN)) $(MACRO_MODELS),$(CELL_MODELS),+test=$(TEST) +period_ns=$(or $(PERIOD_NS),$(call json_period,$(DESIGN))))

# sign-off of the function: lock, design, bench and mutants, at each level
function-channel:
	$(SIGNOFF) run signoff/msch_channel_900.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-channel

function-block:
	$(SIGNOFF) run signoff/msch_900.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-block

early: early-channel early-top

# everything that CI runs
# The block's function sign-off takes about as long as all the rest, so it runs beside the partition's function
# sign-off with the model tests and floor mutants, and beside the flow, each part in order within itself.
ci-flow: place-channel check-channel check-channel-fails equivalence-channel early-channel early-top spare-mapping-fails

CI_ORDER := function-block function-channel+model-test+floor-mutants ci-flow

ci:
	$(MAKE) -j3 --output-sync=recurse $(addprefix ci-part-,$(CI_ORDER))

ci-part-%:
	@start=$$(date +%s); status=0; \
	for target in $(subst +, ,$*); do \
	  $(MAKE) -j1 $$target || { status=1; break; }; \
	  echo "ci: $$target ended after $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

# The block bench must fail on each of its injected faults: +corrupt=1 to 8 change what the bench sees, 9 to 14 shorten
# one timing parameter of the block model, 15 flips one expected req_ready, 16 and 17 alter the model's spine, and 18
# lets the bench's register model keep a TIMEOUT write of 1 to 6 as written. Fault 18 runs in the timeout_values test,
# which writes such values, fault 19 (a tCCD write of 0 to 2 kept as written by the register model) in the tccd test,
# fault 20 (one timed-out batch seen to start a cycle early) in the timeout_values test, and the others in the
# config test.
SELFTEST_FAULTS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
SELFTEST_LOG = build/sim/$(basename $(notdir $(DESIGN)))_$(words $(SELFTEST_FAULTS))_corrupt

.PHONY: bench-selftest-block
bench-selftest-block:
	@mkdir -p build/sim
	@for fault in $(SELFTEST_FAULTS); do \
	  test=config; if [ $$fault = 18 ] || [ $$fault = 20 ]; then test=timeout_values; fi; if [ $$fault = 19 ]; then test=tccd; fi; \
	  log=$(SELFTEST_LOG)_$$fault.log; \
	  $(MAKE) --no-print-directory sim-block DESIGN=$(DESIGN) TEST="$$test +corrupt=$$fault" > $$log 2>&1; \
	  if tail -n 1 $$log | grep -q "BENCH PASS"; then echo "fault $$fault: the bench passed"; exit 1; fi; \
	  grep -m 1 "BENCH FAIL" $$log || { echo "fault $$fault: no failure line"; exit 1; }; \
	done; echo "all $(words $(SELFTEST_FAULTS)) faults caught"

# The tccd test must catch the tCCD floor's mutants below 3 (a write of 2, or of 1 and 2, stored as written). The
# mutant "at most 3" stores 3 for a write of 3 as the design does, so no test can catch it, and it must pass.
FLOOR_DIR := build/sim/floor
FLOOR_RTL := rtl/msch_apb_regs.sv
floor_sources = $(subst $(FLOOR_RTL),$(FLOOR_DIR)/msch_apb_regs_$(1).sv,$(call json_files,design.json)) $(MACRO_MODELS)

# $(call floor_mutant,NAME,CHANGE,VERDICT)
define floor_mutant
	sed "s/apb_pwdata\[5:0\] < 6'd3/apb_pwdata[5:0] $(2)/" $(FLOOR_RTL) > $(FLOOR_DIR)/msch_apb_regs_$(1).sv
	! cmp -s $(FLOOR_RTL) $(FLOOR_DIR)/msch_apb_regs_$(1).sv
	$(call sim_run,msch_tb,1,$(call floor_sources,$(1)),$(CELL_MODELS),+test=tccd +period_ns=$(call json_period,design.json)) \
	  > $(FLOOR_DIR)/$(1).log 2>&1 || true
	tail -n 1 $(FLOOR_DIR)/$(1).log | grep -q "^BENCH $(3)" \
	  || { echo "floor mutant $(1): expected BENCH $(3)"; tail -n 3 $(FLOOR_DIR)/$(1).log; exit 1; }
	@echo "floor mutant $(1) ($(2)): BENCH $(3), as expected"

endef

.PHONY: floor-mutants
floor-mutants:
	@mkdir -p $(FLOOR_DIR)
	$(call floor_mutant,below_2,< 6'd2,FAIL)
	$(call floor_mutant,below_1,< 6'd1,FAIL)
	$(call floor_mutant,at_most_3,<= 6'd3,PASS)

# Every level from the sources to GDS, the whole sign-off of each, the hand-off views and the project's own checks.
# Each level's views come from its own sign-off run, and the top is laid out and signed off on the partition's:
# partition, its sign-off and views, then the top, the project's checks, its sign-off and views.
.PHONY: signoff
signoff:
	@echo "signoff: started $$(date -u '+%F %T') at commit $$(git rev-parse --short HEAD)"
	$(MAKE) final-channel views-channel clock-channel layout-channel slvt-channel check-channel spares-channel
	$(SIGNOFF) run signoff/msch_channel_900.toml
	$(MAKE) handoff-channel partition-power partition-power-fails
	$(MAKE) final-top checks-top spares-top picture-top-routed sim-checks
	$(SIGNOFF) run signoff/msch_900.toml
	$(MAKE) handoff-top check-views abstract-release abstract-release-fails
	@echo "signoff: ended $$(date -u '+%F %T')"
