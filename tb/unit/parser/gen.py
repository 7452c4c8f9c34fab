#!/usr/bin/env python3
"""Frames, scripted flow responses and expected results for the parser testbench."""
import argparse
import random

FAULTS = ("none", "prefix", "order", "tail", "next_seq", "release", "counter", "header", "padding")

HIT, NEW, BUSY, REFUSED, CLEARING = 1, 2, 3, 4, 5
COUNTERS = ("frames", "inspected", "uninspected", "fragments", "bad_frames", "in_order",
            "out_of_order", "new_flows", "flow_busy", "flow_refused", "hit_overflows",
            "flushed_frames", "blocked_frames", "syn_restarts", "flow_clearing")


def ethernet(payload, ethertype=0x0800, vlan=False):
    head = [0x02, 0, 0, 0, 0, 1, 0x02, 0, 0, 0, 0, 2]
    if vlan:
        head += [0x81, 0x00, 0x00, 0x05]
    frame = head + [ethertype >> 8, ethertype & 255] + payload
    return frame + [0] * max(0, 60 - len(frame))


def ipv4(l4, proto, src, dst, frag=0, ihl=5, total=None):
    total = 4 * ihl + len(l4) if total is None else total
    head = [0x40 | ihl, 0, total >> 8, total & 255, 0, 1, frag >> 8, frag & 255, 64, proto, 0, 0]
    head += list(src.to_bytes(4, "big")) + list(dst.to_bytes(4, "big"))
    head += [1] * (4 * ihl - 20)
    return head + l4


def tcp(sport, dport, seq, payload, syn=False, doff=5):
    head = list(sport.to_bytes(2, "big")) + list(dport.to_bytes(2, "big")) + list(seq.to_bytes(4, "big"))
    head += [0, 0, 0, 0, doff << 4, 0x02 if syn else 0x10, 0x20, 0, 0, 0, 0, 0]
    head += [1] * (4 * doff - 20)
    return head + payload


