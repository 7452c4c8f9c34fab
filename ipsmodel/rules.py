import re
from dataclasses import dataclass, field

HOME_NET = "10.0.0.0/8"

DESCRIPTIVE = {"msg", "rev", "classtype", "reference", "metadata", "priority"}
CONTENT_MODIFIERS = {"nocase", "offset", "depth", "distance", "within", "fast_pattern"}
OPERATORS = {"<": 0, ">": 1, "=": 2, "&": 3, "^": 4, "<=": 5, ">=": 6}
BASES = {"dec": 10, "hex": 16, "oct": 8}

PROGRAM_WORDS = 64
RULE_WORDS = 1
HDR_WORDS = 5


class Reject(Exception):
    pass


@dataclass
class Content:
    pattern: bytes
    nocase: bool = False
    offset: object = None
    depth: object = None
    distance: object = None
    within: object = None
    fast: bool = False

    @property
    def relative(self):
        return self.distance is not None or self.within is not None

    @property
    def uses_variable(self):
        return any(isinstance(v, str) for v in (self.offset, self.depth, self.distance, self.within))


@dataclass
class ByteOption:
    kind: str
    count: int
    offset: int
    relative: bool = False
    little: bool = False
    base: int = 0
    operator: str = None
    negate: bool = False
    value: object = None
    multiplier: int = 1
    align: int = 0
    from_beginning: bool = False
    post_offset: int = 0
    name: str = None


@dataclass
class Address:
    negated: bool
    network: int
    prefix: int

    def matches(self, address):
        mask = ((1 << self.prefix) - 1) << (32 - self.prefix) if self.prefix else 0
        hit = (address & mask) == (self.network & mask)
        return hit != self.negated


@dataclass
class PortRange:
    negated: bool
    low: int
    high: int

    def matches(self, port):
        return (self.low <= port <= self.high) != self.negated


@dataclass
class Rule:
    sid: int
    action: str
    proto: str
    src: Address
    sport: PortRange
    dst: Address
    dport: PortRange
    options: list
    line: int
    text: str
    fast: Content = None
    fingerprint: bytes = b""
    words: int = 0

    @property
    def drop(self):
        return self.action == "drop"

    def header_matches(self, tuple_, tcp):
        if self.proto == "tcp" and not tcp:
            return False
        if self.proto == "udp" and tcp:
            return False
        src_ip, dst_ip, src_port, dst_port, _ = tuple_
        return (self.src.matches(src_ip) and self.dst.matches(dst_ip)
                and self.sport.matches(src_port) and self.dport.matches(dst_port))


@dataclass
class RuleSet:
    rules: list = field(default_factory=list)
    rejected: dict = field(default_factory=dict)
    unnamed: list = field(default_factory=list)
    repeated: list = field(default_factory=list)

    def by_fingerprint(self):
        table = {}
        for rule in self.rules:
            table.setdefault(rule.fingerprint, []).append(rule)
        return table


def fold(data):
    return bytes(data).lower()


def split_options(body):
    options = []
    current = []
    quoted = False
    escaped = False
    for ch in body:
        if escaped:
            current.append(ch)
            escaped = False
        elif ch == "\\" and quoted:
            current.append(ch)
            escaped = True
        elif ch == '"':
            current.append(ch)
            quoted = not quoted
        elif ch == ";" and not quoted:
            options.append("".join(current).strip())
            current = []
        else:
            current.append(ch)
    if quoted:
        raise Reject("unterminated string")
    tail = "".join(current).strip()
    if tail:
        raise Reject("option without terminating semicolon")
    return [o for o in options if o]


def parse_content_string(text):
    text = text.strip()
    if text.startswith("!"):
        raise Reject("negated content")
    if len(text) < 2 or text[0] != '"' or text[-1] != '"':
        raise Reject("content must be a quoted string")
    inner = text[1:-1]
    out = bytearray()
    index = 0
    hex_mode = False
    while index < len(inner):
        ch = inner[index]
        if ch == "|":
            hex_mode = not hex_mode
            index += 1
            continue
        if hex_mode:
            if ch in " \t":
                index += 1
                continue
            pair = inner[index:index + 2]
            if len(pair) != 2 or not re.fullmatch(r"[0-9A-Fa-f]{2}", pair):
                raise Reject("bad hex in content")
            out.append(int(pair, 16))
            index += 2
            continue
        if ch == "\\":
            if index + 1 >= len(inner) or inner[index + 1] not in '"\\;:|':
                raise Reject("bad escape in content")
            out.append(ord(inner[index + 1]))
            index += 2
            continue
        if ch in '";':
            raise Reject("unescaped character in content")
        if ord(ch) > 126 or ord(ch) < 32:
            raise Reject("non-printable character in content")
        out.append(ord(ch))
        index += 1
    if hex_mode:
        raise Reject("unterminated hex in content")
    return bytes(out)


