import random
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import generate_cases  # noqa: E402
import msch_ref as ref  # noqa: E402


def queue(requests):
    return [ref.Entry(bank=bank, source=source, arrival=index)
            for index, (bank, source) in enumerate(requests)]


# marking

def test_cap_one_marks_only_the_oldest_of_a_source_in_a_bank():
    entries = queue([(2, 0), (2, 0), (2, 0)])
    assert ref.mark_entries(entries, 1) == [True, False, False]
    report = ref.load_report(entries)
    assert report[0] == ref.Load(1, 1)
    assert all(load == ref.Load(0, 0) for load in report[1:])


def test_cap_counts_per_source_and_per_bank():
    entries = queue([(2, 0), (3, 0), (2, 1), (2, 0), (2, 1), (2, 1), (3, 0)])
    assert ref.mark_entries(entries, 2) == [True, True, True, True, True, False, True]
    report = ref.load_report(entries)
    assert report[0] == ref.Load(2, 4)
    assert report[1] == ref.Load(2, 2)


def test_a_new_mark_replaces_earlier_marks():
    entries = queue([(0, 4), (0, 4)])
    ref.mark_entries(entries, 2)
    del entries[0]
    assert ref.mark_entries(entries, 1) == [True]


def test_cap_out_of_range_is_refused():
    with pytest.raises(ValueError):
        ref.mark_entries(queue([(0, 0)]), 0)


# load accounting and ranking

def test_combine_takes_largest_and_sums_totals():
    zero = [ref.Load(0, 0)] * 16
    first = list(zero)
    second = list(zero)
    first[3] = ref.Load(2, 5)
    second[3] = ref.Load(4, 4)
    combined = ref.combine([first, second] + [zero] * 6)
    assert combined[3] == ref.Load(4, 9)
    assert combined[0] == ref.Load(0, 0)


def test_rank_orders_by_largest_load_first():
    loads = [ref.Load(0, 0)] * 16
    loads[0] = ref.Load(3, 3)
    loads[1] = ref.Load(1, 9)
    ranks = ref.rank_sources(loads)
    assert ranks[1] < ranks[0]
    assert ranks[0] == 15
    assert ranks[1] == 14


def test_equal_largest_load_is_decided_by_total():
    loads = [ref.Load(2, 20)] * 16
    loads[7] = ref.Load(2, 3)
    ranks = ref.rank_sources(loads)
    assert ranks[7] == 0
    assert ranks[0] == 1
    assert ranks[15] == 15


def test_full_tie_goes_to_the_lower_source_index():
    assert ref.rank_sources([ref.Load(1, 1)] * 16) == list(range(16))


def test_ranks_form_a_permutation_and_match_the_sorter_count():
    rng = random.Random(7)
    for _ in range(200):
        loads = [ref.Load(rng.randrange(3), rng.randrange(4)) for _ in range(16)]
        ranks = ref.rank_sources(loads)
        assert sorted(ranks) == list(range(16))
        assert ranks == ref.rank_by_count(loads)


# pick order

def test_bank_order_is_mark_then_hit_then_rank_then_age():
    old = ref.Entry(bank=0, source=1, arrival=0, rank=0)
    hit = ref.Entry(bank=0, source=2, arrival=1, rank=0, hit=True)
    assert ref.bank_winner([old, hit]) is hit
    marked = ref.Entry(bank=0, source=3, arrival=2, rank=9, mark=True)
    assert ref.bank_winner([old, hit, marked]) is marked
    low_rank = ref.Entry(bank=0, source=4, arrival=3, rank=1, mark=True)
    assert ref.bank_winner([marked, low_rank]) is low_rank
    older = ref.Entry(bank=0, source=4, arrival=0, rank=1, mark=True)
    assert ref.bank_winner([low_rank, older]) is older


def test_channel_order_uses_age_count_then_lower_bank():
    a = ref.Entry(bank=3, source=0, rank=2, age_count=5)
    b = ref.Entry(bank=1, source=1, rank=2, age_count=4)
    assert ref.channel_pick({3: a, 1: b}) == 3
    b.age_count = 5
    assert ref.channel_pick({3: a, 1: b}) == 1
    a.hit = True
    assert ref.channel_pick({3: a, 1: b}) == 3
    b.mark = True
    assert ref.channel_pick({3: a, 1: b}) == 1
    assert ref.channel_pick({}) is None


def test_one_source_to_one_address_keeps_arrival_order():
    rng = random.Random(11)
    for _ in range(500):
        entries = [ref.Entry(bank=0, source=rng.randrange(2), row=rng.randrange(2),
                             arrival=index) for index in range(4)]
        ranks = [rng.randrange(16), rng.randrange(16)]
        open_row = rng.randrange(2)
        ref.mark_entries(entries, rng.randrange(1, 3))
        for entry in entries:
            entry.rank = ranks[entry.source]
            entry.hit = entry.row == open_row
        winner = ref.bank_winner(entries)
        assert not any(e.source == winner.source and e.row == winner.row
                       and e.arrival < winner.arrival for e in entries)


