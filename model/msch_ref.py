"""Reference model of marking, load accounting, ranking, pick order, registers and batch starts."""

from dataclasses import dataclass

SOURCES = 16
BANKS = 16
CHANNELS = 8
AGE_MAX = 15
LOAD_MAX_BITS = 3
LOAD_TOTAL_BITS = 7
BLOCK_TOTAL_BITS = 10

TIMEOUT_BITS = 16
COUNT_MAX = 65535
# a drained flag that answers a mark reaches the batch controller this many cycles after the mark pulse
ROUND_TRIP = 7

TIMING_BITS = 30
PARAMETER_BITS = 6
# one burst on the x16 data bus, in core cycles
BURST_CYCLES = 3

ID_OFFSET = 0x000
CAP_OFFSET = 0x004
TIMEOUT_OFFSET = 0x008
TIMING0_OFFSET = 0x00C
TIMING1_OFFSET = 0x010

# entries per bank queue of each product and its ID: the base (revision 2.0) and the six-entry derivative, whose
# bits 15:8 hold 0xE6 and bits 7:0 its revision
BLOCK_IDS = {3: 0x4D530200, 6: 0x4D53E600}

# fields from bit 0 up
TIMING0_FIELDS = ("tRCD", "tRP", "tRAS", "tRRD", "tFAW")
TIMING1_FIELDS = ("tCCD", "tWR", "tRTP", "tWTR", "tRTW")

# reset values, safe at 800 and 900 MHz
CAP_RESET = 4
TIMEOUT_RESET = 1024
TIMING_RESET = {
    "tRCD": 17, "tRP": 17, "tRAS": 39, "tRRD": 5, "tFAW": 19,
    "tCCD": 4, "tWR": 32, "tRTP": 7, "tWTR": 12, "tRTW": 12,
}


@dataclass
class Entry:
    bank: int
    source: int
    row: int = 0
    write: bool = False
    mark: bool = False
    hit: bool = False
    rank: int = 0
    arrival: int = 0
    age_count: int = 0


@dataclass(frozen=True)
class Load:
    largest: int
    total: int


def mark_entries(entries, cap):
    """Mark, per source and bank, the cap oldest entries; return the mark bits."""
    if not 1 <= cap <= 7:
        raise ValueError("cap must be 1 to 7")
    marks = []
    for entry in entries:
        ahead = sum(1 for other in entries
                    if other.bank == entry.bank and other.source == entry.source
                    and other.arrival < entry.arrival)
        marks.append(ahead < cap)
    for entry, marked in zip(entries, marks):
        entry.mark = marked
    return marks


def load_report(entries):
    """Largest bank load and total load of each source, from marked entries."""
    counts = [[0] * BANKS for _ in range(SOURCES)]
    for entry in entries:
        if entry.mark:
            counts[entry.source][entry.bank] += 1
    report = [Load(max(row), sum(row)) for row in counts]
    for load in report:
        if load.largest >= 1 << LOAD_MAX_BITS or load.total >= 1 << LOAD_TOTAL_BITS:
            raise ValueError("load does not fit the report fields")
    return report


def combine(reports):
    """Combine channel reports: largest of the largest loads, sum of totals."""
    combined = []
    for source in range(SOURCES):
        largest = max(report[source].largest for report in reports)
        total = sum(report[source].total for report in reports)
        if total >= 1 << BLOCK_TOTAL_BITS:
            raise ValueError("combined total does not fit")
        combined.append(Load(largest, total))
    return combined


def rank_sources(loads):
    """Shortest job first: largest bank load, then total, then source index."""
    order = sorted(range(len(loads)), key=lambda s: (loads[s].largest, loads[s].total, s))
    ranks = [0] * len(loads)
    for position, source in enumerate(order):
        ranks[source] = position
    return ranks


def rank_by_count(loads):
    """Rank as the sorter computes it: the number of sources that come first."""
    ranks = []
    for source, load in enumerate(loads):
        key = (load.largest, load.total, source)
        ranks.append(sum(1 for other, o in enumerate(loads)
                         if (o.largest, o.total, other) < key))
    return ranks


