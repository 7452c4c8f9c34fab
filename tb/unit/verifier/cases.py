#!/usr/bin/env python3
"""Program, payload and expected outcome of every verifier cluster case.

Programs are assembled from the program word formats. The expected outcome
and step count come from a direct reading of the rule semantics, written
independently of the RTL.
"""

import random
import sys

STEP_BUDGET = 4096
NOMATCH, MATCH, INCOMPLETE, CANCELLED = 0, 1, 2, 3

OP_RULE, OP_HDR, OP_CONT, OP_CONTV, OP_BTEST, OP_BEXT, OP_BJUMP = 1, 2, 3, 4, 5, 6, 7
BINARY, DECIMAL, HEX, OCTAL = 0, 1, 2, 3
LT, GT, EQ, AND, XOR, LE, GE = range(7)


def fold(b):
    return b | 0x20 if 0x41 <= b <= 0x5A else b


def word(op, bits):
    return (op << 32) | (bits & 0xFFFFFFFF)


def sfield(value, width):
    return value & ((1 << width) - 1)


# options as the model sees them

class Content:
    def __init__(self, pattern, nocase=False, fast=False, relative=False, offset=None, limit=0,
                 offset_var=None, limit_var=None):
        self.pattern = bytes(pattern)
        self.nocase = nocase
        self.fast = fast
        self.relative = relative
        self.offset = offset
        self.limit = limit
        self.offset_var = offset_var
        self.limit_var = limit_var

    def words(self):
        length = len(self.pattern)
        head = (self.relative << 31) | (self.nocase << 30) | (self.fast << 29) | ((length - 1) << 23)
        variable = self.offset_var is not None or self.limit_var is not None
        offset = self.offset
        if offset is None:
            offset = 0 if self.relative else -16
        if variable:
            head |= ((self.offset_var is not None) << 22) | ((self.offset_var or 0) << 21)
            head |= ((self.limit_var is not None) << 20) | ((self.limit_var or 0) << 19)
            out = [word(OP_CONTV, head), (sfield(offset, 16) << 16) | (self.limit & 0xFFFF)]
        else:
            head |= (sfield(offset, 12) << 11) | (self.limit & 0x7FF)
            out = [word(OP_CONT, head)]
        padded = self.pattern + bytes(-len(self.pattern) % 4)
        for i in range(0, len(padded), 4):
            out.append(int.from_bytes(padded[i:i + 4], "little"))
        return out


class ByteOp:
    def __init__(self, kind, bytes_, fmt=BINARY, little=False, relative=False, offset=0,
                 operator=EQ, negate=False, value=0, value_var=None, variable=0, align=0,
                 shift=0, from_beginning=False, post_offset=0):
        self.kind = kind
        self.bytes = bytes_
        self.fmt = fmt
        self.little = little
        self.relative = relative
        self.offset = offset
        self.operator = operator
        self.negate = negate
        self.value = value
        self.value_var = value_var
        self.variable = variable
        self.align = align
        self.shift = shift
        self.from_beginning = from_beginning
        self.post_offset = post_offset

    def words(self):
        head = (self.relative << 31) | (self.little << 30) | (self.fmt << 28) | (self.bytes << 24)
        if self.kind == OP_BTEST:
            head |= (self.operator << 21) | (self.negate << 20) | (sfield(self.offset, 12) << 8)
            if self.value_var is not None:
                head |= (1 << 7) | (self.value_var << 6)
            return [word(OP_BTEST, head), self.value & 0xFFFFFFFF]
        if self.kind == OP_BEXT:
            head |= (self.align << 22) | (self.variable << 21) | (self.shift << 16) | (sfield(self.offset, 12) << 4)
            return [word(OP_BEXT, head)]
        head |= ((self.align == 2) << 23) | (self.from_beginning << 22) | (self.shift << 16)
        head |= sfield(self.offset, 12) << 4
        return [word(OP_BJUMP, head), sfield(self.post_offset, 16) << 16]


