# Bench self-tests, included by the top-level Makefile.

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
# The mutants build from DESIGN, with its defines and period, so each variant has its own folder.
FLOOR_DIR = build/sim/floor/$(basename $(notdir $(DESIGN)))
FLOOR_RTL := rtl/msch_apb_regs.sv
floor_sources = $(call json_defines,$(DESIGN)) \
  $(subst $(FLOOR_RTL),$(FLOOR_DIR)/msch_apb_regs_$(1).sv,$(call json_files,$(DESIGN))) $(MACRO_MODELS)

# $(call floor_mutant,NAME,CHANGE,VERDICT)
define floor_mutant
	sed "s/apb_pwdata\[5:0\] < 6'd3/apb_pwdata[5:0] $(2)/" $(FLOOR_RTL) > $(FLOOR_DIR)/msch_apb_regs_$(1).sv
	! cmp -s $(FLOOR_RTL) $(FLOOR_DIR)/msch_apb_regs_$(1).sv
	$(call sim_run,msch_tb,1,$(call floor_sources,$(1)),$(CELL_MODELS),+test=tccd +period_ns=$(call json_period,$(DESIGN))) \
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
