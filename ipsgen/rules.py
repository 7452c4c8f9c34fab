import argparse
import os
import random

SEED = 5381
SENSOR_RULES = 3000
INLINE_RULES = 2000
OVERSIZE_RULES = 2000
DROP_SHARE = 0.35

VARIABLES = [
    "var HOME_NET 10.0.0.0/8",
    "var EXTERNAL_NET !$HOME_NET",
    "var PLC_NET 10.20.0.0/16",
    "var HMI_NET 10.20.8.0/24",
    "var DNS_SERVERS 10.0.0.53",
    "var HISTORIAN 10.30.1.20",
    "portvar HTTP_PORTS 80",
    "portvar MODBUS_PORTS 502",
    "portvar DNP3_PORTS 20000",
    "portvar HIGH_PORTS 1024:",
]

WEB_DIRS = ["cgi-bin", "admin", "api", "portal", "webui", "hmi", "goform", "servlet", "manager",
            "setup", "diag", "firmware", "remote", "system", "mgmt"]
WEB_WORDS = ["login", "status", "update", "reboot", "export", "import", "ping", "trace", "exec",
             "shell", "cmd", "query", "report", "alarm", "trend", "recipe", "tag", "user",
             "passwd", "session", "token", "debug", "restore", "download", "logview", "syslog",
             "network", "wizard", "time", "snmp", "backup", "upload", "config", "device",
             "license", "console", "script", "param", "apply", "save", "delete", "upgrade",
             "factory", "default", "telnet", "route", "dhcp", "wifi", "vpn", "cert", "file",
             "path", "host", "mode", "level", "target", "source", "value", "item", "node", "point",
             "block", "unit", "group", "zone", "event", "history", "archive", "screen", "project",
             "station", "module", "schedule", "counter", "tank", "pump", "valve", "motor"]
WEB_ENDINGS = ["", "=", "Id=", "[]=", "_cfg", ".cgi?", ".htm", "Set", "List", "Name=", "Path=", "Cmd="]
INJECTIONS = ["|3B|wget ", "|3B|cat ", "|60|id|60|", "|7C|sh ", "../../", "%2e%2e%2f", "|27| OR ",
              "<script", "${IFS}", "|3B|nc -e"]
CNC_WORDS = ["gate", "beacon", "task", "cmd", "poll", "check", "report", "drop", "load", "stat"]
CNC_KEYS = ["id", "uid", "bot", "key", "hwid", "ver", "os", "guid", "tok", "sess"]
DNS_LABELS = ["update", "cdn", "static", "mail", "api", "sync", "telemetry", "node", "edge", "relay"]
SMTP_COMMANDS = ["MAIL FROM|3A|", "RCPT TO|3A|", "AUTH LOGIN ", "HELO ", "EHLO ", "XEXCH50 "]
HTTP_HEADERS = ["Content-Length|3A| ", "User-Agent|3A| ", "Cookie|3A| ", "Referer|3A| "]

CLASSTYPES = {
    "web": "web-application-attack", "scada": "attempted-admin", "cnc": "trojan-activity",
    "shellcode": "shellcode-detect", "dns": "bad-unknown", "overflow": "attempted-user",
    "policy": "policy-violation", "recon": "attempted-recon", "dos": "attempted-dos",
}


def literal(data):
    out = []
    hex_run = []
    for byte in data:
        char = chr(byte)
        if 0x20 <= byte < 0x7F and char not in '";\\|:':
            if hex_run:
                out.append("|" + " ".join(hex_run) + "|")
                hex_run = []
            out.append(char)
        else:
            hex_run.append(f"{byte:02X}")
    if hex_run:
        out.append("|" + " ".join(hex_run) + "|")
    return '"' + "".join(out) + '"'


def parse_literal(text):
    data = bytearray()
    parts = text.split("|")
    for index, part in enumerate(parts):
        data += bytes.fromhex(part) if index % 2 else part.encode("latin-1")
    return bytes(data)


def describe(data):
    text = data.decode("latin-1")
    if all(char.isalnum() or char in " ./_-=" for char in text):
        return text.strip()
    return data.hex()


def fingerprint(data):
    return data[-4:].lower()


