import os
import re
from dataclasses import dataclass

PORTS = 4
MIN_FRAME = 64
MAX_FRAME = 1518
MAX_TAGGED_FRAME = 1522
FCS_BYTES = 4
MIN_GAP = 12

ETH_IPV4 = 0x0800
ETH_VLAN = 0x8100
PROTO_TCP = 6
PROTO_UDP = 17

TCP_SYN = 0x02


class TrafficError(Exception):
    pass


@dataclass
class Frame:
    port: int
    index: int
    gap: int
    kind: str
    data: bytes
    line: int = 0
    length_error: bool = False
    fcs_error: bool = False
    category: str = "nonip"
    tuple: tuple = None
    tcp: bool = False
    seq: int = 0
    syn: bool = False
    hdr_len: int = 0
    payload: bytes = b""
    enabled: bool = True
    reloaded: bool = False
    excluded: str = None
    number: int = None

    @property
    def frame_no(self):
        return (self.index if self.number is None else self.number) & 0xFFFF

    @property
    def good(self):
        return not (self.length_error or self.fcs_error)

    @property
    def wire_bytes(self):
        return len(self.data) + FCS_BYTES

    @property
    def lookup(self):
        # the tuple is complete before the frame status is known, so bad frames look up too
        return self.enabled and self.category == "tcp"

    @property
    def parsed(self):
        return self.enabled and self.category in ("tcp", "udp")

    @property
    def inspected(self):
        return self.good and self.parsed


def parse_frame(frame):
    data = frame.data
    tagged = len(data) >= 14 and int.from_bytes(data[12:14], "big") == ETH_VLAN
    limit = MAX_TAGGED_FRAME if tagged else MAX_FRAME
    wire = frame.wire_bytes
    frame.length_error = wire < MIN_FRAME or wire > limit
    frame.fcs_error = frame.kind in "FE"

    offset = 12
    if len(data) < offset + 2:
        frame.category = "malformed"
        return
    ethertype = int.from_bytes(data[offset:offset + 2], "big")
    offset += 2
    if ethertype == ETH_VLAN:
        if len(data) < offset + 4:
            frame.category = "malformed"
            return
        ethertype = int.from_bytes(data[offset + 2:offset + 4], "big")
        offset += 4
    if ethertype != ETH_IPV4:
        frame.category = "nonip"
        return

    ip = offset
    if len(data) < ip + 20:
        frame.category = "malformed"
        return
    version = data[ip] >> 4
    ihl = (data[ip] & 15) * 4
    total = int.from_bytes(data[ip + 2:ip + 4], "big")
    if version != 4 or ihl < 20:
        frame.category = "malformed"
        return
    flags_fragment = int.from_bytes(data[ip + 6:ip + 8], "big")
    if flags_fragment & 0x3FFF:
        frame.category = "fragment"
        return
    if len(data) < ip + ihl or total < ihl:
        frame.category = "malformed"
        return
    proto = data[ip + 9]
    src_ip = int.from_bytes(data[ip + 12:ip + 16], "big")
    dst_ip = int.from_bytes(data[ip + 16:ip + 20], "big")
    l4 = ip + ihl
    if proto == PROTO_TCP:
        if len(data) < l4 + 20:
            frame.category = "malformed"
            return
        l4_len = (data[l4 + 12] >> 4) * 4
        if l4_len < 20 or len(data) < l4 + l4_len or total < ihl + l4_len:
            frame.category = "malformed"
            return
        frame.tcp = True
        frame.seq = int.from_bytes(data[l4 + 4:l4 + 8], "big")
        frame.syn = bool(data[l4 + 13] & TCP_SYN)
    elif proto == PROTO_UDP:
        l4_len = 8
        if len(data) < l4 + 8 or total < ihl + 8:
            frame.category = "malformed"
            return
    else:
        frame.category = "nonip"
        return
    src_port = int.from_bytes(data[l4:l4 + 2], "big")
    dst_port = int.from_bytes(data[l4 + 2:l4 + 4], "big")
    frame.tuple = (src_ip, dst_ip, src_port, dst_port, proto)
    frame.hdr_len = l4 + l4_len
    # the payload ends at the IP total length or at the last byte received, whichever is first
    frame.category = "tcp" if proto == PROTO_TCP else "udp"
    frame.payload = data[frame.hdr_len:ip + total]


LINE = re.compile(r"(\d+)\s+([GFE])\s+([0-9A-Fa-f]*)\s*")


def read_traffic_file(path, port):
    frames = []
    with open(path, encoding="ascii") as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.strip()
            if not text or text.startswith("#"):
                continue
            match = LINE.fullmatch(text)
            if not match or len(match.group(3)) % 2:
                raise TrafficError(f"{path}:{number}: unparsable traffic line")
            gap = int(match.group(1))
            if gap < MIN_GAP:
                raise TrafficError(f"{path}:{number}: gap {gap} below {MIN_GAP}")
            frame = Frame(port, len(frames), gap, match.group(2), bytes.fromhex(match.group(3)), number)
            parse_frame(frame)
            frames.append(frame)
    return frames


def traffic_path(directory, port):
    for name in (f"rx_p{port}.txt", f"p{port}.txt", f"port{port}.txt"):
        path = os.path.join(directory, name)
        if os.path.exists(path):
            return path
    return None


def read_traffic(directory):
    ports = []
    found = False
    for port in range(PORTS):
        path = traffic_path(directory, port)
        if path is None:
            ports.append([])
            continue
        found = True
        ports.append(read_traffic_file(path, port))
    if not found:
        raise TrafficError(f"{directory}: no traffic files rx_p0.txt to rx_p3.txt")
    return ports


def read_disabled(path):
    windows = set()
    with open(path, encoding="ascii") as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            try:
                values = [int(f) for f in fields]
            except ValueError:
                values = []
            if len(values) not in (2, 3) or not 0 <= values[0] < PORTS:
                raise TrafficError(f"{path}:{number}: expected <port> <first> [<last>]")
            last = values[2] if len(values) == 3 else values[1]
            windows.add((values[0], values[1], last))
    return windows


def read_exclusions(path, ports):
    """applies the frames that a reset disturbed and the device's renumbering after it"""
    with open(path, encoding="ascii") as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            try:
                if fields[0] not in ("X", "S") or len(fields) != 4:
                    raise ValueError
                port, index = int(fields[1]), int(fields[2])
                value = int(fields[3]) if fields[0] == "S" else fields[3]
                if not 0 <= port < PORTS or not 0 <= index < len(ports[port]):
                    raise ValueError
                frames = ports[port]
            except (ValueError, IndexError):
                raise TrafficError(f"{path}:{number}: expected X <port> <index> <kind> "
                                   f"or S <port> <index> <frame_no>")
            if fields[0] == "X":
                frames[index].excluded = value
            else:
                for frame in frames[index:]:
                    frame.number = value + frame.index - index
