MODEL_BUILD ?= build/model
MODEL_RUN = python3 model/run_model.py --build $(MODEL_BUILD) --threads 2 --time-limit 300
PICK_ORDER = --define STALLS=0 --define BLOCKS=0
PICK_BANKS = --define REQUESTS=4 --define STALLS=0 --define BLOCKS=0

.PHONY: model model-fail model-test model-cases

model:
	$(MODEL_RUN) --name batch model/batch.m
	$(MODEL_RUN) --name pick_output model/pick.m
	$(MODEL_RUN) --name pick_order $(PICK_ORDER) --define MARKS=1 --define SWAPS=1 model/pick.m
	$(MODEL_RUN) --name pick_marks $(PICK_ORDER) --define MARKS=2 model/pick.m
	$(MODEL_RUN) --name pick_banks $(PICK_BANKS) model/pick.m

# each run breaks one rule and must fail with the named error
model-fail:
	$(MODEL_RUN) --name batch_short_timeout --define TIMEOUT_MIN=5 \
	  --expect "stale drained flag" model/batch.m
	$(MODEL_RUN) --name batch_short_reset --define MIN_RESET=1 \
	  --expect "before the core reset reaches" model/batch.m
	$(MODEL_RUN) --name batch_turnover --define TURNOVER=15 \
	  --expect "batch turnover longer" model/batch.m
	$(MODEL_RUN) --name batch_cap --replace "marked := ahead < cap;" "marked := ahead <= cap;" \
	  --expect "more marks than the cap" model/batch.m
	$(MODEL_RUN) --name batch_lost_report --replace "q.pending := p.pending + 1;" "q.pending := p.pending;" \
	  --expect "sent no report" model/batch.m
	$(MODEL_RUN) --name pick_no_hold $(PICK_ORDER) --define MARKS=1 \
	  --replace "if holds(a) & winner_before(a, b) then" "if false then" \
	  --expect "marked write" model/pick.m
	$(MODEL_RUN) --name pick_stale_hit $(PICK_BANKS) \
	  --replace "new_bank[arrival.bank].open & !new_bank[arrival.bank].unknown" \
	            "bank[arrival.bank].open & !bank[arrival.bank].unknown" \
	  --replace "& new_bank[arrival.bank].row = arrival.row;" "& bank[arrival.bank].row = arrival.row;" \
	  --expect "hit bit" model/pick.m
	$(MODEL_RUN) --name pick_no_reserved $(PICK_BANKS) \
	  --replace "if !free & !entry[arrival.bank][i].valid & !entry[arrival.bank][i].reserved then" \
	            "if !free & !entry[arrival.bank][i].valid then" \
	  --replace "exists i: slot_t do !entry[ab][i].valid & !entry[ab][i].reserved end" \
	            "exists i: slot_t do !entry[ab][i].valid end" \
	  --expect "before its SRAM word is read" model/pick.m
	$(MODEL_RUN) --name pick_no_stall \
	  --replace "stalled := stage[3].valid & !cmd_ready;" "stalled := false;" \
	  --expect "in the command output until taken" model/pick.m
	$(MODEL_RUN) --name pick_repeat_bank $(PICK_BANKS) \
	  --replace "& !(last_valid & last_bank = b)" "" \
	  --expect "to a closed bank" model/pick.m
	$(MODEL_RUN) --name pick_block_one_cycle --define BLOCK_MIN=1 \
	  --expect "to a closed bank" model/pick.m

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_msch_ref.py

model-cases:
	python3 model/generate_cases.py