class Generator:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.used = set()

    def fresh(self, make, attempts=40):
        for _ in range(attempts):
            data = make()
            if len(data) >= 4 and fingerprint(data) not in self.used:
                self.used.add(fingerprint(data))
                return data
        data = make() + self.token(3).encode()
        while fingerprint(data) in self.used:
            data = data[:-3] + self.token(3).encode()
        self.used.add(fingerprint(data))
        return data

    def token(self, length, alphabet="abcdefghijklmnopqrstuvwxyz0123456789"):
        return "".join(self.rng.choice(alphabet) for _ in range(length))

    def binary(self, low, high):
        return bytes(self.rng.randrange(256) for _ in range(self.rng.randint(low, high)))

    def web_name(self):
        first, second = self.rng.sample(WEB_WORDS, 2)
        joined = self.rng.choice([first + "_" + second, first + second.capitalize(), second])
        return (joined + self.rng.choice(WEB_ENDINGS)).encode()

    def action(self):
        return "drop" if self.rng.random() < DROP_SHARE else "alert"

    def port_range(self):
        low = self.rng.choice([1024, 2000, 4000, 6000, 8000, 10000, 49152])
        return self.rng.choice([f"{low}:", f"{low}:{low + self.rng.choice([63, 255, 999])}",
                                f"!{low}:{low + 99}", ":1023"])


def option(name, value=None):
    return f"{name}:{value}" if value is not None else name


def content(data, *modifiers):
    return [option("content", literal(data))] + list(modifiers)


def web(gen):
    header = ("tcp", "$EXTERNAL_NET", "any", "$HOME_NET", "$HTTP_PORTS")
    name = gen.fresh(gen.web_name)
    options = []
    if gen.rng.random() < 0.35:
        method = gen.rng.choice([b"POST", b"GET ", b"PUT "])
        options += content(method, "depth:4")
    options += content(name, "nocase")
    if gen.rng.random() < 0.3:
        options += content(parse_literal(gen.rng.choice(INJECTIONS)), "distance:0",
                           f"within:{gen.rng.choice([32, 64, 128, 256])}")
    words = name.decode(errors="replace").replace("_", " ")
    return header, options, f"SERVER-WEBAPP {gen.rng.choice(WEB_DIRS)} {words} access attempt", "web"


def modbus(gen):
    dst = gen.rng.choice(["$PLC_NET", "$HOME_NET", "10.20.4.0/22"])
    header = ("tcp", gen.rng.choice(["any", "!$HMI_NET"]), "any", dst, gen.rng.choice(["502", "$MODBUS_PORTS"]))
    function = gen.rng.choice([0x05, 0x06, 0x0F, 0x10, 0x08, 0x2B, 0x16, 0x17, 0x14, 0x15])
    field = gen.fresh(lambda: bytes([function]) + gen.binary(3, 4))
    options = content(field, "offset:7", f"depth:{len(field)}")
    check = gen.rng.random()
    if check < 0.4:
        options += [f"byte_test:2,>,{gen.rng.choice([6, 12, 253, 260])},4"]
    elif check < 0.6:
        options += [f"byte_test:2,{gen.rng.choice(['!=', '>='])},0,2"]
    message = f"PROTOCOL-SCADA Modbus function {function} write to protected register {field[1]}"
    return header, options, message, "scada"


def dnp3(gen):
    header = ("tcp", "any", "any", "$PLC_NET", gen.rng.choice(["20000", "$DNP3_PORTS"]))
    start = content(b"\x05\x64", "depth:2")
    code = gen.fresh(lambda: bytes([gen.rng.choice([0xC0, 0xC1, 0xC2, 0xC3])]) + bytes([
        gen.rng.choice([0x0D, 0x0E, 0x12, 0x13, 0x15, 0x18, 0x1B])]) + gen.binary(2, 3))
    options = start + content(code, "distance:8", f"within:{len(code) + gen.rng.choice([0, 2, 6])}")
    return header, options, f"PROTOCOL-SCADA DNP3 function {code[1]} from unauthorized host", "scada"


def s7(gen):
    header = ("tcp", "$EXTERNAL_NET", "any", "$PLC_NET", "102")
    job = gen.fresh(lambda: b"\x32" + bytes([gen.rng.choice([0x01, 0x07])]) + gen.binary(3, 5))
    options = content(b"\x03\x00", "depth:2") + content(job, "distance:5", f"within:{len(job) + 4}")
    if gen.rng.random() < 0.3:
        options += [f"byte_test:1,&,{gen.rng.choice(['0x80', '0x40', '0x0f'])},{gen.rng.randint(1, 6)},relative"]
    return header, options, f"PROTOCOL-SCADA S7 job {job[1]} parameter {job[2]} request", "scada"


