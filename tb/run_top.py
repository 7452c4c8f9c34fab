#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from glob import glob

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
from cases import CONFIGS, EDGE  # noqa: E402

BUILD = os.path.join(ROOT, "build", "tb")
BYTE_NS = 8.0
USB_BYTE_NS = 1000.0 / 60.0


def log(message):
    print(message, flush=True)


# simulator build, cached on the content of its inputs

def sources(extra):
    rtl = sorted(glob(os.path.join(ROOT, "rtl", "*.sv")))
    packages = [p for p in rtl if p.endswith("_pkg.sv")]
    packages.sort(key=lambda p: not p.endswith("ips_pkg.sv"))
    units = [p for p in rtl if p not in packages]
    if extra:
        replaced = {os.path.basename(p) for p in extra}
        units = [p for p in units if os.path.basename(p) not in replaced]
    models = sorted(glob(os.path.join(ROOT, "tb", "models", "*.sv")))
    if extra:
        models = [p for p in models if os.path.basename(p) not in replaced]
    waivers = sorted(glob(os.path.join(ROOT, "rtl", "*.vlt")))
    top = [os.path.join(ROOT, "tb", "top", "tb_pkg.sv")]
    return waivers + packages + top + units + list(extra) + models + [os.path.join(ROOT, "tb", "top", "tb_top.sv")]


