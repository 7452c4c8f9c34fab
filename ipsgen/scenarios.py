import random
from collections import Counter

from ipsmodel.flow import bucket_of
from ipsmodel.rules import Content
from ipsmodel.semantics import MATCH, Buffer, BudgetExceeded, Evaluation, evaluate, scan_fingerprints

from .frames import ACK, ETH_ARP, ETH_LOCAL, PSH, SYN, Flow, address, ethernet, ipv4, tcp

PORTS = 4
GAP = 12
MAX_PAYLOAD = 1460
FILLERS = (0xEE, 0x00, 0x7E, 0xA5, 0x5A, 0xC3, 0x3C, 0xB7)
CLIENT_NET = address("192.168.0.0")
SERVER_NET = address("10.0.0.0")
PREAMBLE_FCS = 12


class Traffic:
    def __init__(self, name, seed, variant):
        self.name = name
        self.seed = seed
        self.variant = variant
        self.ports = [[] for _ in range(PORTS)]
        self.classes = [[] for _ in range(PORTS)]
        self.notes = {}
        self.expect = []

    def add(self, port, data, label, kind="G", gap=GAP):
        self.ports[port].append((gap, kind, bytes(data)))
        self.classes[port].append(label)
        return len(self.ports[port]) - 1

    def time(self, port):
        return sum(gap + PREAMBLE_FCS + len(data) for gap, _, data in self.ports[port])

    def align(self, extra=GAP):
        """returns the gaps that start the next frame of every port together"""
        times = [self.time(p) for p in range(PORTS)]
        start = max(times) + extra
        return [start - t for t in times]

    def expect_alert(self, port, index, sid, alert=True):
        self.expect.append({"port": port, "frame": index, "sid": sid, "alert": alert})

    def expect_verdict(self, port, index, forward):
        self.expect.append({"port": port, "frame": index, "forward": forward})

    def describe(self, detail_limit=5000):
        total = sum(len(p) for p in self.ports)
        summary = {
            "scenario": self.name,
            "seed": self.seed,
            "variant": self.variant,
            "frames": [len(p) for p in self.ports],
            "classes": [dict(sorted(Counter(c).items())) for c in self.classes],
            "notes": self.notes,
        }
        # stated verdicts are kept whatever the size, because the runner checks them
        if total <= detail_limit:
            summary["frame_classes"] = self.classes
            summary["expect"] = self.expect
        else:
            summary["expect"] = [entry for entry in self.expect if "forward" in entry]
            summary["expect_count"] = len(self.expect)
        return summary


def rule_filler(rule):
    used = set()
    for option in rule.options:
        if isinstance(option, Content):
            used.update(option.pattern)
            used.update(option.pattern.lower())
            used.update(option.pattern.upper())
    for byte in FILLERS:
        if byte not in used and not 0x30 <= byte <= 0x39:
            return byte
    return 0xEE


def pick_address(rng, rule_address, fallback):
    if rule_address.prefix == 0:
        if rule_address.negated:
            return None
        return fallback | rng.randrange(1, 1 << 16)
    host_bits = 32 - rule_address.prefix
    inside = rule_address.network & ~((1 << host_bits) - 1) & 0xFFFFFFFF
    if not rule_address.negated:
        return inside | (rng.randrange(1, 1 << host_bits) if host_bits else 0)
    flipped = inside ^ (1 << (host_bits + rng.randrange(rule_address.prefix)))
    return flipped | (rng.randrange(1, 1 << host_bits) if host_bits else 0)


def pick_port(rng, rule_port, fallback):
    low, high = rule_port.low, rule_port.high
    if not rule_port.negated:
        if (low, high) == (0, 65535):
            return fallback
        return rng.randint(max(low, 1), high) if high >= 1 else 0
    outside = []
    if low > 1:
        outside.append((1, low - 1))
    if high < 65535:
        outside.append((high + 1, 65535))
    if not outside:
        return None
    first, last = rng.choice(outside)
    return rng.randint(first, last)


def flow_for(rule, rng, sport=None):
    src = pick_address(rng, rule.src, CLIENT_NET)
    dst = pick_address(rng, rule.dst, SERVER_NET)
    sport_value = pick_port(rng, rule.sport, sport if sport is not None else rng.randint(1024, 65535))
    dport_value = pick_port(rng, rule.dport, rng.choice((80, 443, 502, 8080)))
    if None in (src, dst, sport_value, dport_value):
        return None
    proto = 17 if rule.proto == "udp" else 6
    return Flow(src, dst, sport_value, dport_value, seq=rng.randrange(1 << 32), proto=proto)


def encode_value(option, value):
    if value < 0:
        return None
    if option.base:
        digits = {10: "0123456789", 16: "0123456789abcdef", 8: "01234567"}[option.base]
        text = ""
        for _ in range(option.count):
            text = digits[value % option.base] + text
            value //= option.base
        return None if value else text.encode()
    if value >= 1 << (8 * option.count):
        return None
    return value.to_bytes(option.count, "little" if option.little else "big")


def satisfying(option, operand, inside):
    top = option.base ** option.count - 1 if option.base else (1 << (8 * option.count)) - 1
    want = inside != option.negate
    operator = option.operator
    if operator == "<":
        value = operand - 1 if want else operand
    elif operator == ">":
        value = operand + 1 if want else operand
    elif operator == "<=":
        value = operand if want else operand + 1
    elif operator == ">=":
        value = operand if want else operand - 1
    elif operator == "=":
        value = operand if want else operand + 1
    elif operator == "&":
        value = operand & top if want else 0
        if want and not value:
            return None
    else:
        value = operand ^ 1 if want else operand
    if not 0 <= value <= top:
        return None
    return value


