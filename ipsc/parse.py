import re
from dataclasses import dataclass, field


class RuleError(Exception):
    pass


@dataclass
class Address:
    addr: int = 0
    prefix: int = 0
    negated: bool = False

    @property
    def constrained(self):
        return self.negated or self.prefix > 0


@dataclass
class PortRange:
    low: int = 0
    high: int = 65535
    negated: bool = False

    @property
    def constrained(self):
        return self.negated or self.low > 0 or self.high < 65535


@dataclass
class Content:
    data: bytes
    nocase: bool = False
    offset: object = None
    depth: object = None
    distance: object = None
    within: object = None
    fast_pattern: bool = False

    @property
    def relative(self):
        return self.distance is not None or self.within is not None

    @property
    def variables(self):
        values = (self.offset, self.depth, self.distance, self.within)
        return [value for value in values if isinstance(value, str)]


@dataclass
class ByteTest:
    size: int
    operator: str
    negate: bool
    value: object
    offset: int
    relative: bool = False
    little: bool = False
    base: str = None


@dataclass
class ByteExtract:
    size: int
    offset: int
    name: str
    relative: bool = False
    little: bool = False
    base: str = None
    multiplier: int = 1
    align: int = 0


@dataclass
class ByteJump:
    size: int
    offset: int
    relative: bool = False
    little: bool = False
    base: str = None
    multiplier: int = 1
    align: bool = False
    from_beginning: bool = False
    post_offset: int = 0


@dataclass
class Rule:
    sid: int
    action: str
    proto: str
    src: Address
    sport: PortRange
    dst: Address
    dport: PortRange
    options: list = field(default_factory=list)
    line: int = 0
    text: str = ""

    @property
    def contents(self):
        return [option for option in self.options if isinstance(option, Content)]

    @property
    def fast_pattern(self):
        return next(content for content in self.contents if content.fast_pattern)

    @property
    def fingerprint(self):
        return fold(self.fast_pattern.data[-4:])


@dataclass
class Rejected:
    sid: object
    line: int
    reason: str


IGNORED_OPTIONS = {"msg", "rev", "classtype", "reference", "metadata", "priority"}
MODIFIERS = {"nocase", "offset", "depth", "distance", "within", "fast_pattern"}
OPERATORS = ("<=", ">=", "<", ">", "=", "&", "^")
BASES = ("dec", "hex", "oct")
ESCAPED = '"\\;:|'
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*$")
FOLD = bytes.maketrans(bytes(range(65, 91)), bytes(range(97, 123)))


def fold(data):
    return data.translate(FOLD)


def number(text, what, low=None, high=None):
    text = text.strip()
    try:
        if re.fullmatch(r"[+-]?0[xX][0-9a-fA-F]+", text):
            value = int(text, 16)
        elif re.fullmatch(r"[+-]?[0-9]+", text):
            value = int(text, 10)
        else:
            raise ValueError
    except ValueError:
        raise RuleError(f"{what} '{text}' is not a number") from None
    if (low is not None and value < low) or (high is not None and value > high):
        raise RuleError(f"{what} {value} outside {low} to {high}")
    return value


def split_options(body):
    options = []
    name = []
    value = None
    quoted = False
    escaped = False
    for char in body:
        target = name if value is None else value
        if escaped:
            target.append(char)
            escaped = False
        elif char == "\\" and quoted:
            target.append(char)
            escaped = True
        elif char == '"':
            quoted = not quoted
            target.append(char)
        elif quoted:
            target.append(char)
        elif char == ":" and value is None:
            value = []
        elif char == ";":
            options.append(("".join(name).strip(), None if value is None else "".join(value).strip()))
            name, value = [], None
        else:
            target.append(char)
    if quoted:
        raise RuleError("unterminated quoted string")
    if "".join(name).strip() or value is not None:
        raise RuleError("option without closing ';'")
    return options


def content_bytes(text):
    if text.startswith("!"):
        raise RuleError("negated content")
    if len(text) < 2 or text[0] != '"' or text[-1] != '"':
        raise RuleError("content is not a quoted string")
    data = bytearray()
    in_hex = False
    inner = text[1:-1]
    index = 0
    while index < len(inner):
        char = inner[index]
        if char == "|":
            in_hex = not in_hex
        elif in_hex:
            if char not in " \t":
                pair = inner[index:index + 2]
                if not re.fullmatch(r"[0-9A-Fa-f]{2}", pair):
                    raise RuleError(f"bad hex byte '{pair}' in content")
                data.append(int(pair, 16))
                index += 1
        elif char == "\\":
            index += 1
            if index >= len(inner) or inner[index] not in ESCAPED:
                raise RuleError("bad escape in content")
            data.append(ord(inner[index]))
        elif char in '";' or not 0x20 <= ord(char) < 0x7F:
            raise RuleError(f"character {ord(char):#04x} in content must be escaped or in hex")
        else:
            data.append(ord(char))
        index += 1
    if in_hex:
        raise RuleError("unterminated hex block in content")
    if not data:
        raise RuleError("empty content")
    return bytes(data)