def shellcode(gen):
    proto = gen.rng.choice(["tcp", "tcp", "ip", "udp"])
    header = (proto, "any", "any", "any", "any")
    code = gen.fresh(lambda: gen.binary(6, 14))
    options = content(code)
    if gen.rng.random() < 0.25:
        options += content(gen.binary(2, 4), "distance:-" + str(gen.rng.randint(2, 8)), "within:24")
    return header, options, f"INDICATOR-SHELLCODE x86 decoder stub variant {code[0]:02x}{code[-1]:02x}", "shellcode"


def cnc(gen):
    proto = gen.rng.choice(["tcp", "tcp", "ip"])
    header = (proto, "any", "any", "any", "any")
    word = gen.rng.choice(CNC_WORDS)
    key = gen.rng.choice(CNC_KEYS)
    beacon = gen.fresh(lambda: f"{key}={gen.token(gen.rng.randint(4, 7))}".encode())
    options = []
    if gen.rng.random() < 0.5:
        options += content(f"/{word}.php".encode(), "depth:24", "offset:4")
    options += content(beacon, "fast_pattern")
    if gen.rng.random() < 0.3:
        options += content(b"HTTP/1.", "distance:1", "within:64")
    return header, options, f"MALWARE-CNC beacon {word} {beacon.decode()}", "cnc"


def dns(gen):
    header = ("udp", "any", "any", gen.rng.choice(["$DNS_SERVERS", "any"]), "53")
    label = gen.fresh(lambda: b"\x06" + gen.token(6, "abcdefghijklmnopqrstuvwxyz").encode())
    options = content(b"\x01\x00\x00\x01", "offset:2", "depth:4") if gen.rng.random() < 0.4 else []
    options += content(label, "nocase")
    if gen.rng.random() < 0.3:
        options += content(b"\x00\x01\x00\x01", "distance:0", "within:64")
    suffix = gen.rng.choice(DNS_LABELS)
    return header, options, f"MALWARE-CNC lookup of {label[1:].decode()} {suffix} domain", "dns"


def overflow(gen):
    header = ("tcp", "any", "any", "any", "any")
    if gen.rng.random() < 0.5:
        command = gen.fresh(lambda: (gen.rng.choice(["USER ", "PASS ", "SITE ", "MKD ", "CWD "])
                                     + gen.token(gen.rng.randint(3, 6), "abcdefghijklmnopqrstuvwxyz")).encode())
        base = gen.rng.choice(["dec", "hex", "oct"])
        digits = gen.rng.randint(2, 10)
        operator = gen.rng.choice(["<", ">", "=", "<=", ">=", "!=", "!<", "!>"])
        value = {"dec": 10 ** min(digits, 9) - 1, "hex": 16 ** min(digits, 7) - 1,
                 "oct": 8 ** min(digits, 10) - 1}[base]
        options = content(command, "nocase") + [
            f"byte_test:{digits},{operator},{gen.rng.randint(0, value)},1,relative,string,{base}"]
        message = f"PROTOCOL-FTP {command.decode().strip()} numeric argument overflow"
    else:
        command = parse_literal(gen.rng.choice(SMTP_COMMANDS))
        verb = gen.fresh(lambda: command + gen.token(4).encode())
        options = content(verb) + [
            f"byte_test:{gen.rng.choice([1, 2, 4])},{gen.rng.choice(['>', '&', '^', '!&', '!^', '<'])},"
            f"{gen.rng.choice([0x7F, 0x80, 0xFF00, 0x7FFFFFFF, 200])},{gen.rng.randint(0, 12)},"
            f"relative{gen.rng.choice(['', ',little', ',big'])}"]
        message = f"SERVER-MAIL {command[:4].decode().strip()} command overflow attempt"
    return header, options, message, "overflow"


