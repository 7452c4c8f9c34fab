import os
import re

from .model import (DISPATCH_COUNTERS, EGRESS_COUNTERS, EXPORT_COUNTERS, MAC_COUNTERS,
                    PARSER_COUNTERS, Verdict)
from .packet import PORTS

FLOW_COUNTERS = ("lookups", "hits", "misses", "installs", "evictions", "refused", "busy",
                 "writebacks", "releases", "clears", "lookups_during_clear", "blocks")
DISPATCH_REGISTERS = DISPATCH_COUNTERS + ("copy_words", "busy_cycles")


class DeviceError(Exception):
    pass


def counter_addresses():
    addresses = {}
    for port in range(PORTS):
        for index, name in enumerate(MAC_COUNTERS):
            addresses[f"mac{port}.{name}"] = 0x0100 + 0x20 * port + 4 * index
        for index, name in enumerate(PARSER_COUNTERS):
            addresses[f"parser{port}.{name}"] = 0x0200 + 0x40 * port + 4 * index
        for index, name in enumerate(EGRESS_COUNTERS):
            addresses[f"egress{port}.{name}"] = 0x0500 + 0x10 * port + 4 * index
    for index, name in enumerate(FLOW_COUNTERS):
        addresses[f"flow.{name}"] = 0x0300 + 4 * index
    for index, name in enumerate(DISPATCH_REGISTERS):
        addresses[f"dispatch.{name}"] = 0x0400 + 4 * index
    for index, name in enumerate(EXPORT_COUNTERS):
        addresses[f"export.{name}"] = 0x0600 + 4 * index
    return addresses


def squash(name):
    return re.sub(r"[^0-9a-z]", "", name.lower())


def aliases(name):
    block, field = name.split(".")
    match = re.fullmatch(r"([a-z]+)(\d)", block)
    if not match:
        return {squash(block + field)}
    unit, port = match.groups()
    return {squash(f"{unit}{port}{field}"), squash(f"{unit}p{port}{field}"),
            squash(f"{unit}port{port}{field}"), squash(f"p{port}{unit}{field}"),
            squash(f"port{port}{unit}{field}")}


def lines_of(path):
    with open(path, encoding="ascii") as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.strip()
            if text and not text.startswith("#"):
                yield number, text


def parse_int(text):
    return int(text, 16) if text.lower().startswith("0x") else int(text, 10)


def read_verdicts(path):
    verdicts = []
    for number, text in lines_of(path):
        fields = text.split()
        try:
            values = [int(f) for f in fields]
        except ValueError:
            values = []
        if (len(values) != 6 or not 0 <= values[0] < PORTS or not 0 <= values[1] <= 0xFFFF
                or any(v not in (0, 1) for v in values[2:])):
            raise DeviceError(f"{path}:{number}: unparsable verdict line")
        verdict = Verdict(*(bool(v) for v in values[2:]))
        verdicts.append((values[0], values[1], verdict))
    return verdicts


def read_alerts(path):
    alerts = []
    for number, text in lines_of(path):
        fields = text.split()
        try:
            values = [parse_int(f) for f in fields]
        except ValueError:
            values = []
        if (len(values) != 4 or not 0 <= values[0] < PORTS or not 0 <= values[1] <= 0xFFFF
                or not 0 <= values[2] < (1 << 32) or not 0 <= values[3] < 8):
            raise DeviceError(f"{path}:{number}: unparsable alert line")
        alerts.append(tuple(values))
    return alerts


def read_hex_frames(path):
    frames = []
    for number, text in lines_of(path):
        if not re.fullmatch(r"[0-9A-Fa-f]*", text) or len(text) % 2:
            raise DeviceError(f"{path}:{number}: unparsable frame line")
        frames.append(bytes.fromhex(text))
    return frames


def read_exports(path):
    exports = []
    for number, text in lines_of(path):
        fields = text.split()
        ok = len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit()
        if ok and fields[2] != "-":
            ok = re.fullmatch(r"[0-9A-Fa-f]+", fields[2]) is not None and len(fields[2]) % 2 == 0
        if not ok or not 0 <= int(fields[0]) < PORTS or int(fields[1]) > 0xFFFF:
            raise DeviceError(f"{path}:{number}: unparsable frame export line")
        data = None if fields[2] == "-" else bytes.fromhex(fields[2])
        exports.append((int(fields[0]), int(fields[1]), data))
    return exports


def read_counters(path):
    counters = {}
    for number, text in lines_of(path):
        fields = text.split()
        if len(fields) != 2:
            raise DeviceError(f"{path}:{number}: unparsable counter line")
        try:
            value = parse_int(fields[1])
        except ValueError:
            raise DeviceError(f"{path}:{number}: unparsable counter value")
        name = fields[0]
        try:
            key = ("address", parse_int(name)) if name.lower().startswith("0x") else ("name", squash(name))
        except ValueError:
            raise DeviceError(f"{path}:{number}: unparsable counter name")
        counters[key] = value
    return counters


def lookup_counter(counters, name, address):
    if ("address", address) in counters:
        return counters[("address", address)]
    for alias in aliases(name):
        if ("name", alias) in counters:
            return counters[("name", alias)]
    return None


class DeviceOutputs:
    def __init__(self, directory, sensor):
        self.directory = directory

        def need(name):
            path = os.path.join(directory, name)
            if not os.path.isfile(path):
                raise DeviceError(f"{path}: missing")
            return path

        self.verdicts = read_verdicts(need("verdicts.txt"))
        self.alerts = read_alerts(need("alerts.txt"))
        self.counters = read_counters(need("counters.txt"))
        if sensor:
            self.exports = read_exports(need("frames.txt"))
            self.transmit = [[] for _ in range(PORTS)]
            for port in range(PORTS):
                path = os.path.join(directory, f"tx_p{port}.txt")
                if os.path.isfile(path):
                    self.transmit[port] = read_hex_frames(path)
        else:
            self.transmit = [read_hex_frames(need(f"tx_p{port}.txt")) for port in range(PORTS)]
            path = os.path.join(directory, "frames.txt")
            self.exports = read_exports(path) if os.path.isfile(path) else []


def write_outputs(directory, model, outputs, counters):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "verdicts.txt"), "w", encoding="ascii") as handle:
        for frame, verdict in outputs.verdicts:
            fields = " ".join(str(v) for v in verdict.fields())
            handle.write(f"{frame.port} {frame.frame_no} {fields}\n")
    with open(os.path.join(directory, "alerts.txt"), "w", encoding="ascii") as handle:
        for frame, alerts in outputs.alerts:
            for sid, flags in alerts:
                handle.write(f"{frame.port} {frame.frame_no} {sid} {flags}\n")
    for port in range(PORTS):
        if model.sensor:
            continue
        with open(os.path.join(directory, f"tx_p{port}.txt"), "w", encoding="ascii") as handle:
            for frame in outputs.transmit[port]:
                handle.write(frame.data.hex() + "\n")
    if model.sensor:
        with open(os.path.join(directory, "frames.txt"), "w", encoding="ascii") as handle:
            for frame in outputs.exports:
                handle.write(f"{frame.port} {frame.frame_no} {frame.data.hex()}\n")
    with open(os.path.join(directory, "counters.txt"), "w", encoding="ascii") as handle:
        for name, value in counters.items():
            handle.write(f"{name} {value}\n")