class Variables:
    def __init__(self):
        self.addresses = {"HOME_NET": "10.0.0.0/8", "EXTERNAL_NET": "!$HOME_NET"}
        self.ports = {}

    def define(self, kind, name, value):
        if not NAME.match(name):
            raise RuleError(f"bad variable name '{name}'")
        if kind == "var":
            self.addresses[name] = value
            self.ports.setdefault(name, value)
        else:
            self.ports[name] = value

    def address(self, text, depth=0):
        text = text.strip()
        negated = False
        while text.startswith("!"):
            negated = not negated
            text = text[1:].strip()
        if depth > 16:
            raise RuleError("variable refers to itself")
        if text.startswith("["):
            raise RuleError("address list")
        if text.startswith("$"):
            name = text[1:]
            if name not in self.addresses:
                raise RuleError(f"undefined address variable ${name}")
            result = self.address(self.addresses[name], depth + 1)
            result.negated ^= negated
            return result
        if text == "any":
            return Address(0, 0, negated)
        found = re.fullmatch(r"(\d+)\.(\d+)\.(\d+)\.(\d+)(?:/(\d+))?", text)
        if not found:
            raise RuleError(f"bad address '{text}'")
        octets = [int(found.group(index)) for index in range(1, 5)]
        if max(octets) > 255:
            raise RuleError(f"bad address '{text}'")
        prefix = 32 if found.group(5) is None else int(found.group(5))
        if prefix > 32:
            raise RuleError(f"prefix length {prefix} over 32")
        addr = int.from_bytes(bytes(octets), "big")
        mask = (0xFFFFFFFF << (32 - prefix)) & 0xFFFFFFFF
        return Address(addr & mask, prefix, negated)

    def port(self, text, depth=0):
        text = text.strip()
        negated = False
        while text.startswith("!"):
            negated = not negated
            text = text[1:].strip()
        if depth > 16:
            raise RuleError("variable refers to itself")
        if text.startswith("["):
            raise RuleError("port list")
        if text.startswith("$"):
            name = text[1:]
            if name not in self.ports:
                raise RuleError(f"undefined port variable ${name}")
            result = self.port(self.ports[name], depth + 1)
            result.negated ^= negated
            return result
        if text == "any":
            return PortRange(0, 65535, negated)
        found = re.fullmatch(r"(\d*)(:?)(\d*)", text)
        if not found or not (found.group(1) or found.group(3)):
            raise RuleError(f"bad port '{text}'")
        if not found.group(2):
            low = high = int(found.group(1))
        else:
            low = int(found.group(1)) if found.group(1) else 0
            high = int(found.group(3)) if found.group(3) else 65535
        if high > 65535 or low > high:
            raise RuleError(f"bad port range '{text}'")
        return PortRange(low, high, negated)


def byte_arguments(text, keyword):
    if text is None:
        raise RuleError(f"{keyword} without arguments")
    return [part.strip() for part in text.split(",")]


def byte_modifiers(arguments, keyword, allowed):
    flags = {"relative": False, "little": False, "string": False, "base": None,
             "multiplier": 1, "align": None, "from_beginning": False, "post_offset": 0}
    seen = set()
    for argument in arguments:
        words = argument.split()
        if not words:
            raise RuleError(f"empty {keyword} argument")
        word = words[0]
        if word not in allowed:
            raise RuleError(f"{keyword} argument '{argument}' not supported")
        if word in seen or (word in ("big", "little") and seen & {"big", "little"}) \
                or (word in BASES and seen & set(BASES)):
            raise RuleError(f"{keyword} argument '{word}' repeated or conflicting")
        seen.add(word)
        takes_value = word in ("multiplier", "post_offset") or (word == "align" and keyword == "byte_extract")
        if takes_value != (len(words) == 2) or len(words) > 2:
            raise RuleError(f"{keyword} argument '{argument}' malformed")
        if word == "multiplier":
            flags["multiplier"] = number(words[1], "multiplier", 1, 1 << 31)
        elif word == "post_offset":
            flags["post_offset"] = number(words[1], "post_offset", -32768, 32767)
        elif word == "align":
            flags["align"] = number(words[1], "align") if len(words) == 2 else 4
            if flags["align"] not in (2, 4):
                raise RuleError(f"{keyword} align {flags['align']}, 2 or 4 allowed")
        elif word in BASES:
            flags["base"] = word
        elif word in ("big", "little"):
            flags["little"] = word == "little"
        else:
            flags[word] = True
    if flags["base"] and not flags["string"]:
        raise RuleError(f"{keyword} {flags['base']} without string")
    if flags["string"]:
        flags["base"] = flags["base"] or "dec"
        flags["little"] = False
    if flags["multiplier"] & (flags["multiplier"] - 1):
        raise RuleError(f"{keyword} multiplier {flags['multiplier']} is not a power of two")
    return flags