def length_field(gen):
    header = (gen.rng.choice(["tcp", "udp"]), "any", "any", "any", "any")
    magic = gen.fresh(lambda: gen.binary(4, 6))
    name = gen.rng.choice(["rec_len", "body_len", "count", "size", "hdr_len"])
    form = gen.rng.random()
    multiplier = gen.rng.choice(["", ",multiplier 2", ",multiplier 4", ""])
    align = gen.rng.choice(["", "", ",align 2", ",align 4"])
    endian = gen.rng.choice(["", ",little"])
    if gen.rng.random() < 0.2:
        base = gen.rng.choice(["dec", "dec", "hex", "oct"])
        extract = f"byte_extract:{gen.rng.randint(1, 4)},{gen.rng.randint(0, 6)},{name},relative,string,{base}"
    else:
        extract = f"byte_extract:{gen.rng.choice([1, 2])},{gen.rng.randint(0, 6)},{name},relative{multiplier}{align}{endian}"
    options = content(magic) + [extract]
    if form < 0.3:
        options += content(gen.binary(2, 4), f"distance:{name}", f"within:{gen.rng.randint(4, 8)}")
    elif form < 0.5:
        options += content(gen.binary(2, 3), "distance:0", f"within:{name}")
    elif form < 0.7:
        options += [f"byte_test:2,{gen.rng.choice(['>', '<', '!='])},{name},0,relative"]
    elif form < 0.85:
        options += content(gen.binary(2, 3), f"offset:{name}", f"depth:{gen.rng.randint(4, 16)}")
    else:
        options += content(gen.binary(2, 3), f"offset:{gen.rng.randint(4, 12)}", f"depth:{name}")
    if gen.rng.random() < 0.15:
        second = "type" if name != "type" else "kind"
        options += [f"byte_extract:1,0,{second},relative", f"byte_test:1,=,{second},{gen.rng.randint(1, 4)},relative"]
    return header, options, f"PROTOCOL-OTHER record {name.replace('_', ' ')} exceeds buffer", "overflow"


def jump(gen):
    header = (gen.rng.choice(["tcp", "udp"]), "any", "any", "any", "any")
    magic = gen.fresh(lambda: gen.binary(4, 7))
    arguments = [str(gen.rng.choice([1, 2, 4])), str(gen.rng.randint(0, 8)), "relative"]
    extras = gen.rng.sample(["little", "align", f"multiplier {gen.rng.choice([2, 4])}",
                             f"post_offset {gen.rng.choice([2, -2, 4])}", "from_beginning"], gen.rng.randint(0, 2))
    if "from_beginning" in extras:
        arguments.remove("relative")
    options = content(magic) + ["byte_jump:" + ",".join(arguments + extras)]
    options += content(gen.binary(2, 4), "distance:0", f"within:{gen.rng.choice([4, 8, 16])}")
    return header, options, f"PROTOCOL-OTHER malformed record chain {magic[:2].hex()}", "dos"


def string_jump(gen):
    header = ("tcp", "$EXTERNAL_NET", "any", "$HOME_NET", gen.rng.choice(["$HTTP_PORTS", "8080", "$HIGH_PORTS"]))
    field = gen.fresh(lambda: f"len_{gen.rng.choice(WEB_WORDS)}=".encode())
    options = content(field, "nocase") + [
        f"byte_jump:{gen.rng.randint(2, 6)},0,relative,string,{gen.rng.choice(['dec', 'hex'])}"]
    if gen.rng.random() < 0.5:
        options += content(b"&", "distance:0", "within:1")
    return header, options, f"SERVER-WEBAPP {field[:-1].decode()} length parameter overflow", "web"


def header_rule(gen):
    src = gen.rng.choice(["$HOME_NET", "!10.20.0.0/16", "10.40.0.0/12", "$HISTORIAN"])
    dst = gen.rng.choice(["$EXTERNAL_NET", "!$HOME_NET", "any", "192.168.100.0/24"])
    proto = gen.rng.choice(["tcp", "udp", "ip"])
    sport = gen.rng.choice(["any", gen.port_range()])
    dport = gen.rng.choice(["!80", "443", gen.port_range(), "any"])
    if dst == "any" and dport == "any":
        dport = "!53"
    header = (proto, src, sport, dst, dport)
    token = gen.fresh(lambda: gen.web_name() if gen.rng.random() < 0.5 else gen.binary(4, 8))
    return header, content(token), "POLICY-OTHER outbound transfer from control network", "policy"


def probe(gen):
    header = ("tcp", "any", "any", "any", "any")
    prefix = gen.fresh(lambda: gen.rng.choice([b"SSH-", b"RFB ", b"\x16\x03\x01", b"OPTIONS ", b"\x03\x00\x00"])
                       + gen.token(3, "0123456789.").encode())
    return header, content(prefix, "depth:" + str(len(prefix) + gen.rng.randint(0, 2))), \
        f"INDICATOR-SCAN banner probe {prefix[:3].hex()}", "recon"


FAMILIES = [
    (web, 18), (modbus, 6), (dnp3, 3), (s7, 3), (shellcode, 16), (cnc, 12), (dns, 5),
    (overflow, 10), (length_field, 9), (jump, 7), (string_jump, 3), (header_rule, 4), (probe, 4),
]

