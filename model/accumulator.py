"""Cycle model of the dK/dV read-modify-write in one group phase, frozen and with forwarding."""

from collections import Counter

from fparith import fp32_add

WRITE_DELAY = 5


def add_word(old, update):
    return tuple(fp32_add(a, b) for a, b in zip(old, update))


def run_phase(updates, memory, forwarding, spacing=1):
    """Apply updates [(word, bank, u)] to memory in place; return (stall cycles, distance counts).

    spacing is the issue interval in cycles: 1 at 16 lanes, 2 at 8 lanes, where an update takes
    two cycles of the array.
    """
    pending = []
    distances = Counter()
    stalls = 0
    cycle = 0
    position = 0
    next_issue = 0
    while position < len(updates) or pending:
        read_bank = None
        if position < len(updates) and cycle >= next_issue:
            word, bank, update = updates[position]
            older = [entry for entry in pending if entry["word"] == word]
            if older and not forwarding:
                stalls += 1
            else:
                old = memory[word]
                if older:
                    youngest = max(older, key=lambda entry: entry["read"])
                    distance = cycle - youngest["read"]
                    assert distance in (2, 4), f"no forwarding path at distance {distance}"
                    distances[distance] += 1
                    old = youngest["sum"]
                pending.append({"word": word, "bank": bank, "read": cycle, "sum": add_word(old, update)})
                read_bank = bank
                position += 1
                next_issue = cycle + spacing

        written_banks = set()
        for entry in [entry for entry in pending if cycle >= entry["read"] + WRITE_DELAY]:
            if entry["bank"] == read_bank:
                assert cycle == entry["read"] + WRITE_DELAY, "deferred write met a second read"
                continue
            assert entry["bank"] not in written_banks, "two writes to one bank in a cycle"
            written_banks.add(entry["bank"])
            memory[entry["word"]] = entry["sum"]
            pending.remove(entry)
        cycle += 1
    return stalls, distances


def revisit_distances(updates, window=WRITE_DELAY):
    """Count revisits of a word within the in-flight window, in issue slots."""
    last_seen = {}
    distances = Counter()
    for position, (word, _, _) in enumerate(updates):
        if word in last_seen and position - last_seen[word] <= window:
            distances[position - last_seen[word]] += 1
        last_seen[word] = position
    return distances
