"""Reference model of marking, load accounting, ranking and pick order."""

from dataclasses import dataclass

SOURCES = 16
BANKS = 16
CHANNELS = 8
AGE_MAX = 15
LOAD_MAX_BITS = 3
LOAD_TOTAL_BITS = 7
BLOCK_TOTAL_BITS = 10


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