def test_age_count_rises_every_fourth_cycle_and_saturates():
    entry = ref.Entry(bank=0, source=0)
    prescaler = 0
    for _ in range(8):
        prescaler = ref.advance_ages([entry], prescaler)
    assert entry.age_count == 2
    for _ in range(100):
        prescaler = ref.advance_ages([entry], prescaler)
    assert entry.age_count == ref.AGE_MAX


# registers and batch starts

def test_timeout_write_of_one_to_six_stores_the_round_trip():
    assert [ref.stored_timeout(value) for value in range(9)] == [0, 7, 7, 7, 7, 7, 7, 7, 8]
    assert ref.stored_timeout(65535) == 65535
    assert ref.stored_timeout(0xFFFF0003) == 7
    assert ref.stored_timeout(0x00010000) == 0


def test_tccd_write_below_one_burst_stores_one_burst():
    fields = [ref.stored_timing1(value) & 0x3F for value in (0, 1, 2, 3, 4, 63)]
    assert fields == [3, 3, 3, 3, 4, 63]
    assert ref.stored_timing1(0x3FFFFFC0) == 0x3FFFFFC3
    assert ref.stored_timing1(0xC0000041) == 0x00000043
    assert ref.stored_timing1(0x2A5A5A05) == 0x2A5A5A05


def test_column_commands_of_a_row_hit_stream_are_never_closer_than_one_burst():
    for written in (0, 1, 2, 3):
        cycles = ref.column_cycles(ref.stored_timing1(written), 6)
        assert [later - earlier for earlier, later in zip(cycles, cycles[1:])] == [3] * 5
    cycles = ref.column_cycles(ref.stored_timing1(4), 3)
    assert cycles == [0, 4, 8]


def test_cap_write_of_zero_stores_one():
    assert [ref.stored_cap(value) for value in (0, 1, 7, 8, 0xA5A5A5A5)] == [1, 1, 7, 1, 5]


def test_timeout_batches_are_exactly_the_stored_value_apart():
    for written in (1, 6, 7, 8, 150):
        timeout = ref.stored_timeout(written)
        pulses = ref.mark_pulses(timeout, 10 * timeout)
        assert pulses == [timeout * n for n in range(1, 11)]


def test_timeout_off_or_at_its_largest_value_starts_no_batch_early():
    assert ref.mark_pulses(ref.stored_timeout(0), 70000) == []
    assert ref.mark_pulses(ref.stored_timeout(65535), 65534) == []
    assert ref.mark_pulses(ref.stored_timeout(65535), 65535) == [65535]


def test_count_stops_at_its_largest_value():
    # a 16-bit count that wrapped would be 0 here and take no drained report
    assert ref.mark_pulses(0, 70000, drained=[65535]) == [65536]


def test_drained_report_counts_only_from_the_round_trip():
    assert ref.mark_pulses(0, 30, drained=range(30)) == [7, 14, 21, 28]
    assert ref.mark_pulses(1024, 30, drained=[3, 10]) == [11]
    assert ref.mark_pulses(8, 30, drained=[6]) == [7, 15, 23]


def test_controller_keeps_the_rule_below_the_round_trip():
    assert ref.mark_pulses(3, 12, drained=range(12)) == [3, 6, 9, 12]


# reset values and identification

# release 1.3's reset values, counted in 1.25 ns cycles
RELEASE_1_3_TIMING = {
    "tRCD": 15, "tRP": 15, "tRAS": 34, "tRRD": 4, "tFAW": 16,
    "tCCD": 3, "tWR": 28, "tRTP": 6, "tWTR": 10, "tRTW": 10,
}
PERIOD_800_PS = 1250
PERIOD_900_PS = 1111


def test_id_reads_revision_2_0():
    value = ref.reset_registers()[ref.ID_OFFSET]
    assert value == 0x4D530200
    assert (value >> 8 & 0xFF, value & 0xFF) == (2, 0)
    assert ref.block_id(3) == value


def test_six_entry_derivative_id_names_it_in_bits_15_to_8():
    value = ref.reset_registers(6)[ref.ID_OFFSET]
    assert value == 0x4D53E600
    assert (value >> 16, value >> 8 & 0xFF, value & 0xFF) == (0x4D53, 0xE6, 0)
    assert ref.block_id(6) == value


def test_ids_differ_only_in_the_variant_and_revision_byte():
    assert ref.block_id(3) >> 16 == ref.block_id(6) >> 16 == 0x4D53
    assert ref.block_id(3) != ref.block_id(6)


