# Proofs that mutants which the benches cannot catch change no output, included by the top-level Makefile.
#
# Two survivors of the block's mutant draw at six entries are answered here rather than by a test, since no run that
# starts from a reset in the functional mode can tell them from the design:
# - the test enable of a column node's configuration clock gate (u_column2.u_cfg_gate) stuck at 1: the crossing's
#   shadows change only at a clock edge that also raises cfg_update for the next, so a gate that is always open
#   loads the same values. Proved from a start of zeros with scan_en low, under any inputs and any interleaving of
#   clk and pclk.
# - bit 2 of one bank's act_wait stuck at 0 where the counter holds at zero (the zero arm of count_down in
#   msch_bank_timers): after a reset the zero flag is set exactly when the count is zero, so the held value is 0
#   and the stuck bit changes nothing. Proved for every cycle after a reset, with the counter loads written as the
#   partition writes them. From a start of zeros without a reset the two differ, which is why the mutant check's own
#   proof, which starts there, could not replace it.
# Each failing case changes a neighbour that a test does see, and its proof must find the difference: the rank gate's
# test enable stuck at 1, which lets the rank registers follow their inputs while rank_valid is low, and bit 2 of the
# count where it counts down rather than where it holds.
FORMAL_DIR = build/formal
# Each proof's wall-clock bound; a proof that reaches it fails. Since rrd_wait resets to 63, the proof of the held
# act_wait bit takes about four minutes alone (236 s of CPU) and passed 600 s only on an idle machine.
PROOF_WALL_S := 1800

# $(call proof,NAME,TEMPLATE,SOURCE,AFTER,OLD,NEW,VERDICT)
define proof
	rm -rf $(FORMAL_DIR)/$(1) && mkdir -p $(FORMAL_DIR)/$(1)
	$(PYTHON) tests/formal/change_module.py $(3) $(FORMAL_DIR)/$(1)/changed.sv "$(4)" "$(5)" "$(6)"
	sed -e 's|@ROOT@|$(CURDIR)|g' -e 's|@CHANGED@|$(CURDIR)/$(FORMAL_DIR)/$(1)/changed.sv|' \
	  tests/formal/$(2).sby.in > $(FORMAL_DIR)/$(1)/$(2).sby
	cd $(FORMAL_DIR)/$(1) && timeout $(PROOF_WALL_S) sby -f $(2).sby > sby.log 2>&1; \
	  status=$$?; tail -n 3 sby.log; \
	  grep -q "DONE ($(7), rc=" sby.log || { echo "proof $(1): expected $(7), sby exit $$status"; exit 1; }
	@echo "proof $(1): $(7), as expected"
endef

TIMERS_HOLD := act_wait[b]  <= count_down(act_wait[b], act_ready[b]);
TIMERS_HOLD_BIT2 := act_wait[b]  <= (b == 8 && act_ready[b]) ? (act_wait[b] & 6'b111011) : count_down(act_wait[b], act_ready[b]);
TIMERS_COUNT_BIT2 := act_wait[b]  <= (b == 8 && !act_ready[b]) ? ((act_wait[b] - 1'b1) & 6'b111011) : count_down(act_wait[b], act_ready[b]);

CFG_GATE := u_cfg_gate (
RANK_GATE := u_rank_gate (
GATE_TEST := .test_enable (scan_en)
GATE_TEST_HIGH := .test_enable (1'b1)

.PHONY: mutant-proofs mutant-proofs-fails
mutant-proofs:
	$(call proof,cfg_gate_test_enable,column_miter,rtl/msch_column.sv,$(CFG_GATE),$(GATE_TEST),$(GATE_TEST_HIGH),PASS)
	$(call proof,act_wait_held_bit2,timers_miter,rtl/msch_bank_timers.sv,always_ff,$(TIMERS_HOLD),$(TIMERS_HOLD_BIT2),PASS)

mutant-proofs-fails:
	$(call proof,rank_gate_test_enable,column_miter,rtl/msch_column.sv,$(RANK_GATE),$(GATE_TEST),$(GATE_TEST_HIGH),FAIL)
	$(call proof,act_wait_count_bit2,timers_miter,rtl/msch_bank_timers.sv,always_ff,$(TIMERS_HOLD),$(TIMERS_COUNT_BIT2),FAIL)
