import os
import struct

MIN_PAYLOAD_FRAME = 60
MAX_FRAME = 1514
MAX_TAGGED_FRAME = 1518
ETH_IPV4 = 0x0800
ETH_VLAN = 0x8100
ETH_ARP = 0x0806
ETH_LOCAL = 0x88B5

SYN = 0x02
PSH = 0x08
ACK = 0x10

TCP_HEADERS = 54
UDP_HEADERS = 42


def address(text):
    parts = [int(p) for p in text.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def mac(index):
    return bytes([0x02, 0x00, 0x5E, (index >> 16) & 255, (index >> 8) & 255, index & 255])


def checksum(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f"!{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(payload, ethertype=ETH_IPV4, vlan=None, dst=1, src=2, pad=True):
    header = mac(dst) + mac(src)
    if vlan is not None:
        header += struct.pack("!HH", ETH_VLAN, vlan & 0xFFF)
    frame = header + struct.pack("!H", ethertype) + payload
    if pad and len(frame) < MIN_PAYLOAD_FRAME:
        frame += bytes(MIN_PAYLOAD_FRAME - len(frame))
    return frame


def ipv4(src, dst, proto, payload, ident=0, ttl=64, more_fragments=False, fragment_offset=0,
         options=b"", total=None, version=4, ihl=None):
    if len(options) % 4:
        options += bytes(4 - len(options) % 4)
    header_len = 20 + len(options)
    ihl = header_len // 4 if ihl is None else ihl
    total = header_len + len(payload) if total is None else total
    flags = (0x2000 if more_fragments else 0) | (fragment_offset & 0x1FFF)
    header = struct.pack("!BBHHHBBHII", (version << 4) | ihl, 0, total, ident, flags, ttl, proto, 0,
                         src, dst) + options
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    return header + payload


def tcp(src, dst, sport, dport, seq, payload=b"", flags=ACK | PSH, ack=0, window=8192,
        options=b"", data_offset=None):
    if len(options) % 4:
        options += bytes(4 - len(options) % 4)
    offset = (20 + len(options)) // 4 if data_offset is None else data_offset
    header = struct.pack("!HHIIBBHHH", sport, dport, seq & 0xFFFFFFFF, ack & 0xFFFFFFFF,
                         offset << 4, flags, window, 0, 0) + options
    pseudo = struct.pack("!IIBBH", src, dst, 0, 6, len(header) + len(payload))
    value = checksum(pseudo + header + payload)
    return header[:16] + struct.pack("!H", value) + header[18:] + payload


def udp(src, dst, sport, dport, payload=b""):
    header = struct.pack("!HHHH", sport, dport, 8 + len(payload), 0)
    pseudo = struct.pack("!IIBBH", src, dst, 0, 17, len(header) + len(payload))
    value = checksum(pseudo + header + payload) or 0xFFFF
    return header[:6] + struct.pack("!H", value) + payload


class Flow:
    def __init__(self, src, dst, sport, dport, seq=1000, proto=6, vlan=None, ip_options=b""):
        self.src = address(src) if isinstance(src, str) else src
        self.dst = address(dst) if isinstance(dst, str) else dst
        self.sport = sport
        self.dport = dport
        self.seq = seq & 0xFFFFFFFF
        self.proto = proto
        self.vlan = vlan
        self.ip_options = ip_options
        self.ident = 1

    @property
    def tuple(self):
        return (self.src, self.dst, self.sport, self.dport, self.proto)

    def packet(self, payload, seq=None, flags=ACK | PSH):
        self.ident = (self.ident + 1) & 0xFFFF
        if self.proto == 17:
            l4 = udp(self.src, self.dst, self.sport, self.dport, payload)
        else:
            l4 = tcp(self.src, self.dst, self.sport, self.dport, self.seq if seq is None else seq,
                     payload, flags)
        return ethernet(ipv4(self.src, self.dst, self.proto, l4, self.ident, options=self.ip_options),
                        vlan=self.vlan)

    def segment(self, payload, flags=ACK | PSH):
        frame = self.packet(payload, flags=flags)
        self.seq = (self.seq + len(payload) + (1 if flags & SYN else 0)) & 0xFFFFFFFF
        return frame

    def syn(self):
        return self.segment(b"", SYN)

    def header_bytes(self):
        base = TCP_HEADERS if self.proto == 6 else UDP_HEADERS
        return base + (4 if self.vlan is not None else 0) + len(self.ip_options)

    def payload_room(self, frame_len):
        return frame_len - 4 - self.header_bytes()


def write_ports(directory, ports, title=None):
    os.makedirs(directory, exist_ok=True)
    for port, frames in enumerate(ports):
        with open(os.path.join(directory, f"rx_p{port}.txt"), "w", encoding="ascii") as handle:
            if title:
                handle.write(f"# {title}\n")
            for gap, kind, data in frames:
                handle.write(f"{gap} {kind} {bytes(data).hex()}\n")
