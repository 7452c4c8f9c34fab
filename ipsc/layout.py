import zlib
from collections import deque
from dataclasses import dataclass, field

MATCH_TABLES = 3
MATCH_ENTRIES = 1024
FPID_LIMIT = 1 << 12
STORE_WORDS = {"inline": 24576, "sensor": 32768}


def candidates(fingerprint):
    x = zlib.crc32(fingerprint)
    return [
        (0, x & 0x3FF, x >> 10),
        (1, (x >> 10) & 0x3FF, ((x >> 20) << 10) | (x & 0x3FF)),
        (2, (x >> 20) & 0x3FF, ((x >> 30) << 20) | (x & 0xFFFFF)),
    ]


class Matcher:
    def __init__(self):
        self.slots = {}

    # breadth-first search for the shortest chain of moves to a free entry
    def insert(self, fingerprint):
        starts = [(table, index) for table, index, _ in candidates(fingerprint)]
        for slot in starts:
            if slot not in self.slots:
                self.slots[slot] = fingerprint
                return True

        parent = {slot: None for slot in starts}
        queue = deque(starts)
        while queue:
            slot = queue.popleft()
            for table, index, _ in candidates(self.slots[slot]):
                step = (table, index)
                if step in parent:
                    continue
                parent[step] = slot
                if step not in self.slots:
                    while parent[step] is not None:
                        self.slots[step] = self.slots[parent[step]]
                        step = parent[step]
                    self.slots[step] = fingerprint
                    return True
                queue.append(step)
        return False

    def tables(self, fpids):
        words = [[0] * MATCH_ENTRIES for _ in range(MATCH_TABLES)]
        for (table, index), fingerprint in self.slots.items():
            tag = candidates(fingerprint)[table][2]
            words[table][index] = (1 << 34) | (fpids[fingerprint] << 22) | tag
        return words


@dataclass
class Store:
    size: int
    fingerprints: list = field(default_factory=list)
    order: list = field(default_factory=list)
    words: list = field(default_factory=list)
    addresses: dict = field(default_factory=dict)


def build_store(entries, size):
    groups = {}
    for fingerprint, sid, words in entries:
        groups.setdefault(fingerprint, []).append((sid, words))
    fingerprints = list(groups)
    heads = len(fingerprints)
    chains = len(entries) - heads

    store = Store(size=size, fingerprints=fingerprints)
    store.words = [0] * (heads + chains)
    chain = heads
    program = heads + chains
    for fpid, fingerprint in enumerate(fingerprints):
        map_address = fpid
        members = groups[fingerprint]
        for position, (sid, words) in enumerate(members):
            link = chain if position + 1 < len(members) else 0
            store.words[map_address] = (program << 21) | ((len(words) - 1) << 15) | link
            store.addresses[sid] = program
            store.order.append(sid)
            program += len(words)
            map_address = link
            if link:
                chain += 1
        for sid, words in members:
            store.words += words
    assert len(store.words) <= size
    return store