def read_size(text, flags, keyword):
    size = number(text, f"{keyword} bytes")
    if flags["string"]:
        if not 1 <= size <= 10:
            raise RuleError(f"{keyword} string read of {size} bytes, 1 to 10 allowed")
    elif size not in (1, 2, 4):
        raise RuleError(f"{keyword} binary read of {size} bytes, 1, 2 or 4 allowed")
    return size


def parse_byte_test(text, variables):
    arguments = byte_arguments(text, "byte_test")
    if len(arguments) < 4:
        raise RuleError("byte_test needs bytes, operator, value and offset")
    flags = byte_modifiers(arguments[4:], "byte_test", ("relative", "big", "little", "string") + BASES)
    operator = arguments[1].replace(" ", "")
    negate = operator.startswith("!")
    if negate:
        operator = operator[1:] or "="
    if operator not in OPERATORS:
        raise RuleError(f"byte_test operator '{arguments[1]}' not supported")
    value = arguments[2]
    if NAME.match(value):
        if value not in variables:
            raise RuleError(f"byte_test value '{value}' is not an extracted variable")
    else:
        value = number(value, "byte_test value", 0, 0xFFFFFFFF)
    if NAME.match(arguments[3]):
        raise RuleError("byte_test offset from a variable")
    return ByteTest(size=read_size(arguments[0], flags, "byte_test"), operator=operator, negate=negate,
                    value=value, offset=number(arguments[3], "byte_test offset", -2048, 2047),
                    relative=flags["relative"], little=flags["little"], base=flags["base"])


def parse_byte_extract(text):
    arguments = byte_arguments(text, "byte_extract")
    if len(arguments) < 3:
        raise RuleError("byte_extract needs bytes, offset and name")
    flags = byte_modifiers(arguments[3:], "byte_extract",
                           ("relative", "big", "little", "string", "multiplier", "align") + BASES)
    name = arguments[2]
    if not NAME.match(name):
        raise RuleError(f"byte_extract name '{name}' is not valid")
    if NAME.match(arguments[1]):
        raise RuleError("byte_extract offset from a variable")
    return ByteExtract(size=read_size(arguments[0], flags, "byte_extract"),
                       offset=number(arguments[1], "byte_extract offset", -2048, 2047), name=name,
                       relative=flags["relative"], little=flags["little"], base=flags["base"],
                       multiplier=flags["multiplier"], align=flags["align"] or 0)


def parse_byte_jump(text):
    arguments = byte_arguments(text, "byte_jump")
    if len(arguments) < 2:
        raise RuleError("byte_jump needs bytes and offset")
    flags = byte_modifiers(arguments[2:], "byte_jump",
                           ("relative", "big", "little", "string", "multiplier", "align",
                            "from_beginning", "post_offset") + BASES)
    if NAME.match(arguments[1]):
        raise RuleError("byte_jump offset from a variable")
    return ByteJump(size=read_size(arguments[0], flags, "byte_jump"),
                    offset=number(arguments[1], "byte_jump offset", -2048, 2047),
                    relative=flags["relative"], little=flags["little"], base=flags["base"],
                    multiplier=flags["multiplier"], align=bool(flags["align"]),
                    from_beginning=flags["from_beginning"], post_offset=flags["post_offset"])


def apply_modifier(content, name, value, variables):
    if name == "nocase" or name == "fast_pattern":
        if value is not None:
            raise RuleError(f"{name} takes no arguments")
        if getattr(content, name):
            raise RuleError(f"{name} repeated on one content")
        setattr(content, name, True)
        return
    if value is None:
        raise RuleError(f"{name} without a value")
    if getattr(content, name) is not None:
        raise RuleError(f"{name} repeated on one content")
    if NAME.match(value):
        if value not in variables:
            raise RuleError(f"{name} '{value}' is not an extracted variable")
        setattr(content, name, value)
    else:
        setattr(content, name, number(value, name))
    if content.relative and (content.offset is not None or content.depth is not None):
        raise RuleError("offset or depth mixed with distance or within")