SHARED = [
    (b"cmd.exe", "ip", ["content:\"/c \"", "distance:-12", "within:20"]),
    (b"/etc/passwd", "tcp", []),
    (b"Content-Length|3A| ", "tcp", ["byte_test:10,>,1048576,0,relative,string,dec"]),
    (b"User-Agent|3A| ", "tcp", ["content:\"sqlmap\"", "distance:0", "within:32", "nocase"]),
    (b"wget http", "tcp", []),
    (b"\x90\x90\x90\x90\x90\x90", "ip", []),
    (b"/bin/sh", "ip", []),
    (b"ADMIN", "tcp", []),
    (b"select ", "tcp", ["content:\"from\"", "distance:1", "within:48", "nocase"]),
    (b"powershell", "tcp", ["content:\"-enc\"", "distance:1", "within:16", "nocase"]),
]


def shared_group(gen, index):
    if index < len(SHARED):
        base, proto, extra = SHARED[index]
        data = parse_literal(base.decode("latin-1")) if b"|" in base else base
        gen.used.add(fingerprint(data))
    else:
        proto, extra = gen.rng.choice(["tcp", "udp", "ip"]), []
        data = gen.fresh(gen.web_name if gen.rng.random() < 0.6 else lambda: gen.binary(5, 9))
    rules = []
    for member in range(gen.rng.randint(2, 5)):
        variant = data
        if member and gen.rng.random() < 0.4 and data[:1].isalpha():
            variant = data.upper() if data.islower() else data.lower()
        options = content(variant, "fast_pattern", *(["nocase"] if member % 2 else []))
        if member and gen.rng.random() < 0.6:
            options = content(gen.binary(3, 5), f"depth:{gen.rng.choice([32, 64, 128])}") + options
        else:
            options += list(extra)
        header = (proto, "any", "any", gen.rng.choice(["any", "$HOME_NET"]), "any")
        rules.append((header, options, f"INDICATOR-COMPROMISE {describe(variant[:12])} seen variant {member + 1}",
                      "policy"))
    return rules


def render(action, header, options, message, kind, sid):
    proto, src, sport, dst, dport = header
    message = message.replace('"', "").replace(";", "").replace("\\", "")
    body = [f'msg:"{message}"'] + options + [f"classtype:{CLASSTYPES[kind]}", f"sid:{sid}", "rev:1"]
    return f"{action} {proto} {src} {sport} -> {dst} {dport} ({'; '.join(body)};)"


def team_rules(seed, count, shared_every):
    gen = Generator(seed)
    families, weights = zip(*FAMILIES)
    rules = []
    group = 0
    batches = 0
    while len(rules) < count:
        batches += 1
        if batches % shared_every == 0:
            batch = shared_group(gen, group)
            group += 1
        else:
            batch = [gen.rng.choices(families, weights)[0](gen)]
        for item in batch[:count - len(rules)]:
            rules.append((gen.action(),) + item)
    return gen, rules


def heavy_rules(seed, count):
    gen = Generator(seed)
    rules = []
    for _ in range(count):
        first = gen.rng.choice([web, modbus, s7, dnp3])
        header, options, message, kind = first(gen)
        options = options + content(gen.binary(8, 16), "distance:0", "within:512") \
            + [f"byte_test:4,>,{gen.rng.randint(1000, 90000)},0,relative"]
        rules.append((gen.action(), header, options, message, kind))
    return rules


def write(path, lines, seed):
    with open(path, "w") as out:
        out.write(f"# generated by ipsgen/rules.py with seed {seed}, regenerate with python3 -m ipsgen.rules\n")
        out.write("\n".join(VARIABLES + [""] + lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m ipsgen.rules")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=SEED)
    args = parser.parse_args(argv)

    _, rules = team_rules(args.seed, SENSOR_RULES, shared_every=12)
    lines = [render(action, *item, sid=1000001 + index) for index, (action, *item) in enumerate(rules)]
    write(os.path.join(args.out, "rules_sensor.rules"), lines, args.seed)

    # the inline set keeps the file order of the sensor set
    picker = random.Random(args.seed + 1)
    chosen = sorted(picker.sample(range(len(lines)), INLINE_RULES))
    write(os.path.join(args.out, "rules_inline.rules"), [lines[index] for index in chosen], args.seed)

    heavy = heavy_rules(args.seed + 2, OVERSIZE_RULES)
    lines = [render(action, *item, sid=2000001 + index) for index, (action, *item) in enumerate(heavy)]
    write(os.path.join(args.out, "rules_oversize.rules"), lines, args.seed)


if __name__ == "__main__":
    main()
