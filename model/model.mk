MODEL_BUILD ?= build/model
MODEL_RUN = python3 model/run_model.py --build $(MODEL_BUILD) --threads 3 --time-limit 300
# one thread, so that the search and its first error repeat exactly
MODEL_FAIL_RUN = python3 model/run_model.py --build $(MODEL_BUILD) --threads 1 --time-limit 300
TIMEOUT_OFF = --define TIMEOUT_LAST=0
PICK_ORDER = --define STALLS=0 --define BLOCKS=0
PICK_BANKS = --define REQUESTS=4 --define STALLS=0 --define BLOCKS=0

.PHONY: model model-fail model-test model-cases

model:
	$(MODEL_RUN) --name batch_off $(TIMEOUT_OFF) model/batch.m
	$(MODEL_RUN) --name batch_short --define TIMEOUT_FIRST=1 --define TIMEOUT_LAST=6 model/batch.m
	$(MODEL_RUN) --name batch_long --define TIMEOUT_FIRST=7 --define TIMEOUT_LAST=8 model/batch.m
	$(MODEL_RUN) --name pick_output model/pick.m
	$(MODEL_RUN) --name pick_order $(PICK_ORDER) --define MARKS=1 --define SWAPS=1 model/pick.m
	$(MODEL_RUN) --name pick_marks $(PICK_ORDER) --define MARKS=2 model/pick.m
	$(MODEL_RUN) --name pick_banks $(PICK_BANKS) model/pick.m

# each run breaks one rule and must fail with the named error
model-fail:
	$(MODEL_FAIL_RUN) --name batch_short_timeout --define TIMEOUT_FIRST=1 --define TIMEOUT_LAST=5 \
	  --replace "match := s.middle_drained.drained & s.count >= ROUND_TRIP;" "match := s.middle_drained.drained;" \
	  --expect "stale drained flag" model/batch.m
	$(MODEL_FAIL_RUN) --name batch_short_reset $(TIMEOUT_OFF) \
	  --replace "return s.reset[1] | s.reset[2] | s.reset[3];" "return s.reset[3];" \
	  --replace "if s.column_mark.valid & s.column_mark.age != PRE_RESET then" "if false then" \
	  --expect "before the core reset reaches" model/batch.m
	$(MODEL_FAIL_RUN) --name batch_column_report_reset $(TIMEOUT_OFF) \
	  --replace "report_reset := combine_reset();" "report_reset := s.reset[1];" \
	  --expect "sent no report" model/batch.m
	$(MODEL_FAIL_RUN) --name batch_spine_not_reset $(TIMEOUT_OFF) \
	  --replace "return s.reset[1] | s.reset[2] | s.reset[3];" "return false;" \
	  --expect "to a partition in reset" model/batch.m
	$(MODEL_FAIL_RUN) --name batch_turnover $(TIMEOUT_OFF) --define TURNOVER=15 \
	  --expect "batch turnover longer" model/batch.m
	$(MODEL_FAIL_RUN) --name batch_cap $(TIMEOUT_OFF) --replace "marked := ahead < cap;" "marked := ahead <= cap;" \
	  --expect "more marks than the cap" model/batch.m
	$(MODEL_FAIL_RUN) --name batch_lost_report $(TIMEOUT_OFF) \
	  --replace "q.pending := p.pending + 1;" "q.pending := p.pending;" \
	  --expect "sent no report" model/batch.m
	$(MODEL_FAIL_RUN) --name pick_no_hold $(PICK_ORDER) --define MARKS=1 \
	  --replace "if holds(a) & winner_before(a, b) then" "if false then" \
	  --expect "marked write" model/pick.m
	$(MODEL_FAIL_RUN) --name pick_stale_hit $(PICK_BANKS) \
	  --replace "new_bank[arrival.bank].open & !new_bank[arrival.bank].unknown" \
	            "bank[arrival.bank].open & !bank[arrival.bank].unknown" \
	  --replace "& new_bank[arrival.bank].row = arrival.row;" "& bank[arrival.bank].row = arrival.row;" \
	  --expect "hit bit" model/pick.m
	$(MODEL_FAIL_RUN) --name pick_no_reserved $(PICK_BANKS) \
	  --replace "if !free & !entry[arrival.bank][i].valid & !entry[arrival.bank][i].reserved then" \
	            "if !free & !entry[arrival.bank][i].valid then" \
	  --replace "exists i: slot_t do !entry[ab][i].valid & !entry[ab][i].reserved end" \
	            "exists i: slot_t do !entry[ab][i].valid end" \
	  --expect "before its SRAM word is read" model/pick.m
	$(MODEL_FAIL_RUN) --name pick_no_stall \
	  --replace "stalled := stage[3].valid & !cmd_ready;" "stalled := false;" \
	  --expect "at the port" model/pick.m
	$(MODEL_FAIL_RUN) --name pick_repeat_bank $(PICK_BANKS) \
	  --replace "& !(last_valid & last_bank = b)" "" \
	  --expect "to a closed bank" model/pick.m
	$(MODEL_FAIL_RUN) --name pick_block_one_cycle \
	  --replace "closed := bank[b].blocked;" "closed := false;" \
	  --expect "to a closed bank" model/pick.m
	$(MODEL_FAIL_RUN) --name pick_gap_after_stall \
	  --replace "keep_last := stalled;" "keep_last := false;" \
	  --expect "taken in consecutive cycles" model/pick.m
	$(MODEL_FAIL_RUN) --name pick_fields_at_pick $(PICK_ORDER) --define MARKS=1 --define SWAPS=1 \
	  --replace "field_epoch := w.epoch;" "field_epoch := epoch;" \
	  --replace "field_parity := w.parity;" "field_parity := parity;" \
	  --expect "priority fields" model/pick.m

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_msch_ref.py

model-cases:
	python3 model/generate_cases.py
