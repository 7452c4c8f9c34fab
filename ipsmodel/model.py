from dataclasses import dataclass, field

from . import flow
from .packet import PORTS
from .semantics import Buffer, INCOMPLETE, MATCH, evaluate, scan_fingerprints

HIT_CAP = 32
HALF_SEQ = 1 << 31
# frames of a port over which egress keeps blocked keys (specification, Verdicts)
BLOCK_WINDOW = 128

FLAG_DROP = 1
FLAG_INCOMPLETE = 2
FLAG_GUARDED = 4

PARSER_COUNTERS = ("frames", "inspected", "uninspected", "fragments", "bad_frames", "in_order",
                   "out_of_order", "new_flows", "flow_busy", "flow_refused", "hit_overflows",
                   "flushed_frames", "blocked_frames", "syn_restarts", "flow_clearing")
MAC_COUNTERS = ("rx_frames", "rx_bytes", "rx_fcs_errors", "rx_length_errors", "rx_overflows",
                "rx_flushes", "tx_frames", "tx_bytes")
EGRESS_COUNTERS = ("forwarded", "dropped", "uninspected_forwarded", "guarded")
DISPATCH_COUNTERS = ("frames", "programs_dispatched", "programs_retired", "rules_matched",
                     "programs_incomplete", "guard_cancels", "verdicts")
EXPORT_COUNTERS = ("alert_records", "frames_exported", "frames_not_exported", "records_lost")


class LogError(Exception):
    pass


@dataclass
class Verdict:
    drop: bool
    alerted: bool
    incomplete: bool
    guarded: bool

    def fields(self):
        return (int(self.drop), int(self.alerted), int(self.incomplete), int(self.guarded))


@dataclass
class Result:
    status: str = None
    way: int = 0
    prefix: bytes = b""
    in_order: bool = False
    order: str = None
    blocked: bool = False
    flow_op: str = None
    looked_up: bool = False
    flow_done: bool = False
    verdict: Verdict = None
    alerts: list = field(default_factory=list)
    hit_overflow: bool = False
    dispatched: int = 0
    matched: int = 0
    incomplete_programs: int = 0
    steps: int = 0
    forwarded: bool = False