def parse_options(body):
    options = []
    sid = None
    variables = []
    sid_error = None
    error = None
    for name, value in split_options(body):
        try:
            if name == "sid":
                if sid is not None:
                    raise RuleError("sid repeated")
                sid = number(value or "", "sid")
                if not 0 <= sid < (1 << 24):
                    error = error or f"sid {sid} outside 0 to {(1 << 24) - 1}"
            elif name in IGNORED_OPTIONS:
                pass
            elif name == "content":
                options.append(Content(content_bytes(value or "")))
            elif name in MODIFIERS:
                if not options or not isinstance(options[-1], Content):
                    raise RuleError(f"{name} does not follow a content")
                apply_modifier(options[-1], name, value, variables)
            elif name == "byte_test":
                options.append(parse_byte_test(value, variables))
            elif name == "byte_extract":
                extract = parse_byte_extract(value)
                if extract.name in variables:
                    raise RuleError(f"variable {extract.name} extracted twice")
                variables.append(extract.name)
                options.append(extract)
            elif name == "byte_jump":
                options.append(parse_byte_jump(value))
            else:
                raise RuleError(f"option '{name}' not supported")
        except RuleError as failure:
            if name == "sid":
                sid_error = sid_error or str(failure)
            error = error or str(failure)
    if sid is None:
        raise RuleError(sid_error or "missing sid")
    return sid, options, variables, error


RULE_HEAD = re.compile(r"\s*(\S+)\s+(\S+)\s+(.+?)\s+(\S+)\s+(->|<>|<-)\s+(.+?)\s+(\S+)\s*\((.*)\)\s*$")


def parse_rule(text, line, variables):
    head = RULE_HEAD.match(text)
    body = text[text.index("(") + 1:text.rindex(")")] if "(" in text and ")" in text else ""
    if not head:
        sid, _, _, _ = parse_options(body)
        raise RuleError("malformed rule header", sid)
    action, proto, src, sport, direction, dst, dport, body = head.groups()
    sid, options, names, error = parse_options(body)
    try:
        if error:
            raise RuleError(error)
        if action not in ("alert", "drop"):
            raise RuleError(f"action '{action}' not supported")
        if proto not in ("tcp", "udp", "ip"):
            raise RuleError(f"protocol '{proto}' not supported")
        if direction != "->":
            raise RuleError(f"direction '{direction}' not supported")
        rule = Rule(sid=sid, action=action, proto=proto,
                    src=variables.address(src), sport=variables.port(sport),
                    dst=variables.address(dst), dport=variables.port(dport),
                    options=options, line=line, text=text.strip())
        check_rule(rule, names)
    except RuleError as failure:
        raise RuleError(str(failure), sid) from None
    return rule


def check_rule(rule, names):
    if len(names) > 2:
        raise RuleError(f"{len(names)} variables, at most 2")
    contents = rule.contents
    if not contents:
        raise RuleError("no content for a fast pattern")
    if len(contents) > 4:
        raise RuleError(f"{len(contents)} contents, at most 4")
    for content in contents:
        if len(content.data) > 64:
            raise RuleError(f"content of {len(content.data)} bytes, at most 64")
    marked = [content for content in contents if content.fast_pattern]
    if len(marked) > 1:
        raise RuleError("fast_pattern on more than one content")
    if not marked:
        longest = max(len(content.data) for content in contents)
        chosen = next(content for content in contents if len(content.data) == longest)
        chosen.fast_pattern = True
    if len(rule.fast_pattern.data) < 4:
        raise RuleError(f"fast pattern of {len(rule.fast_pattern.data)} bytes, at least 4")


def read_rules(lines):
    variables = Variables()
    rules = []
    rejected = []
    for number_, raw in enumerate(lines, 1):
        text = raw.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] in ("var", "portvar"):
            try:
                if len(words) != 3:
                    raise RuleError(f"{words[0]} needs a name and one value")
                variables.define(words[0], words[1], words[2])
            except RuleError as failure:
                rejected.append(Rejected(None, number_, str(failure)))
            continue
        try:
            rules.append(parse_rule(text, number_, variables))
        except RuleError as failure:
            sid = failure.args[1] if len(failure.args) > 1 else None
            rejected.append(Rejected(sid, number_, failure.args[0]))
    return rules, rejected