def parse_int(text, low, high, what):
    text = text.strip()
    try:
        value = int(text, 16) if text.lower().startswith(("0x", "-0x")) else int(text, 10)
    except ValueError:
        raise Reject(f"bad number for {what}: {text}")
    if not low <= value <= high:
        raise Reject(f"{what} {value} outside {low} to {high}")
    return value


def resolve(name, variables, seen=()):
    if name not in variables:
        raise Reject(f"undefined variable {name}")
    if name in seen:
        raise Reject(f"recursive variable {name}")
    return variables[name]


def parse_address(text, variables, seen=()):
    text = text.strip()
    negated = False
    while text.startswith("!"):
        negated = not negated
        text = text[1:].strip()
    if text.startswith("["):
        raise Reject("address list")
    if text.startswith("$"):
        inner = parse_address(resolve(text[1:], variables, seen), variables, seen + (text[1:],))
        return Address(inner.negated != negated, inner.network, inner.prefix)
    if text == "any":
        return Address(negated, 0, 0)
    match = re.fullmatch(r"(\d+)\.(\d+)\.(\d+)\.(\d+)(?:/(\d+))?", text)
    if not match:
        raise Reject(f"bad address {text}")
    octets = [int(g) for g in match.groups()[:4]]
    if any(o > 255 for o in octets):
        raise Reject(f"bad address {text}")
    prefix = int(match.group(5)) if match.group(5) is not None else 32
    if prefix > 32:
        raise Reject(f"bad prefix {text}")
    network = (octets[0] << 24) | (octets[1] << 16) | (octets[2] << 8) | octets[3]
    return Address(negated, network, prefix)


def parse_port(text, variables, seen=()):
    text = text.strip()
    negated = False
    while text.startswith("!"):
        negated = not negated
        text = text[1:].strip()
    if text.startswith("["):
        raise Reject("port list")
    if text.startswith("$"):
        inner = parse_port(resolve(text[1:], variables, seen), variables, seen + (text[1:],))
        return PortRange(inner.negated != negated, inner.low, inner.high)
    if text == "any":
        return PortRange(negated, 0, 65535)
    match = re.fullmatch(r"(\d*):(\d*)", text)
    if match:
        low = int(match.group(1)) if match.group(1) else 0
        high = int(match.group(2)) if match.group(2) else 65535
        if not match.group(1) and not match.group(2):
            raise Reject(f"bad port {text}")
    elif re.fullmatch(r"\d+", text):
        low = high = int(text)
    else:
        raise Reject(f"bad port {text}")
    if high > 65535 or low > high:
        raise Reject(f"bad port range {text}")
    return PortRange(negated, low, high)