class Model:
    """replays the operation log against the frames of every port"""

    def __init__(self, variant, ruleset, ports, overload_drop=False, device_verdicts=None,
                 reloaded=None):
        if variant not in ("inline", "sensor"):
            raise ValueError(f"unknown variant {variant}")
        self.variant = variant
        self.sensor = variant == "sensor"
        self.ruleset = ruleset
        self.fingerprints = ruleset.by_fingerprint()
        self.reloaded = reloaded.by_fingerprint() if reloaded is not None else None
        self.ports = ports
        self.overload_drop = overload_drop
        self.device_verdicts = device_verdicts or {}
        self.table = flow.FlowTable()
        self.errors = []
        self.lookup_frames = [[f for f in frames if f.lookup] for frames in ports]
        self.next_lookup = [0] * PORTS
        self.pending = [None] * PORTS
        self.egress_next = [0] * PORTS
        self.blocked_keys = [[] for _ in range(PORTS)]
        self.blocks_expected = [[] for _ in range(PORTS)]
        self.blocks_seen = [0] * PORTS
        self.last_lookup = [None] * PORTS
        for frames in ports:
            for frame in frames:
                frame.result = Result()
        self.guarded = []
        self.excluded_frames = [[f for f in frames if f.excluded] for frames in ports]
        self.skipped_counters = []

    # log replay

    def error(self, message):
        self.errors.append(message)

    def apply(self, line_number, fields, fill=False):
        op = fields[0]
        if op == "RST":
            if len(fields) != 1:
                raise LogError(f"log line {line_number}: unparsable")
            self.reset_engine(line_number)
            return fields
        if op in ("CB", "CE"):
            if len(fields) != 1:
                raise LogError(f"log line {line_number}: unparsable")
            if op == "CB":
                if self.table.clearing:
                    self.error(f"log line {line_number}: CB while a clear is running")
                self.table.clear_begin()
            else:
                if not self.table.clearing:
                    self.error(f"log line {line_number}: CE without CB")
                self.table.clear_end()
            return fields
        if op == "L":
            expected_len = 3 if fill else 5
        else:
            expected_len = 3
        if op not in ("L", "W", "R", "B") or len(fields) != expected_len:
            raise LogError(f"log line {line_number}: unparsable")
        try:
            port = int(fields[1])
            frame_no = int(fields[2])
        except ValueError:
            raise LogError(f"log line {line_number}: unparsable")
        if not 0 <= port < PORTS or not 0 <= frame_no <= 0xFFFF:
            raise LogError(f"log line {line_number}: port or frame number out of range")
        if op == "L":
            return self.apply_lookup(line_number, port, frame_no, fields, fill)
        if op == "B":
            self.apply_block(line_number, port, frame_no)
            return fields
        self.apply_flow_end(line_number, op, port, frame_no)
        return fields

    def reset_engine(self, line_number):
        for port in range(PORTS):
            if self.pending[port] is not None:
                op, frame = self.pending[port]
                if not frame.excluded:
                    self.error(f"log line {line_number}: reset while port {port} frame "
                               f"{frame.frame_no} waits for its {op}")
                self.drop_pending(port)
        self.table.reset()
        self.last_lookup = [None] * PORTS

    def drop_pending(self, port):
        _, frame = self.pending[port]
        self.table.owners.pop(port, None)
        frame.result.flow_done = True
        self.pending[port] = None

    def apply_lookup(self, line_number, port, frame_no, fields, fill):
        self.last_lookup[port] = frame_no
        if self.pending[port] is not None:
            op, frame = self.pending[port]
            if frame.excluded:
                self.drop_pending(port)
            else:
                self.error(f"log line {line_number}: port {port} lookup before {op} of frame {frame.frame_no}")
                self.finish_flow(frame, op)
        queue = self.lookup_frames[port]
        position = self.next_lookup[port]
        while (position < len(queue) and queue[position].excluded
               and queue[position].frame_no != frame_no):
            skipped = queue[position].result
            skipped.looked_up = skipped.flow_done = True
            skipped.status = "EXCLUDED"
            position += 1
        self.next_lookup[port] = position
        if position >= len(queue):
            self.error(f"log line {line_number}: port {port} lookup of frame {frame_no} added")
            return fields
        frame = queue[position]
        if frame.frame_no != frame_no:
            skipped = None
            for ahead in range(position + 1, min(len(queue), position + 64)):
                if queue[ahead].frame_no == frame_no:
                    skipped = ahead
                    break
            if skipped is None:
                self.error(f"log line {line_number}: port {port} lookup of frame {frame_no}, "
                           f"expected frame {frame.frame_no}")
                return fields
            self.error(f"log line {line_number}: port {port} lookups of frames "
                       f"{frame.frame_no} to {queue[skipped - 1].frame_no} omitted or reordered")
            for missing in queue[position:skipped]:
                missing.result.looked_up = True
                missing.result.flow_done = True
                missing.result.status = "MISSING"
            frame = queue[skipped]
            position = skipped
        self.next_lookup[port] = position + 1

        status, way, record = self.table.lookup(port, frame)
        if fill:
            fields = ["L", str(port), str(frame_no), status, str(way)]
        else:
            logged_status = fields[3]
            if logged_status not in flow.STATUSES:
                raise LogError(f"log line {line_number}: unknown status {logged_status}")
            if logged_status != status:
                self.error(f"log line {line_number}: port {port} frame {frame_no} status "
                           f"{logged_status}, model {status}")
            elif status in (flow.HIT, flow.NEW, flow.BUSY) and fields[4] != str(way):
                self.error(f"log line {line_number}: port {port} frame {frame_no} way "
                           f"{fields[4]}, model {way}")
        self.classify(frame, status, way, record)
        if frame.result.flow_op is not None:
            self.pending[port] = (frame.result.flow_op, frame)
        else:
            frame.result.flow_done = True
        return fields

    def classify(self, frame, status, way, record):
        result = frame.result
        result.looked_up = True
        result.status = status
        result.way = way
        if status not in (flow.HIT, flow.NEW):
            return
        if not frame.good or frame.category != "tcp":
            result.flow_op = "R"
            return
        if status == flow.NEW:
            result.order = "new"
            result.flow_op = "W"
            return
        if frame.syn:
            result.order = "syn"
            result.flow_op = "W"
            return
        result.blocked = record.blocked
        distance = (frame.seq - record.next_seq) % flow.SEQ_MOD
        if distance == 0:
            result.order = "in_order"
            result.in_order = True
            result.prefix = record.tail
            result.flow_op = "W" if frame.payload else "R"
        else:
            result.order = "out_of_order"
            result.flow_op = "W" if distance < HALF_SEQ else "R"

    def finish_flow(self, frame, op):
        port = frame.port
        result = frame.result
        if op == "W":
            inspected = result.prefix + frame.payload
            next_seq = frame.seq + len(frame.payload) + (1 if frame.syn else 0)
            blocked = result.blocked and not frame.syn
            self.table.writeback(port, next_seq, inspected[-flow.TAIL_BYTES:], blocked, frame.syn)
        else:
            self.table.release(port)
        result.flow_done = True
        self.pending[port] = None

    def apply_flow_end(self, line_number, op, port, frame_no):
        pending = self.pending[port]
        if pending is not None and pending[1].excluded and pending[1].frame_no == frame_no:
            self.finish_flow(pending[1], op)
            return
        if pending is None or pending[1].frame_no != frame_no:
            if self.excluded_number(port, frame_no):
                return
        if pending is None:
            self.error(f"log line {line_number}: port {port} {op} of frame {frame_no} added")
            return
        expected_op, frame = pending
        if frame.frame_no != frame_no or expected_op != op:
            self.error(f"log line {line_number}: port {port} {op} of frame {frame_no}, "
                       f"expected {expected_op} of frame {frame.frame_no}")
        self.finish_flow(frame, expected_op)

    def excluded_number(self, port, frame_no):
        return any(f.excluded and f.frame_no == frame_no for f in self.excluded_frames[port])

    def apply_block(self, line_number, port, frame_no):
        self.advance_egress(port)
        # the stamp tells records apart only while every lookup of the port served before a
        # block is less than STAMP_REACH frames after the block's frame
        last = self.last_lookup[port]
        if last is not None and flow.STAMP_REACH <= (last - frame_no) % 0x10000 < 0x8000:
            self.error(f"log line {line_number}: port {port} block of frame {frame_no} served "
                       f"after the lookup of frame {last}")
        queue = self.blocks_expected[port]
        seen = self.blocks_seen[port]
        if seen >= len(queue) or queue[seen].frame_no != frame_no:
            # numbers restart after a reset, so only a disturbed TCP frame can own the block
            disturbed = [f for f in self.excluded_frames[port]
                         if f.frame_no == frame_no and f.tcp and f.tuple is not None]
            if disturbed:
                self.table.block(port, disturbed[-1].tuple, frame_no)
                return
        if seen >= len(queue):
            self.error(f"log line {line_number}: port {port} block of frame {frame_no} added")
            return
        frame = queue[seen]
        if frame.frame_no != frame_no:
            ahead = next((k for k in range(seen + 1, min(len(queue), seen + 64))
                          if queue[k].frame_no == frame_no), None)
            if ahead is None:
                self.error(f"log line {line_number}: port {port} block of frame {frame_no}, "
                           f"expected frame {frame.frame_no}")
            else:
                self.error(f"log line {line_number}: port {port} blocks of frames "
                           f"{frame.frame_no} to {queue[ahead - 1].frame_no} omitted or reordered")
                for skipped in queue[seen:ahead]:
                    self.table.block(port, skipped.tuple, skipped.frame_no)
                seen = ahead
                frame = queue[seen]
        if frame.frame_no == frame_no and not frame.result.flow_done:
            self.error(f"log line {line_number}: port {port} block of frame {frame_no} "
                       f"before its write-back")
        self.blocks_seen[port] = seen + 1
        self.table.block(port, frame.tuple, frame.frame_no)

    # frame outcome

    def inspect(self, frame):
        result = frame.result
        guarded = self.device_verdicts.get((frame.port, frame.index))
        buffer = Buffer(result.prefix, frame.payload)
        fingerprints = self.reloaded if frame.reloaded and self.reloaded is not None else self.fingerprints
        hits, overflow = scan_fingerprints(buffer, fingerprints, HIT_CAP)
        result.hit_overflow = overflow
        if guarded is not None and guarded[0].guarded:
            result.verdict = guarded[0]
            result.alerts = list(guarded[1])
            self.guarded.append(frame)
            return
        drop = alerted = False
        incomplete = overflow
        matched = []
        for hit in hits:
            fingerprint, hit_end = hit
            for rule in fingerprints[fingerprint]:
                result.dispatched += 1
                outcome, steps = evaluate(rule, buffer, hit_end, frame.tuple, frame.tcp, once=not hit.again)
                result.steps = max(result.steps, steps)
                if outcome == MATCH:
                    matched.append(rule)
                    alerted = True
                    drop = drop or rule.drop
                elif outcome == INCOMPLETE:
                    result.incomplete_programs += 1
                    incomplete = True
        result.matched = len(matched)
        result.verdict = Verdict(drop, alerted, incomplete, False)
        flags = FLAG_INCOMPLETE if overflow else 0
        result.alerts = sorted((rule.sid, flags | (FLAG_DROP if rule.drop else 0)) for rule in matched)

    def advance_egress(self, port, final=False):
        frames = self.ports[port]
        while self.egress_next[port] < len(frames):
            frame = frames[self.egress_next[port]]
            if frame.lookup and not frame.result.looked_up and not frame.excluded:
                if not final:
                    return
                frame.result.status = "MISSING"
            self.decide(frame)
            self.egress_next[port] += 1

    def decide(self, frame):
        result = frame.result
        if frame.excluded:
            # a datapath reset also empties the blocked-key list
            if frame.excluded in ("core", "verify"):
                self.blocked_keys[frame.port] = []
            return
        if result.status == "MISSING":
            return
        if not frame.inspected:
            result.forwarded = frame.good and not self.sensor
            return
        self.inspect(frame)
        if self.sensor:
            return
        verdict = result.verdict
        key = frame.tuple if frame.tcp else None
        listed = key is not None and self.listed(frame.port, frame.frame_no, key)
        drop = (verdict.drop or result.blocked or (listed and not frame.syn)
                or ((verdict.incomplete or verdict.guarded) and self.overload_drop))
        result.forwarded = not drop
        entries = self.blocked_keys[frame.port]
        if drop and frame.tcp and result.status in (flow.HIT, flow.NEW):
            entries.append((frame.frame_no, key, False))
            self.blocks_expected[frame.port].append(frame)
        elif not drop and frame.syn and listed:
            entries.append((frame.frame_no, key, True))
        del entries[:-BLOCK_WINDOW]

    def listed(self, port, frame_no, key):
        # the newest entry of the key within the window decides, restarts included
        for entry_frame, entry_key, restart in reversed(self.blocked_keys[port]):
            if not 1 <= (frame_no - entry_frame) % 0x10000 <= BLOCK_WINDOW:
                return False
            if entry_key == key:
                return not restart
        return False

    def finish(self):
        for port in range(PORTS):
            if self.pending[port] is not None:
                op, frame = self.pending[port]
                if frame.excluded:
                    self.drop_pending(port)
                else:
                    self.error(f"log end: port {port} {op} of frame {frame.frame_no} omitted")
                    self.finish_flow(frame, op)
            queue = self.lookup_frames[port]
            missing = [f for f in queue[self.next_lookup[port]:] if not f.excluded]
            for frame in queue[self.next_lookup[port]:]:
                if frame.excluded:
                    frame.result.looked_up = frame.result.flow_done = True
                    frame.result.status = "EXCLUDED"
            if missing:
                self.error(f"log end: port {port} lookups of {len(missing)} frames omitted, "
                           f"first frame {missing[0].frame_no}")
            self.advance_egress(port, final=True)
            unseen = self.blocks_expected[port][self.blocks_seen[port]:]
            if unseen:
                self.error(f"log end: port {port} blocks of {len(unseen)} frames omitted, "
                           f"first frame {unseen[0].frame_no}")

    def replay(self, lines):
        for number, text in lines:
            self.apply(number, text.split())
        self.finish()

    # expected outputs

    def outputs(self):
        out = Outputs()
        for port, frames in enumerate(self.ports):
            for frame in frames:
                result = frame.result
                if frame.excluded:
                    if frame.good and not self.sensor:
                        out.optional.add(id(frame))
                        out.transmit[port ^ 1].append(frame)
                    continue
                if result.status == "MISSING":
                    out.unknown.append(frame)
                    continue
                if frame.inspected:
                    out.verdicts.append((frame, result.verdict))
                    out.alerts.append((frame, result.alerts))
                    if self.sensor and result.verdict.alerted:
                        out.exports.append(frame)
                if result.forwarded:
                    out.transmit[port ^ 1].append(frame)
        return out

    def counters(self, exports_missing=0, frames_lost=0, alerts_lost=0):
        values = {}
        for port, frames in enumerate(self.ports):
            mac = dict.fromkeys(MAC_COUNTERS, 0)
            parser = dict.fromkeys(PARSER_COUNTERS, 0)
            egress = dict.fromkeys(EGRESS_COUNTERS, 0)
            for frame in frames:
                result = frame.result
                mac["rx_frames"] += int(frame.good)
                mac["rx_bytes"] += len(frame.data) if frame.good else 0
                mac["rx_fcs_errors"] += int(frame.fcs_error)
                mac["rx_length_errors"] += int(frame.length_error)
                parser["frames"] += 1
                parser["bad_frames"] += int(not frame.good)
                parser["inspected" if frame.parsed else "uninspected"] += 1
                parser["fragments"] += int(frame.enabled and frame.category == "fragment")
                if frame.good and frame.lookup and frame.category == "tcp":
                    name = {flow.BUSY: "flow_busy", flow.REFUSED: "flow_refused",
                            flow.CLEARING: "flow_clearing"}.get(result.status)
                    if name:
                        parser[name] += 1
                    elif result.order in ("in_order", "out_of_order"):
                        parser[result.order] += 1
                    elif result.order == "new":
                        parser["new_flows"] += 1
                    elif result.order == "syn":
                        parser["syn_restarts"] += 1
                    parser["blocked_frames"] += int(result.blocked)
                if frame.inspected and result.hit_overflow:
                    parser["hit_overflows"] += 1
                if not self.sensor:
                    if result.forwarded:
                        egress["forwarded"] += 1
                        egress["uninspected_forwarded"] += int(not frame.inspected)
                    else:
                        egress["dropped"] += 1
                if frame.inspected and result.verdict is not None and result.verdict.guarded:
                    egress["guarded"] += 1
            partner = self.ports[port ^ 1]
            for frame in partner:
                if frame.result.forwarded:
                    mac["tx_frames"] += 1
                    mac["tx_bytes"] += len(frame.data)
            for name, value in mac.items():
                values[f"mac{port}.{name}"] = value
            for name, value in parser.items():
                values[f"parser{port}.{name}"] = value
            for name, value in egress.items():
                values[f"egress{port}.{name}"] = value
        for name, value in self.table.counters.items():
            values[f"flow.{name}"] = value

        inspected = [f for frames in self.ports for f in frames if f.inspected and f.result.verdict]
        dispatch = dict.fromkeys(DISPATCH_COUNTERS, 0)
        dispatch["frames"] = dispatch["verdicts"] = len(inspected)
        dispatch["guard_cancels"] = len(self.guarded)
        if not self.guarded:
            dispatch["programs_dispatched"] = sum(f.result.dispatched for f in inspected)
            dispatch["programs_retired"] = dispatch["programs_dispatched"]
            dispatch["rules_matched"] = sum(f.result.matched for f in inspected)
            dispatch["programs_incomplete"] = sum(f.result.incomplete_programs for f in inspected)
        else:
            for name in ("programs_dispatched", "programs_retired", "rules_matched",
                         "programs_incomplete"):
                del dispatch[name]
        for name, value in dispatch.items():
            values[f"dispatch.{name}"] = value
        export = dict.fromkeys(EXPORT_COUNTERS, 0)
        export["alert_records"] = sum(len(f.result.alerts) for f in inspected) - alerts_lost
        export["records_lost"] = frames_lost + alerts_lost
        if self.sensor:
            flagged = sum(1 for f in inspected if f.result.verdict.alerted)
            export["frames_not_exported"] = exports_missing
            export["frames_exported"] = flagged - exports_missing - frames_lost
        for name, value in export.items():
            values[f"export.{name}"] = value
        return values

    def comparable(self, values):
        """leaves out the counters that a reset cleared or that count disturbed frames"""
        affected = {f.port for frames in self.ports for f in frames if f.excluded}
        if not affected:
            return values
        kept = {}
        for name, value in values.items():
            block = name.split(".")[0]
            unit = block.rstrip("0123456789")
            port = block[len(unit):]
            if not port or int(port) in affected or (unit == "mac" and int(port) ^ 1 in affected):
                self.skipped_counters.append(name)
            else:
                kept[name] = value
        return kept


@dataclass
class Outputs:
    verdicts: list = field(default_factory=list)
    alerts: list = field(default_factory=list)
    exports: list = field(default_factory=list)
    transmit: list = field(default_factory=lambda: [[] for _ in range(PORTS)])
    unknown: list = field(default_factory=list)
    optional: set = field(default_factory=set)