def bank_key(entry):
    return (not entry.mark, not entry.hit, entry.rank, entry.arrival)


def bank_winner(entries):
    """Best entry of one bank, or None."""
    if not entries:
        return None
    return min(entries, key=bank_key)


def channel_key(bank, winner):
    return (not winner.mark, not winner.hit, winner.rank, -winner.age_count, bank)


def channel_pick(winners):
    """First of the eligible bank winners (bank -> entry) in channel order."""
    if not winners:
        return None
    return min(winners.items(), key=lambda item: channel_key(*item))[0]


def advance_ages(entries, prescaler):
    """One cycle of the age counts; returns the next prescaler value."""
    if prescaler == 3:
        for entry in entries:
            entry.age_count = min(entry.age_count + 1, AGE_MAX)
    return (prescaler + 1) % 4


def timing_word(fields, values):
    """Pack timing parameters (name -> cycles) into a TIMING register word."""
    word = 0
    for position, name in enumerate(fields):
        value = values[name]
        if not 0 <= value < 1 << PARAMETER_BITS:
            raise ValueError(f"{name} does not fit its field")
        word |= value << PARAMETER_BITS * position
    return word


def timing_fields(fields, word):
    """Unpack a TIMING register word into timing parameters."""
    mask = (1 << PARAMETER_BITS) - 1
    return {name: word >> PARAMETER_BITS * position & mask for position, name in enumerate(fields)}


def block_id(entries):
    """ID register of the product with this many entries per bank queue."""
    if entries not in BLOCK_IDS:
        raise ValueError(f"no product has {entries} entries per bank")
    return BLOCK_IDS[entries]


def reset_registers(entries=3):
    """Read data of ID and the writable registers after an APB reset, by offset."""
    return {
        ID_OFFSET: block_id(entries),
        CAP_OFFSET: CAP_RESET,
        TIMEOUT_OFFSET: TIMEOUT_RESET,
        TIMING0_OFFSET: timing_word(TIMING0_FIELDS, TIMING_RESET),
        TIMING1_OFFSET: timing_word(TIMING1_FIELDS, TIMING_RESET),
    }


def stored_cap(written):
    """CAP after a write: bits [2:0], with 0 stored as 1."""
    return (written & 7) or 1


def stored_timeout(written):
    """TIMEOUT after a write: bits [15:0], with 1 to 6 stored as the round trip."""
    value = written & ((1 << TIMEOUT_BITS) - 1)
    return ROUND_TRIP if 0 < value < ROUND_TRIP else value


def stored_timing1(written):
    """TIMING1 after a write: bits [29:0], with a tCCD of 0 to 2 stored as one burst."""
    value = written & ((1 << TIMING_BITS) - 1)
    tccd = value & ((1 << PARAMETER_BITS) - 1)
    return value - tccd + BURST_CYCLES if tccd < BURST_CYCLES else value


def column_cycles(timing1, count):
    """Cycles of a row-hit stream's column commands, the first in cycle 0, when each issues at its earliest."""
    tccd = timing1 & ((1 << PARAMETER_BITS) - 1)
    return [tccd * index for index in range(count)]


def mark_pulses(timeout, cycles, drained=()):
    """Cycles of the mark pulses that follow a mark pulse in cycle 0, up to cycle `cycles`.

    The count is 1 in the cycle of a mark pulse and stops at COUNT_MAX. A batch starts in a cycle in which the count
    is at least a nonzero timeout, or in which the block reports drained (a cycle in `drained`) with the count at
    least the round trip; its mark pulse follows in the next cycle. The controller applies the rule to any timeout,
    the registers hold none of 1 to 6.
    """
    drained = set(drained)
    pulses = []
    count = 1
    for cycle in range(cycles):
        start = (timeout != 0 and count >= timeout) or (cycle in drained and count >= ROUND_TRIP)
        if start:
            pulses.append(cycle + 1)
            count = 1
        else:
            count = min(count + 1, COUNT_MAX)
    return [pulse for pulse in pulses if pulse <= cycles]
