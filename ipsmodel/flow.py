import zlib
from dataclasses import dataclass

BUCKETS = 65536
WAYS = 2
EPOCH_MOD = 64
STAMP_MOD = 256
STAMP_REACH = 128
TAIL_BYTES = 16
SEQ_MOD = 1 << 32

HIT = "HIT"
NEW = "NEW"
BUSY = "BUSY"
REFUSED = "REFUSED"
CLEARING = "CLEARING"
STATUSES = (HIT, NEW, BUSY, REFUSED, CLEARING)


def key_bytes(tuple_):
    src_ip, dst_ip, src_port, dst_port, proto = tuple_
    return (src_ip.to_bytes(4, "big") + dst_ip.to_bytes(4, "big") + src_port.to_bytes(2, "big")
            + dst_port.to_bytes(2, "big") + bytes([proto]))


def near(frame_no, stamp):
    return (frame_no - stamp) % STAMP_MOD <= STAMP_REACH


def bucket_of(tuple_):
    h = zlib.crc32(key_bytes(tuple_)) & 0xFFFFFFFF
    return (h & 0xFFFF) ^ (h >> 16)


@dataclass
class Record:
    key: tuple
    age: int
    valid: bool = True
    blocked: bool = False
    next_seq: int = 0
    tail: bytes = b""
    stamp: int = 0


@dataclass
class Owner:
    frame: object
    bucket: int
    way: int
    stamp: int
    block_pending: bool = False


class FlowTable:
    def __init__(self):
        self.buckets = {}
        self.owners = {}
        self.epoch = 0
        self.clearing = False
        self.counters = dict.fromkeys(
            ("lookups", "hits", "misses", "installs", "evictions", "refused", "busy",
             "writebacks", "releases", "clears", "lookups_during_clear", "blocks"), 0)

    def ways(self, bucket):
        return self.buckets.setdefault(bucket, [None] * WAYS)

    def owned(self, bucket, way):
        return any(o.bucket == bucket and o.way == way for o in self.owners.values())

    def find(self, bucket, key):
        for way, record in enumerate(self.buckets.get(bucket, ())):
            if record is not None and record.valid and record.key == key:
                return way, record
        return None, None

    def lookup(self, port, frame):
        counters = self.counters
        counters["lookups"] += 1
        bucket = bucket_of(frame.tuple)
        key = (frame.tuple, port)
        try:
            if self.clearing:
                counters["lookups_during_clear"] += 1
                return CLEARING, 0, None
            way, record = self.find(bucket, key)
            if record is not None:
                if self.owned(bucket, way):
                    counters["busy"] += 1
                    return BUSY, way, None
                counters["hits"] += 1
                record.age = self.epoch
                # a stamp more than STAMP_REACH frames behind is moved up to that distance
                if not near(frame.frame_no, record.stamp):
                    record.stamp = (frame.frame_no - STAMP_REACH) % STAMP_MOD
                self.owners[port] = Owner(frame, bucket, way, record.stamp)
                return HIT, way, record
            counters["misses"] += 1
            ways = self.ways(bucket)
            free = [w for w in range(WAYS) if not self.owned(bucket, w)]
            empty = [w for w in free if ways[w] is None or not ways[w].valid]
            if empty:
                way = empty[0]
            elif free:
                way = max(free, key=lambda w: ((self.epoch - ways[w].age) % EPOCH_MOD, -w))
            else:
                counters["refused"] += 1
                return REFUSED, 0, None
            if ways[way] is not None and ways[way].valid:
                counters["evictions"] += 1
            counters["installs"] += 1
            record = Record(key, self.epoch, stamp=frame.frame_no % STAMP_MOD)
            ways[way] = record
            self.owners[port] = Owner(frame, bucket, way, record.stamp)
            return NEW, way, record
        finally:
            self.epoch = (self.epoch + 1) % EPOCH_MOD

    def writeback(self, port, next_seq, tail, blocked, restart=False):
        self.counters["writebacks"] += 1
        owner = self.owners.pop(port, None)
        if owner is None:
            return
        record = self.buckets[owner.bucket][owner.way]
        record.next_seq = next_seq % SEQ_MOD
        record.tail = bytes(tail[-TAIL_BYTES:]) if tail else b""
        # a block taken while the record was owned survives the write-back, unless the
        # write-back is a SYN that starts the next connection with its own frame's stamp
        record.stamp = owner.frame.frame_no % STAMP_MOD if restart else owner.stamp
        record.blocked = blocked or (owner.block_pending and not restart)

    def release(self, port):
        self.counters["releases"] += 1
        self.owners.pop(port, None)

    def block(self, port, tuple_, frame_no):
        self.counters["blocks"] += 1
        if self.clearing:
            return
        bucket = bucket_of(tuple_)
        way, record = self.find(bucket, (tuple_, port))
        if record is None or not near(frame_no, record.stamp):
            return
        record.blocked = True
        for owner in self.owners.values():
            if owner.bucket == bucket and owner.way == way:
                owner.block_pending = True

    def clear_begin(self):
        # the owners of the cleared records are orphaned, so their write-backs change nothing
        self.counters["clears"] += 1
        self.clearing = True
        self.buckets = {}
        self.owners = {}

    def clear_end(self):
        self.clearing = False
        self.buckets = {}

    def reset(self):
        # a core reset loses the ownership table and the epoch, the records stay in the SRAMs
        self.owners = {}
        self.epoch = 0
        self.clearing = False