class Witness:
    """places the options of a rule from its first position onwards"""

    def __init__(self, rule, target=None, side=True):
        self.rule = rule
        self.target = target
        self.side = side
        self.bytes = {}
        self.cursor = 0
        self.variables = {}
        self.end = None
        self.valid = True
        self.hit_target = False

    def write(self, position, data):
        if position < 0 or position + len(data) > MAX_PAYLOAD:
            self.valid = False
            return
        for offset, byte in enumerate(data):
            old = self.bytes.get(position + offset)
            if old is not None and old != byte:
                self.valid = False
                return
            self.bytes[position + offset] = byte

    def value(self, x):
        return self.variables[x] if isinstance(x, str) else x

    def uses_as_limit(self, name):
        for option in self.rule.options:
            if isinstance(option, Content) and name in (option.depth, option.within):
                return len(option.pattern)
        return 0

    def place_content(self, index, content):
        length = len(content.pattern)
        if content.relative:
            start = self.cursor + (self.value(content.distance) if content.distance is not None else 0)
            start = max(start, 0)
            limit = self.value(content.within) if content.within is not None else None
            first_name, limit_name = "distance", "within"
            lower = self.cursor + (self.value(content.distance) if content.distance is not None else 0)
        else:
            start = self.value(content.offset) if content.offset is not None else 0
            limit = self.value(content.depth) if content.depth is not None else None
            first_name, limit_name = "offset", "depth"
            lower = start
        position = max(start, 0)
        if self.target == (index, first_name):
            self.hit_target = True
            position = lower if self.side else lower - 1
        elif self.target == (index, limit_name) and limit is not None:
            self.hit_target = True
            position = lower + limit - length + (0 if self.side else 1)
        if position < 0:
            self.valid = False
            return
        while self.valid and any(self.bytes.get(position + k, b) != b
                                 for k, b in enumerate(content.pattern)):
            if self.target and self.target[0] == index:
                self.valid = False
                return
            position += 1
        self.write(position, content.pattern)
        self.cursor = position + length

    def place_byte(self, index, option):
        position = (self.cursor if option.relative else 0) + option.offset
        if option.kind == "byte_test":
            operand = self.value(option.value)
            inside = not (self.target == (index, "value") and not self.side)
            if self.target == (index, "value"):
                self.hit_target = True
            value = satisfying(option, operand, inside)
        elif option.kind == "byte_extract":
            need = self.uses_as_limit(option.name)
            goal = need + 8 if need else 6
            value = max(1, -(-goal // option.multiplier))
        else:
            value = 2
        data = None if value is None else encode_value(option, value)
        if data is None:
            self.valid = False
            return
        self.write(position, data)
        if option.kind == "byte_test":
            if self.target == (index, "end"):
                self.hit_target = True
                self.end = position + option.count - (0 if self.side else 1)
            return
        scaled = (value * option.multiplier) & 0xFFFFFFFF
        if option.align:
            scaled = -(-scaled // option.align) * option.align
        if option.kind == "byte_extract":
            self.variables[option.name] = scaled
            self.cursor = position + option.count
            return
        cursor = scaled if option.from_beginning else position + option.count + scaled
        self.cursor = cursor + option.post_offset
        if self.cursor < 0:
            self.valid = False
        if self.target == (index, "end"):
            self.hit_target = True
            self.end = self.cursor - (0 if self.side else 1)

    def build(self, filler, slack=8):
        for index, option in enumerate(self.rule.options):
            if not self.valid:
                return None
            if isinstance(option, Content):
                self.place_content(index, option)
            else:
                self.place_byte(index, option)
        if not self.valid or (self.target is not None and not self.hit_target):
            return None
        written = max(self.bytes) + 1 if self.bytes else 0
        if self.end is not None:
            if written > self.end:
                return None
            length = self.end
        else:
            length = max(written, self.cursor) + slack
        if length > MAX_PAYLOAD or length < 1:
            return None
        payload = bytearray([filler]) * length
        for position, byte in self.bytes.items():
            if position < length:
                payload[position] = byte
        return bytes(payload)


def limit_targets(rule):
    targets = []
    options = rule.options
    for index, option in enumerate(options):
        if isinstance(option, Content):
            for name in ("offset", "depth", "distance", "within"):
                if getattr(option, name) is not None:
                    targets.append((index, name))
        elif option.kind == "byte_test":
            targets.append((index, "value"))
        if not isinstance(option, Content) and option.kind in ("byte_test", "byte_jump"):
            if index == len(options) - 1:
                targets.append((index, "end"))
    return targets


def rule_outcome(rule, fingerprints, payload, tuple_, tcp_frame, prefix=b""):
    buffer = Buffer(prefix, payload)
    hits, _ = scan_fingerprints(buffer, fingerprints)
    for fingerprint, hit_end in hits:
        if fingerprint == rule.fingerprint:
            return evaluate(rule, buffer, hit_end, tuple_, tcp_frame)[0] == MATCH
    return False


class PortCycle:
    def __init__(self):
        self.next = 0

    def __call__(self):
        port = self.next
        self.next = (self.next + 1) % PORTS
        return port


def flow_port_counter(rng):
    value = rng.randrange(20000, 40000)
    while True:
        value = value + 1 if value < 65000 else 1024
        yield value


def first_segment(flow, payload):
    return flow.segment(payload) if flow.proto == 6 else flow.packet(payload)


# scenarios

def nearmiss(rules, rng, traffic, options):
    fingerprints = rules.by_fingerprint()
    port = PortCycle()
    ports = flow_port_counter(rng)
    made = Counter()
    for rule in rules.rules[:options.limit or None]:
        filler = rule_filler(rule)
        cases = [(None, True)] + [(t, s) for t in limit_targets(rule) for s in (True, False)]
        for target, side in cases:
            payload = Witness(rule, target, side).build(filler)
            if payload is None:
                made["skipped"] += 1
                continue
            flow = flow_for(rule, rng, next(ports))
            if flow is None:
                made["unmatchable header"] += 1
                break
            matched = rule_outcome(rule, fingerprints, payload, flow.tuple, flow.proto == 6)
            what = "witness" if target is None else f"{target[1]} {'inside' if side else 'outside'}"
            made[f"{what} {'match' if matched else 'no match'}"] += 1
            p = port()
            index = traffic.add(p, first_segment(flow, payload), f"nearmiss {what}")
            traffic.expect_alert(p, index, rule.sid, matched)
    traffic.notes["cases"] = dict(sorted(made.items()))


def straddle_rules(rules, limit):
    chosen = []
    for rule in rules.rules:
        fast = rule.fast
        if rule.proto == "udp" or fast.relative or fast.offset is not None or fast.depth is not None:
            continue
        if len(rule.options) != 1:
            continue
        chosen.append(rule)
    chosen.sort(key=lambda r: (len(r.fast.pattern), r.action != "alert", r.sid))
    if len(chosen) <= limit:
        return chosen
    step = len(chosen) / limit
    return [chosen[int(k * step)] for k in range(limit)]


def straddle(rules, rng, traffic, options):
    fingerprints = rules.by_fingerprint()
    port = PortCycle()
    ports = flow_port_counter(rng)
    made = Counter()
    for rule in straddle_rules(rules, options.limit or 40):
        filler = rule_filler(rule)
        pattern = rule.fast.pattern
        for split in range(1, len(pattern)):
            flow = flow_for(rule, rng, next(ports))
            if flow is None:
                break
            lead = bytes([filler]) * rng.randint(0, 24)
            first = lead + pattern[:split]
            second = pattern[split:] + bytes([filler]) * 8
            p = port()
            traffic.add(p, flow.segment(first), f"straddle head {split}")
            index = traffic.add(p, flow.segment(second), f"straddle tail {split}")
            prefix = first[-16:]
            matched = rule_outcome(rule, fingerprints, second, flow.tuple, True, prefix)
            made["found" if matched else "beyond tail"] += 1
            traffic.expect_alert(p, index, rule.sid, matched)
    traffic.notes["splits"] = dict(made)


def pattern_rules(rules):
    candidates = straddle_rules(rules, 400)
    if not candidates:
        raise SystemExit("no single-content TCP rule without position limits in the rule file")
    return candidates


def reorder(rules, rng, traffic, options):
    candidates = pattern_rules(rules)
    port = PortCycle()
    ports = flow_port_counter(rng)
    for number in range(options.limit or 60):
        rule = candidates[number % len(candidates)]
        flow = flow_for(rule, rng, next(ports))
        if flow is None:
            continue
        filler = bytes([rule_filler(rule)])
        pattern = rule.fast.pattern
        p = port()
        split = max(1, len(pattern) // 2)
        pieces = [filler * 20 + pattern[:split], pattern[split:] + filler * 10 + pattern[:split],
                  pattern[split:] + filler * 12, filler * 16 + pattern + filler * 4]
        # every seventh flow wraps its sequence numbers inside the second piece
        seq = (1 << 32) - len(pieces[0]) - 3 if number % 7 == 3 else flow.seq
        starts = []
        for piece in pieces:
            starts.append(seq)
            seq = (seq + len(piece)) & 0xFFFFFFFF
        case = number % 6
        if case == 0:
            order, label = [0, 2, 1, 3], "out of order"
        elif case == 1:
            order, label = [0, 1, 1, 2, 3], "duplicate"
        elif case == 2:
            order, label = [0, 1, 2, 1, 3], "retransmission"
        elif case == 3:
            order, label = [0, 1, "overlap", 2, 3], "overlap"
        elif case == 4:
            order, label = [0, 2, 3, 1], "gap then fill"
        else:
            order, label = [0, "ack", 1, "syn", 2, 3], "ack and syn restart"
        for item in order:
            if item == "ack":
                frame = flow.packet(b"", seq=starts[1], flags=ACK)
            elif item == "syn":
                frame = flow.packet(b"", seq=starts[2] - 1, flags=SYN)
            elif item == "overlap":
                frame = flow.packet(pieces[1][-6:] + pieces[2][:6], seq=starts[2] - 6)
            else:
                frame = flow.packet(pieces[item], seq=starts[item])
            traffic.add(p, frame, f"reorder {label}")


def solve_bucket(base, target):
    """finds the source port and the low source address bits that put a tuple in a bucket"""
    src_ip, dst_ip, _, dst_port, proto = base
    origin = (src_ip & ~0xFFFF, dst_ip, 0, dst_port, proto)
    constant = bucket_of(origin)
    columns = []
    for bit in range(32):
        if bit < 16:
            probe = (origin[0], dst_ip, 1 << bit, dst_port, proto)
        else:
            probe = (origin[0] | (1 << (bit - 16)), dst_ip, 0, dst_port, proto)
        columns.append(bucket_of(probe) ^ constant)
    rows = []
    for bit in range(32):
        rows.append((columns[bit], 1 << bit))
    basis = {}
    for value, combination in rows:
        for pivot in sorted(basis, reverse=True):
            if value >> pivot & 1:
                value ^= basis[pivot][0]
                combination ^= basis[pivot][1]
        if value:
            pivot = value.bit_length() - 1
            basis[pivot] = (value, combination)
    goal = target ^ constant
    combination = 0
    for pivot in sorted(basis, reverse=True):
        if goal >> pivot & 1:
            goal ^= basis[pivot][0]
            combination ^= basis[pivot][1]
    if goal:
        return None
    sport = combination & 0xFFFF
    low = combination >> 16
    return (origin[0] | low, dst_ip, sport, dst_port, proto)


def churn(rules, rng, traffic, options):
    flows_total = options.flows or 100000
    payload_rules = pattern_rules(rules)
    server = address("10.1.0.10")
    created = []
    for number in range(flows_total):
        src = address("172.16.0.0") | (number >> 14) << 16 | rng.randrange(1, 1 << 16)
        flow = Flow(src, server + number % 7, 1024 + number % 60000, 80, seq=rng.randrange(1 << 32))
        created.append(flow)
    for number, flow in enumerate(created):
        payload = bytes(rng.randrange(256) for _ in range(rng.randint(6, 40)))
        traffic.add(number % PORTS, flow.segment(payload), "churn first")
    sample = created[0].tuple
    fitting = [r for r in payload_rules if r.header_matches(sample, True) and r.action == "alert"]
    marker = (fitting or payload_rules)[0].fast.pattern
    traffic.notes["revisit rule"] = (fitting or payload_rules)[0].sid
    for number, flow in enumerate(created):
        if number % 3 == 0:
            traffic.add(number % PORTS, flow.segment(b"again " + marker), "churn revisit")

    collisions = options.limit or 64
    base = (address("192.168.77.1"), address("10.2.0.20"), 0, 80, 6)
    crafted = 0
    for number in range(collisions):
        target = rng.randrange(1 << 16)
        members = []
        for member in range(3):
            shifted = (base[0] + (member << 20), base[1] + number, 0, 80, 6)
            tuple_ = solve_bucket(shifted, target)
            if tuple_ is None or bucket_of(tuple_) != target:
                break
            members.append(Flow(*tuple_[:4], seq=rng.randrange(1 << 32)))
        if len(members) < 3:
            continue
        crafted += 1
        long_payload = bytes([0xEE]) * 1460
        ports_used = rng.sample(range(PORTS), 3)
        gaps = traffic.align()
        for member, flow in enumerate(members):
            payload = long_payload if member < 2 else b"collide"
            gap = gaps[ports_used[member]] + (0 if member < 2 else 200)
            traffic.add(ports_used[member], flow.segment(payload), "collision", gap=gap)
        for member, flow in enumerate(members):
            traffic.add(ports_used[member], flow.segment(b"again"), "collision again")
    traffic.notes["flows"] = flows_total
    traffic.notes["crafted buckets"] = crafted


def mixed_case(data, rng):
    return bytes((b ^ 0x20) if (0x41 <= b <= 0x5A or 0x61 <= b <= 0x7A) and rng.random() < 0.5 else b
                 for b in data)


def case(rules, rng, traffic, options):
    fingerprints = rules.by_fingerprint()
    port = PortCycle()
    ports = flow_port_counter(rng)
    chosen = [r for r in rules.rules if any(0x41 <= b <= 0x7A for b in r.fast.pattern)
              and r.proto != "udp"]
    sensitive = [r for r in chosen if not r.fast.nocase][:options.limit or 60]
    folding = [r for r in chosen if r.fast.nocase][:options.limit or 60]
    made = Counter()
    for rule in sensitive + folding:
        base = Witness(rule).build(rule_filler(rule))
        if base is None:
            continue
        start = base.find(rule.fast.pattern)
        if start < 0:
            continue
        pattern = rule.fast.pattern
        variants = {"exact": pattern, "upper": pattern.upper(), "lower": pattern.lower(),
                    "mixed": mixed_case(pattern, rng)}
        for name, text in variants.items():
            payload = base[:start] + text + base[start + len(pattern):]
            flow = flow_for(rule, rng, next(ports))
            if flow is None:
                break
            matched = rule_outcome(rule, fingerprints, payload, flow.tuple, True)
            mode = "nocase" if rule.fast.nocase else "case"
            made[f"{mode} {name} {'match' if matched else 'no match'}"] += 1
            p = port()
            index = traffic.add(p, first_segment(flow, payload), f"case {mode} {name}")
            traffic.expect_alert(p, index, rule.sid, matched)
    traffic.notes["cases"] = dict(sorted(made.items()))


def link(rules, rng, traffic, options):
    rule = pattern_rules(rules)[0]
    pattern = rule.fast.pattern
    body = b"link " + pattern + b" end"

    def fresh(**settings):
        flow = flow_for(rule, rng) or Flow("192.168.5.1", "10.3.0.1", rng.randint(1024, 65535), 80)
        for name, value in settings.items():
            setattr(flow, name, value)
        return flow

    for p in range(PORTS):
        for round_ in range(options.limit or 4):
            flow = fresh()
            src, dst, sport, dport = flow.src, flow.dst, flow.sport, flow.dport
            traffic.add(p, flow.segment(body), "tcp")
            traffic.add(p, fresh(vlan=100 + p).segment(body), "vlan tcp")
            inner = ethernet(ipv4(src, dst, 6, tcp(src, dst, sport, dport, 1, body)), vlan=200)
            traffic.add(p, inner[:12] + bytes([0x81, 0x00, 0x00, 0x05]) + inner[12:], "two vlan tags")
            optioned = fresh(ip_options=bytes([0x01] * (4 * (1 + round_ % 10))))
            traffic.add(p, optioned.segment(body), "ip options")
            traffic.add(p, ethernet(bytes(46), ETH_ARP), "arp")
            traffic.add(p, ethernet(b"local " + pattern + bytes(40), ETH_LOCAL), "non-ip")
            segment = tcp(src, dst, sport, dport, 1, body)
            traffic.add(p, ethernet(ipv4(src, dst, 6, segment, more_fragments=True)), "first fragment")
            traffic.add(p, ethernet(ipv4(src, dst, 6, body, fragment_offset=3)), "later fragment")
            traffic.add(p, flow.packet(body), "bad fcs", kind="F")
            traffic.add(p, flow.packet(body + bytes(60)), "receive error", kind="E")
            runt = ethernet(ipv4(src, dst, 6, tcp(src, dst, sport, dport, flow.seq, b"")), pad=False)
            traffic.add(p, runt, "runt")
            traffic.add(p, ethernet(bytes(30), ETH_LOCAL, pad=False), "short runt")
            full = fresh()
            traffic.add(p, full.segment(bytes([0xEE]) * full.payload_room(1518)), "1518 bytes")
            traffic.add(p, full.segment(bytes([0xEE]) * (full.payload_room(1518) + 1)), "oversize 1519")
            tagged = fresh(vlan=300)
            room = tagged.payload_room(1522)
            traffic.add(p, tagged.segment(bytes([0xEE]) * room), "tagged 1522 bytes")
            traffic.add(p, tagged.segment(bytes([0xEE]) * (room + 1)), "tagged oversize 1523")
            traffic.add(p, ethernet(ipv4(src, dst, 6, b"", version=6)), "ip version 6")
            traffic.add(p, ethernet(ipv4(src, dst, 6, bytes(20), ihl=4)), "ihl below 5")
            traffic.add(p, ethernet(ipv4(src, dst, 6, tcp(src, dst, sport, dport, 1, body, data_offset=4))),
                        "tcp offset below 5")
            short_ip = ipv4(src, dst, 6, tcp(src, dst, sport, dport, flow.seq, body), total=200)
            traffic.add(p, ethernet(short_ip), "ip length beyond frame")
            traffic.add(p, ethernet(ipv4(src, dst, 47, body)), "gre")
            traffic.add(p, Flow(src, dst, 9000 + p, 53, proto=17).packet(body), "udp")
    traffic.notes["rule"] = rule.sid


def repeat(rules, rng, traffic, options):
    groups = rules.by_fingerprint()
    shortest = min(len(r.fast.pattern) for r in rules.rules)
    best = max((item for item in groups.items() if min(len(r.fast.pattern) for r in item[1]) == shortest),
               key=lambda item: len(item[1]))
    rule = min(best[1], key=lambda r: len(r.fast.pattern))
    unit = rule.fast.pattern
    count = options.frames or 40
    for p in range(PORTS):
        flow = flow_for(rule, rng, 4000 + p) or Flow("192.168.9.9", "10.9.9.9", 4000 + p, 80)
        normal = Flow(flow.src, flow.dst, 4100 + p, flow.dport)
        room = flow.payload_room(1518)
        body = (unit * (room // len(unit) + 1))[:room]
        for number in range(count):
            if number % 4 == 0:
                traffic.add(p, flow.segment(body), "repeated fast pattern")
            else:
                plain = rng.randint(6, normal.payload_room(1518))
                traffic.add(p, normal.segment(bytes([0xEE]) * plain), "plain")
    traffic.notes["pattern"] = unit.hex()
    traffic.notes["rules sharing the fingerprint"] = len(best[1])


def lockstep(rules, rng, traffic, options):
    candidates = pattern_rules(rules)
    sequence = []
    flows = [Flow(address("192.168.20.1") + n, address("10.4.0.1"), 5000 + n, 80) for n in range(8)]
    for number in range(options.frames or 400):
        flow = flows[number % len(flows)]
        size = rng.choice((64, 128, 256, 512, 1024, 1518))
        room = flow.payload_room(size)
        payload = bytearray([0xEE]) * room
        pattern = candidates[number % len(candidates)].fast.pattern
        if room >= len(pattern):
            at = rng.randrange(room - len(pattern) + 1)
            payload[at:at + len(pattern)] = pattern
        sequence.append(flow.segment(bytes(payload)))
    for p in range(PORTS):
        for data in sequence:
            traffic.add(p, data, "lockstep")


def backtoback(rules, rng, traffic, options):
    candidates = [r for r in pattern_rules(rules) if r.proto != "udp"]
    rule = candidates[0]
    pattern = rule.fast.pattern
    length = len(pattern)
    count = options.frames or 200
    made = Counter()
    for p in range(PORTS):
        flow = flow_for(rule, rng, 6000 + p) or Flow(address("192.168.50.1") + p, SERVER_NET + 5, 6000, 80)
        filler = bytes([rule_filler(rule)])
        split = 1
        carry = b""
        stream = bytearray()
        for number in range(count):
            size = 64 if number < count // 2 else 1518
            room = flow.payload_room(size)
            if room >= length + 2:
                head = pattern[:split] if number < count - 1 else b""
                body = carry + filler * (room - len(carry) - len(head)) + head
                carry = pattern[split:]
                split = split % (length - 1) + 1
            else:
                while len(stream) < room:
                    stream += pattern
                body = bytes(stream[:room])
                del stream[:room]
                carry = b""
            traffic.add(p, flow.segment(body), f"back to back {size}")
            made[size] += 1
    traffic.notes["rule"] = rule.sid
    traffic.notes["pattern"] = pattern.hex()
    traffic.notes["segments"] = {str(k): v for k, v in made.items()}


def load_insert(members, drop_fingerprints):
    """the bytes that make a fingerprint hit without letting a drop rule match"""
    pattern = members[0].fast.pattern
    windows = {pattern[k:k + 4].lower() for k in range(len(pattern) - 3)}
    if all(rule.action == "alert" for rule in members) and not windows & drop_fingerprints:
        return pattern
    if any(len(rule.fast.pattern) == 4 for rule in members):
        return None
    return members[0].fingerprint


def drop_match(buffer, hits, fingerprints, flow):
    for fingerprint, hit_end in hits:
        for rule in fingerprints[fingerprint]:
            if rule.action == "drop" and evaluate(rule, buffer, hit_end, flow.tuple, True)[0] == MATCH:
                return True
    return False


def repeat_unit(fingerprints):
    """the four-byte fast pattern whose repetition costs one program the most steps, taken from a
    group with a tcp flow that sets off no drop rule on that payload"""
    best = None
    for fingerprint, members in fingerprints.items():
        flows = [(rule, flow_for(rule, random.Random(rule.sid))) for rule in members
                 if rule.proto != "udp" and len(rule.fast.pattern) == 4]
        flows = [(rule, flow) for rule, flow in flows if flow is not None]
        if not flows:
            continue
        rule, flow = flows[0]
        unit = rule.fast.pattern
        payload = unit * (MAX_PAYLOAD // 4)
        buffer = Buffer(b"", payload)
        hits, _ = scan_fingerprints(buffer, fingerprints)
        if drop_match(buffer, hits, fingerprints, flow):
            continue
        steps = max(program_steps(buffer, hits, fingerprints), default=0)
        positions = sum(1 for k in range(len(payload) - 3) if payload[k:k + 4].lower() == fingerprint)
        score = (steps, positions, len(members))
        if best is None or score > best[0]:
            best = (score, unit, rule)
    if best is None:
        raise SystemExit("no four-byte fast pattern whose repetition leaves every drop rule unmatched")
    return best[1], best[2], best[0][1]


def program_steps(buffer, hits, fingerprints):
    """steps of every program that the hits dispatch, headers aside"""
    for hit in hits:
        for rule in fingerprints[hit[0]]:
            evaluation = Evaluation(rule, buffer, hit[1], once=not hit.again)
            try:
                evaluation.run(0, 0, {})
            except BudgetExceeded:
                pass
            yield evaluation.steps


def load(rules, rng, traffic, options, period=0):
    density = options.rate or (80 if traffic.variant == "sensor" else 64)
    fingerprints = rules.by_fingerprint()
    drops = {rule.fingerprint for rule in rules.rules if rule.action == "drop"}
    groups = [(fp, members, load_insert(members, drops)) for fp, members in fingerprints.items()]
    groups = [g for g in groups if g[2] is not None]
    shared = [g for g in groups if len(g[1]) >= 3] or groups
    count = options.frames or 2000
    programs = 0
    payload_bytes = 0
    debt = 0.0
    if period:
        unit, rule, positions = repeat_unit(fingerprints)
        repeats = 0
    for p in range(PORTS):
        flows = [Flow(address("192.168.30.1") + 64 * p + n, address("10.5.0.1") + n, 7000 + n, 80)
                 for n in range(32)]
        tails = [b""] * len(flows)
        if period:
            repeated = flow_for(rule, rng, 7100 + p) or Flow(address("192.168.31.1") + p, SERVER_NET + 7,
                                                             7100, 80)
            tail = b""
        for number in range(count):
            # every period-th frame carries nothing but the repeated pattern
            if period and number % period == period - 1:
                payload = unit * (MAX_PAYLOAD // 4)
                buffer = Buffer(tail, payload)
                hits, _ = scan_fingerprints(buffer, fingerprints)
                dispatched = sum(len(fingerprints[fp]) for fp, _ in hits)
                debt += density * len(payload) / 1024 - dispatched
                programs += dispatched
                payload_bytes += len(payload)
                repeats += 1
                tail = (tail + payload)[-16:]
                traffic.add(p, repeated.segment(payload), "repeated fast pattern")
                continue

            slot = number % len(flows)
            flow = flows[slot]
            size = rng.randint(64, 1518)
            room = flow.payload_room(size)
            debt += density * room / 1024
            filler = bytes(rng.randrange(256) for _ in range(room))
            inserts = []
            at = 0
            wanted = debt
            while wanted >= 1 and len(inserts) < 28:
                pool = shared if wanted > 24 else groups
                for _ in range(16):
                    _, members, data = pool[rng.randrange(len(pool))]
                    if at + len(data) <= room:
                        break
                else:
                    break
                inserts.append((at, data))
                at += len(data) + 1
                wanted -= len(members)
            while True:
                payload = bytearray(filler)
                for position, data in inserts:
                    payload[position:position + len(data)] = data
                buffer = Buffer(tails[slot], payload)
                hits, _ = scan_fingerprints(buffer, fingerprints)
                if not inserts or (len(hits) <= 30 and not drop_match(buffer, hits, fingerprints, flow)):
                    break
                inserts.pop()
            dispatched = sum(len(fingerprints[fp]) for fp, _ in hits)
            debt -= dispatched
            programs += dispatched
            payload_bytes += room
            tails[slot] = (tails[slot] + bytes(payload))[-16:]
            traffic.add(p, flow.segment(bytes(payload)), f"load {size // 256 * 256}")
    traffic.notes["target programs per KB"] = density
    traffic.notes["programs per KB"] = round(1024 * programs / max(payload_bytes, 1), 2)
    if period:
        traffic.notes["pattern"] = unit.hex()
        traffic.notes["fingerprint positions"] = positions
        traffic.notes["rules sharing the fingerprint"] = len(fingerprints[unit.lower()])
        traffic.notes["repeated frames"] = repeats


def repeatload(rules, rng, traffic, options):
    load(rules, rng, traffic, options, period=8)


def ci(rules, rng, traffic, options):
    fingerprints = rules.by_fingerprint()
    candidates = pattern_rules(rules)
    alerting = [r for r in candidates if r.action == "alert"] or candidates
    dropping = [r for r in rules.rules if r.action == "drop"]
    count = options.frames or 240
    for p in range(PORTS):
        flows = [Flow(address("192.168.40.1") + 32 * p + n, address("10.6.0.1"), 8000 + n, 80,
                      seq=rng.randrange(1 << 32)) for n in range(24)]
        udp_flow = Flow(address("192.168.41.1") + p, address("10.6.0.2"), 9100, 53, proto=17)
        for number in range(count):
            flow = flows[rng.randrange(len(flows))]
            pool = candidates if rng.random() < 0.25 else alerting
            rule = pool[rng.randrange(len(pool))]
            room = flow.payload_room(rng.choice((64, 64, 96, 128, 200, 256)))
            payload = bytearray([0xEE]) * room
            roll = rng.random()
            gap = GAP if rng.random() < 0.8 else rng.randint(13, 400)
            if roll < 0.35 and room >= len(rule.fast.pattern):
                at = rng.randrange(room - len(rule.fast.pattern) + 1)
                payload[at:at + len(rule.fast.pattern)] = rule.fast.pattern
                traffic.add(p, flow.segment(bytes(payload)), "pattern", gap=gap)
            elif roll < 0.5:
                split = rng.randint(1, len(rule.fast.pattern) - 1)
                payload[-split:] = rule.fast.pattern[:split]
                traffic.add(p, flow.segment(bytes(payload)), "straddle head", gap=gap)
                rest = rule.fast.pattern[split:] + bytes([0xEE]) * 4
                traffic.add(p, flow.segment(rest), "straddle tail", gap=GAP)
            elif roll < 0.56:
                pool = dropping if dropping and rng.random() < 0.5 else rules.rules
                target = pool[rng.randrange(len(pool))]
                witness = Witness(target).build(rule_filler(target))
                own = flow_for(target, rng)
                if witness is None or own is None:
                    traffic.add(p, flow.segment(bytes(payload)), "plain", gap=gap)
                else:
                    traffic.add(p, first_segment(own, witness), "rule witness", gap=gap)
                    if target.action == "drop" and own.proto == 6:
                        traffic.add(p, own.segment(b"after the drop " + bytes(8)), "blocked flow")
            elif roll < 0.6:
                flow.seq = (flow.seq + 100) & 0xFFFFFFFF
                traffic.add(p, flow.segment(bytes(payload)), "out of order", gap=gap)
            elif roll < 0.63:
                traffic.add(p, flow.packet(bytes(payload)), "bad fcs", kind="F", gap=gap)
            elif roll < 0.66:
                traffic.add(p, flow.packet(bytes(payload)), "receive error", kind="E", gap=gap)
            elif roll < 0.69:
                runt = ethernet(ipv4(flow.src, flow.dst, 6, tcp(flow.src, flow.dst, flow.sport, 80,
                                                                flow.seq, b"")), pad=False)
                traffic.add(p, runt, "runt", gap=gap)
            elif roll < 0.71:
                big = flow.packet(bytes([0xEE]) * flow.payload_room(1530))
                traffic.add(p, big, "oversize", gap=gap)
            elif roll < 0.78:
                traffic.add(p, udp_flow.packet(bytes(payload)), "udp", gap=gap)
            elif roll < 0.83:
                traffic.add(p, ethernet(bytes(46), ETH_ARP), "arp", gap=gap)
            elif roll < 0.87:
                tagged = Flow(flow.src, flow.dst, flow.sport + 100, 80, vlan=10 + p)
                traffic.add(p, tagged.segment(bytes(payload)), "vlan", gap=gap)
            elif roll < 0.9:
                data = ethernet(ipv4(flow.src, flow.dst, 6, bytes(payload), more_fragments=True))
                traffic.add(p, data, "fragment", gap=gap)
            elif roll < 0.93:
                traffic.add(p, flow.packet(b"", flags=SYN), "syn", gap=gap)
                flow.seq = (flow.seq + 1) & 0xFFFFFFFF
            else:
                traffic.add(p, flow.segment(bytes(payload)), "plain", gap=gap)
    traffic.notes["fingerprints"] = len(fingerprints)


# directed cases of the inline verdicts

US = 125
BLOCK_PORT = 1
QUICK_DROP = b"killflow now"
INNOCENT = b"innocent text, nothing to see"


def slow_drop(count):
    # every leading B passes the first content and fails the byte_test, so the program
    # backtracks once per B before it drops the frame
    return b"B" * count + b"BCslowkill"


def quiet_ports(traffic):
    # each quiet port sends one udp frame, because a phy model with an empty traffic file never
    # reports itself done
    for p in range(PORTS):
        if p != BLOCK_PORT:
            flow = Flow(address("10.0.9.1") + p, "192.168.9.1", 9001, 9001, proto=17)
            index = traffic.add(p, flow.packet(b"quiet port"), "quiet port")
            traffic.expect_verdict(p, index, True)


def blocked_flows(rules, rng, traffic, options, flows):
    """a slow drop of the first flow, quick drops of the others, then innocent segments of them all"""
    quiet_ports(traffic)
    serial = 0
    for count in (60, 90, 120):
        group = []
        for _ in range(flows):
            serial += 1
            group.append(Flow(address("10.0.4.0") + serial, "192.168.1.1", 4000 + serial, 25,
                              seq=rng.randrange(1 << 32)))

        # install the records
        for number, flow in enumerate(group):
            index = traffic.add(BLOCK_PORT, flow.segment(b"a"), "install", gap=50 * US if number == 0 else GAP)
            traffic.expect_verdict(BLOCK_PORT, index, True)

        # drops and the segments looked up before their blocks
        index = traffic.add(BLOCK_PORT, group[0].segment(slow_drop(count)), "slow drop", gap=50 * US)
        traffic.expect_verdict(BLOCK_PORT, index, False)
        for flow in group[1:]:
            index = traffic.add(BLOCK_PORT, flow.segment(QUICK_DROP), "quick drop")
            traffic.expect_verdict(BLOCK_PORT, index, False)
        for flow in group[:-1]:
            index = traffic.add(BLOCK_PORT, flow.segment(INNOCENT), "looked up before its block")
            traffic.expect_verdict(BLOCK_PORT, index, False)

        # segments after the blocks
        for number, flow in enumerate(group):
            index = traffic.add(BLOCK_PORT, flow.segment(INNOCENT), "after its block",
                                gap=300 * US if number == 0 else GAP)
            traffic.expect_verdict(BLOCK_PORT, index, False)
    traffic.notes["flows per round"] = flows
    traffic.notes["leading B counts"] = [60, 90, 120]


def blocktwo(rules, rng, traffic, options):
    blocked_flows(rules, rng, traffic, options, 2)


def blockthree(rules, rng, traffic, options):
    blocked_flows(rules, rng, traffic, options, 3)


def synafterdrop(rules, rng, traffic, options):
    quiet_ports(traffic)
    for round_, count in enumerate((60, 90, 120)):
        flow = Flow(address("10.0.5.1") + round_, "192.168.1.1", 5001 + round_, 25, seq=rng.randrange(1 << 32))
        index = traffic.add(BLOCK_PORT, flow.segment(b"first segment"), "install", gap=50 * US)
        traffic.expect_verdict(BLOCK_PORT, index, True)

        index = traffic.add(BLOCK_PORT, flow.segment(slow_drop(count)), "slow drop", gap=60 * US)
        traffic.expect_verdict(BLOCK_PORT, index, False)
        flow.seq = rng.randrange(1 << 32)
        index = traffic.add(BLOCK_PORT, flow.syn(), "restart")
        traffic.expect_verdict(BLOCK_PORT, index, True)
        index = traffic.add(BLOCK_PORT, flow.segment(b"new connection, first segment"), "after the restart")
        traffic.expect_verdict(BLOCK_PORT, index, True)

        for number in range(2):
            index = traffic.add(BLOCK_PORT, flow.segment(b"new connection, later segment"), "after the block",
                                gap=300 * US if number == 0 else GAP)
            traffic.expect_verdict(BLOCK_PORT, index, True)
    traffic.notes["leading B counts"] = [60, 90, 120]


# a late block on a record installed again with an equal generation

REINSTALL_SPAN = range(250, 259)
ONE_SEGMENT = b"one segment"


def start_at(traffic, port, when, data, label, forward=True):
    gap = when - traffic.time(port)
    if gap < GAP:
        raise ValueError(f"port {port} is busy until byte time {traffic.time(port)}, after {when}")
    index = traffic.add(port, data, label, gap=gap)
    traffic.expect_verdict(port, index, forward)
    return index


def fresh_flow(used, src, dst, dport, seq):
    for sport in range(1024, 65536):
        flow = Flow(src, dst, sport, dport, seq=seq)
        if bucket_of(flow.tuple) not in used:
            used.add(bucket_of(flow.tuple))
            return flow
    raise ValueError(f"no free bucket for source {src:#010x}")


def colliding_flow(bucket, src, dst, dport, seq):
    for host in range(256):
        for sport in range(1024, 65536):
            flow = Flow(src + host, dst, sport, dport, seq=seq)
            if bucket_of(flow.tuple) == bucket:
                return flow
    raise ValueError(f"no tuple found for bucket {bucket}")


def reinstallblock(rules, rng, traffic, options):
    used = set()
    installs = 0
    repetitions = []
    serial = 0

    # one udp frame per port starts every phy together, since a phy sends its first frame at once
    for p in range(PORTS):
        warmup = Flow(address("10.0.9.1") + p, "192.168.9.1", 9001, 9001, proto=17)
        index = traffic.add(p, warmup.packet(b"start"), "start")
        traffic.expect_verdict(p, index, True)

    for number, between in enumerate(REINSTALL_SPAN):
        port = number % PORTS
        colliders = [(port + 1) % PORTS, (port + 2) % PORTS]
        leading = 46 + 3 * number
        flow = fresh_flow(used, address("10.1.0.1") + number, "192.168.5.1", 25, rng.randrange(1 << 32))
        entry = {"installs": between, "port": port, "leading": leading, "bucket": bucket_of(flow.tuple),
                 "earlier installs": installs, "collider ports": colliders}

        # install of the flow
        start = max(traffic.time(p) for p in range(PORTS)) + 20 * US
        entry["install"] = start_at(traffic, port, start, flow.segment(b"first segment"), "install")
        installs += 1

        # single-segment flows in fresh buckets, spread over the ports
        fillers = between - len(colliders)
        begin = start + 3 * US
        for count in range(fillers):
            serial += 1
            filler = fresh_flow(used, address("10.3.0.0") + serial, "192.168.6.1", 80, rng.randrange(1 << 32))
            p = count % PORTS
            when = max(begin, traffic.time(p) + GAP)
            start_at(traffic, p, when, filler.segment(ONE_SEGMENT), "filler")
        installs += fillers

        # slow drop, well after every filler has written back
        start = max(traffic.time(p) for p in range(PORTS)) + 10 * US
        entry["drop"] = start_at(traffic, port, start, flow.segment(slow_drop(leading)), "slow drop", False)
        ended = traffic.time(port)

        # the first collider fills the second way and the second evicts the flow
        for side, (p, delay) in enumerate(zip(colliders, (1 * US, 3 * US))):
            other = colliding_flow(entry["bucket"], address("10.2.0.0") + 512 * number + 256 * side,
                                   "192.168.7.1", 25, rng.randrange(1 << 32))
            start_at(traffic, p, ended + delay, other.segment(ONE_SEGMENT), "collider")
        installs += len(colliders)

        # the syn misses and installs the flow again while the block of the drop is still to come
        flow.seq = rng.randrange(1 << 32)
        entry["syn"] = start_at(traffic, port, ended + 6 * US, flow.syn(), "restart")
        installs += 1

        entry["later"] = []
        for later in range(2):
            when = traffic.time(port) + (200 * US if later == 0 else GAP)
            entry["later"].append(start_at(traffic, port, when, flow.segment(b"new connection, later segment"),
                                           "after the restart"))
        repetitions.append(entry)
    traffic.notes["repetitions"] = repetitions
    traffic.notes["installs"] = installs
    traffic.notes["evictions"] = 2 * len(repetitions)


# segments behind headers of every length

CARRY = b"carryover"


def shaped_segment(flow, payload, ihl, data_offset, vlan):
    ip_options = bytes([0x01]) * (4 * (ihl - 5))
    tcp_options = bytes([0x01]) * (4 * (data_offset - 5))
    segment = tcp(flow.src, flow.dst, flow.sport, flow.dport, flow.seq, payload, ACK | PSH, options=tcp_options)
    flow.ident = (flow.ident + 1) & 0xFFFF
    flow.seq = (flow.seq + len(payload)) & 0xFFFFFFFF
    return ethernet(ipv4(flow.src, flow.dst, 6, segment, flow.ident, options=ip_options), vlan=vlan)


def prefixload(rules, rng, traffic, options):
    flows = [Flow(address("10.0.6.1") + n, "192.168.2.1", 6001 + n, 80, seq=rng.randrange(1 << 32))
             for n in range(6)]
    shapes = [(ihl, offset, vlan) for ihl in range(5, 16) for offset in range(5, 16) for vlan in (None, 7)]
    rounds = options.limit or 2
    carry = [b""] * len(flows)
    made = Counter()

    for flow in flows:
        index = traffic.add(BLOCK_PORT, flow.segment(bytes([0xEE]) * 16), "install")
        traffic.expect_verdict(BLOCK_PORT, index, True)

    # every fourth segment ends in the head of a pattern whose tail opens the flow's next one
    for round_ in range(rounds):
        order = shapes[:]
        rng.shuffle(order)
        for number, (ihl, offset, vlan) in enumerate(order):
            slot = number % len(flows)
            flow = flows[slot]
            size = rng.randint(16, 1300)
            payload = bytearray(carry[slot]) + bytearray([0xEE]) * (size - len(carry[slot]))
            carry[slot] = b""
            last = round_ == rounds - 1 and number >= len(order) - len(flows)
            if number % 4 == 3 and not last:
                split = rng.randint(1, len(CARRY) - 1)
                payload[-split:] = CARRY[:split]
                carry[slot] = CARRY[split:]
                made["pattern heads"] += 1
            header = 14 + (4 if vlan is not None else 0) + 4 * ihl + 4 * offset
            index = traffic.add(BLOCK_PORT, shaped_segment(flow, bytes(payload), ihl, offset, vlan),
                                f"header {header}", gap=rng.randint(12, 40))
            traffic.expect_verdict(BLOCK_PORT, index, True)
            made["segments"] += 1

    # full frames on the other ports
    duration = traffic.time(BLOCK_PORT) + 20 * US
    for p in range(PORTS):
        if p == BLOCK_PORT:
            continue
        bulk = [Flow(address("10.0.7.1") + 8 * p + n, "192.168.3.1", 7001 + n, 80, seq=rng.randrange(1 << 32))
                for n in range(4)]
        number = 0
        while traffic.time(p) < duration:
            flow = bulk[number % len(bulk)]
            index = traffic.add(p, flow.segment(bytes([0xEE]) * flow.payload_room(1518)), "1518 bytes")
            traffic.expect_verdict(p, index, True)
            number += 1
        made["full frames"] += number
    traffic.notes["shapes"] = len(shapes)
    traffic.notes["made"] = dict(made)


# stated rate with light programs over udp

def loadlight(rules, rng, traffic, options):
    density = options.rate or (80 if traffic.variant == "sensor" else 64)
    fingerprints = rules.by_fingerprint()
    groups = sorted(fingerprints.items())
    count = options.frames or 80
    window = max(option.within for members in fingerprints.values() for rule in members
                 for option in rule.options if isinstance(option, Content) and option.within is not None)
    programs = 0
    payload_bytes = 0
    debt = 0.0
    for p in range(PORTS):
        flows = [Flow(address("10.0.8.1") + 16 * p + n, "192.168.4.1", 8001 + n, 5000 + n, proto=17)
                 for n in range(8)]
        for number in range(count):
            flow = flows[number % len(flows)]
            size = rng.randint(64, 1518)
            room = flow.payload_room(size)
            debt += density * room / 1024

            # a group takes its pattern and the relative window behind it
            order = groups[:]
            rng.shuffle(order)
            chosen = []
            used = 0
            for fingerprint, members in order:
                pattern = members[0].fast.pattern
                if debt < len(members) / 2 or used + len(pattern) > room:
                    break
                chosen.append((pattern, len(members)))
                used += len(pattern) + window
                debt -= len(members)

            span = used - window if chosen else 0
            while True:
                payload = bytearray(rng.randrange(256) for _ in range(room))
                at = rng.randint(0, room - span)
                for pattern, _ in chosen:
                    payload[at:at + len(pattern)] = pattern
                    at += len(pattern) + window
                buffer = Buffer(b"", bytes(payload))
                hits, _ = scan_fingerprints(buffer, fingerprints)
                matched = any(evaluate(rule, buffer, end, flow.tuple, False)[0] == MATCH
                              for fingerprint, end in hits for rule in fingerprints[fingerprint])
                if len(hits) == len(chosen) and not matched:
                    break
            programs += sum(share for _, share in chosen)
            payload_bytes += room
            traffic.add(p, flow.packet(bytes(payload)), f"light {size // 256 * 256}")
    traffic.notes["target programs per KB"] = density
    traffic.notes["programs per KB"] = round(1024 * programs / max(payload_bytes, 1), 2)
    traffic.notes["groups"] = len(groups)


SCENARIOS = {
    "nearmiss": nearmiss,
    "straddle": straddle,
    "reorder": reorder,
    "churn": churn,
    "case": case,
    "link": link,
    "repeat": repeat,
    "lockstep": lockstep,
    "backtoback": backtoback,
    "load": load,
    "repeatload": repeatload,
    "ci": ci,
    "blocktwo": blocktwo,
    "blockthree": blockthree,
    "synafterdrop": synafterdrop,
    "reinstallblock": reinstallblock,
    "prefixload": prefixload,
    "loadlight": loadlight,
}


def build(name, rules, seed, variant, options):
    rng = random.Random(seed)
    traffic = Traffic(name, seed, variant)
    SCENARIOS[name](rules, rng, traffic, options)
    return traffic
