import contextlib
import functools
import io
import re
import struct
import subprocess
import sys
import zlib
from dataclasses import dataclass, field
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
UNIT = CASES / "unit"
sys.path.insert(0, str(ROOT))

STORE_WORDS = {"inline": 24576, "sensor": 32768}
MATCH_ENTRIES = 1024
PORTS = 4


def fold(data):
    return bytes(data).translate(bytes.maketrans(bytes(range(65, 91)), bytes(range(97, 123))))


# compiler runs

@dataclass
class Compiled:
    folder: Path
    returncode: int
    stdout: str
    stderr: str
    tables: dict = field(default_factory=dict)
    rejected: dict = field(default_factory=dict)
    unnamed: list = field(default_factory=list)
    overflow: dict = field(default_factory=dict)


def read_hex_tables(path):
    tables = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split()
        assert len(fields) == 3, f"{path}:{number}: expected <table> <address> <data>"
        assert re.fullmatch(r"[0-9a-fA-F]{9}", fields[2]), f"{path}:{number}: data is not nine hex digits"
        table, address, data = int(fields[0]), int(fields[1]), int(fields[2], 16)
        words = tables.setdefault(table, [])
        assert address == len(words), f"{path}:{number}: address {address} out of sequence"
        words.append(data)
    return tables


def read_report_sections(path):
    """sid to reason for the rejected and the do-not-fit sections of report.txt"""
    sections = {"rejected": {}, "do not fit": {}}
    unnamed = []
    current = None
    for text in path.read_text().splitlines():
        if text.strip() in sections and not text.startswith(" "):
            current = text.strip()
            continue
        if not text.startswith(" "):
            current = None
            continue
        if current is None:
            continue
        found = re.match(r"\s+sid (\d+)\b[^:]*:\s*(.*)$", text)
        if found:
            sections[current][int(found.group(1))] = found.group(2)
        elif text.strip():
            unnamed.append(text.strip())
    return sections["rejected"], sections["do not fit"], unnamed


def compile_rules(text, folder, variant="sensor"):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    source = folder / "input.rules"
    if isinstance(text, Path):
        source = text
    else:
        source.write_text(text, encoding="ascii")
    out = folder / "out"
    done = subprocess.run([sys.executable, "-m", "ipsc", "compile", str(source), "--variant", variant,
                           "--out", str(out)], cwd=ROOT, capture_output=True, text=True, timeout=120)
    result = Compiled(out, done.returncode, done.stdout, done.stderr)
    if (out / "tables.hex").is_file():
        result.tables = read_hex_tables(out / "tables.hex")
    if (out / "report.txt").is_file():
        result.rejected, result.overflow, result.unnamed = read_report_sections(out / "report.txt")
    return result


# matcher entries and the program store

def candidate_entries(fingerprint):
    x = zlib.crc32(fold(fingerprint)) & 0xFFFFFFFF
    return [
        (0, x & 0x3FF, x >> 10),
        (1, (x >> 10) & 0x3FF, ((x >> 20) << 10) | (x & 0x3FF)),
        (2, (x >> 20) & 0x3FF, ((x >> 30) << 20) | (x & 0xFFFFF)),
    ]


def placed_fpid(tables, fingerprint):
    """fpid of a fingerprint, or None, and the number of candidate entries that hold it"""
    found = []
    for table, index, tag in candidate_entries(fingerprint):
        word = tables[table][index]
        if word >> 34 & 1 and word & 0x3FFFFF == tag:
            found.append(word >> 22 & 0xFFF)
    return (found[0] if found else None), len(found)


def map_chain(store, fpid):
    """(program address, length) of every map word of an fpid, following the next links"""
    chain = []
    address = fpid
    seen = set()
    while True:
        assert address not in seen, f"map chain of fpid {fpid} loops at {address}"
        seen.add(address)
        word = store[address]
        chain.append((word >> 21 & 0x7FFF, (word >> 15 & 0x3F) + 1))
        address = word & 0x7FFF
        if address == 0:
            return chain


def opcode(word):
    return word >> 32 & 0xF


def rule_sid(word):
    return word & 0xFFFFFF


def programs_of(tables):
    """sid to program words, found through the matcher entries and the map chains"""
    store = tables[3]
    fpids = sorted({word >> 22 & 0xFFF for table in (0, 1, 2) for word in tables[table] if word >> 34 & 1})
    programs = {}
    for fpid in fpids:
        for address, length in map_chain(store, fpid):
            words = store[address:address + length]
            assert len(words) == length, f"program at {address} runs past the end of the store"
            assert opcode(words[0]) == 1, f"map of fpid {fpid} points at {address}, not a RULE word"
            programs[rule_sid(words[0])] = (fpid, address, words)
    return programs


