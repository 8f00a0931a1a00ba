# Lomma-MSCH: build, test and sign-off targets.
# Tool commands come from tools/tools.mk; the partition's and the top's layout targets from flow/.

include flow/flow.mk
-include flow/msch.mk
-include model/model.mk
-include sim/checks.mk
-include sim/bench.mk
-include flow/handoff.mk
-include flow/spares.mk
-include tests/formal/formal.mk

SIGNOFF ?= signoff
SEED ?= 1
TEST ?= workload
DESIGN ?= $(TOP_DESIGN)
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
MACRO_MODELS := rtl/macros/fakeregfile_64x64.v rtl/macros/fakeregfile_128x64.v
json_files = $(shell $(PYTHON) -c "import json,sys; d=json.load(open('$(1)')); print(' '.join(d['files']+d['bench']['files']))")
# the core clock's period, as sign-off gives it to the bench
json_period = $(shell $(PYTHON) -c "import json; print(json.load(open('$(1)'))['clocks'][0]['period_ns'])")
# the design file's defines, as the simulator takes them
json_defines = $(shell $(PYTHON) -c "import json; d = json.load(open('$(1)')); print(' '.join('-D%s=%s' % item for item in d.get('defines', {}).items()))")

.PHONY: all ci sim-channel sim-block function-channel function-block early ci-flow

all: place-channel

# one bench run in the project's simulator, four-state
sim-channel:
	@mkdir -p build/sim
	$(call sim_run,msch_channel_tb,$(SEED),$(call json_defines,$(CHANNEL_DESIGN)) $(call json_files,$(CHANNEL_DESIGN)) $(MACRO_MODELS),$(CELL_MODELS),+test=$(TEST) +period_ns=$(or $(PERIOD_NS),$(call json_period,$(CHANNEL_DESIGN))))

sim-block:
	@mkdir -p build/sim
	$(call sim_run,msch_tb,$(SEED),$(call json_defines,$(DESIGN)) $(call json_files,$(DESIGN)) $(MACRO_MODELS),$(CELL_MODELS),+test=$(TEST) +period_ns=$(or $(PERIOD_NS),$(call json_period,$(DESIGN))))

# sign-off of the function: lock, design, bench and mutants, at each level
function-channel:
	$(SIGNOFF) run signoff/$(CHANNEL_LEVEL).toml --only lock,design,bench,coverage,mutants --out build/signoff/function-$(CHANNEL_LEVEL)

function-block:
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml --only lock,design,bench,coverage,mutants --out build/signoff/function-$(TOP_LEVEL)

early: early-channel early-top

# everything that CI runs
# Each part runs its targets in order, beside the other parts; TARGET@VARIANT runs a target for one variant. The
# block's function sign-offs and the derivative's flow take longest, so each has a part of its own.
ci-flow: place-channel check-channel check-channel-fails equivalence-channel early-channel early-top views-variant \
  views-variant-fails spare-mapping-fails

CI_ORDER := function-block@e6 function-block@900 \
  function-channel@e6+function-channel@900+model-test+floor-mutants@900+floor-mutants@e6 ci-flow@e6 \
  ci-flow@900+mutant-proofs+mutant-proofs-fails

ci:
	$(MAKE) -j$(words $(CI_ORDER)) --output-sync=recurse $(addprefix ci-part-,$(CI_ORDER))

ci-part-%:
	@start=$$(date +%s); status=0; \
	for target in $(subst +, ,$*); do \
	  variant=$$(echo $$target | sed -n 's/.*@//p'); \
	  $(MAKE) -j1 $${target%@*} $${variant:+VARIANT=$$variant} || { status=1; break; }; \
	  echo "ci: $$target ended after $$(( $$(date +%s) - start )) s"; \
	done; exit $$status

# Every level of the variant from the sources to GDS, the whole sign-off of each, the hand-off views and the
# project's own checks. Each level's views come from its own sign-off run, and the top is laid out and signed off on
# the partition's: partition, its sign-off and views, then the top, the project's checks, its sign-off and views.
# The 900 MHz grade's abstracts are held to its release's; the six-entry derivative has none yet.
SIGNOFF_ABSTRACT_900 := abstract-release abstract-release-fails
.PHONY: signoff signoff-variants
signoff:
	@echo "signoff: variant $(VARIANT) started $$(date -u '+%F %T') at commit $$(git rev-parse --short HEAD)"
	$(MAKE) final-channel views-channel clock-channel layout-channel slvt-channel check-channel spares-channel
	$(SIGNOFF) run signoff/$(CHANNEL_LEVEL).toml
	$(MAKE) handoff-channel partition-power partition-power-fails
	$(MAKE) views-variant views-variant-fails
	$(MAKE) final-top checks-top spares-top picture-top-routed sim-checks
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml
	$(MAKE) handoff-top check-views $(SIGNOFF_ABSTRACT_$(VARIANT))
	@echo "signoff: variant $(VARIANT) ended $$(date -u '+%F %T')"

# both variants in one checkout, one after the other, each on its own folders
signoff-variants:
	$(MAKE) signoff VARIANT=900
	$(MAKE) signoff VARIANT=e6