def test_entry_count_without_a_product_has_no_id():
    for entries in (0, 4, 5, 7):
        with pytest.raises(ValueError):
            ref.block_id(entries)


def test_ids_match_the_rtl_package():
    package = (Path(__file__).resolve().parent.parent / "rtl" / "msch_pkg.sv").read_text()
    literals = {int(word.replace("_", ""), 16) for word in re.findall(r"32'h([0-9a-fA-F_]+)", package)}
    assert {ref.block_id(3), ref.block_id(6)} <= literals


def test_register_words_after_reset_match_at_both_depths():
    base = ref.reset_registers(3)
    derivative = ref.reset_registers(6)
    assert set(base) == set(derivative)
    assert all(base[offset] == derivative[offset] for offset in base if offset != ref.ID_OFFSET)


def test_register_words_after_reset():
    registers = ref.reset_registers()
    assert registers[ref.CAP_OFFSET] == 4
    assert registers[ref.TIMEOUT_OFFSET] == 1024
    assert registers[ref.TIMING0_OFFSET] == 0x13167451
    assert registers[ref.TIMING1_OFFSET] == 0x0C307804


def test_reset_words_decode_to_the_reset_values():
    registers = ref.reset_registers()
    timing0 = ref.timing_fields(ref.TIMING0_FIELDS, registers[ref.TIMING0_OFFSET])
    timing1 = ref.timing_fields(ref.TIMING1_FIELDS, registers[ref.TIMING1_OFFSET])
    assert timing0 == {"tRCD": 17, "tRP": 17, "tRAS": 39, "tRRD": 5, "tFAW": 19}
    assert timing1 == {"tCCD": 4, "tWR": 32, "tRTP": 7, "tWTR": 12, "tRTW": 12}
    assert ref.stored_timing1(registers[ref.TIMING1_OFFSET]) == registers[ref.TIMING1_OFFSET]


def test_each_timing_reset_value_is_the_least_900_mhz_count_that_covers_release_1_3():
    assert set(ref.TIMING_RESET) == set(RELEASE_1_3_TIMING)
    for name, old in RELEASE_1_3_TIMING.items():
        cycles = ref.TIMING_RESET[name]
        needed = old * PERIOD_800_PS
        assert cycles * PERIOD_900_PS >= needed, name
        assert (cycles - 1) * PERIOD_900_PS < needed, name
        assert cycles * PERIOD_800_PS >= needed, name


# generated vectors

def test_generated_files_match_the_generator(tmp_path):
    sys.argv = ["generate_cases.py", "--out", str(tmp_path)]
    generate_cases.main()
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for name in ("rank_sorter.hex", "marking.hex"):
        assert (tmp_path / name).read_text() == (cases / name).read_text()


def test_marking_vector_fields_decode():
    line = generate_cases.marking_line([(2, 0), (2, 0), (2, 0)], 1)
    assert len(line) == 1 + 2 + 2 * generate_cases.FIELDS + 16 + 16 + 32
    value = int(line, 16)
    totals = value & (1 << 128) - 1
    largest = value >> 128 & (1 << 64) - 1
    marks = value >> 192 & (1 << 64) - 1
    assert totals == 1
    assert largest == 1
    assert marks == 0b001
    assert line[:3] == "103"


def marking_depths():
    """Largest number of requests in one bank, for each committed marking vector."""
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    lines = [line for line in (cases / "marking.hex").read_text().splitlines() if not line.startswith("//")]
    depths = []
    for line in lines:
        count = int(line[1:3], 16)
        fields = line[3:3 + 2 * generate_cases.FIELDS]
        requests = [fields[len(fields) - 2 * (i + 1):len(fields) - 2 * i] for i in range(count)]
        per_bank = [0] * 16
        for request in requests:
            per_bank[int(request[0], 16)] += 1
        depths.append(max(per_bank))
    return depths


def test_marking_vectors_fit_the_design_queues():
    depths = marking_depths()
    assert len(depths) == generate_cases.MARKING_BASE + generate_cases.MARKING_DEEP
    assert max(depths[:generate_cases.MARKING_BASE]) <= generate_cases.ENTRIES
    assert max(depths) <= generate_cases.DEEP_ENTRIES


def test_deep_marking_vectors_hold_four_to_six_requests_in_a_bank():
    depths = marking_depths()[generate_cases.MARKING_BASE:]
    assert min(depths) > generate_cases.ENTRIES
    directed = depths[:generate_cases.MARKING_DEEP_DIRECTED]
    assert set(range(generate_cases.ENTRIES + 1, generate_cases.DEEP_ENTRIES + 1)) <= set(directed)