def fast_content(words):
    """pattern bytes of the CONT or CONTV word that carries the fast-pattern bit"""
    index = 1
    found = []
    while index < len(words):
        word = words[index]
        code = opcode(word)
        if code == 2:
            index += 5
        elif code in (3, 4):
            length = (word >> 23 & 0x3F) + 1
            data_start = index + (2 if code == 4 else 1)
            count = (length + 3) // 4
            data = b"".join(w.to_bytes(4, "little") for w in words[data_start:data_start + count])[:length]
            if word >> 29 & 1:
                found.append(data)
            index = data_start + count
        elif code in (5, 7):
            index += 2
        elif code == 6:
            index += 1
        else:
            raise AssertionError(f"word {index} has opcode {code}")
    return found


# rule text, read here from the specification for cross-checks

def split_options(body):
    options = []
    current = []
    quoted = escaped = False
    for char in body:
        if escaped:
            current.append(char)
            escaped = False
        elif char == "\\" and quoted:
            current.append(char)
            escaped = True
        elif char == '"':
            quoted = not quoted
            current.append(char)
        elif char == ";" and not quoted:
            text = "".join(current).strip()
            if text:
                name, _, value = text.partition(":")
                options.append((name.strip(), value.strip()))
            current = []
        else:
            current.append(char)
    return options


def content_bytes(text):
    inner = text.strip()[1:-1]
    data = bytearray()
    hex_mode = False
    index = 0
    while index < len(inner):
        char = inner[index]
        if char == "|":
            hex_mode = not hex_mode
        elif hex_mode:
            if char not in " \t":
                data.append(int(inner[index:index + 2], 16))
                index += 1
        elif char == "\\":
            index += 1
            data.append(ord(inner[index]))
        else:
            data.append(ord(char))
        index += 1
    return bytes(data)


def rule_texts(path):
    """sid to (rule text, list of contents as (bytes, marked fast_pattern))"""
    rules = {}
    for text in Path(path).read_text(encoding="ascii").splitlines():
        text = text.strip()
        if not text or text.startswith("#") or text.split()[0] in ("var", "portvar"):
            continue
        body = text[text.index("(") + 1:text.rindex(")")]
        sid = None
        contents = []
        for name, value in split_options(body):
            if name == "sid":
                sid = int(value)
            elif name == "content":
                contents.append([content_bytes(value), False])
            elif name == "fast_pattern" and contents:
                contents[-1][1] = True
        rules[sid] = (text, contents)
    return rules


def expected_fast_pattern(contents):
    marked = [data for data, fast in contents if fast]
    if marked:
        return marked[0]
    longest = max(len(data) for data, _ in contents)
    return next(data for data, _ in contents if len(data) == longest)


# frames

def ip_address(text):
    return struct.unpack("!I", bytes(int(part) for part in text.split(".")))[0]


def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


SYN = 0x02
ACK = 0x10
PSH = 0x08


def frame(payload=b"", proto=6, src="192.168.1.10", dst="10.0.0.20", sport=40000, dport=80, seq=1000,
          flags=ACK | PSH, vlan=None, fragment=0, pad=True):
    source, destination = ip_address(src), ip_address(dst)
    if proto == 6:
        l4 = struct.pack("!HHIIBBHHH", sport, dport, seq & 0xFFFFFFFF, 0, 5 << 4, flags, 8192, 0, 0)
    else:
        l4 = struct.pack("!HHHH", sport, dport, 8 + len(payload), 0)
    packet = l4 + bytes(payload)
    header = struct.pack("!BBHHHBBHII", 0x45, 0, 20 + len(packet), 1, fragment, 64, proto, 0,
                         source, destination)
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    ethernet = bytes.fromhex("02005e000001" "02005e000002")
    if vlan is not None:
        ethernet += struct.pack("!HH", 0x8100, vlan)
    data = ethernet + b"\x08\x00" + header + packet
    if pad and len(data) < 60:
        data += bytes(60 - len(data))
    return data


def write_traffic(folder, ports):
    """ports maps a port to a list of frames, each bytes or (gap, kind, bytes)"""
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for port in range(PORTS):
        lines = []
        for item in ports.get(port, []):
            gap, kind, data = (12, "G", item) if isinstance(item, (bytes, bytearray)) else item
            lines.append(f"{gap} {kind} {bytes(data).hex()}")
        (folder / f"rx_p{port}.txt").write_text("".join(line + "\n" for line in lines), encoding="ascii")
    return folder


# model runs through the command-line entry points

@dataclass
class ModelRun:
    folder: Path
    traffic: Path
    returncode: int
    stdout: str
    log: list = field(default_factory=list)
    verdicts: dict = field(default_factory=dict)
    alerts: dict = field(default_factory=dict)
    transmit: list = field(default_factory=list)
    exports: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)

    def alerted_sids(self, port, frame_no):
        return sorted(sid for sid, _ in self.alerts.get((port, frame_no), []))

    def statuses(self, port):
        return [fields[3] for fields in self.log if fields[0] == "L" and fields[1] == str(port)]

    def operations(self, port):
        return [(fields[0], int(fields[2])) for fields in self.log
                if fields[0] in ("L", "W", "R", "B") and fields[1] == str(port)]


