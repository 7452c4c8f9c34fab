from .parse import ByteExtract, ByteJump, ByteTest, Content, RuleError

OP_RULE = 1
OP_HDR = 2
OP_CONT = 3
OP_CONTV = 4
OP_BTEST = 5
OP_BEXT = 6
OP_BJUMP = 7

SLOT_WORDS = 64
PAYLOAD = 1460
PROTOCOLS = {"ip": 0, "tcp": 1, "udp": 2}
OPERATOR_CODES = {"<": 0, ">": 1, "=": 2, "&": 3, "^": 4, "<=": 5, ">=": 6}
FORMAT_CODES = {None: 0, "dec": 1, "hex": 2, "oct": 3}
ALIGN_CODES = {0: 0, 2: 1, 4: 2}

# a content without window options is placed at offset -16 with no depth, which
# clips to [-P, N) because a prefix never exceeds 16 bytes
UNBOUNDED_OFFSET = -16


def instruction(opcode, fields):
    return (opcode << 32) | fields


def signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise RuleError(f"{what} {value} outside {-(1 << (bits - 1))} to {(1 << (bits - 1)) - 1}")
    return value & ((1 << bits) - 1)


def limit(value, bits, what):
    if not 1 <= value < (1 << bits):
        raise RuleError(f"{what} {value} outside 1 to {(1 << bits) - 1}")
    return value


def pattern_words(data):
    padded = data + bytes(-len(data) % 4)
    return [int.from_bytes(padded[index:index + 4], "little") for index in range(0, len(padded), 4)]


def header_words(rule):
    fields = (rule.sport.negated << 23) | (rule.dport.negated << 22) \
        | (rule.src.negated << 21) | (rule.dst.negated << 20) \
        | (rule.src.prefix << 12) | rule.dst.prefix
    return [instruction(OP_HDR, fields), rule.src.addr, rule.dst.addr,
            (rule.sport.low << 16) | rule.sport.high, (rule.dport.low << 16) | rule.dport.high]


def content_words(content, variables):
    start = content.distance if content.relative else content.offset
    end = content.within if content.relative else content.depth
    start_name, end_name = ("distance", "within") if content.relative else ("offset", "depth")
    if start is None and end is None and not content.relative:
        start = UNBOUNDED_OFFSET
    common = (content.relative << 31) | (content.nocase << 30) | (content.fast_pattern << 29) \
        | ((len(content.data) - 1) << 23)
    patterns = pattern_words(content.data)

    if not content.variables:
        fields = common | (signed(start or 0, 12, start_name) << 11)
        if end is not None:
            fields |= limit(end, 11, end_name)
        return [instruction(OP_CONT, fields)] + patterns

    fields = common
    constants = 0
    if isinstance(start, str):
        fields |= (1 << 22) | (variables.index(start) << 21)
    else:
        constants |= signed(start or 0, 16, start_name) << 16
    if isinstance(end, str):
        fields |= (1 << 20) | (variables.index(end) << 19)
    elif end is not None:
        constants |= limit(end, 16, end_name)
    return [instruction(OP_CONTV, fields), constants] + patterns


def read_fields(option):
    return (option.relative << 31) | (option.little << 30) | (FORMAT_CODES[option.base] << 28) \
        | (option.size << 24)


def byte_test_words(option, variables):
    fields = read_fields(option) | (OPERATOR_CODES[option.operator] << 21) | (option.negate << 20) \
        | (signed(option.offset, 12, "byte_test offset") << 8)
    if isinstance(option.value, str):
        return [instruction(OP_BTEST, fields | (1 << 7) | (variables.index(option.value) << 6)), 0]
    return [instruction(OP_BTEST, fields), option.value]


def byte_extract_words(option, variables):
    fields = read_fields(option) | (ALIGN_CODES[option.align] << 22) \
        | (variables.index(option.name) << 21) | ((option.multiplier.bit_length() - 1) << 16) \
        | (signed(option.offset, 12, "byte_extract offset") << 4)
    return [instruction(OP_BEXT, fields)]


def byte_jump_words(option):
    fields = read_fields(option) | (option.align << 23) | (option.from_beginning << 22) \
        | ((option.multiplier.bit_length() - 1) << 16) \
        | (signed(option.offset, 12, "byte_jump offset") << 4)
    return [instruction(OP_BJUMP, fields), signed(option.post_offset, 16, "post_offset") << 16]


def program(rule):
    variables = []
    for option in rule.options:
        if isinstance(option, ByteExtract) and option.name not in variables:
            variables.append(option.name)

    words = [instruction(OP_RULE, ((rule.action == "drop") << 31) | (PROTOCOLS[rule.proto] << 29) | rule.sid)]
    instructions = 1
    if rule.src.constrained or rule.dst.constrained or rule.sport.constrained or rule.dport.constrained:
        words += header_words(rule)
        instructions += 1

    for option in rule.options:
        if isinstance(option, Content):
            words += content_words(option, variables)
        elif isinstance(option, ByteTest):
            words += byte_test_words(option, variables)
        elif isinstance(option, ByteExtract):
            words += byte_extract_words(option, variables)
        elif isinstance(option, ByteJump):
            words += byte_jump_words(option)
        instructions += 1

    if len(words) > SLOT_WORDS:
        raise RuleError(f"program of {len(words)} words, at most {SLOT_WORDS}")
    return words, instructions


def window_steps(content):
    length = len(content.data)
    confirm = -(-length // 16)
    if content.fast_pattern:
        return 1 + confirm
    start = content.distance if content.relative else content.offset
    end = content.within if content.relative else content.depth
    start = start if isinstance(start, int) else 0
    stop = PAYLOAD if not isinstance(end, int) else min(PAYLOAD, start + end)
    start = max(start, 0)
    positions = stop - length + 1 - start
    if positions <= 0:
        return 0
    return -(-positions // 16) + confirm


def estimated_steps(rule):
    steps = 0
    for option in rule.options:
        steps += window_steps(option) if isinstance(option, Content) else 1
    return steps
