#!/usr/bin/env python3
"""Receive and transmit vectors for the MAC testbench."""
import argparse
import random
import zlib

FAULTS = ("none", "fcs", "length", "vlan", "rx_error", "overflow", "flush", "counter", "padding", "gap")


def frame(rng, length, vlan=False):
    data = [rng.randrange(256) for _ in range(length)]
    data[12:14] = [0x81, 0x00] if vlan else [0x08, 0x00]
    return data


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=FAULTS, default="none")
    parser.add_argument("--out", default=".")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    fault = args.fault

    lines = []
    counters = dict(frames=0, bytes=0, fcs=0, length=0, overflows=0, flushes=0)

    def receive(data, gap=12, bad_fcs=False, error_at=-1, vlan=False, stall=False, dropped=False):
        wire = list(data) + list(zlib.crc32(bytes(data)).to_bytes(4, "little"))
        if bad_fcs:
            wire[-1] ^= 0x40
        lines.append(f"F {gap} {error_at} {int(stall)} {len(wire)} " + "".join(f"{b:02x}" for b in wire))
        if dropped:
            counters["overflows"] += 1
            return
        total = len(wire)
        limit = 1522 if vlan else 1518
        errors = (1 if bad_fcs else 0) | (2 if total < 64 or total > limit else 0) | (4 if error_at >= 0 else 0)
        if fault == "fcs" and bad_fcs:
            errors &= ~1
        if fault == "length" and total > limit:
            errors &= ~2
        if fault == "vlan" and vlan and total == 1522:
            errors |= 2
        if fault == "rx_error" and error_at >= 0:
            errors &= ~4
        written = data[:1518]
        lines.append(f"X {errors} 0 0 {len(written)} " + "".join(f"{b:02x}" for b in written))
        if errors == 0:
            counters["frames"] += 1
            counters["bytes"] += len(written)
        if errors & 5:
            counters["fcs"] += 1
        if errors & 2:
            counters["length"] += 1

    def checkpoint():
        c = dict(counters)
        if fault == "counter":
            c["bytes"] += 1
        lines.append("K {frames} {bytes} {fcs} {length} {overflows} {flushes}".format(**c))

    # lengths at and beyond every limit, with and without a tag
    for length in (60, 59, 61, 1514, 1515, 200, 800):
        receive(frame(rng, length))
    for length in (1518, 1519, 64):
        receive(frame(rng, length, vlan=True), vlan=True)
    receive(frame(rng, 300), bad_fcs=True)
    receive(frame(rng, 300), error_at=150)
    receive(frame(rng, 1600))
    for _ in range(20):
        receive(frame(rng, rng.randrange(60, 400)), gap=rng.randrange(12, 30))
    checkpoint()

    # reads held off, so the fourth frame of 200 bytes finds no room for a whole frame
    lines.append("S 1 0 0 0")
    for k in range(6):
        receive(frame(rng, 200), dropped=k >= 3 and fault != "overflow")
    lines.append("S 0 0 0 0")
    for _ in range(4):
        receive(frame(rng, 100))
    checkpoint()

    # receive-domain reset in mid-frame: the reader sees a flush, the next frame is whole
    lines.append("L 0 0 0 0")
    lines.append("R rx 600 125 0")
    lines.append(f"F 12 -1 0 {1000 + 4} " + "".join(f"{b:02x}" for b in frame(rng, 1004)))
    receive(frame(rng, 100), gap=40)
    checkpoint()

    # core reset in mid-frame clears the counters, the refused frame is counted as a flush
    lines.append("L 0 0 0 0")
    lines.append("R core 300 125 0")
    lines.append(f"F 12 -1 0 {500 + 4} " + "".join(f"{b:02x}" for b in frame(rng, 504)))
    for key in counters:
        counters[key] = 0
    counters["flushes"] = 0 if fault == "flush" else 1
    for _ in range(3):
        receive(frame(rng, 120), gap=40)
    checkpoint()

    # transmit, with and without the short gap
    sent = 0
    for k in range(12):
        data = [rng.randrange(256) for _ in range(rng.choice([1, 20, 59, 60, 61, 300, 1514]))]
        short = k % 3 == 2
        padded = data + [0] * max(0, 60 - len(data))
        if fault == "padding" and len(data) < 60:
            padded = data
        gap = 11 if short else 12
        if fault == "gap" and k == 5:
            gap += 1
        lines.append(f"T {int(short)} {gap} {len(data)} " + "".join(f"{b:02x}" for b in data))
        lines.append(f"Y 0 0 0 {len(padded)} " + "".join(f"{b:02x}" for b in padded))
        sent += len(data)
    lines.append(f"Z 12 {sent} 0 0")

    with open(f"{args.out}/vectors.txt", "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