def call_main(module, argv):
    """runs a python -m entry point in this process and returns its exit status and output"""
    out = io.StringIO()
    with contextlib.redirect_stdout(out), contextlib.redirect_stderr(out):
        try:
            status = module.main(argv)
        except SystemExit as stop:
            status = stop.code if isinstance(stop.code, int) else 2
    return status, out.getvalue()


def read_lines(path):
    if not path.is_file():
        return []
    return [line.split() for line in path.read_text(encoding="ascii").splitlines()
            if line.strip() and not line.startswith("#")]


def model_run(folder, rules, ports, variant="inline", overload_drop=False, skew=None):
    from ipsmodel import run as entry

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rules_path = folder / "rules.rules"
    rules_path.write_text(rules if rules.endswith("\n") else rules + "\n", encoding="ascii")
    traffic = ports if isinstance(ports, Path) else write_traffic(folder / "traffic", ports)
    argv = ["--variant", variant, "--rules", str(rules_path), "--traffic", str(traffic),
            "--make-log", str(folder / "log.txt"), "--out", str(folder / "expect")]
    if overload_drop:
        argv.append("--overload-drop")
    if skew is not None:
        argv += ["--skew", ",".join(str(value) for value in skew)]
    status, text = call_main(entry, argv)
    result = ModelRun(folder, traffic, status, text)
    result.log = read_lines(folder / "log.txt")
    expect = folder / "expect"
    for fields in read_lines(expect / "verdicts.txt"):
        values = [int(value) for value in fields]
        result.verdicts[(values[0], values[1])] = tuple(values[2:])
    for fields in read_lines(expect / "alerts.txt"):
        values = [int(value, 0) for value in fields]
        result.alerts.setdefault((values[0], values[1]), []).append((values[2], values[3]))
    result.transmit = [[bytes.fromhex(fields[0]) for fields in read_lines(expect / f"tx_p{port}.txt")]
                       for port in range(PORTS)]
    result.exports = [(int(fields[0]), int(fields[1]), fields[2]) for fields in read_lines(expect / "frames.txt")]
    result.counters = {fields[0]: int(fields[1], 0) for fields in read_lines(expect / "counters.txt")}
    return result


def model_replay(folder, rules, ports, log_lines, variant="inline"):
    """replays a hand-written operation log, which the model must accept as consistent"""
    from ipsmodel import run as entry

    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    rules_path = folder / "rules.rules"
    rules_path.write_text(rules + "\n", encoding="ascii")
    traffic = write_traffic(folder / "traffic", ports)
    log = folder / "log.txt"
    log.write_text("".join(line + "\n" for line in log_lines), encoding="ascii")
    return call_main(entry, ["--variant", variant, "--rules", str(rules_path), "--traffic", str(traffic),
                             "--log", str(log), "--out", str(folder / "expect")])


def bucket(tuple_):
    src, dst, sport, dport, proto = tuple_
    key = struct.pack("!IIHHB", src, dst, sport, dport, proto)
    h = zlib.crc32(key)
    return (h & 0xFFFF) ^ (h >> 16)


@functools.lru_cache
def colliding_sources(count, dst="10.0.0.20", dport=80):
    """(source address, source port) pairs whose TCP tuples share one bucket"""
    destination = ip_address(dst)
    target = bucket((ip_address("192.168.1.1"), destination, 1024, dport, 6))
    found = [("192.168.1.1", 1024)]
    for host in range(2, 255):
        for sport in range(1024, 65536):
            if bucket((ip_address(f"192.168.1.{host}"), destination, sport, dport, 6)) == target:
                found.append((f"192.168.1.{host}", sport))
                if len(found) == count:
                    return found
    raise AssertionError("not enough colliding tuples")


def model_compare(run, variant="inline", log=None, device=None, overload_drop=False):
    from ipsmodel import compare as entry

    argv = ["--variant", variant, "--rules", str(run.folder / "rules.rules"),
            "--traffic", str(run.traffic), "--log", str(log or run.folder / "log.txt"),
            "--device", str(device or run.folder / "expect")]
    if overload_drop:
        argv.append("--overload-drop")
    return call_main(entry, argv)


@pytest.fixture(scope="session")
def build_folder(tmp_path_factory):
    return tmp_path_factory.mktemp("ips")


@pytest.fixture(scope="session")
def team_sets(build_folder):
    """the team's rule sets compiled once for their variants"""
    compiled = {}
    for variant in ("inline", "sensor"):
        compiled[variant] = compile_rules(CASES / f"rules_{variant}.rules", build_folder / f"team_{variant}", variant)
    return compiled