def parse_byte_option(kind, argument, variables_defined):
    fields = [f.strip() for f in argument.split(",")]
    if kind == "byte_test":
        if len(fields) < 4:
            raise Reject("byte_test needs bytes, operator, value, offset")
        head, extra = fields[:4], fields[4:]
    elif kind == "byte_extract":
        if len(fields) < 3:
            raise Reject("byte_extract needs bytes, offset, name")
        head, extra = fields[:3], fields[3:]
    else:
        if len(fields) < 2:
            raise Reject("byte_jump needs bytes, offset")
        head, extra = fields[:2], fields[2:]

    option = ByteOption(kind, 0, 0)
    count_text = head[0]
    if kind == "byte_test":
        operator = head[1].replace(" ", "")
        if operator.startswith("!"):
            option.negate = True
            operator = operator[1:]
            if operator == "":
                operator = "="
        if operator not in OPERATORS:
            raise Reject(f"byte_test operator {head[1]}")
        option.operator = operator
        value_text = head[2]
        if re.fullmatch(r"[A-Za-z_]\w*", value_text):
            if value_text not in variables_defined:
                raise Reject(f"undefined byte_extract variable {value_text}")
            option.value = value_text
        else:
            option.value = parse_int(value_text, 0, 0xFFFFFFFF, "byte_test value")
        offset_text = head[3]
    else:
        offset_text = head[1]
    if re.fullmatch(r"[A-Za-z_]\w*", offset_text):
        raise Reject(f"{kind} offset from a variable")
    option.offset = parse_int(offset_text, -2048, 2047, f"{kind} offset")
    if kind == "byte_extract":
        name = head[2]
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise Reject(f"bad byte_extract name {name}")
        option.name = name

    endian = None
    string = False
    base = None
    index = 0
    while index < len(extra):
        words = extra[index].split()
        key = words[0] if words else ""
        argument_word = words[1] if len(words) > 1 else None
        if len(words) > 2:
            raise Reject(f"{kind} argument {extra[index]}")
        if key == "relative" and argument_word is None:
            option.relative = True
        elif key in ("big", "little") and argument_word is None:
            if endian is not None:
                raise Reject(f"{kind} endianness given twice")
            endian = key
        elif key == "string" and argument_word is None:
            string = True
        elif key in BASES and argument_word is None:
            if base is not None:
                raise Reject(f"{kind} base given twice")
            base = BASES[key]
        elif key == "multiplier" and kind != "byte_test" and argument_word is not None:
            multiplier = parse_int(argument_word, 1, 1 << 31, f"{kind} multiplier")
            if multiplier & (multiplier - 1):
                raise Reject(f"{kind} multiplier {multiplier} not a power of two")
            option.multiplier = multiplier
        elif key == "align" and kind == "byte_extract" and argument_word is not None:
            option.align = parse_int(argument_word, 2, 4, "byte_extract align")
            if option.align == 3:
                raise Reject("byte_extract align 3")
        elif key == "align" and kind == "byte_jump" and argument_word is None:
            option.align = 4
        elif key == "from_beginning" and kind == "byte_jump" and argument_word is None:
            option.from_beginning = True
        elif key == "post_offset" and kind == "byte_jump" and argument_word is not None:
            option.post_offset = parse_int(argument_word, -32768, 32767, "byte_jump post_offset")
        else:
            raise Reject(f"unsupported {kind} argument {extra[index]}")
        index += 1

    if base is not None and not string:
        raise Reject(f"{kind} number type without string")
    if string:
        option.base = base if base is not None else 10
        option.count = parse_int(count_text, 1, 10, f"{kind} string bytes")
    else:
        option.count = parse_int(count_text, 1, 4, f"{kind} bytes")
        if option.count == 3:
            raise Reject(f"{kind} of 3 binary bytes")
    option.little = endian == "little"
    return option


def parse_content_value(text, variables_defined, low, high, what):
    text = text.strip()
    if re.fullmatch(r"[A-Za-z_]\w*", text):
        if text not in variables_defined:
            raise Reject(f"undefined byte_extract variable {text}")
        return text
    return parse_int(text, low, high, what)


def content_words(content):
    pattern_words = (len(content.pattern) + 3) // 4
    return (2 if content.uses_variable else 1) + pattern_words


def check_content_ranges(content):
    wide = content.uses_variable
    start = content.distance if content.relative else content.offset
    limit = content.within if content.relative else content.depth
    start_range = (-32768, 32767) if wide else (-2048, 2047)
    limit_range = (1, 65535) if wide else (1, 2047)
    name_start = "distance" if content.relative else "offset"
    name_limit = "within" if content.relative else "depth"
    if isinstance(start, int) and not start_range[0] <= start <= start_range[1]:
        raise Reject(f"{name_start} {start} outside the program format")
    if isinstance(limit, int) and not limit_range[0] <= limit <= limit_range[1]:
        raise Reject(f"{name_limit} {limit} outside the program format")