def udp(sport, dport, payload):
    return list(sport.to_bytes(2, "big")) + list(dport.to_bytes(2, "big")) + [0, 8 + len(payload), 0, 0] + payload


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=FAULTS, default="none")
    parser.add_argument("--out", default=".")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    fault = args.fault

    frames = []

    def add(data, good=True, enable=True, flush=-1, force=None, latency=8, gap=24, block_before=False,
            hdr=None, claim=None, tcp_info=None):
        frames.append(dict(data=data, good=good, enable=enable, flush=flush, force=force, latency=latency,
                           gap=gap, block_before=block_before, hdr=hdr, claim=claim, tcp=tcp_info))

    def payload(n):
        return [rng.randrange(256) for _ in range(n)]

    def tcp_frame(key, seq, data, syn=False, vlan=False, doff=5, ihl=5, total=None, **kw):
        src, dst, sport, dport = key
        l4 = tcp(sport, dport, seq, data, syn, doff)
        hdr = (18 if vlan else 14) + 4 * ihl + 4 * doff
        frame = ethernet(ipv4(l4, 6, src, dst, ihl=ihl, total=total), vlan=vlan)
        claim = (total if total is not None else 4 * ihl + len(l4)) - 4 * ihl - 4 * doff
        add(frame, hdr=hdr, claim=claim, tcp_info=dict(key=key, seq=seq, syn=syn), **kw)

    def udp_frame(key, data, **kw):
        src, dst, sport, dport = key
        frame = ethernet(ipv4(udp(sport, dport, data), 17, src, dst))
        add(frame, hdr=42, claim=8 + len(data) - 8, **kw)

    flow_a = (0x0A000001, 0xC0A80001, 40000, 80)
    flow_b = (0x0A000002, 0xC0A80002, 40001, 443)
    flow_c = (0x0A000003, 0xC0A80003, 40002, 25)

    # a flow from its syn through in-order segments, long and short
    seq = 1000
    tcp_frame(flow_a, seq, [], syn=True)
    seq += 1
    for n in (100, 5, 3, 40, 0, 12, 700, 1):
        tcp_frame(flow_a, seq, payload(n))
        seq += n
    # a gap ahead, then an old segment
    tcp_frame(flow_a, seq + 500, payload(30))
    tcp_frame(flow_a, seq, payload(20))
    seq += 500 + 30
    tcp_frame(flow_a, seq, payload(10))
    seq += 10
    # bad frames with and without ownership
    tcp_frame(flow_a, seq, payload(50), good=False)
    tcp_frame(flow_c, 7, payload(50), good=False)
    tcp_frame(flow_a, seq, payload(50), good=False, force=BUSY)
    # refused, busy and clearing are inspected alone
    tcp_frame(flow_a, seq, payload(20), force=BUSY)
    tcp_frame(flow_a, seq, payload(20), force=REFUSED)
    tcp_frame(flow_a, seq, payload(20), force=CLEARING)
    # a blocked record marks the frame until a syn restarts the flow
    tcp_frame(flow_a, seq, payload(25), block_before=True)
    seq += 25
    tcp_frame(flow_a, seq, payload(25))
    seq += 25
    tcp_frame(flow_a, 5000, payload(8), syn=True)
    seq = 5009
    tcp_frame(flow_a, seq, payload(33))
    seq += 33
    # headers with options and a tag, a truncated payload, padding
    seq_b = 77
    tcp_frame(flow_b, seq_b, payload(64), vlan=True, doff=8, ihl=6)
    seq_b += 64
    tcp_frame(flow_b, seq_b, payload(30), total=20 + 20 + 200)
    seq_b += 30
    tcp_frame(flow_b, seq_b, payload(2))
    seq_b += 2
    # responses that arrive while the payload streams, before and after 16 bytes of it
    for n, latency in ((200, 60), (300, 25), (40, 30)):
        tcp_frame(flow_b, seq_b, payload(n), latency=latency)
        seq_b += n
    udp_frame((1, 2, 53, 53), payload(40))
    udp_frame((1, 2, 53, 53), payload(3))
    # frames that are never inspected
    add(ethernet(payload(46), ethertype=0x0806))
    add(ethernet(payload(46), ethertype=0x86DD))
    add(ethernet(ipv4(payload(30), 1, 1, 2)))
    frames.append(dict(data=ethernet(ipv4(tcp(1, 2, 3, payload(20)), 6, 1, 2, frag=0x2000)), good=True,
                       enable=True, flush=-1, force=None, latency=8, gap=24, block_before=False,
                       hdr=None, claim=None, tcp=None, fragment=True))
    frames.append(dict(data=ethernet(ipv4(udp(1, 2, payload(20)), 17, 1, 2, frag=0x0010)), good=True,
                       enable=True, flush=-1, force=None, latency=8, gap=24, block_before=False,
                       hdr=None, claim=None, tcp=None, fragment=True))
    add(ethernet(ipv4(tcp(1, 2, 3, payload(20)), 6, 1, 2, total=30)))
    add(ethernet(ipv4(tcp(1, 2, 3, payload(20), doff=3), 6, 1, 2)))
    add(ethernet([0x44] + payload(50)))
    add(ethernet(ipv4(tcp(1, 2, 3, [], doff=15)[:20], 6, 1, 2, total=100))[:60])
    add(ethernet(payload(46), vlan=True)[:16] + [0x86, 0xDD] + payload(46))
    tcp_frame(flow_b, seq_b, payload(20), enable=False)
    # in-order segments back to back at line rate
    seq_c = 9000
    tcp_frame(flow_c, seq_c, payload(6), syn=True, gap=20)
    seq_c += 7
    for _ in range(40):
        tcp_frame(flow_c, seq_c, payload(6), gap=20)
        seq_c += 6
    for _ in range(14):
        n = 1460
        tcp_frame(flow_c, seq_c, payload(n), gap=20)
        seq_c += n
    # a slow flow engine fills the hold buffer
    for n in (1460, 1460, 300, 1460):
        tcp_frame(flow_c, seq_c, payload(n), latency=2500, gap=21)
        seq_c += n
    # flushes before and after the lookup, then a whole frame
    tcp_frame(flow_c, seq_c, payload(300), flush=20)
    tcp_frame(flow_c, seq_c, payload(300), flush=200)
    tcp_frame(flow_c, seq_c, payload(300))
    seq_c += 300
    # releases are withheld until the region runs out of lines
    for _ in range(24):
        tcp_frame(flow_c, seq_c, payload(1460), gap=22)
        seq_c += 1460

    # reference model
    records = {}
    counts = dict.fromkeys(COUNTERS, 0)
    responses, requests, expects = [], [], []
    for number, f in enumerate(frames):
        data = f["data"]
        flushed = f["flush"] >= 0
        frame_len = f["flush"] if flushed else len(data)
        good = f["good"] and not flushed
        counts["frames"] += 1
        if f.get("fragment"):
            counts["fragments"] += 1
        hdr = f["hdr"]
        inspect = f["enable"] and hdr is not None and hdr <= frame_len
        if inspect:
            counts["inspected"] += 1
        else:
            counts["uninspected"] += 1
        if flushed:
            counts["flushed_frames"] += 1
        elif not good:
            counts["bad_frames"] += 1
        d = dict(frame_no=number, frame_len=frame_len, hdr=hdr if inspect else frame_len, pfx=[], pay_len=0,
                 tcp=0, syn=0, good=int(good), inspect=int(inspect), status=0, in_order=0, blocked=0,
                 flushed=int(flushed), stream=[], data=data[:frame_len], tuple=0)
        if not inspect:
            expects.append(d)
            continue
        pay = data[hdr:hdr + f["claim"]][:max(0, frame_len - hdr)]
        d["pay_len"] = len(pay)
        if f["tcp"] is None:
            src, dst, sport, dport = 1, 2, 53, 53
            d["tuple"] = (src << 72) | (dst << 40) | (sport << 24) | (dport << 8) | 17
            d["stream"] = [(b, q) for q, b in enumerate(pay)]
            expects.append(d)
            continue
        t = f["tcp"]
        src, dst, sport, dport = t["key"]
        d["tuple"] = (src << 72) | (dst << 40) | (sport << 24) | (dport << 8) | 6
        d["tcp"] = 1
        d["syn"] = int(t["syn"])
        key = t["key"]
        requests.append(("L", number, d["tuple"]))
        if f["block_before"] and key in records:
            records[key]["blocked"] = 1
        if f["force"]:
            status, rec = f["force"], dict(next_seq=0, tail=[], blocked=0)
        elif key in records:
            status, rec = HIT, records[key]
        else:
            status, rec = NEW, dict(next_seq=0, tail=[], blocked=0)
            records[key] = rec
        responses.append((status, rec["next_seq"], list(rec["tail"]), rec["blocked"], f["latency"]))
        d["status"] = status
        dist = (t["seq"] - rec["next_seq"]) % (1 << 32)
        in_order = status == HIT and not t["syn"] and dist == 0
        blocked = status == HIT and rec["blocked"] and not t["syn"]
        if in_order:
            d["pfx"] = list(rec["tail"])
        stream_pfx = list(d["pfx"])
        d["stream"] = [(b, q - len(stream_pfx)) for q, b in enumerate(stream_pfx)] + \
                      [(b, q) for q, b in enumerate(pay)]
        if not good:
            d["pfx"] = []
            if status in (HIT, NEW):
                requests.append(("R", number))
            expects.append(d)
            continue
        d["in_order"] = int(in_order)
        d["blocked"] = int(blocked)
        if blocked:
            counts["blocked_frames"] += 1
        op = None
        new_tail = (stream_pfx + pay)[-16:] if in_order else pay[-16:]
        next_seq = (t["seq"] + len(pay) + int(t["syn"])) % (1 << 32)
        keep_blocked = rec["blocked"]
        if status == BUSY:
            counts["flow_busy"] += 1
        elif status == REFUSED:
            counts["flow_refused"] += 1
        elif status == CLEARING:
            counts["flow_clearing"] += 1
        elif status == NEW:
            counts["new_flows"] += 1
            op, keep_blocked = "W", 0
        elif t["syn"]:
            counts["syn_restarts"] += 1
            op, keep_blocked = "W", 0
        elif dist == 0:
            counts["in_order"] += 1
            op = "W" if pay else "R"
        elif dist < (1 << 31):
            counts["out_of_order"] += 1
            op = "W"
        else:
            counts["out_of_order"] += 1
            op = "R"
        if op == "W":
            if fault == "tail" and number == 3:
                new_tail = new_tail[1:]
            if fault == "next_seq" and number == 6:
                next_seq += 1
            requests.append(("W", number, next_seq, new_tail, keep_blocked))
            rec.update(next_seq=next_seq, tail=new_tail, blocked=keep_blocked)
        elif op == "R":
            requests.append(("R", number))
        if fault == "release" and op == "R" and number > 0:
            requests.pop()
            fault = "none"
        expects.append(d)

    if fault == "prefix":
        expects[4]["pfx"] = expects[4]["pfx"][1:]
    if fault == "order":
        i = next(k for k, r in enumerate(requests) if r[0] == "W")
        requests[i], requests[i + 1] = requests[i + 1], requests[i]
    if fault == "counter":
        counts["in_order"] += 1
    if fault == "header":
        expects[22]["hdr"] += 4
    if fault == "padding":
        expects[5]["data"] = expects[5]["data"][:-1] + [expects[5]["data"][-1] ^ 1]

    def hexs(b):
        return "".join(f"{x:02x}" for x in b) or "-"

    with open(f"{args.out}/frames.txt", "w") as out:
        for f in frames:
            kind = "G" if f["good"] else "B"
            out.write(f"F {f['gap']} {int(f['enable'])} {f['flush']} {kind} {len(f['data'])} {hexs(f['data'])}\n")
    with open(f"{args.out}/responses.txt", "w") as out:
        for status, next_seq, tail, blocked, latency in responses:
            out.write(f"{status} {next_seq:08x} {len(tail)} {blocked} {latency} {hexs([0] * (16 - len(tail)) + tail)}\n")
    with open(f"{args.out}/requests.txt", "w") as out:
        for r in requests:
            if r[0] == "L":
                out.write(f"L {r[1]} {r[2]:026x} 0 0 -\n")
            elif r[0] == "R":
                out.write(f"R {r[1]} 0 0 0 -\n")
            else:
                out.write(f"W {r[1]} {r[2]:08x} {len(r[3])} {r[4]} {hexs([0] * (16 - len(r[3])) + r[3])}\n")
    with open(f"{args.out}/expect.txt", "w") as out:
        for d in expects:
            out.write("D {frame_no} {frame_len} {hdr} {pfxn} {pay_len} {tcp} {syn} {good} {inspect} {status} "
                      "{in_order} {blocked} {flushed} {tup:026x} {streamn} {sb} {sp} {db}\n".format(
                          pfxn=len(d["pfx"]), tup=d["tuple"], streamn=len(d["stream"]),
                          sb=hexs([b for b, _ in d["stream"]]),
                          sp=hexs([q & 255 for _, q in d["stream"]]), db=hexs(d["data"]), **d))
    with open(f"{args.out}/counters.txt", "w") as out:
        out.write(" ".join(str(counts[c]) for c in COUNTERS) + "\n")


if __name__ == "__main__":
    main()