def build(variant, extra, threads):
    files = sources(extra)
    missing = [f for f in files if not os.path.isfile(f)]
    if missing:
        log(f"FAIL build: missing {', '.join(missing)}")
        return None
    options = ["--binary", "--timing", "--timescale", "1ns/1fs", "-Wno-fatal", "--top-module", "tb_top",
               f"-GSENSOR={1 if variant == 'sensor' else 0}", "-o", "tb_top"]
    if threads > 1:
        options += ["--threads", str(threads)]
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest = hashlib.sha256(version.encode())
    digest.update(" ".join(options).encode())
    for path in files:
        digest.update(os.path.relpath(path, ROOT).encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    folder = os.path.join(BUILD, "sim", f"{variant}-{digest.hexdigest()[:16]}")
    binary = os.path.join(folder, "tb_top")
    if os.path.isfile(binary):
        log(f"build {variant}: cached {os.path.relpath(folder, ROOT)}")
        return binary

    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    start = time.time()
    result = subprocess.run(["verilator", "-j", "2", "-Mdir", folder] + options + files,
                            capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    warnings = len(re.findall(r"^%Warning", result.stderr, re.M))
    if result.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in result.stderr.splitlines() if line.startswith("%Error")]
        log(f"FAIL build {variant}: " + ("; ".join(errors[:5]) or f"exit {result.returncode}"))
        return None
    log(f"build {variant}: {time.time() - start:.0f} s, {warnings} warnings, {os.path.relpath(folder, ROOT)}")
    return binary


# inputs

def traffic_ns(folder):
    longest = 0.0
    for port in range(4):
        total = 0
        with open(os.path.join(folder, f"rx_p{port}.txt")) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                gap, _, data = line.split(None, 2)
                total += int(gap) + 12 + len(re.sub(r"\s", "", data)) // 2
        longest = max(longest, total * BYTE_NS)
    return longest


def run_tool(arguments, where, name):
    result = subprocess.run([sys.executable, "-m"] + arguments, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(where, f"{name}.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    return result


# frames disturbed by resets, derived from the testbench trace

class TraceError(Exception):
    pass


class Trace:
    def __init__(self, path):
        self.frames = {p: {} for p in range(4)}
        self.descriptors = {p: [] for p in range(4)}
        self.verdicts = {}
        self.verdict_lines = []
        self.upstream_lines = []
        self.transmitted = {p: [] for p in range(4)}
        self.transmit_first = {p: [] for p in range(4)}
        self.upstream = {}
        self.disturbances = []
        self.windows = []
        self.unreceived = {p: {} for p in range(4)}
        self.changes = []
        with open(path) as handle:
            for line in handle:
                f = line.split()
                if not f:
                    continue
                if f[0] == "F":
                    self.frames[int(f[1])][int(f[2])] = (int(f[3]), int(f[4]), f[5] == "1")
                elif f[0] == "D":
                    first = int(f[7]) if len(f) > 7 and f[7] != "-" else None
                    self.descriptors[int(f[1])].append((int(f[2]), int(f[3]), f[4] == "1", f[5] == "1",
                                                        int(f[6]), first))
                elif f[0] == "C":
                    self.changes.append((int(f[3]), f[1] == "1"))
                elif f[0] == "V":
                    key = (int(f[1]), int(f[2]))
                    self.verdicts.setdefault(key, []).append((int(f[3]), f[4] == "1", f[5] == "1"))
                    self.verdict_lines.append((int(f[1]), int(f[2]), int(f[3])))
                elif f[0] == "T":
                    self.transmitted[int(f[1])].append(int(f[3]))
                    self.transmit_first[int(f[1])].append(int(f[4]) if len(f) > 4 else None)
                elif f[0] == "U":
                    key = (int(f[2]), int(f[3]))
                    self.upstream.setdefault(key, []).append((f[1], int(f[4])))
                    self.upstream_lines.append((f[1], int(f[2]), int(f[3]), int(f[4])))
                elif f[0] == "E":
                    self.disturbances.append((f[1], int(f[2]), int(f[3]), int(f[4])))
                elif f[0] == "I":
                    self.windows.append((int(f[1]), int(f[2])))
                elif f[0] == "N":
                    self.unreceived[int(f[1])][int(f[2])] = f[4]


def read_frames(path):
    frames = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            frames.append(bytes.fromhex(re.sub(r"\s", "", line.split(None, 2)[2])))
    return frames


def transmit_times(trace, traffic, device, first=False, unmapped=None):
    """Map each transmitted frame back to the received frame that it forwards, giving the time at
    which it ended or, with first, the time of its first byte."""
    times = trace.transmit_first if first else trace.transmitted
    done = {}
    for port in range(4):
        path = os.path.join(device, f"tx_p{port}.txt")
        if not os.path.isfile(path):
            continue
        source = port ^ 1
        received = read_frames(os.path.join(traffic, f"rx_p{source}.txt"))
        padded = [data + bytes(max(0, 60 - len(data))) for data in received]
        sent = [bytes.fromhex(line.strip()) for line in open(path) if line.strip()]
        cursor = 0
        for number, data in enumerate(sent):
            match = next((i for i in range(cursor, len(padded)) if padded[i] == data), None)
            if match is None or number >= len(times[port]):
                if unmapped is not None:
                    unmapped.append((port, number))
                continue
            done[(source, match)] = times[port][number]
            cursor = match + 1
    return done


def finished(trace, done, sensor, port, index, seen, before):
    if seen is None or seen[1] >= before:
        return False
    frame_no, presented, inspect, good = seen[:4]
    if not good:
        return True
    drop = alerted = False
    if inspect:
        times = sorted(v for v in trace.verdicts.get((port, frame_no), []) if v[0] >= presented)
        if not times or times[0][0] >= before:
            return False
        _, drop, alerted = times[0]
    if alerted:
        records = [k for k, t in trace.upstream.get((port, frame_no), []) if presented <= t < before]
        if not records or (sensor and not {"b2", "b3"} & set(records)):
            return False
    if not sensor and not drop:
        return done.get((port, index), before) < before
    return True


WINDOW_PS = 50_000_000

# a frame that left the wire this long before a reset must have finished by then, so a reset
# never excuses a frame that the device had simply lost (guard 38 us, egress queue, export backlog)
REACH_PS = 200_000_000


def overlaps(frame, disturbances, port):
    first, last, _ = frame
    return any(mask >> port & 1 and first < stop and last > start for _, mask, start, stop in disturbances)


def disturbed_frames(sensor, traffic, device, folder):
    """Write excluded.txt, unreceived.txt and disabled.txt; return the excluded count, the frames
    lost without a count and the file paths."""
    trace = Trace(os.path.join(device, "trace.txt"))
    done = transmit_times(trace, traffic, device)
    excluded = []
    renumbered = []
    unreceived = []
    uncounted = []
    mapped = {p: {} for p in range(4)}

    for port in range(4):
        frames = trace.frames[port]

        # a frame that never reached the receive fifo gets no number, and one that the mac
        # missed outside a reset is a loss that no counter shows
        gone = set()
        for index, cause in sorted(trace.unreceived[port].items()):
            if cause == "missed" and index in frames and overlaps(frames[index], trace.disturbances, port):
                cause = "reset"
            elif cause == "missed":
                uncounted.append((port, index))
            unreceived.append((port, index, cause))
            gone.add(index)

        events = sorted((d for d in trace.disturbances if d[1] >> port & 1), key=lambda d: d[2])
        queue = list(trace.descriptors[port])
        index = 0
        events.append(("end", 0, None, None))
        for number, (kind, _, start, stop) in enumerate(events):
            # descriptors before the disturbance follow the received frames one for one
            while queue and (start is None or queue[0][1] < start):
                while index in gone:
                    index += 1
                mapped[port][index] = queue.pop(0)
                index += 1
            if start is None:
                break

            # a datapath reset also loses frames already read but not yet through egress
            datapath = kind in ("core", "verify")
            clean = min((i for i, (s, _, _) in frames.items() if s >= stop and i not in gone), default=None)
            for i in range(0 if datapath else index, len(frames) if clean is None else clean):
                if (i not in frames or i in gone or frames[i][0] >= stop or frames[i][1] < start - REACH_PS
                        or (port, i) in [e[:2] for e in excluded]):
                    continue
                seen = mapped[port].get(i)
                if datapath:
                    complete = finished(trace, done, sensor, port, i, seen, start)
                else:
                    complete = seen is not None and seen[1] < start
                if not complete:
                    excluded.append((port, i, kind))
            if clean is None:
                queue = []
                break

            # the first descriptor after the first received frame that starts after the
            # disturbance ends belongs to that frame, and gives the number the device continues with
            while queue and queue[0][1] < frames[clean][1]:
                queue.pop(0)
            following = events[number + 1][2]
            if queue and (following is None or queue[0][1] < following):
                renumbered.append((port, clean, queue[0][0]))
            index = clean

    # a frame is disabled when its parser took its first byte with inspection off in the device
    disabled = []
    if trace.windows and not trace.changes:
        raise TraceError("inspection was disabled, but the trace has no inspection change to label the "
                         "disabled frames by")
    for port in range(4 if trace.changes else 0):
        for index, entry in mapped[port].items():
            frame_no, _, inspect, _, _, first = entry
            if first is None:
                raise TraceError(f"port {port} frame {frame_no}: descriptor without its first-byte cycle")
            enabled = next((on for cycle, on in reversed(trace.changes) if cycle <= first), False)
            if inspect and not enabled:
                raise TraceError(f"port {port} frame {frame_no}: inspected, but its first byte came with "
                                 f"inspection off")
            if not enabled and not any(off <= entry[1] <= on + WINDOW_PS for off, on in trace.windows):
                raise TraceError(f"port {port} frame {frame_no}: inspection off outside a disable event")
            if not enabled:
                disabled.append((port, index))

    # each verdict, alert and export line belongs to the last descriptor of its number
    # presented before it, which tells the comparison the frame across renumberings
    presented = {}
    for port in range(4):
        for index, entry in mapped[port].items():
            frame_no, seen = entry[:2]
            presented.setdefault((port, frame_no), []).append((seen, index))

    def frame_of(port, frame_no, when):
        earlier = [entry for entry in presented.get((port, frame_no), []) if entry[0] <= when]
        return str(max(earlier)[1]) if earlier else "-"

    matched = [f"verdict {frame_of(port, frame_no, when)}" for port, frame_no, when in trace.verdict_lines]
    for kind, port, frame_no, when in trace.upstream_lines:
        matched.append(f"{'alert' if kind == 'b1' else 'export'} {frame_of(port, frame_no, when)}")

    paths = {"matched": os.path.join(folder, "matched.txt")}
    with open(paths["matched"], "w") as handle:
        handle.write("\n".join(matched) + "\n")
    if excluded or renumbered:
        paths["exclude"] = os.path.join(folder, "excluded.txt")
        with open(paths["exclude"], "w") as handle:
            for port, index, kind in sorted(excluded):
                handle.write(f"X {port} {index} {kind}\n")
            for port, index, frame_no in renumbered:
                handle.write(f"S {port} {index} {frame_no}\n")
    if unreceived:
        paths["unreceived"] = os.path.join(folder, "unreceived.txt")
        with open(paths["unreceived"], "w") as handle:
            for port, index, cause in unreceived:
                handle.write(f"{port} {index} {cause}\n")
    if disabled:
        paths["disabled"] = os.path.join(folder, "disabled.txt")
        with open(paths["disabled"], "w") as handle:
            for port, index in sorted(set(disabled)):
                handle.write(f"{port} {index}\n")
    return len(excluded), uncounted, paths


# faults planted after the run, each of which the comparison must catch

def plant(kind, traffic, device, folder):
    if kind == "unreceived":
        # the list of frames that never reached a receive fifo is withheld from the comparison
        path = os.path.join(folder, "unreceived.txt")
        if not os.path.isfile(path):
            return None
        count = len(open(path).readlines())
        return traffic, device, f"withheld the {count} frames that never reached a receive FIFO"

    planted_traffic = os.path.join(folder, "planted_traffic")
    planted_device = os.path.join(folder, "planted_device")
    shutil.rmtree(planted_traffic, ignore_errors=True)
    shutil.rmtree(planted_device, ignore_errors=True)
    shutil.copytree(traffic, planted_traffic)
    shutil.copytree(device, planted_device)

    if kind == "oplog":
        path = os.path.join(planted_device, "oplog.txt")
        lines = open(path).readlines()
        # a run inside the power-on clear has no write-back, only lookups answered CLEARING
        target = next((i for i, l in enumerate(lines) if l.startswith("W ")),
                      next((i for i, l in enumerate(lines) if l.startswith("L ")), None))
        if target is None:
            return None
        what = f"dropped log line {target + 1}: {lines[target].strip()}"
        del lines[target]
        open(path, "w").writelines(lines)
    elif kind == "frame":
        candidates = [n for n in ["frames.txt"] + [f"tx_p{p}.txt" for p in range(4)]
                      if os.path.isfile(os.path.join(device, n)) and os.path.getsize(os.path.join(device, n))
                      and (n != "frames.txt" or " -" not in open(os.path.join(device, n)).readline())]
        name = candidates[0] if candidates else None
        if name is None:
            return None
        path = os.path.join(planted_device, name)
        lines = open(path).readlines()
        fields = lines[0].split()
        data = bytearray(bytes.fromhex(fields[-1]))
        data[len(data) // 2] ^= 0x01
        fields[-1] = data.hex()
        lines[0] = " ".join(fields) + "\n"
        open(path, "w").writelines(lines)
        what = f"flipped a bit of the first frame in {name}"
    else:
        # only a forwarded or exported frame shows its bytes
        port, number = 0, None
        exports = os.path.join(device, "frames.txt")
        if os.path.isfile(exports):
            shown = [l.split() for l in open(exports) if len(l.split()) == 3 and l.split()[2] != "-"]
            if shown:
                port, number = int(shown[0][0]), int(shown[0][1])
        path = os.path.join(planted_traffic, f"rx_p{port}.txt")
        lines = open(path).readlines()
        frames = [i for i, l in enumerate(lines) if not l.startswith("#") and l.strip()]
        if number is None:
            sent = set()
            forwarded = os.path.join(device, "tx_p1.txt")
            if os.path.isfile(forwarded):
                sent = {line.strip() for line in open(forwarded)}
            padded = [(i, lines[i].split()[2] + "00" * max(0, 60 - len(lines[i].split()[2]) // 2))
                      for i in frames]
            target = next((i for i, data in padded if data in sent), None)
            if target is None:
                return None
        else:
            target = frames[number]
        gap, kind_field, data = lines[target].split()
        raw = bytearray(bytes.fromhex(data))
        raw[-1] ^= 0x01
        lines[target] = f"{gap} {kind_field} {raw.hex()}\n"
        open(path, "w").writelines(lines)
        what = f"flipped a bit of expected frame {frames.index(target)} in rx_p{port}.txt"
    return planted_traffic, planted_device, what


def read_counters(device):
    counters = {}
    for line in open(os.path.join(device, "counters.txt")):
        name, value = line.split()
        counters[name] = int(value)
    return counters


def rates(label, device):
    counters = read_counters(device)
    cycles = counters.get("arbiter.cycles", 0)
    if cycles:
        log(f"{label}: {counters.get('dispatch.programs_dispatched', 0)} programs, "
            f"dispatcher busy {counters.get('dispatch.busy_cycles', 0) / cycles:.2f}, "
            f"grants {counters.get('arbiter.grants', 0) / cycles:.2f} and conflict stalls "
            f"{counters.get('arbiter.conflict_stalls', 0) / cycles:.2f} per verify_clk cycle")


# one case

def compare(variant, rules, traffic, device, extra, folder, name):
    arguments = ["ipsmodel.compare", "--variant", variant, "--rules", rules, "--traffic", traffic,
                 "--log", os.path.join(device, "oplog.txt"), "--device", device]
    for option, path in extra.items():
        arguments += [f"--{option}", path]
    result = run_tool(arguments, os.path.dirname(device), name)
    summary = re.findall(r"^(\d+) passed, (\d+) failed$", result.stdout, re.M)
    return result.returncode, (summary[-1] if summary else None), result


def run_case(case, variant, binary, args):
    label = f"{variant} {case.name}"
    folder = os.path.join(BUILD, "runs", f"{variant}-{case.name}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    rules = os.path.join(ROOT, case.rules.format(variant=variant))
    tables = os.path.join(folder, "tables")
    traffic = os.path.join(folder, "traffic")
    device = os.path.join(folder, "device")
    os.makedirs(device)

    result = run_tool(["ipsc", "compile", rules, "--variant", variant, "--out", tables], folder, "ipsc")
    if result.returncode != 0 or not os.path.isfile(os.path.join(tables, "tables.bin")):
        log(f"FAIL {label}: ipsc exit {result.returncode}, see {folder}/ipsc.log")
        return False

    generate = ["ipsgen.traffic", "--rules", rules, "--scenario", case.scenario, "--seed", str(case.seed),
                "--variant", variant, "--out", traffic]
    if case.frames:
        generate += ["--frames", str(case.frames)]
    result = run_tool(generate, folder, "traffic")
    files = [os.path.join(traffic, f"rx_p{p}.txt") for p in range(4)]
    if result.returncode != 0 or not all(os.path.isfile(f) for f in files):
        log(f"FAIL {label}: ipsgen.traffic exit {result.returncode}, see {folder}/traffic.log")
        return False

    # simulated time limit from the traffic, the table loads and the event script
    table_ns = os.path.getsize(os.path.join(tables, "tables.bin")) * USB_BYTE_NS * 2
    events = os.path.join(ROOT, case.events) if case.events else ""
    event_ns = 0.0
    if events:
        text = open(events).read()
        event_ns += table_ns * len(re.findall(r"^\s*[\d.]+\s+disable\b", text, re.M))
        event_ns += sum(float(d) * 1000 + 6e6 for d in re.findall(r"clock_(?:loss|cut)\s+\d\s+([\d.]+)", text))
    limit_us = (table_ns + traffic_ns(traffic) + event_ns) / 1000 + (7000 if case.wait_clear else 2000)
    command = [binary, f"+out={device}", f"+tables={os.path.join(tables, 'tables.bin')}",
               f"+timeout_us={limit_us:.0f}"] + [f"+rx{p}={files[p]}" for p in range(4)]
    if events:
        command.append(f"+events={events}")
    if case.wait_clear:
        command.append("+wait_clear")
    command += [f"+{p}" for p in args.plusarg]

    start = time.time()
    try:
        sim = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=args.wall_limit)
        output = sim.stdout + sim.stderr
        code = sim.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        code = None
    wall = time.time() - start
    with open(os.path.join(folder, "sim.log"), "w") as handle:
        handle.write(output)
    ended = re.findall(r"^tb: (?:run complete|time-out) at ([\d.]+) us", output, re.M)
    simulated = float(ended[-1]) if ended else 0.0
    speed = simulated / wall if wall > 0 else 0.0
    errors = [line for line in output.splitlines() if line.startswith("error")]
    log(f"{label}: simulated {simulated:.1f} us in {wall:.1f} s, {speed:.1f} us/s")
    if code is None:
        log(f"FAIL {label}: simulation still running after {args.wall_limit} s of wall time")
        return False
    if code != 0 or "tb: PASSED" not in output:
        log(f"FAIL {label}: simulation exit {code}, {len(errors)} errors, first: "
            f"{errors[0] if errors else 'none'} (see {folder}/sim.log)")
        return False

    try:
        count, uncounted, extra = disturbed_frames(variant == "sensor", traffic, device, folder)
    except TraceError as error:
        log(f"FAIL {label}: {error}")
        return False
    if count:
        log(f"{label}: {count} frames disturbed by resets, excluded from the comparison")
    if "unreceived" in extra:
        causes = [line.split()[2] for line in open(extra["unreceived"])]
        log(f"{label}: {len(causes)} frames never reached a receive FIFO, {causes.count('overflow')} of them "
            f"refused for lack of room, {causes.count('reset')} in a reset")

    if args.plant:
        planted = plant(args.plant, traffic, device, folder)
        if planted is None:
            log(f"FAIL {label}: nothing to plant a {args.plant} fault in")
            return False
        planted_traffic, planted_device, what = planted
        inputs = {k: v for k, v in extra.items() if not (args.plant == "unreceived" and k == "unreceived")}
        code, summary, _ = compare(variant, rules, planted_traffic, planted_device, inputs, folder, "compare_planted")
        caught = code != 0
        log(f"{'PASS' if caught else 'FAIL'} {label}: planted fault ({what}) "
            f"{'caught' if caught else 'missed'}, compare exit {code}, "
            f"{' passed, '.join(summary) + ' failed' if summary else 'no summary'}")
        return caught

    rates(label, device)

    code, summary, result = compare(variant, rules, traffic, device, extra, folder, "compare")
    compared = code == 0 and summary is not None and summary[1] == "0" and summary[0] != "0"
    if compared:
        log(f"{label}: compare {summary[0]} passed, 0 failed")
    else:
        shown = [l for l in result.stdout.splitlines() if l.startswith(("FAIL", "ERROR"))][:5]
        shown += result.stderr.strip().splitlines()[-2:]
        log(f"FAIL {label}: compare exit {code}, "
            f"{' passed, '.join(summary) + ' failed' if summary else 'no summary'}")
        for line in shown:
            log(f"  {line}")

    # the rate is judged apart from the comparison, which takes refused frames out
    met = not case.rate or stated_rate(label, device, extra.get("unreceived"))
    fired = not case.guard or guard_fired(label, traffic, device, folder, extra.get("unreceived"))
    stated = scenario_verdicts(label, traffic, device, extra.get("exclude"))
    reached = not case.check or case_check(label, case.check, folder)
    timely = True
    if case.latency and variant == "sensor":
        log(f"{label}: latency not measured, because the sensor forwards no frame")
    elif case.latency:
        timely = latency(label, traffic, device)
    if not compared:
        return False

    # a frame that the mac missed outside a reset is lost without a count, whatever the comparison says
    if uncounted:
        trace = Trace(os.path.join(device, "trace.txt"))
        for port, index in uncounted[:5]:
            start = trace.frames[port][index][0]
            ended = [stop for _, mask, _, stop in trace.disturbances if mask >> port & 1 and stop <= start]
            after = f", {(start - max(ended)) / 1000:.0f} ns after a reset ended" if ended else ""
            log(f"  port {port} frame {index} never reached the receive FIFO and no counter counts it{after}")
        log(f"FAIL {label}: compare {summary[0]} passed, 0 failed, but {len(uncounted)} frames lost without a count")
        return False
    if not met or not fired or not timely or not stated or not reached:
        return False
    log(f"PASS {label}: compare {summary[0]} passed, 0 failed" + (", at the stated rate" if case.rate else "")
        + (", within the latency limit" if case.latency and variant == "inline" else ""))
    return True


LATENCY_PS = 50_000_000


def latency(label, traffic, device):
    """Every forwarded frame must leave within 50 us of its first byte at the receive pins."""
    trace = Trace(os.path.join(device, "trace.txt"))
    unmapped = []
    starts = transmit_times(trace, traffic, device, first=True, unmapped=unmapped)
    if unmapped:
        log(f"FAIL {label}: {len(unmapped)} transmitted frames not traced to a received frame, the first "
            f"frame {unmapped[0][1]} of port {unmapped[0][0]}, so their latency is unknown")
        return False
    if not starts or None in starts.values():
        log(f"FAIL {label}: no transmitted frame with the time of its first byte to measure")
        return False
    figures = sorted(((starts[key] - trace.frames[key[0]][key[1]][0], key) for key in starts), reverse=True)
    over = [f for f in figures if f[0] > LATENCY_PS]
    worst, (port, index) = figures[0]
    log(f"{label}: worst latency {worst / 1e6:.2f} us (port {port} frame {index}) over {len(figures)} "
        f"forwarded frames, {len(over)} over {LATENCY_PS / 1e6:.0f} us")
    if over:
        for figure, (port, index) in over[:5]:
            log(f"  port {port} frame {index}: first byte out {figure / 1e6:.2f} us after its first byte in")
        log(f"FAIL {label}: {len(over)} forwarded frames over {LATENCY_PS / 1e6:.0f} us of latency")
        return False
    return True


def case_check(label, module, folder):
    """A case's own check of its run folder, such as whether the traffic reached the order it is
    built for."""
    result = subprocess.run([sys.executable, "-m", module, folder], cwd=ROOT, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    summary = lines[-1] if lines else "no output"
    if result.returncode != 0:
        for line in [l for l in lines if l.startswith("FAIL")][:5] + result.stderr.strip().splitlines()[-2:]:
            log(f"  {line}")
        log(f"FAIL {label}: {module} exit {result.returncode}, {summary}")
        return False
    log(f"{label}: {module} {summary}")
    return True


def scenario_verdicts(label, traffic, device, excluded=None):
    """Verdicts that a scenario states for its own frames must hold whatever the model says, so that a
    rule that the model gets wrong in the same way as the device is still caught."""
    description = json.load(open(os.path.join(traffic, "scenario.json")))
    wanted = [entry for entry in description.get("expect", []) if "forward" in entry]
    if not wanted:
        return True
    skipped = set()
    if excluded and os.path.isfile(excluded):
        skipped = {(int(f[1]), int(f[2])) for f in (line.split() for line in open(excluded)) if f[0] == "X"}

    # a port's frames leave on the other port of its segment in arrival order
    forwarded = set()
    for port in range(4):
        path = os.path.join(device, f"tx_p{port ^ 1}.txt")
        if not os.path.isfile(path):
            log(f"FAIL {label}: {path} is missing")
            return False
        sent = [bytes.fromhex(line.strip()) for line in open(path) if line.strip()]
        received = read_frames(os.path.join(traffic, f"rx_p{port}.txt"))
        cursor = 0
        for index, data in enumerate(received):
            if cursor < len(sent) and sent[cursor] == data + bytes(max(0, 60 - len(data))):
                forwarded.add((port, index))
                cursor += 1
        if cursor != len(sent):
            log(f"FAIL {label}: transmitted frame {cursor} of port {port ^ 1} is no frame of port {port}")
            return False

    wrong = [e for e in wanted if (e["port"], e["frame"]) not in skipped
             and ((e["port"], e["frame"]) in forwarded) != e["forward"]]
    for entry in wrong[:8]:
        log(f"  port {entry['port']} frame {entry['frame']} "
            f"{'dropped' if entry['forward'] else 'forwarded'}, the scenario expects it "
            f"{'forwarded' if entry['forward'] else 'dropped'}")
    if wrong:
        log(f"FAIL {label}: {len(wrong)} of {len(wanted)} verdicts stated by the scenario not met")
        return False
    log(f"{label}: {len(wanted)} verdicts stated by the scenario met")
    return True


def stated_rate(label, device, listing):
    """At the stated load every frame must be taken and the latency guard must never fire."""
    counters = read_counters(device)
    overflows = [counters.get(f"mac{p}.rx_overflows", 0) for p in range(4)]
    refused = 0
    if listing:
        refused = sum(1 for line in open(listing) if line.split()[2:] == ["overflow"])
    cancels = counters.get("dispatch.guard_cancels", 0)
    guarded = sum(counters.get(f"egress{p}.guarded", 0) for p in range(4))
    problems = []
    if refused or any(overflows):
        problems.append(f"{max(refused, sum(overflows))} frames refused for lack of room "
                        f"(rx_overflows {', '.join(map(str, overflows))})")
    if cancels or guarded:
        problems.append(f"latency guard fired ({cancels} guard cancels, {guarded} guarded verdicts)")
    if problems:
        log(f"FAIL {label}: not at the stated rate, " + " and ".join(problems))
        return False
    log(f"{label}: no frame refused and the latency guard never fired")
    return True


def guard_fired(label, traffic, device, folder, listing):
    """Under the repeated-pattern load the latency guard must fire, and each cancel must end in a
    guarded verdict. Refused frames are reported and not judged."""
    counters = read_counters(device)
    cancels = counters.get("dispatch.guard_cancels", 0)
    guarded = sum(counters.get(f"egress{p}.guarded", 0) for p in range(4))
    refused = 0
    if listing:
        refused = sum(1 for line in open(listing) if line.split()[2:] == ["overflow"])

    # guarded verdicts that fell on the repeated-pattern frames
    notes = json.load(open(os.path.join(traffic, "scenario.json")))["notes"]
    body = bytes.fromhex(notes["pattern"]) * (1460 // 4)
    repeated = set()
    frames = 0
    for port in range(4):
        received = read_frames(os.path.join(traffic, f"rx_p{port}.txt"))
        frames += len(received)
        repeated.update((port, index) for index, data in enumerate(received) if body in data)
    indices = [line.split()[1] for line in open(os.path.join(folder, "matched.txt")) if line.startswith("verdict")]
    flags = [line.split() for line in open(os.path.join(device, "verdicts.txt")) if line.strip()]
    lines = sum(1 for fields in flags if fields[5] == "1")
    hit = sum(1 for fields, index in zip(flags, indices)
              if fields[5] == "1" and index != "-" and (int(fields[0]), int(index)) in repeated)
    log(f"{label}: {frames} frames ({len(repeated)} repeated pattern), {refused} refused for lack of room, "
        f"{cancels} guard cancels, {guarded} guarded verdicts counted, {lines} in verdicts.txt, "
        f"{hit} of them on repeated-pattern frames")

    if not cancels:
        log(f"FAIL {label}: the latency guard never fired under the repeated-pattern load")
        return False
    if cancels != guarded or guarded != lines:
        log(f"FAIL {label}: {cancels} guard cancels, {guarded} guarded verdicts counted and {lines} "
            f"in verdicts.txt differ")
        return False
    return True


def refused_frame(variant, rules, traffic, folder, label):
    """Outputs of a device that refused one frame at its SFD must compare clean with the frame
    listed as unreceived, and must fail without the list."""
    port = 1
    lines = open(os.path.join(traffic, f"rx_p{port}.txt")).readlines()
    frames = [i for i, line in enumerate(lines) if line.strip() and not line.startswith("#")]
    index = len(frames) // 2
    short = os.path.join(folder, "refused_traffic")
    device = os.path.join(folder, "refused_device")
    shutil.rmtree(short, ignore_errors=True)
    shutil.rmtree(device, ignore_errors=True)
    shutil.copytree(traffic, short)
    os.makedirs(device)
    del lines[frames[index]]
    open(os.path.join(short, f"rx_p{port}.txt"), "w").writelines(lines)
    result = run_tool(["ipsmodel.run", "--variant", variant, "--rules", rules, "--traffic", short,
                       "--make-log", os.path.join(device, "oplog.txt"), "--out", device], folder, "refused_model")
    if result.returncode != 0:
        log(f"FAIL {label}: ipsmodel.run exit {result.returncode} on the refused-frame traffic")
        return 0, 1

    # the mac counts the refusal
    path = os.path.join(device, "counters.txt")
    counters = [line.split() for line in open(path)]
    open(path, "w").writelines(f"{name} {int(value) + (name == f'mac{port}.rx_overflows')}\n"
                               for name, value in counters)
    listing = os.path.join(folder, "refused.txt")
    with open(listing, "w") as handle:
        handle.write(f"{port} {index} overflow\n")

    passed = failed = 0
    code, summary, _ = compare(variant, rules, traffic, device, {"unreceived": listing}, folder, "compare_refused")
    if code == 0 and summary and summary[1] == "0":
        log(f"PASS {label}: port {port} frame {index} refused at its SFD and listed, {summary[0]} passed")
        passed += 1
    else:
        log(f"FAIL {label}: port {port} frame {index} refused at its SFD and listed, compare exit {code}")
        failed += 1
    code, summary, _ = compare(variant, rules, traffic, device, {}, folder, "compare_unlisted")
    if code != 0:
        log(f"PASS {label}: port {port} frame {index} refused and not listed caught, compare exit {code}, "
            f"{summary[1] if summary else 'no'} failed")
        passed += 1
    else:
        log(f"FAIL {label}: port {port} frame {index} refused and not listed missed")
        failed += 1
    return passed, failed


def self_test(variant):
    """Device outputs made by the model itself must pass, and each planted fault must fail."""
    label = f"{variant} selftest"
    folder = os.path.join(BUILD, "runs", f"{variant}-selftest")
    shutil.rmtree(folder, ignore_errors=True)
    device = os.path.join(folder, "device")
    os.makedirs(device)
    traffic = os.path.join(folder, "traffic")
    rules = os.path.join(ROOT, EDGE)
    result = run_tool(["ipsgen.traffic", "--rules", rules, "--scenario", "ci", "--seed", "1",
                       "--variant", variant, "--out", traffic], folder, "traffic")
    if result.returncode != 0:
        log(f"FAIL {label}: ipsgen.traffic exit {result.returncode}")
        return 0, 1
    result = run_tool(["ipsmodel.run", "--variant", variant, "--rules", rules, "--traffic", traffic,
                       "--make-log", os.path.join(device, "oplog.txt"), "--out", device], folder, "model")
    if result.returncode != 0:
        log(f"FAIL {label}: ipsmodel.run exit {result.returncode}")
        return 0, 1

    passed = failed = 0
    code, summary, _ = compare(variant, rules, traffic, device, {}, folder, "compare")
    if code == 0 and summary and summary[1] == "0":
        log(f"PASS {label}: model outputs compare clean, {summary[0]} passed")
        passed += 1
    else:
        log(f"FAIL {label}: model outputs do not compare clean, exit {code}")
        failed += 1
    counts = refused_frame(variant, rules, traffic, folder, label)
    passed += counts[0]
    failed += counts[1]
    for kind in ("frame", "oplog", "traffic"):
        planted = plant(kind, traffic, device, folder)
        if planted is None:
            log(f"FAIL {label}: nothing to plant a {kind} fault in")
            failed += 1
            continue
        planted_traffic, planted_device, what = planted
        code, summary, _ = compare(variant, rules, planted_traffic, planted_device, {}, folder, f"compare_{kind}")
        if code != 0:
            log(f"PASS {label}: {what} caught, compare exit {code}, "
                f"{summary[1] if summary else 'no'} failed")
            passed += 1
        else:
            log(f"FAIL {label}: {what} missed")
            failed += 1
    return passed, failed


def main():
    global BUILD
    parser = argparse.ArgumentParser(description="top-level testbench runs against the reference model")
    parser.add_argument("config", choices=sorted(CONFIGS) + ["selftest"])
    parser.add_argument("--variant", choices=("inline", "sensor", "both"), default="both")
    parser.add_argument("--case", action="append", help="run only the named cases")
    parser.add_argument("--plant", choices=("frame", "oplog", "traffic", "unreceived"),
                        help="plant a fault after each run and require the comparison to fail")
    parser.add_argument("--sources", nargs="*", default=[],
                        help="files that replace the rtl or model files of the same name")
    parser.add_argument("--threads", type=int, default=1, help="simulation threads")
    parser.add_argument("--wall-limit", type=float, default=3600.0, help="seconds per simulation")
    parser.add_argument("--work", default=BUILD, help="folder for simulators and runs")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="extra simulator plusarg without the +, such as wait_clear")
    args = parser.parse_args()
    BUILD = os.path.abspath(args.work)

    cases = [c for c in CONFIGS.get(args.config, []) if not args.case or c.name in args.case]
    variants = ("inline", "sensor") if args.variant == "both" else (args.variant,)
    extra = [os.path.abspath(p) for p in args.sources]
    passed = failed = 0
    for variant in variants:
        if args.config == "selftest":
            counts = self_test(variant)
            passed += counts[0]
            failed += counts[1]
            continue
        binary = build(variant, extra, args.threads)
        for case in cases:
            if variant not in case.variants:
                continue
            if binary and run_case(case, variant, binary, args):
                passed += 1
            else:
                failed += 1
    if not cases and args.config != "selftest":
        failed += 1
        log("FAIL: no case selected")
    log(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