def parse_rule(text, line, variables):
    match = re.fullmatch(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\((.*)\)\s*", text)
    sid = None
    sid_match = re.search(r"(?:^|[;(\s])sid\s*:\s*(\d+)\s*;", text)
    if sid_match:
        sid = int(sid_match.group(1))
    try:
        if not match:
            raise Reject("malformed rule header")
        action, proto, src, sport, direction, dst, dport, body = match.groups()
        if sid is None:
            raise Reject("missing sid")
        if not 0 <= sid < (1 << 24):
            raise Reject(f"sid {sid} outside 24 bits")
        if action not in ("alert", "drop"):
            raise Reject(f"action {action}")
        if proto not in ("tcp", "udp", "ip"):
            raise Reject(f"protocol {proto}")
        if direction != "->":
            raise Reject(f"direction {direction}")
        header = (parse_address(src, variables["var"]), parse_port(sport, variables["portvar"]),
                  parse_address(dst, variables["var"]), parse_port(dport, variables["portvar"]))
        options = []
        contents = []
        defined = set()
        seen_sid = False
        for raw in split_options(body):
            name, _, argument = raw.partition(":")
            name = name.strip()
            argument = argument.strip()
            has_argument = ":" in raw
            if name in DESCRIPTIVE:
                continue
            if name == "sid":
                if seen_sid:
                    raise Reject("sid given twice")
                seen_sid = True
                continue
            if name == "content":
                content = Content(parse_content_string(argument))
                if not 1 <= len(content.pattern) <= 64:
                    raise Reject(f"content of {len(content.pattern)} bytes")
                contents.append(content)
                options.append(content)
                continue
            if name in CONTENT_MODIFIERS:
                if not options or not isinstance(options[-1], Content):
                    raise Reject(f"{name} without a preceding content")
                content = options[-1]
                if name in ("nocase", "fast_pattern"):
                    if has_argument:
                        raise Reject(f"{name} with arguments")
                    if getattr(content, "nocase" if name == "nocase" else "fast"):
                        raise Reject(f"{name} given twice")
                    if name == "nocase":
                        content.nocase = True
                    else:
                        content.fast = True
                    continue
                if getattr(content, name) is not None:
                    raise Reject(f"{name} given twice")
                if name in ("offset", "distance"):
                    value = parse_content_value(argument, defined, -32768, 32767, name)
                else:
                    value = parse_content_value(argument, defined, 0, 65535, name)
                setattr(content, name, value)
                if content.relative and (content.offset is not None or content.depth is not None):
                    raise Reject("offset or depth mixed with distance or within")
                continue
            if name in ("byte_test", "byte_extract", "byte_jump"):
                option = parse_byte_option(name, argument, defined)
                if option.kind == "byte_extract":
                    if option.name in defined:
                        raise Reject(f"variable {option.name} defined twice")
                    defined.add(option.name)
                    if len(defined) > 2:
                        raise Reject("more than two variables")
                options.append(option)
                continue
            raise Reject(f"unsupported option {name}")

        for content in contents:
            check_content_ranges(content)
        if not contents:
            raise Reject("no content for a fast pattern")
        if len(contents) > 4:
            raise Reject("more than four contents")
        marked = [c for c in contents if c.fast]
        if len(marked) > 1:
            raise Reject("more than one fast_pattern")
        if marked:
            fast = marked[0]
        else:
            fast = max(contents, key=lambda c: len(c.pattern))
            fast.fast = True
        if len(fast.pattern) < 4:
            raise Reject("fast pattern shorter than four bytes")

        src, sport, dst, dport = header
        open_header = all(a.prefix == 0 and not a.negated for a in (src, dst)) and all(
            (p.low, p.high) == (0, 65535) and not p.negated for p in (sport, dport))
        words = RULE_WORDS + (0 if open_header else HDR_WORDS)
        for option in options:
            if isinstance(option, Content):
                words += content_words(option)
            elif option.kind == "byte_extract":
                words += 1
            else:
                words += 2
        if words > PROGRAM_WORDS:
            raise Reject(f"program of {words} words")

        rule = Rule(sid, action, proto, header[0], header[1], header[2], header[3],
                    options, line, text.strip(), fast, fold(fast.pattern[-4:]), words)
        return rule
    except Reject as error:
        error.sid = sid
        raise


def load_rules(path):
    with open(path, encoding="utf-8") as handle:
        return parse_rules(handle.read())


def parse_rules(text):
    variables = {"var": {"HOME_NET": HOME_NET, "EXTERNAL_NET": "!$HOME_NET"}, "portvar": {}}
    ruleset = RuleSet()
    accepted = set()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 2)
        if words[0] in ("var", "portvar"):
            if len(words) != 3 or not re.fullmatch(r"[A-Za-z_]\w*", words[1]):
                ruleset.unnamed.append((number, f"bad {words[0]} line"))
                continue
            variables[words[0]][words[1]] = words[2].strip()
            if words[0] == "var":
                variables["portvar"].setdefault(words[1], words[2].strip())
            continue
        try:
            rule = parse_rule(line, number, variables)
            if rule.sid in accepted:
                # the first rule of a sid keeps it, as in the compiler's program map
                ruleset.repeated.append((number, rule.sid))
                continue
            accepted.add(rule.sid)
            ruleset.rules.append(rule)
        except Reject as error:
            if error.sid is None:
                ruleset.unnamed.append((number, str(error)))
            else:
                ruleset.rejected[error.sid] = str(error)
    return ruleset