class Rule:
    def __init__(self, sid, options, drop=False, protocol=0, header=None):
        self.sid = sid
        self.options = options
        self.drop = drop
        self.protocol = protocol
        self.header = header

    def words(self):
        out = [word(OP_RULE, (self.drop << 31) | (self.protocol << 29) | self.sid)]
        if self.header:
            h = self.header
            flags = (h["sport_not"] << 23) | (h["dport_not"] << 22) | (h["saddr_not"] << 21)
            flags |= (h["daddr_not"] << 20) | (h["sprefix"] << 12) | h["dprefix"]
            out += [word(OP_HDR, flags), h["saddr"], h["daddr"],
                    (h["sport"][0] << 16) | h["sport"][1], (h["dport"][0] << 16) | h["dport"][1]]
        for option in self.options:
            out += option.words()
        assert len(out) <= 64
        return out


class Incomplete(Exception):
    pass


class Frame:
    def __init__(self, prefix, payload, tcp=True, tuple_=(0x0A000001, 0xC0A80001, 1234, 80), hit_end=0):
        self.prefix = bytes(prefix)
        self.payload = bytes(payload)
        self.tcp = tcp
        self.tuple = tuple_
        self.hit_end = hit_end
        self.cancel_after = 0
        self.hold = 0
        self.once = False

    def byte(self, q):
        return self.prefix[len(self.prefix) + q] if q < 0 else self.payload[q]


