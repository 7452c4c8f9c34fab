import heapq

from .packet import PORTS

PREAMBLE = 8
FCS = 4
LOOKUP_LATENCY = 24
STATUS_LATENCY = 6
VERIFY_LATENCY = 240


def frame_times(frames, start):
    times = []
    now = start
    for frame in frames:
        now += frame.gap
        begin = now
        now += PREAMBLE + len(frame.data) + FCS
        times.append((begin, now))
    return times


def synthesize(model, skew=(0, 0, 0, 0), clear_at=None, clear_length=524288):
    """builds a plausible service order in byte times and lets the model fill in every status"""
    lines = []
    queue = []
    counter = 0
    times = [frame_times(frames, skew[port]) for port, frames in enumerate(model.ports)]
    lookup_index = [0] * PORTS
    blocks_scheduled = [0] * PORTS
    last_block = [0] * PORTS

    def push(time, kind, port, frame):
        nonlocal counter
        heapq.heappush(queue, (time, counter, kind, port, frame))
        counter += 1

    def next_lookup(port, earliest):
        frames = model.lookup_frames[port]
        if lookup_index[port] >= len(frames):
            return
        frame = frames[lookup_index[port]]
        lookup_index[port] += 1
        begin, _ = times[port][frame.index]
        natural = begin + PREAMBLE + max(frame.hdr_len, 54) + LOOKUP_LATENCY
        push(max(natural, earliest), "L", port, frame)

    for port in range(PORTS):
        next_lookup(port, 0)
    if clear_at is not None:
        push(clear_at, "CB", 0, None)
        push(clear_at + clear_length, "CE", 0, None)

    while queue:
        time, _, kind, port, frame = heapq.heappop(queue)
        number = len(lines) + 1
        if kind in ("CB", "CE"):
            lines.append(kind)
            model.apply(number, [kind])
        elif kind == "L":
            fields = model.apply(number, ["L", str(port), str(frame.frame_no)], fill=True)
            lines.append(" ".join(fields))
            if frame.result.flow_op is None:
                next_lookup(port, time + 1)
            else:
                _, end = times[port][frame.index]
                push(max(end + STATUS_LATENCY, time + 1), frame.result.flow_op, port, frame)
        elif kind in ("W", "R"):
            lines.append(f"{kind} {port} {frame.frame_no}")
            model.apply(number, [kind, str(port), str(frame.frame_no)])
            next_lookup(port, time + 1)
        else:
            lines.append(f"B {port} {frame.frame_no}")
            model.apply(number, ["B", str(port), str(frame.frame_no)])

        for each in range(PORTS):
            model.advance_egress(each)
            expected = model.blocks_expected[each]
            while blocks_scheduled[each] < len(expected):
                blocked = expected[blocks_scheduled[each]]
                _, end = times[each][blocked.index]
                due = max(end + VERIFY_LATENCY + len(blocked.payload) // 4, time + 1,
                          last_block[each] + 1)
                last_block[each] = due
                push(due, "B", each, blocked)
                blocks_scheduled[each] += 1
    model.finish()
    return lines
