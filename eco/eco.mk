# release 1.3 on the frozen sources of release 1.2
# The RTL, bench and model changes of the release are one patch. make applies it to a copy under build/eco, and the
# ECO's synthesis, benches, model tests and sign-off read the copy. Files that the patch leaves alone are read where
# they stand.
RELEASE_PATCH := eco/release-1.3.patch
RELEASE_TREE := build/eco/release-1.3
RELEASE_DESIGN := $(RELEASE_TREE)/design.json
RELEASE_CHANGED := $(shell sed -n 's|^+++ b/||p' $(RELEASE_PATCH))
release_path = $(if $(filter $(1),$(RELEASE_CHANGED)),$(RELEASE_TREE)/$(1),$(1))

.PHONY: release-tree
release-tree:
	@$(PYTHON) scripts/release_tree.py --patch $(RELEASE_PATCH) --design design.json --output $(RELEASE_TREE)

# reference netlist of the metal-only ECO
ECO_SOURCES = $(foreach file,$(TOP_SOURCES),$(call release_path,$(file)))
$(ECO_STAMPS)/synth.sha: | release-tree

# The project's own checks judge the top as it is handed over, which is the ECO's.
CHECK_TOP_DESIGN := $(RELEASE_DESIGN)
CHECK_BLOCK_ID := 4d530103
xcheck-top xcheck-top-fails: | release-tree

# function of the release
.PHONY: function-eco model-test-eco
function-eco: release-tree
	$(SIGNOFF) run signoff/msch_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-eco

# The model's tests read the generated cases beside it, which the release leaves as they are.
model-test-eco: release-tree
	ln -sfn $(CURDIR)/tests $(RELEASE_TREE)/tests
	cd $(RELEASE_TREE)/model && python3 -m pytest -q -p no:cacheprovider test_msch_ref.py

# The release's bench must fail on each of its injected faults, the nineteenth (a tCCD write of 0 to 2 kept as
# written by the bench's register model) in the tccd test.
.PHONY: bench-selftest-eco
bench-selftest-eco: release-tree
	$(MAKE) --no-print-directory bench-selftest-block DESIGN=$(RELEASE_DESIGN) SELFTEST_FAULTS="$(SELFTEST_FAULTS) 19"

# The tccd test must catch the tCCD floor's mutants below 3 (a write of 2, or of 1 and 2, stored as written). The
# mutant "at most 3" stores 3 for a write of 3 as the design does, so no test can catch it, and it must pass.
FLOOR_DIR := build/sim/floor
FLOOR_RTL := $(RELEASE_TREE)/rtl/msch_apb_regs.sv
floor_sources = $(subst $(FLOOR_RTL),$(FLOOR_DIR)/msch_apb_regs_$(1).sv,$(call json_files,$(RELEASE_DESIGN))) \
  $(MACRO_MODELS)

# $(call floor_mutant,NAME,CHANGE,VERDICT)
define floor_mutant
	sed "s/apb_pwdata\[5:0\] < 6'd3/apb_pwdata[5:0] $(2)/" $(FLOOR_RTL) > $(FLOOR_DIR)/msch_apb_regs_$(1).sv
	! cmp -s $(FLOOR_RTL) $(FLOOR_DIR)/msch_apb_regs_$(1).sv
	$(call sim_run,msch_tb,1,$(call floor_sources,$(1)),$(CELL_MODELS),+test=tccd +period_ns=1.25) \
	  > $(FLOOR_DIR)/$(1).log 2>&1 || true
	tail -n 1 $(FLOOR_DIR)/$(1).log | grep -q "^BENCH $(3)" \
	  || { echo "floor mutant $(1): expected BENCH $(3)"; tail -n 3 $(FLOOR_DIR)/$(1).log; exit 1; }
	@echo "floor mutant $(1) ($(2)): BENCH $(3), as expected"

endef

.PHONY: floor-mutants
floor-mutants: release-tree
	@mkdir -p $(FLOOR_DIR)
	$(call floor_mutant,below_2,< 6'd2,FAIL)
	$(call floor_mutant,below_1,< 6'd1,FAIL)
	$(call floor_mutant,at_most_3,<= 6'd3,PASS)