class Model:
    def __init__(self, rule, frame):
        self.rule = rule
        self.frame = frame
        self.steps = 0

    def charge(self, n):
        self.steps += n
        if self.steps > STEP_BUDGET:
            raise Incomplete()

    def run(self):
        rule, frame = self.rule, self.frame
        if (rule.protocol == 1 and not frame.tcp) or (rule.protocol == 2 and frame.tcp):
            return NOMATCH
        if rule.header and not self.header_ok(rule.header):
            return NOMATCH
        try:
            return MATCH if self.walk(0, 0, [0, 0]) else NOMATCH
        except Incomplete:
            return INCOMPLETE

    def header_ok(self, h):
        src, dst, sport, dport = self.frame.tuple

        def net(addr, ref, prefix):
            mask = 0 if prefix == 0 else (0xFFFFFFFF << (32 - prefix)) & 0xFFFFFFFF
            return (addr ^ ref) & mask == 0

        return ((net(src, h["saddr"], h["sprefix"]) != h["saddr_not"]) and
                (net(dst, h["daddr"], h["dprefix"]) != h["daddr_not"]) and
                ((h["sport"][0] <= sport <= h["sport"][1]) != h["sport_not"]) and
                ((h["dport"][0] <= dport <= h["dport"][1]) != h["dport_not"]))

    def search(self, c, start, last):
        length = len(c.pattern)
        if start > last:
            return None
        pattern = bytes(fold(b) for b in c.pattern) if c.nocase else c.pattern
        block = start
        while block <= last:
            self.charge(1)
            for p in range(block, min(block + 15, last) + 1):
                data = bytes(self.frame.byte(q) for q in range(p, p + length))
                if c.nocase:
                    data = bytes(fold(b) for b in data)
                if data[0] != pattern[0] or (length >= 2 and data[1] != pattern[1]):
                    continue
                self.charge((length + 15) // 16)
                if data == pattern:
                    return p
            block += 16
        return None

    def window(self, c, cursor, variables):
        P, N = len(self.frame.prefix), len(self.frame.payload)
        offset = self.offset_of(c, variables)
        if c.limit_var is not None:
            limit, bounded = variables[c.limit_var], True
        else:
            limit, bounded = c.limit, c.limit != 0
        begin = (cursor if c.relative else 0) + offset
        end = begin + limit if bounded else N
        start = max(begin, -P)
        last = min(end, N) - len(c.pattern)
        return start, last

    @staticmethod
    def offset_of(c, variables):
        if c.offset_var is not None:
            return variables[c.offset_var]
        if c.offset is None:
            return 0 if c.relative else -16
        return c.offset

    def walk(self, index, cursor, variables):
        options = self.rule.options
        if index == len(options):
            return True
        o = options[index]
        if isinstance(o, Content):
            start, last = self.window(o, cursor, variables)
            if o.fast:
                start = max(start, self.frame.hit_end - len(o.pattern) + 1)
                if self.frame.once:
                    last = min(last, self.frame.hit_end - len(o.pattern) + 1)
            p = self.search(o, start, last)
            while p is not None:
                if self.walk(index + 1, p + len(o.pattern), list(variables)):
                    return True
                p = self.search(o, p + 1, last)
            return False
        self.charge(1)
        result = self.byte_op(o, cursor, variables)
        if result is None:
            return False
        cursor, variables = result
        return self.walk(index + 1, cursor, variables)

    def byte_op(self, o, cursor, variables):
        P, N = len(self.frame.prefix), len(self.frame.payload)
        pos = (cursor if o.relative else 0) + o.offset
        if pos < -P or pos + o.bytes > N:
            return None
        raw = [self.frame.byte(q) for q in range(pos, pos + o.bytes)]
        if o.fmt == BINARY:
            x = int.from_bytes(bytes(raw), "little" if o.little else "big")
        else:
            base = {DECIMAL: 10, HEX: 16, OCTAL: 8}[o.fmt]
            x = 0
            for b in raw:
                ch = chr(b).lower()
                if ch not in "0123456789abcdef"[:base]:
                    return None
                x = (x * base + int(ch, 16)) & 0xFFFFFFFF
        if o.kind == OP_BTEST:
            v = variables[o.value_var] if o.value_var is not None else o.value
            result = [x < v, x > v, x == v, (x & v) != 0, (x ^ v) != 0, x <= v, x >= v][o.operator]
            return (cursor, variables) if result != o.negate else None
        v = (x << o.shift) & 0xFFFFFFFF
        if o.align:
            step = 2 if o.align == 1 else 4
            v = ((v + step - 1) // step * step) & 0xFFFFFFFF
        if o.kind == OP_BEXT:
            variables = list(variables)
            variables[o.variable] = v
            return pos + o.bytes, variables
        target = (v if o.from_beginning else pos + o.bytes + v) + o.post_offset
        if not -P <= target <= N:
            return None
        return target, variables


# cases

def fast_hit(rule, frame):
    """End of the first occurrence, ending at 0 or later, of the fingerprint.

    The frame is marked once when the fingerprint has no other such occurrence.
    """
    fast = [o for o in rule.options if isinstance(o, Content) and o.fast]
    if not fast:
        return 0
    finger = bytes(fold(b) for b in fast[0].pattern[-4:])
    data = bytes(fold(b) for b in frame.prefix + frame.payload)
    P = len(frame.prefix)
    ends = [end - P for end in range(max(3, P), len(data)) if data[end - 3:end + 1] == finger]
    frame.once = len(ends) == 1
    return ends[0] if ends else 0


def directed():
    out = []
    text = b"GET /index.html HTTP/1.1\r\nHost: example\r\nUser-Agent: curl 7.1\r\nContent-Length: 0042\r\n\r\n"

    def add(name, rule, frame):
        frame.hit_end = fast_hit(rule, frame)
        out.append((name, rule, frame))

    plain = Frame(b"", text)
    add("rule only", Rule(1, []), plain)
    add("protocol udp on tcp", Rule(2, [], protocol=2), plain)
    add("protocol tcp", Rule(3, [], protocol=1), plain)
    header = dict(saddr=0x0A000000, sprefix=8, saddr_not=False, daddr=0xC0A80000, dprefix=16,
                  daddr_not=False, sport=(1024, 65535), sport_not=False, dport=(80, 80), dport_not=False)
    add("header match", Rule(4, [Content(b"HTTP", fast=True)], header=header), plain)
    for key, value in [("saddr_not", True), ("daddr", 0xC0A90000), ("sport", (0, 1023)), ("dport_not", True),
                       ("sprefix", 32)]:
        h = dict(header)
        h[key] = value
        add("header " + key, Rule(5, [Content(b"HTTP", fast=True)], header=h), plain)
    add("content", Rule(10, [Content(b"index", fast=True)]), plain)
    add("content absent", Rule(11, [Content(b"indexx", fast=True)]), plain)
    add("case exact fails", Rule(12, [Content(b"user-agent", fast=True)]), plain)
    add("nocase", Rule(13, [Content(b"user-AGENT", fast=True, nocase=True)]), plain)
    add("offset depth", Rule(14, [Content(b"GET", offset=0, limit=3), Content(b"HTTP/1.1", fast=True)]), plain)
    add("depth too short", Rule(15, [Content(b"index", offset=0, limit=8, fast=True)]), plain)
    add("distance within", Rule(16, [Content(b"Host", fast=True), Content(b"example", relative=True, offset=2,
                                                                                   limit=7)]), plain)
    add("within too short", Rule(17, [Content(b"Host", fast=True), Content(b"example", relative=True, offset=2,
                                                                                    limit=6)]), plain)
    add("long content", Rule(18, [Content(text[20:70], fast=True)]), plain)
    add("long content miss", Rule(19, [Content(text[20:69] + b"!", fast=True)]), plain)

    # negative positions through the prefix
    pre = Frame(b"xxxxxx--boundary", b"--tail of the segment 1234")
    add("straddle", Rule(20, [Content(b"--boundary--tail", fast=True)]), pre)
    add("prefix only", Rule(21, [Content(b"xx--", offset=-16), Content(b"tail", fast=True)]), pre)
    add("prefix byte_test", Rule(22, [Content(b"tail", fast=True), ByteOp(OP_BTEST, 1, offset=-3, value=ord('a'))]),
        pre)
    add("prefix jump", Rule(23, [Content(b"tail", fast=True),
                                  ByteOp(OP_BJUMP, 1, offset=0, from_beginning=True, post_offset=-58),
                                  Content(b"--", relative=True)]), pre)

    # backtracking: the first candidate of each content is wrong
    bt = Frame(b"", b"key=1;key=2;key=3;val=9;key=4;val=7" + bytes(20))
    add("backtrack", Rule(30, [Content(b"key=", fast=True), ByteOp(OP_BTEST, 1, relative=True, fmt=DECIMAL,
                                                                          operator=EQ, value=4)]), bt)
    add("backtrack relative", Rule(31, [Content(b"key=", fast=True), Content(b";val=7", relative=True, limit=8)]),
        bt)
    add("backtrack exhausted", Rule(32, [Content(b"key=", fast=True), Content(b";val=8", relative=True)]), bt)
    once = Frame(b"", b"head token=5 tail" + bytes(200))
    add("fast content once", Rule(33, [Content(b"token", fast=True), Content(b"=6", relative=True, limit=2)]), once)

    # byte options
    nums = Frame(b"", bytes([0x12, 0x34, 0x56, 0x78, 0x9a]) + b" 00123 ff7E 0777 x9 4096" + bytes([0, 0, 0, 8]) + b"ABCDEFGHIJKLMNOP")
    for name, op in [
        ("be16 eq", ByteOp(OP_BTEST, 2, operator=EQ, value=0x1234)),
        ("le16 eq", ByteOp(OP_BTEST, 2, little=True, operator=EQ, value=0x3412)),
        ("be32 gt", ByteOp(OP_BTEST, 4, operator=GT, value=0x12345677)),
        ("le32 lt", ByteOp(OP_BTEST, 4, little=True, operator=LT, value=0x78563412)),
        ("and", ByteOp(OP_BTEST, 1, offset=4, operator=AND, value=0x80)),
        ("xor zero", ByteOp(OP_BTEST, 1, offset=4, operator=XOR, value=0x9a)),
        ("le ge", ByteOp(OP_BTEST, 1, offset=1, operator=LE, value=0x34)),
        ("ge negated", ByteOp(OP_BTEST, 1, offset=1, operator=GE, value=0x35, negate=True)),
        ("decimal", ByteOp(OP_BTEST, 5, fmt=DECIMAL, offset=6, value=123)),
        ("hex", ByteOp(OP_BTEST, 4, fmt=HEX, offset=12, value=0xff7e)),
        ("octal", ByteOp(OP_BTEST, 4, fmt=OCTAL, offset=17, value=0o777)),
        ("bad digit", ByteOp(OP_BTEST, 2, fmt=DECIMAL, offset=22, operator=GE, value=0)),
        ("past end", ByteOp(OP_BTEST, 4, offset=len(nums.payload) - 3, operator=GE, value=0)),
        ("ten digits", ByteOp(OP_BTEST, 10, fmt=DECIMAL, offset=5, operator=GE, value=0)),
    ]:
        add("byte_test " + name, Rule(40, [op]), nums)
    add("extract then test", Rule(41, [ByteOp(OP_BEXT, 4, offset=29, variable=1, shift=2),
                                        ByteOp(OP_BTEST, 1, offset=0, operator=LT, value_var=1)]), nums)
    add("extract align", Rule(42, [ByteOp(OP_BEXT, 1, offset=0, variable=0, align=2, shift=0),
                                    ByteOp(OP_BTEST, 1, offset=0, operator=EQ, value_var=0, negate=True)]), nums)
    add("extract offset", Rule(43, [ByteOp(OP_BEXT, 4, offset=29, variable=0),
                                     Content(b"ABC", offset_var=0), Content(b"EFG", relative=True, limit_var=0)]),
        nums)
    add("jump", Rule(44, [ByteOp(OP_BJUMP, 1, offset=32, align=2, post_offset=-1),
                          ByteOp(OP_BTEST, 1, relative=True, value=ord('H'))]), nums)
    add("jump out", Rule(45, [ByteOp(OP_BJUMP, 4, offset=0)]), nums)
    add("jump shift", Rule(46, [ByteOp(OP_BJUMP, 1, offset=32, shift=1, from_beginning=True),
                                ByteOp(OP_BTEST, 1, relative=True, value=ord(' '))]), nums)

    # values far past the payload
    big = Frame(b"", b"\x00\x00\x80\x00" + b"0123456789abcdef" + b"\xff\xff\xff\xf0" + b"abcabc")
    add("jump far back", Rule(47, [ByteOp(OP_BJUMP, 4, offset=0, from_beginning=True, post_offset=-32758),
                                   ByteOp(OP_BTEST, 1, relative=True, value=ord('6'))]), big)
    add("jump wraps", Rule(48, [ByteOp(OP_BJUMP, 4, offset=20, post_offset=20)]), big)
    add("offset far", Rule(49, [ByteOp(OP_BEXT, 4, offset=0, variable=0), Content(b"abc", offset_var=0)]), big)
    add("limit far", Rule(53, [ByteOp(OP_BEXT, 4, offset=20, variable=1),
                               Content(b"abc", offset=-16, limit_var=1)]), big)

    # step budget: long candidates everywhere, then byte tests up to the limit
    flood = Frame(b"", b"a" * 1071)
    pattern = b"a" * 63 + b"b"
    base = Model(Rule(0, [Content(pattern)]), flood)
    assert base.run() == NOMATCH
    spare = STEP_BUDGET - base.steps
    assert 0 <= spare < 40, spare
    always = ByteOp(OP_BTEST, 1, operator=GE, value=0)
    add("budget exact", Rule(50, [always] * spare + [Content(pattern)]), flood)
    add("budget exceeded", Rule(51, [always] * (spare + 1) + [Content(pattern)]), flood)
    deep = Rule(52, [Content(b"a"), Content(b"a", relative=True), Content(b"ab", relative=True)])
    add("budget deep", deep, Frame(b"", b"a" * 400))

    # cancelled while running and while the program is still copied
    for delay in (2, 2, 3, 3, 3, 300, 308):
        add("cancel running", Rule(60, deep.options), Frame(b"", b"a" * 400))
        out[-1][2].cancel_after = delay
    add("cancel loading", Rule(61, deep.options), Frame(b"", b"a" * 400))
    out[-1][2].cancel_after = 1

    # Grants are withheld from the start of these cases until their cancels, so each
    # cancel finds its request waiting for a grant or queued behind another. The fast
    # contents ask for two lines ahead of the search, and the search at offset 10 asks
    # for lines 0 and 1 together.
    spread = b"x" * 30 + b"needle" + b"y" * 70
    add("cancel waiting two lines", Rule(62, [Content(b"needle", fast=True)]), Frame(b"", spread))
    out[-1][2].cancel_after, out[-1][2].hold = 90, 1
    add("cancel queued two lines", Rule(63, [Content(b"needle", fast=True)]), Frame(b"", spread))
    out[-1][2].cancel_after, out[-1][2].hold = 60, 1
    add("cancel queued search", Rule(64, [Content(b"zzzz", offset=10)]), Frame(b"", b"y" * 100))
    out[-1][2].cancel_after, out[-1][2].hold = 30, 1
    # one line of the request granted, the other withheld until the cancel
    add("cancel between two lines", Rule(65, [Content(b"needle", fast=True)]), Frame(b"", spread))
    out[-1][2].cancel_after, out[-1][2].hold = 160, 2
    return out


def random_case(rng, index):
    alphabet = b"abAB:;1"
    length = rng.choice([20, 60, 200, 700, 1460])
    payload = bytes(rng.choice(alphabet) for _ in range(length))
    prefix = bytes(rng.choice(alphabet) for _ in range(rng.choice([0, 0, 5, 16])))
    options = []
    used = 0
    for _ in range(rng.randint(1, 4)):
        kind = rng.random()
        if kind < 0.7:
            size = rng.choice([1, 2, 3, 4, 5, 8, 17, 20])
            start = rng.randrange(0, max(1, length - size))
            pattern = bytearray(payload[start:start + size])
            if rng.random() < 0.3:
                pattern[-1] = rng.choice(alphabet)
            relative = bool(options) and rng.random() < 0.6
            if relative:
                offset = rng.choice([None, 0, 1, -2, 5])
                limit = rng.choice([0, 0, size, size + 4, 40])
            else:
                offset = rng.choice([None, None, 0, 10, -8])
                limit = rng.choice([0, 0, size + 30, 300])
            nocase = rng.random() < 0.3
            if nocase:
                pattern = bytes(b ^ 0x20 if chr(b).isalpha() and rng.random() < 0.5 else b for b in pattern)
            options.append(Content(bytes(pattern), nocase=nocase, relative=relative, offset=offset, limit=limit))
            used += 1
        else:
            options.append(ByteOp(OP_BTEST, rng.choice([1, 2]), relative=rng.random() < 0.5,
                                  offset=rng.randrange(-4, 8), operator=rng.randrange(7),
                                  value=rng.randrange(0, 0x80)))
    contents = [o for o in options if isinstance(o, Content) and len(o.pattern) >= 4]
    if contents:
        rng.choice(contents).fast = True
    rule = Rule(1000 + index, options)
    frame = Frame(prefix, payload)
    frame.hit_end = fast_hit(rule, frame)
    return ("random %d" % index, rule, frame)


def load_case(rng, index, scan=False):
    """A program shaped like the reference mix: header, four contents, two byte tests.

    With scan the header is left out and the first content scans from the
    start of the payload, which trades copy words for steps.
    """
    words = [b"user", b"pass", b"admin", b"login", b"token", b"session", b"cookie", b"secret"]
    filler = bytes(rng.choice(b"abcdefghijklmnopqrstuvwxyz0123456789 =&") for _ in range(1460))
    payload = bytearray(filler)
    picks = rng.sample(words, 4)
    at = rng.randrange(100, 200) if scan else rng.randrange(100, 1200)
    gap = 0
    for w in picks:
        payload[at:at + len(w)] = w
        gap = rng.randrange(2, 12)
        at += len(w) + gap
    payload[at:at + 4] = b"0042"
    header = dict(saddr=0x0A000000, sprefix=8, saddr_not=False, daddr=0, dprefix=0, daddr_not=False,
                  sport=(0, 65535), sport_not=False, dport=(80, 80), dport_not=False)
    options = [Content(picks[0], fast=not scan)]
    for w in picks[1:]:
        options.append(Content(w, relative=True, limit=len(w) + 12))
    options.append(ByteOp(OP_BTEST, 4, fmt=DECIMAL, relative=True, offset=gap, operator=GE, value=0))
    options.append(ByteOp(OP_BTEST, 1, relative=True, offset=0, operator=GT, value=0))
    rule = Rule(5000 + index, options, protocol=1, header=None if scan else header)
    frame = Frame(b"", bytes(payload))
    frame.hit_end = fast_hit(rule, frame)
    return ("load %d" % index, rule, frame)


def light_cases(rng, count, density=64):
    """Frames of 64 to 1,518 bytes carrying density programs per KB of payload.

    Each hit is an 8-byte fast content with three rules behind it, each adding
    a relative content of four bytes within 12 that is not there, so every
    program searches on for its fast content to the end of the payload.
    """
    letters = b"abcdefghijklmnopqrstuvwxyz"
    cases = []
    debt = 0.0
    while len(cases) < count:
        room = rng.randint(64, 1518) - 42
        debt += density * room / 1024
        patterns = []
        used = 0
        while debt >= 1.5 and used + 8 <= room:
            patterns.append(bytes(rng.choice(letters) for _ in range(8)))
            used += 20
            debt -= 3
        if not patterns:
            continue
        payload = bytearray(rng.randrange(256) for _ in range(room))
        at = rng.randint(0, room - (used - 12))
        for pattern in patterns:
            payload[at:at + 8] = pattern
            at += 20
        for pattern in patterns:
            for member in range(3):
                index = len(cases)
                options = [Content(pattern, fast=True),
                           Content(bytes(rng.randrange(256) for _ in range(4)), relative=True, offset=0, limit=12)]
                frame = Frame(b"", bytes(payload), tcp=False)
                rule = Rule(7000 + index, options)
                frame.hit_end = fast_hit(rule, frame)
                cases.append(("light %d" % index, rule, frame))
    return cases[:count]


def switch_pair():
    """A scan resumed after a thread of another frame has found its fast-content window short.

    The testbench holds back one line of the scan while the other thread runs
    its byte tests and reaches its fast content, whose window ends before its
    only hit, and cancels that thread one cycle later in each round.
    """
    rng = random.Random(11)
    filler = b"acdefghijklmnopqrstuvwxyz ="
    payload = bytearray(rng.choice(filler) for _ in range(329))
    payload[266:276] = b"406125805c"
    payload[289:293] = b"bbbB"
    scan = Rule(80, [Content(b"bbbB", nocase=True), Content(b"406125805", fast=True, offset=16),
                     ByteOp(OP_BEXT, 1, fmt=HEX, relative=True, shift=3, variable=0),
                     ByteOp(OP_BEXT, 1, relative=True, offset=3, variable=1)])
    first = Frame(b"", bytes(payload))
    first.hit_end = fast_hit(scan, first)

    payload = bytearray(rng.choice(filler) for _ in range(220))
    payload[203:207] = b"7193"
    tests = [ByteOp(OP_BTEST, 1, offset=200 + 4 * i, operator=GE, value=0) for i in range(4)]
    short = Rule(81, tests + [Content(b"7193", fast=True, offset=0, limit=40)])
    second = Frame(b"", bytes(payload))
    second.hit_end = fast_hit(short, second)
    assert (first.hit_end, second.hit_end, second.once) == (274, 206, True)
    assert Model(scan, first).run() == MATCH and Model(short, second).run() == NOMATCH
    return [("switch scan", scan, first), ("switch short window", short, second)]


def emit(cases, path):
    line = 0
    with open(path, "w") as f:
        for number, (name, rule, frame) in enumerate(cases):
            model = Model(rule, frame)
            outcome = model.run() if not frame.cancel_after else CANCELLED
            words = rule.words()
            P, N = len(frame.prefix), len(frame.payload)
            lines = 1 + (N + 15) // 16
            if line % 2048 + lines > 2048:
                line = (line + 2048 - line % 2048) % 8192
            port, pfx_line = line // 2048, line % 2048
            src, dst, sport, dport = frame.tuple
            f.write("case %d %d %d %d %d %d %d %d %08x %08x %04x %04x %d %d %d %d %d %d %d %d %d # %s\n" % (
                number, port, number & 0xFFFF, pfx_line, P, N, frame.hit_end, int(frame.tcp),
                src, dst, sport, dport, outcome, model.steps, len(words), lines, rule.sid, int(rule.drop),
                frame.cancel_after, frame.hold, int(frame.once), name))
            for w in words:
                f.write("w %09x\n" % w)
            image = bytes(16 - P) + frame.prefix + frame.payload
            image += bytes(-len(image) % 16)
            for k in range(lines):
                chunk = image[16 * k:16 * k + 16]
                f.write("l %04x %s\n" % ((port << 11) | ((pfx_line + k) % 2048), chunk[::-1].hex()))
            line += lines
            line %= 8192


def main():
    path = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 300
    rng = random.Random(7)
    if len(sys.argv) > 3 and sys.argv[3] in ("load", "scan"):
        cases = [load_case(rng, i, sys.argv[3] == "scan") for i in range(count)]
    elif len(sys.argv) > 3 and sys.argv[3] == "light":
        cases = light_cases(rng, count)
    else:
        cases = directed() + [random_case(rng, i) for i in range(count)] + light_cases(rng, 24) + switch_pair()
    emit(cases, path)
    outcomes = [Model(r, f).run() if not f.cancel_after else CANCELLED for _, r, f in cases]
    print("%d cases, %d match, %d no match, %d incomplete, %d cancelled" % (
        len(cases), outcomes.count(MATCH), outcomes.count(NOMATCH), outcomes.count(INCOMPLETE),
        outcomes.count(CANCELLED)))


if __name__ == "__main__":
    main()
