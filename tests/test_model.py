from types import SimpleNamespace

import pytest

from conftest import (ACK, CASES, PSH, SYN, UNIT, bucket, call_main, colliding_sources, compile_rules, content_bytes,
                      expected_fast_pattern, fast_content, fold, frame, ip_address, model_compare, model_replay,
                      model_run, programs_of, read_lines, rule_texts, split_options)

from ipsmodel import flow, semantics
from ipsmodel.rules import parse_rules

MATCH, NOMATCH, INCOMPLETE, NOHIT = "match", "no match", "incomplete", "no hit"
TUPLE = (0xC0A8010A, 0x0A000014, 40000, 80, 6)


def rule(options, head="alert tcp any any -> any any", sid=1):
    return f"{head} ({options} sid:{sid};)"


def fast_fingerprint(text):
    contents = []
    for name, value in split_options(text[text.index("(") + 1:text.rindex(")")]):
        if name == "content":
            contents.append([content_bytes(value), False])
        elif name == "fast_pattern":
            contents[-1][1] = True
    return fold(expected_fast_pattern(contents)[-4:])


def hit_end(fingerprint, prefix, payload):
    data = fold(prefix + payload)
    for end in range(3, len(data)):
        if end - len(prefix) >= 0 and data[end - 3:end + 1] == fingerprint:
            return end - len(prefix)
    return None


def verify(text, payload, prefix=b""):
    """outcome and steps of one rule on one inspection buffer, dispatched at its first hit"""
    ruleset = parse_rules(text)
    assert len(ruleset.rules) == 1, (ruleset.rejected, ruleset.unnamed)
    end = hit_end(fast_fingerprint(text), prefix, payload)
    if end is None:
        return NOHIT, 0
    outcome, steps = semantics.evaluate(ruleset.rules[0], semantics.Buffer(prefix, payload), end, TUPLE, True)
    names = {semantics.MATCH: MATCH, semantics.NOMATCH: NOMATCH, semantics.INCOMPLETE: INCOMPLETE}
    return names[outcome], steps


def outcome(text, payload, prefix=b""):
    return verify(text, payload, prefix)[0]


def at(position, pattern, length, fill=b"."):
    data = bytearray(fill * length)
    data[position:position + len(pattern)] = pattern
    return bytes(data)


# rule acceptance

def sids(path):
    return set(rule_texts(path))


def test_model_rejects_every_unsupported_rule():
    ruleset = parse_rules((UNIT / "rejected.rules").read_text())
    assert ruleset.rules == []
    assert set(ruleset.rejected) == sids(UNIT / "rejected.rules")


def test_model_accepts_rules_at_the_format_limits():
    ruleset = parse_rules((UNIT / "accepted.rules").read_text())
    assert ruleset.rejected == {}
    assert {item.sid for item in ruleset.rules} == sids(UNIT / "accepted.rules")


@pytest.mark.parametrize("name", ["rules_inline.rules", "rules_sensor.rules"])
def test_model_accepts_team_sets(name):
    ruleset = parse_rules((CASES / name).read_text())
    assert ruleset.rejected == {} and ruleset.unnamed == []
    assert {item.sid for item in ruleset.rules} == sids(CASES / name)


def test_model_and_compiler_accept_the_same_edge_rules(build_folder):
    source = CASES / "rules_edge.rules"
    compiled = compile_rules(source, build_folder / "edge")
    ruleset = parse_rules(source.read_text())
    accepted = set(programs_of(compiled.tables))
    repeated = {sid for sid in accepted if sid in compiled.rejected}
    assert {item.sid for item in ruleset.rules} == accepted
    assert set(ruleset.rejected) == set(compiled.rejected) - repeated


def test_model_rejects_a_repeated_sid(build_folder):
    text = "\n".join([rule('content:"first";', sid=9), rule('content:"again";', sid=9)]) + "\n"
    compiled = compile_rules(text, build_folder / "repeated")
    assert [fast_content(words) for _, _, words in programs_of(compiled.tables).values()] == [[b"first"]]
    ruleset = parse_rules(text)
    assert [item.fast.pattern for item in ruleset.rules] == [b"first"]


# content windows

@pytest.mark.parametrize("options, position, expected", [
    ('content:"abcd"; offset:5; depth:4;', 5, MATCH),
    ('content:"abcd"; offset:5; depth:4;', 4, NOMATCH),
    ('content:"abcd"; offset:5; depth:4;', 6, NOMATCH),
    ('content:"abcd"; offset:5; depth:6;', 7, MATCH),
    ('content:"abcd"; offset:5; depth:6;', 8, NOMATCH),
    ('content:"abcd"; depth:6;', 2, MATCH),
    ('content:"abcd"; depth:6;', 3, NOMATCH),
    ('content:"abcd"; offset:5;', 5, MATCH),
    ('content:"abcd"; offset:5;', 4, NOMATCH),
    ('content:"abcd"; offset:5;', 36, MATCH),
    ('content:"wxyz"; content:"abcd"; distance:2; within:6;', 6, MATCH),
    ('content:"wxyz"; content:"abcd"; distance:2; within:6;', 5, NOMATCH),
    ('content:"wxyz"; content:"abcd"; distance:2; within:6;', 8, MATCH),
    ('content:"wxyz"; content:"abcd"; distance:2; within:6;', 9, NOMATCH),
    ('content:"wxyz"; content:"abcd"; within:6;', 6, MATCH),
    ('content:"wxyz"; content:"abcd"; within:6;', 7, NOMATCH),
    ('content:"wxyz"; content:"abcd"; distance:3;', 7, MATCH),
    ('content:"wxyz"; content:"abcd"; distance:3;', 6, NOMATCH),
    ('content:"wxyz"; content:"abcd"; distance:3;', 36, MATCH),
])
def test_content_window(options, position, expected):
    payload = at(position, b"abcd", 40)
    if "wxyz" in options:
        payload = b"wxyz" + payload[4:]
    assert outcome(rule(options), payload) == expected


def test_negative_distance_reaches_back_into_the_match():
    assert outcome(rule('content:"abcdef"; content:"cd"; distance:-4; within:2;'), b"abcdef..") == MATCH
    assert outcome(rule('content:"abcdef"; content:"cd"; distance:-3; within:2;'), b"abcdef..") == NOMATCH


@pytest.mark.parametrize("options, expected", [
    ('content:"abcd";', MATCH),
    ('content:"abcd"; offset:0;', NOMATCH),
    ('content:"abcd"; offset:-2; depth:4;', MATCH),
    ('content:"abcd"; offset:-1; depth:5;', NOMATCH),
    ('content:"abcd"; offset:-16;', MATCH),
    ('content:"abcd"; offset:-2048; depth:2047;', NOMATCH),
])
def test_prefix_positions_are_negative(options, expected):
    assert outcome(rule(options), b"cd......", prefix=b"....ab") == expected


def test_relative_window_reaches_into_the_prefix():
    text = rule('content:"wxyz"; content:"PQ"; distance:-20;')
    assert outcome(text, b"wxyz....", prefix=b"PQ....") == MATCH
    assert outcome(text, b"wxyz....", prefix=b".PQ...") == MATCH
    assert outcome(text, b"wxyz....", prefix=b"") == NOMATCH


def test_fast_pattern_never_matches_inside_the_prefix():
    text = rule('content:"abcd"; content:"Q"; distance:0; within:1;')
    assert outcome(text, b"zzabcd", prefix=b"xxabcdQ") == NOMATCH
    assert outcome(text, b"zzabcdQ", prefix=b"xxabcdQ") == MATCH


def test_fast_pattern_match_ending_at_minus_one_is_skipped():
    text = rule('content:"aaaa"; byte_test:1,=,0x61,0,relative;')
    assert outcome(text, b"aZ....", prefix=b"aaaa") == NOMATCH
    assert outcome(text, b"aa....", prefix=b"aaaa") == MATCH


def test_case_sensitive_fast_pattern_after_a_folded_hit():
    text = rule('content:"ABCD"; content:"!"; distance:0; within:1;')
    assert outcome(text, b"abcd...ABCD!") == MATCH
    assert outcome(text, b"abcd!..ABCD.") == NOMATCH


# nocase

def test_nocase_folds_both_sides():
    assert outcome(rule('content:"user"; nocase;'), b"USER admin") == MATCH
    assert outcome(rule('content:"UsEr"; nocase;'), b"uSeR admin") == MATCH


def test_case_sensitive_confirm_after_a_folded_hit():
    assert outcome(rule('content:"user";'), b"USER admin") == NOMATCH
    assert outcome(rule('content:"user";'), b"USER user") == MATCH


def test_nocase_folds_only_letters():
    assert outcome(rule('content:"wxyz"; content:"a[b]"; nocase; distance:0;'), b"wxyzA[B]") == MATCH
    assert outcome(rule('content:"wxyz"; content:"a[b]"; nocase; distance:0;'), b"wxyzA{B}") == NOMATCH
    assert outcome(rule('content:"wxyz"; content:"a|C0|b"; nocase; distance:0;'), b"wxyzA\xe0B") == NOMATCH


# depth-first backtracking

def test_backtracking_resumes_the_nearest_earlier_content():
    text = rule('content:"key="; content:"ok"; distance:0; within:2;')
    assert outcome(text, b"key=no key=ok") == MATCH
    assert outcome(text, b"key=no key=no") == NOMATCH


def test_backtracking_over_a_failed_byte_test():
    text = rule('content:"key="; byte_test:1,=,0x31,0,relative;')
    assert verify(text, b"key=0 key=1") == (MATCH, 6)


def test_backtracking_through_two_contents():
    text = rule('content:"AAAA"; content:"B"; distance:0; content:"C"; distance:0; within:1;')
    assert outcome(text, b"AAAA.B.B.BC") == MATCH
    assert outcome(text, b"AAAA.B.BC.B") == MATCH
    assert outcome(text, b"AAAA.B.B.B.C") == NOMATCH


def test_byte_extract_values_are_undone_on_backtracking():
    text = rule('content:"len="; byte_extract:1,0,n,relative; content:"X"; distance:n; within:1;')
    assert outcome(text, b"len=\x05....len=\x00X") == MATCH


# step cost

@pytest.mark.parametrize("options, payload, prefix, expected", [
    # one block and one candidate from the hit
    ('content:"abcd";', b"." * 20 + b"abcd", b"", (MATCH, 2)),
    # three blocks from 4 to 50 and three candidates, folded
    ('content:"wxyz"; content:"abc"; nocase; distance:0;',
     b"wxyz" + b"." * 6 + b"aBx" + b"." * 17 + b"ABy" + b"." * 17 + b"AbC", b"", (MATCH, 8)),
    # the same buffer case-sensitive has no candidate, so 3 blocks and 4 more to resume the fast pattern
    ('content:"wxyz"; content:"abc"; distance:0;',
     b"wxyz" + b"." * 6 + b"aBx" + b"." * 17 + b"ABy" + b"." * 17 + b"AbC", b"", (NOMATCH, 9)),
    # a position whose second byte differs is no candidate
    ('content:"wxyz"; content:"abc"; distance:0;', b"wxyza." + b"." * 4 + b"abx..abc", b"", (MATCH, 5)),
    # a candidate past the last start of the window is not scanned
    ('content:"wxyz"; content:"abc"; distance:0; within:6;', b"wxyz....abX.....", b"", (NOMATCH, 4)),
    # an 18-byte pattern costs two steps per candidate
    ('content:"zzzz"; fast_pattern; content:"0123456789abcdefXY"; distance:0;',
     b"zzzz..01." + b"." * 11 + b"0123456789abcdefXY", b"", (MATCH, 8)),
    # a window start of -26 is clipped to 0
    ('content:"wxyz"; content:"ab"; distance:-30;', b"wxyz..ab", b"", (MATCH, 4)),
    # clipped to -P with a prefix
    ('content:"wxyz"; content:"ab"; distance:-30;', b"wxyzab", b"." * 14 + b"ab", (MATCH, 4)),
    # an empty window costs nothing
    ('content:"wxyz"; fast_pattern; content:"abcdef"; distance:0; within:3;', b"wxyz" + b"." * 12, b"", (NOMATCH, 3)),
    # byte options cost one step each
    ('content:"wxyz"; byte_test:1,=,65,0,relative; byte_extract:1,1,v,relative; byte_jump:1,0,relative;',
     b"wxyzA\x00\x00.", b"", (MATCH, 5)),
    # the fast pattern starts at hit_end - L + 1 = 26, two blocks to 44
    ('content:"abcdefgh";', b"." * 30 + b"efgh" + b"." * 10 + b"abcdefgh", b"", (MATCH, 3)),
])
def test_step_cost(options, payload, prefix, expected):
    assert verify(rule(options), payload, prefix) == expected


# 272 repeats of 15 steps (2 for the fast pattern, 13 blocks of the 196-byte window) and a last failed
# resume of (N - 1089) // 16 + 1 blocks give 4,096 steps at N = 1329 and 4,097 at N = 1345
BUDGET_RULE = 'content:"abcd"; content:"zzzz"; distance:0; within:196;'


def budget_payload(length):
    return b"abcd" * 272 + b"." * (length - 1088)


def test_budget_is_per_program(tmp_path):
    rules = "\n".join([rule(BUDGET_RULE, sid=20), rule(BUDGET_RULE, sid=21)])
    run = model_run(tmp_path, rules, {0: [segment(budget_payload(1329))]})
    assert run.verdicts[(0, 0)] == (0, 0, 0, 0)


def test_step_budget_boundary():
    assert verify(rule(BUDGET_RULE), budget_payload(1329)) == (NOMATCH, 4096)
    assert outcome(rule(BUDGET_RULE), budget_payload(1345)) == INCOMPLETE


# byte_test

@pytest.mark.parametrize("operator, value, expected", [
    ("<", 0x11, MATCH), ("<", 0x10, NOMATCH),
    (">", 0x0F, MATCH), (">", 0x10, NOMATCH),
    ("=", 0x10, MATCH), ("=", 0x11, NOMATCH),
    ("<=", 0x10, MATCH), ("<=", 0x0F, NOMATCH),
    (">=", 0x10, MATCH), (">=", 0x11, NOMATCH),
    ("&", 0x30, MATCH), ("&", 0x01, NOMATCH),
    ("^", 0x11, MATCH), ("^", 0x10, NOMATCH),
    ("!<", 0x11, NOMATCH), ("!<", 0x10, MATCH),
    ("!=", 0x10, NOMATCH), ("!=", 0x11, MATCH),
    ("!&", 0x01, MATCH), ("!^", 0x10, MATCH),
])
def test_byte_test_operator(operator, value, expected):
    text = rule(f'content:"wxyz"; byte_test:1,{operator},{value},0,relative;')
    assert outcome(text, b"wxyz\x10...") == expected


@pytest.mark.parametrize("arguments, data, expected", [
    ("4,>,0x7FFFFFFF,0,relative", b"\xff\xff\xff\xff", MATCH),
    ("2,=,0x1234,0,relative", b"\x12\x34", MATCH),
    ("2,=,0x1234,0,relative,little", b"\x34\x12", MATCH),
    ("4,=,0x04030201,0,relative,little", b"\x01\x02\x03\x04", MATCH),
    ("4,=,123,0,relative,string,dec", b"0123", MATCH),
    ("3,=,431,0,relative,string,hex", b"1aF", MATCH),
    ("2,=,15,0,relative,string,oct", b"17", MATCH),
    ("3,!=,0,0,relative,string,dec", b"12a", NOMATCH),
    ("2,>,0,0,relative,string,oct", b"18", NOMATCH),
    ("10,=,0,0,relative,string,dec", b"4294967296", MATCH),
    ("10,=,1,0,relative,string,dec", b"4294967297", MATCH),
    ("4,>,0,0,relative", b"\x01\x01\x01", NOMATCH),
    ("1,=,0x41,-5,relative", b"", MATCH),
    ("1,=,0x2e,0", b"", NOMATCH),
])
def test_byte_test_formats(arguments, data, expected):
    payload = b"Awxyz" + data
    assert outcome(rule(f'content:"wxyz"; byte_test:{arguments};'), payload) == expected


def test_byte_test_leaves_the_cursor():
    text = rule('content:"wxyz"; byte_test:1,=,0x41,0,relative; content:"A"; distance:0; within:1;')
    assert outcome(text, b"wxyzA.") == MATCH


def test_byte_test_in_the_prefix():
    assert outcome(rule('content:"wxyz"; byte_test:1,=,0x50,-6;'), b"wxyz", prefix=b"P.....") == MATCH
    assert outcome(rule('content:"wxyz"; byte_test:1,=,0x50,-7;'), b"wxyz", prefix=b"P.....") == NOMATCH


# byte_extract

def test_byte_extract_bounds_a_later_content():
    text = rule('content:"len="; byte_extract:1,0,n,relative; content:"X"; distance:0; within:n;')
    assert outcome(text, b"len=\x05....X") == MATCH
    assert outcome(text, b"len=\x05.....X") == NOMATCH


def test_byte_extract_multiplier_and_align():
    text = rule('content:"len="; byte_extract:1,0,n,relative,multiplier 2,align 4; content:"X"; distance:n; within:1;')
    assert outcome(text, b"len=\x03" + b"." * 8 + b"X") == MATCH
    assert outcome(text, b"len=\x03" + b"." * 6 + b"X.") == NOMATCH


def test_byte_extract_string():
    text = rule('content:"len="; byte_extract:2,0,n,relative,string,hex; content:"X"; distance:n; within:1;')
    assert outcome(text, b"len=0a" + b"." * 10 + b"X") == MATCH
    assert outcome(text, b"len=0g" + b"." * 10 + b"X") == NOMATCH


def test_byte_extract_as_offset_and_operand():
    text = rule('content:"abcd"; byte_extract:1,0,off,relative; content:"Z"; offset:off; depth:1;')
    assert outcome(text, b"abcd\x09....Z") == MATCH
    assert outcome(text, b"abcd\x08....Z") == NOMATCH
    text = rule('content:"abcd"; byte_extract:1,0,size,relative; content:"Z"; depth:size;')
    assert outcome(text, b"abcd\x09...Z") == MATCH
    assert outcome(text, b"abcd\x08...Z") == NOMATCH
    text = rule('content:"len="; byte_extract:1,0,n,relative; byte_test:1,=,n,0,relative;')
    assert outcome(text, b"len=\x07\x07") == MATCH
    assert outcome(text, b"len=\x07\x06") == NOMATCH


# byte_jump

@pytest.mark.parametrize("arguments, payload, expected", [
    ("1,0,relative", b"jump\x03abcZ", MATCH),
    ("1,0,relative", b"jump\x03abc.Z", NOMATCH),
    ("1,0,relative,multiplier 2", b"jump\x03" + b"." * 6 + b"Z", MATCH),
    ("1,0,relative,align", b"jump\x05" + b"." * 8 + b"Z", MATCH),
    ("1,0,relative,align", b"jump\x05" + b"." * 5 + b"Z" + b"." * 10, NOMATCH),
    ("1,0,relative,from_beginning", b"jump\x09....Z", MATCH),
    ("1,0,relative,post_offset -2", b"jump\x03.Z...", MATCH),
    ("2,0,relative,string,dec", b"jump12" + b"." * 12 + b"Z", MATCH),
    ("2,0,relative,little", b"jump\x02\x00..Z", MATCH),
])
def test_byte_jump(arguments, payload, expected):
    text = rule(f'content:"jump"; byte_jump:{arguments}; content:"Z"; distance:0; within:1;')
    assert outcome(text, payload) == expected


def test_byte_jump_bounds():
    text = rule('content:"jump"; byte_jump:1,0,relative;')
    assert outcome(text, b"jump\x05.....") == MATCH
    assert outcome(text, b"jump\x06.....") == NOMATCH
    text = rule('content:"jump"; byte_jump:1,4,from_beginning,post_offset -3;')
    assert outcome(text, b"jump\x00", prefix=b"...") == MATCH
    assert outcome(text, b"jump\x00", prefix=b"..") == NOMATCH


# frames through the model

def segment(payload, seq=1000, **fields):
    return frame(payload, seq=seq, **fields)


STRADDLE = rule('content:"abcdefgh";', sid=1)


def test_header_conditions(tmp_path):
    rules = "\n".join([
        rule('content:"hdr1";', "alert tcp 192.168.0.0/16 any -> !10.0.0.9 1000:2000", 1),
        rule('content:"hdr2";', "alert udp any !53 -> any any", 2),
        rule('content:"hdr3";', "alert ip any any -> any :1023", 3),
    ])
    frames = [
        frame(b"hdr1", dport=1500),
        frame(b"hdr1", src="172.16.0.1", dport=1500),
        frame(b"hdr1", dst="10.0.0.9", dport=1500),
        frame(b"hdr1", dport=999),
        frame(b"hdr1", dport=2001),
        frame(b"hdr1", dport=1500, proto=17),
        frame(b"hdr2", proto=17, sport=5353),
        frame(b"hdr2", proto=17, sport=53),
        frame(b"hdr2", sport=5353),
        frame(b"hdr3", dport=1023),
        frame(b"hdr3", dport=1023, proto=17),
        frame(b"hdr3", dport=1024),
    ]
    run = model_run(tmp_path, rules, {0: frames})
    assert run.returncode == 0, run.stdout
    alerted = [run.alerted_sids(0, index) for index in range(len(frames))]
    assert alerted == [[1], [], [], [], [], [], [2], [], [], [3], [3], []]


def flow_run(tmp_path, payloads, variant="inline", rules=STRADDLE, **options):
    """one flow on port 0, each item a payload or (payload, seq, flags)"""
    frames = []
    seq = 1000
    for item in payloads:
        payload, seq, flags = item if isinstance(item, tuple) else (item, seq, ACK | PSH)
        frames.append(segment(payload, seq=seq, flags=flags))
        seq = (seq + len(payload) + (1 if flags & SYN else 0)) & 0xFFFFFFFF
    return model_run(tmp_path, rules, {0: frames}, variant, **options)


def test_straddle_found_in_order(tmp_path):
    run = flow_run(tmp_path, [b"." * 20 + b"abcd", b"efgh" + b"." * 20])
    assert run.returncode == 0, run.stdout
    assert run.operations(0) == [("L", 0), ("W", 0), ("L", 1), ("W", 1)]
    assert run.statuses(0) == ["NEW", "HIT"]
    assert run.alerted_sids(0, 1) == [1]
    assert run.counters["parser0.new_flows"] == 1 and run.counters["parser0.in_order"] == 1


def test_short_in_order_segment_keeps_the_older_tail(tmp_path):
    run = flow_run(tmp_path, [b"." * 20 + b"ab", b"cd", b"efgh" + b"." * 20])
    assert run.operations(0) == [("L", 0), ("W", 0), ("L", 1), ("W", 1), ("L", 2), ("W", 2)]
    assert run.alerted_sids(0, 2) == [1]


def test_prefix_only_pattern_is_not_reported_again(tmp_path):
    run = flow_run(tmp_path, [b"." * 16 + b"abcdefgh", b"." * 20])
    assert run.alerted_sids(0, 0) == [1]
    assert run.alerted_sids(0, 1) == []


def test_zero_payload_in_order_releases(tmp_path):
    run = flow_run(tmp_path, [b"." * 20 + b"abcd", (b"", 1024, ACK), (b"efgh" + b"." * 20, 1024, ACK | PSH)])
    assert run.operations(0) == [("L", 0), ("W", 0), ("L", 1), ("R", 1), ("L", 2), ("W", 2)]
    assert run.alerted_sids(0, 2) == [1]


@pytest.mark.parametrize("distance, operation", [(0x7FFFFFFF, "W"), (0x80000000, "R")])
def test_half_sequence_space_boundary(tmp_path, distance, operation):
    run = flow_run(tmp_path, [(b"." * 24, 1000, ACK | PSH), (b"." * 24, (1024 + distance) & 0xFFFFFFFF, ACK | PSH)])
    assert run.operations(0)[2:] == [("L", 1), (operation, 1)]
    assert run.counters["parser0.out_of_order"] == 1


def test_bad_frame_releases_the_record(tmp_path):
    ports = {0: [segment(b"." * 20 + b"abcd", 1000), (12, "F", segment(b"." * 24, 1024)),
                 segment(b"efgh" + b"." * 20, 1024)]}
    run = model_run(tmp_path, STRADDLE, ports)
    assert run.operations(0) == [("L", 0), ("W", 0), ("L", 1), ("R", 1), ("L", 2), ("W", 2)]
    assert run.alerted_sids(0, 2) == [1]
    assert run.transmit[1] == [ports[0][0], ports[0][2]]


def test_duplicate_old_segment_leaves_the_record(tmp_path):
    run = flow_run(tmp_path, [(b"." * 24, 1000, ACK | PSH), (b"." * 20 + b"abcd", 1024, ACK | PSH),
                              (b"." * 24, 1000, ACK | PSH), (b"efgh" + b"." * 20, 1048, ACK | PSH)])
    assert run.operations(0) == [("L", 0), ("W", 0), ("L", 1), ("W", 1), ("L", 2), ("R", 2), ("L", 3), ("W", 3)]
    assert run.alerted_sids(0, 3) == [1]
    assert run.counters["parser0.out_of_order"] == 1 and run.counters["parser0.in_order"] == 2


def test_newer_segment_replaces_the_record_without_prefix(tmp_path):
    run = flow_run(tmp_path, [(b"." * 20 + b"abcd", 1000, ACK | PSH), (b"efgh" + b"." * 16 + b"abcd", 1100, ACK | PSH),
                              (b"efgh" + b"." * 20, 1124, ACK | PSH)])
    assert run.operations(0) == [("L", 0), ("W", 0), ("L", 1), ("W", 1), ("L", 2), ("W", 2)]
    assert run.alerted_sids(0, 1) == []
    assert run.alerted_sids(0, 2) == [1]
    assert run.counters["parser0.out_of_order"] == 1


def test_syn_restarts_the_sequence(tmp_path):
    run = flow_run(tmp_path, [(b"." * 24, 1000, ACK | PSH), (b"", 500, SYN), (b"." * 20 + b"abcd", 501, ACK | PSH),
                              (b"efgh" + b"." * 20, 525, ACK | PSH)])
    assert run.operations(0)[2:4] == [("L", 1), ("W", 1)]
    assert run.alerted_sids(0, 3) == [1]
    assert run.counters["parser0.syn_restarts"] == 1 and run.counters["parser0.in_order"] == 2


def test_syn_payload_counts_one_more(tmp_path):
    run = flow_run(tmp_path, [(b"." * 5 + b"abcd", 500, SYN), (b"efgh" + b"." * 20, 510, ACK | PSH)])
    assert run.statuses(0) == ["NEW", "HIT"]
    assert run.alerted_sids(0, 1) == [1]
    assert run.counters["parser0.in_order"] == 1


def test_sequence_wraps_modulo_2_32(tmp_path):
    run = flow_run(tmp_path, [(b"." * 16 + b"abcd", 0xFFFFFFF0, ACK | PSH), (b"efgh" + b"." * 20, 4, ACK | PSH)])
    assert run.alerted_sids(0, 1) == [1]
    assert run.counters["parser0.in_order"] == 1


def test_one_tuple_on_two_ports_keeps_two_records(tmp_path):
    ports = {
        0: [segment(b"." * 20 + b"abcd", 1000), (4000, "G", segment(b"efgh" + b"." * 20, 1024))],
        2: [(1500, "G", segment(b"z" * 24, 1024))],
    }
    run = model_run(tmp_path, STRADDLE, ports)
    order = [tuple(fields[:3]) for fields in run.log]
    assert order.index(("W", "0", "0")) < order.index(("L", "2", "0")) < order.index(("L", "0", "1"))
    assert run.statuses(2) == ["NEW"]
    assert run.statuses(0) == ["NEW", "HIT"]
    assert run.alerted_sids(0, 1) == [1]


# flow table, replayed from hand-written logs

def from_source(source, payload=b".", seq=1000):
    return frame(payload, src=source[0], sport=source[1], seq=seq)


EVICTION_LOG = ["L 0 0 NEW 0", "W 0 0", "L 0 1 NEW 1", "W 0 1", "L 0 2 NEW 0", "W 0 2", "L 0 3 NEW 1", "W 0 3",
                "L 0 4 HIT 0", "W 0 4"]


@pytest.mark.parametrize("change", [None, (4, "L 0 2 NEW 1"), (8, "L 0 4 NEW 0"), (6, "L 0 3 NEW 0")])
def test_miss_installs_into_the_older_way(tmp_path, change):
    a, b, c = colliding_sources(3)
    frames = [from_source(a), from_source(b), from_source(c), from_source(a), from_source(c, seq=1001)]
    log = list(EVICTION_LOG)
    if change:
        log[change[0]] = change[1]
    status, text = model_replay(tmp_path, STRADDLE, {0: frames}, log)
    assert (status == 0) == (change is None), text


def test_age_tie_modulo_64_selects_way_0(tmp_path):
    # way 1 holds the truly older record, so only a 6-bit age comparison gives the tie
    a, b, c = colliding_sources(3)
    fillers = [("192.168.1.1", 2000 + index) for index in range(63)]
    target = bucket(frame_tuple(a))
    assert len({bucket(frame_tuple(source)) for source in fillers} - {target}) == 63
    frames = [from_source(a), from_source(b)] + [from_source(source) for source in fillers] + \
        [from_source(a, seq=1001), from_source(c)]
    log = ["L 0 0 NEW 0", "W 0 0", "L 0 1 NEW 1", "W 0 1"]
    for number in range(2, 65):
        log += [f"L 0 {number} NEW 0", f"W 0 {number}"]
    log += ["L 0 65 HIT 0", "W 0 65", "L 0 66 NEW 0", "W 0 66"]
    status, text = model_replay(tmp_path, STRADDLE, {0: frames}, log)
    assert status == 0, text


def frame_tuple(source):
    return (ip_address(source[0]), ip_address("10.0.0.20"), source[1], 80, 6)


@pytest.mark.parametrize("change", [None, (2, "L 2 0 NEW 0"), (5, "L 2 1 NEW 1")])
def test_owned_ways_refuse_a_third_port(tmp_path, change):
    a, b, c = colliding_sources(3)
    ports = {0: [from_source(a)], 1: [from_source(b)], 2: [from_source(c), from_source(c)]}
    log = ["L 0 0 NEW 0", "L 1 0 NEW 1", "L 2 0 REFUSED 0", "W 0 0", "W 1 0", "L 2 1 NEW 0", "W 2 1"]
    if change:
        log[change[0]] = change[1]
    status, text = model_replay(tmp_path, STRADDLE, ports, log)
    assert (status == 0) == (change is None), text


@pytest.mark.parametrize("change", [None, (3, "L 0 1 HIT 0"), (5, "L 0 2 HIT 0")])
def test_clear_answers_clearing_and_empties_the_table(tmp_path, change):
    frames = [frame(b".", seq=1000), frame(b".", seq=1001), frame(b".", seq=1002)]
    log = ["L 0 0 NEW 0", "W 0 0", "CB", "L 0 1 CLEARING 0", "CE", "L 0 2 NEW 0", "W 0 2"]
    if change:
        log[change[0]] = change[1]
    status, text = model_replay(tmp_path, STRADDLE, {0: frames}, log)
    assert (status == 0) == (change is None), text


# verdicts

VERDICT_RULES = "\n".join([rule('content:"kill";', "drop tcp any any -> any any", 10),
                           rule('content:"warn";', sid=11)])


def verdict_traffic():
    return {
        0: [segment(b"hello warn there", 1000), segment(b"kill now", 1016), (2000, "G", segment(b"innocent", 1024)),
            segment(b"", 5000, flags=SYN), segment(b"fine", 5001)],
        2: [(3000, "G", segment(b"same tuple", 7000))],
    }


def test_inline_drop_and_blocked_flow(tmp_path):
    run = model_run(tmp_path, VERDICT_RULES, verdict_traffic())
    assert run.returncode == 0, run.stdout
    sent = verdict_traffic()[0]
    assert run.verdicts[(0, 0)] == (0, 1, 0, 0)
    assert run.verdicts[(0, 1)] == (1, 1, 0, 0)
    assert run.transmit[1] == [sent[0], sent[3], sent[4]]
    assert run.operations(0)[:6] == [("L", 0), ("W", 0), ("L", 1), ("W", 1), ("B", 1), ("L", 2)]
    assert len(run.transmit[3]) == 1
    assert ("B", 1) in run.operations(0)
    assert run.counters["parser0.blocked_frames"] == 1
    assert run.counters["egress0.dropped"] == 2


def test_segment_past_its_lookup_caught_by_the_port_register(tmp_path):
    ports = {0: [segment(b"kill now", 1000), segment(b"innocent", 1008), (3000, "G", segment(b"later", 1016))]}
    run = model_run(tmp_path, VERDICT_RULES, ports)
    order = [tuple(fields[:3]) for fields in run.log]
    assert order.index(("L", "0", "1")) < order.index(("B", "0", "0"))
    assert run.transmit[1] == []


def test_syn_right_after_a_drop_restarts_the_flow(tmp_path):
    ports = {0: [segment(b"kill now", 1000), segment(b"", 5000, flags=SYN), (3000, "G", segment(b"fine", 5001))]}
    run = model_run(tmp_path, VERDICT_RULES, ports)
    order = [tuple(fields[:3]) for fields in run.log]
    assert order.index(("W", "0", "1")) < order.index(("B", "0", "0"))
    assert run.transmit[1] == [ports[0][1], ports[0][2][2]]


# a dropped segment, one or two SYNs that restart its flow and a segment of the new connection,
# with the block of the drop served at every point of the sequence
def restart_frames(syns):
    return ([segment(b"kill now", 1000)] + [segment(b"", 5000, flags=SYN)] * syns
            + [segment(b"fine", 5001)])


def restart_log(syns):
    log = ["L 0 0 NEW 0", "W 0 0"]
    for number in range(1, syns + 2):
        log += [f"L 0 {number} HIT 0", f"W 0 {number}"]
    return log


ORDERS = [(1, 2, "before the SYN lookup"), (1, 3, "SYN owner"), (1, 4, "after the SYN"),
          (1, 5, "new connection owner"), (2, 3, "first SYN owner"), (2, 4, "between the SYNs"),
          (2, 5, "second SYN owner"), (2, 6, "after the second SYN")]


@pytest.mark.parametrize("syns, position", [order[:2] for order in ORDERS], ids=[order[2] for order in ORDERS])
def test_block_of_the_old_connection_in_every_order(tmp_path, syns, position):
    frames = restart_frames(syns)
    log = restart_log(syns)
    log.insert(position, "B 0 0")
    status, text = model_replay(tmp_path, VERDICT_RULES, {0: frames}, log)
    assert status == 0, text
    transmitted = [bytes.fromhex(fields[0]) for fields in read_lines(tmp_path / "expect" / "tx_p1.txt")]
    assert transmitted == frames[1:]


def test_dropped_syn_blocks_the_connection_it_starts(tmp_path):
    ports = {0: [segment(b"hello", 1000), segment(b"kill it", 5000, flags=SYN), (3000, "G", segment(b"after", 5008))]}
    run = model_run(tmp_path, VERDICT_RULES, ports)
    order = [tuple(fields[:3]) for fields in run.log]
    assert order.index(("B", "0", "1")) < order.index(("L", "0", "2"))
    assert run.counters["parser0.blocked_frames"] == 1
    assert run.transmit[1] == [ports[0][0]]


# connection stamp

STAMPED = (0x0A000001, 0x0A000002, 1234, 80, 6)


def numbered(frame_no, key=STAMPED):
    return SimpleNamespace(tuple=key, frame_no=frame_no % 0x10000)


def visit(table, frame_no, key=STAMPED, port=0, restart=False):
    """lookup and write-back of one frame, returning the status and the record"""
    status, _, record = table.lookup(port, numbered(frame_no, key))
    assert status in (flow.HIT, flow.NEW)
    table.writeback(port, 0, b"", False, restart)
    return status, record


@pytest.mark.parametrize("frame_no", [0, 255, 256, 40_000, 65_535])
def test_install_takes_the_low_byte_of_its_frame_number(frame_no):
    status, record = visit(flow.FlowTable(), frame_no)
    assert status == flow.NEW
    assert record.stamp == frame_no & 0xFF


# the install at 65,500 has stamp 220, and the hit wraps the frame number past 65,535
@pytest.mark.parametrize("ending", ["W", "R"])
@pytest.mark.parametrize("distance, stamp", [(128, 220), (129, 221)])
def test_hit_moves_a_stamp_more_than_128_frames_behind(ending, distance, stamp):
    table = flow.FlowTable()
    _, record = visit(table, 65_500)
    later = (65_500 + distance) % 0x10000
    status, _, _ = table.lookup(0, numbered(later))
    assert status == flow.HIT and record.stamp == stamp
    if ending == "W":
        table.writeback(0, 0, b"", False)
    else:
        table.release(0)
    assert record.stamp == stamp

    table.block(0, STAMPED, later)
    assert record.blocked


def test_syn_write_back_takes_its_own_frame_number():
    table = flow.FlowTable()
    _, record = visit(table, 65_530)
    syn = (65_530 + 200) % 0x10000
    # the hit of the SYN first moves stamp 250 to 66, which its write-back must replace
    assert visit(table, syn, restart=True)[0] == flow.HIT
    assert record.stamp == syn & 0xFF

    # last frame of the old connection
    table.block(0, STAMPED, syn - 1)
    assert not record.blocked
    table.block(0, STAMPED, syn)
    assert record.blocked


@pytest.mark.parametrize("distance, applied", [(0, True), (128, True), (129, False), (255, False)])
def test_block_acts_up_to_128_frames_after_the_stamp(distance, applied):
    table = flow.FlowTable()
    _, record = visit(table, 65_480)
    table.block(0, STAMPED, (65_480 + distance) % 0x10000)
    assert record.blocked == applied
    assert table.counters["blocks"] == 1


# the reinstall is the 256th install after the first, where an 8-bit install count repeats
@pytest.mark.parametrize("lag", [1, 124])
def test_block_misses_a_flow_evicted_and_installed_again(lag):
    flow_key, first, second = (frame_tuple(source) for source in colliding_sources(3))
    table = flow.FlowTable()
    visit(table, 1000, key=flow_key)
    visit(table, 10, key=first, port=1)
    visit(table, 11, key=second, port=1)
    for number in range(253):
        visit(table, number, key=(0x0A010000 + number, 0x0A000014, 2000, 80, 6), port=2)
    status, record = visit(table, 1000 + lag, key=flow_key)
    assert status == flow.NEW
    assert table.counters["installs"] == 257

    table.block(0, flow_key, 1000)
    assert not record.blocked
    table.block(0, flow_key, 1000 + lag)
    assert record.blocked


@pytest.mark.parametrize("lag", [1, 124])
def test_block_misses_a_flow_cleared_and_installed_again(lag):
    table = flow.FlowTable()
    visit(table, 1000)
    table.clear_begin()
    table.clear_end()
    status, record = visit(table, 1000 + lag)
    assert status == flow.NEW

    table.block(0, STAMPED, 1000)
    assert not record.blocked
    table.block(0, STAMPED, 1000 + lag)
    assert record.blocked


@pytest.mark.parametrize("restart", [False, True])
def test_block_of_an_owned_record_and_its_write_back(restart):
    table = flow.FlowTable()
    _, record = visit(table, 500)
    assert table.lookup(0, numbered(501))[0] == flow.HIT
    table.block(0, STAMPED, 500)
    table.writeback(0, 0, b"", False, restart)
    assert record.blocked == (not restart)
    assert record.stamp == (501 if restart else 500) & 0xFF

    table.block(0, STAMPED, 500)
    assert record.blocked == (not restart)


def test_first_hit_after_a_reset_brings_a_stale_stamp_into_range():
    table = flow.FlowTable()
    _, record = visit(table, 40_000)
    table.reset()

    # frame numbers restart, so frame 0 is 192 frames after stamp 64
    status, _ = visit(table, 0)
    assert status == flow.HIT and record.stamp == 128
    table.block(0, STAMPED, 0)
    assert record.blocked


# the frames after the dropped one are new flows, each in an empty bucket
@pytest.mark.parametrize("lag", [127, 128])
def test_model_reports_a_block_served_128_frames_late(tmp_path, lag):
    sources = [("192.168.1.10", 40000)] + [("192.168.1.10", 41000 + number) for number in range(1, 129)]
    assert len({bucket(frame_tuple(source)) for source in sources}) == len(sources)
    frames = [segment(b"kill now", 1000)] + [segment(b"fine", 2000, sport=port) for _, port in sources[1:]]
    log = []
    for number in range(len(frames)):
        log += [f"L 0 {number} NEW 0", f"W 0 {number}"]
    log.insert(2 * lag + 2, "B 0 0")

    status, text = model_replay(tmp_path, VERDICT_RULES, {0: frames}, log)
    failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    if lag < 128:
        assert status == 0 and failures == [], text
    else:
        assert status != 0 and len(failures) == 1, text
        assert "block of frame 0" in failures[0] and "frame 128" in failures[0]


def test_drop_rule_wins_over_the_overload_policy(tmp_path):
    rules = "\n".join([rule(BUDGET_RULE, sid=20), rule('content:"....";', "drop tcp any any -> any any", 21)])
    run = model_run(tmp_path, rules, {0: [segment(budget_payload(1345))]})
    assert run.verdicts[(0, 0)] == (1, 1, 1, 0)
    assert run.transmit[1] == []


def test_sensor_exports_and_never_blocks(tmp_path):
    run = model_run(tmp_path, VERDICT_RULES, verdict_traffic(), variant="sensor")
    assert run.returncode == 0, run.stdout
    assert run.alerts[(0, 0)] == [(11, 0)]
    assert run.alerts[(0, 1)] == [(10, 1)]
    assert [(port, number) for port, number, _ in run.exports] == [(0, 0), (0, 1)]
    assert run.exports[1][2] == verdict_traffic()[0][1].hex()
    assert run.verdicts[(0, 2)] == (0, 0, 0, 0)
    assert all(frames == [] for frames in run.transmit)
    assert not any(fields[0] == "B" for fields in run.log)


@pytest.mark.parametrize("overload_drop", [False, True])
def test_overload_policy(tmp_path, overload_drop):
    rules = "\n".join([rule(BUDGET_RULE, sid=20), rule('content:"....";', sid=21)])
    ports = {0: [segment(budget_payload(1329), 1000), segment(budget_payload(1345), 9000, dport=81)]}
    run = model_run(tmp_path, rules, ports, overload_drop=overload_drop)
    assert run.verdicts[(0, 0)] == (0, 1, 0, 0)
    assert run.verdicts[(0, 1)] == (0, 1, 1, 0)
    # an alert leaves as its rule matches, so its incomplete flag shows a hit-list overflow only
    assert run.alerts[(0, 1)] == [(21, 0)]
    assert run.transmit[1] == (ports[0][:1] if overload_drop else ports[0])


def test_sensor_alert_of_a_budget_incomplete_frame_has_no_incomplete_flag(tmp_path):
    rules = "\n".join([rule(BUDGET_RULE, sid=20), rule('content:"....";', sid=21)])
    data = segment(budget_payload(1345))
    run = model_run(tmp_path, rules, {0: [data]}, variant="sensor")
    assert run.verdicts[(0, 0)][2] == 1
    assert run.alerts[(0, 0)] == [(21, 0)]
    assert run.exports == [(0, 0, data.hex())]


def test_rules_sharing_a_fingerprint_are_all_evaluated(tmp_path):
    rules = "\n".join([rule('content:"xxABCD";', sid=1), rule('content:"abcd"; nocase;', sid=2),
                       rule('content:"zzabcd";', sid=3)])
    run = model_run(tmp_path, rules, {0: [segment(b"..xxABCD..")]})
    assert run.alerted_sids(0, 0) == [1, 2]


def test_udp_frames_bypass_the_flow_table(tmp_path):
    data = frame(b"..abcd..", proto=17)
    run = model_run(tmp_path, rule('content:"abcd";', "alert udp any any -> any any"), {0: [data, data]})
    assert run.log == []
    assert run.alerted_sids(0, 0) == [1] and run.alerted_sids(0, 1) == [1]
    assert run.transmit[1] == [data, data]


def test_one_alert_per_rule_and_frame(tmp_path):
    run = model_run(tmp_path, rule('content:"abcd";'), {0: [segment(b"abcd abcd ABCD abcd")]})
    assert run.alerts[(0, 0)] == [(1, 0)]


def fingerprint_rules(count):
    return "\n".join(rule(f'content:"fp{index:02d}";', sid=100 + index) for index in range(count))


def test_thirty_two_fingerprints_are_evaluated(tmp_path):
    payload = b" ".join(b"fp%02d" % index for index in range(32))
    run = model_run(tmp_path, fingerprint_rules(33), {0: [segment(payload)]})
    assert run.alerted_sids(0, 0) == list(range(100, 132))
    assert run.verdicts[(0, 0)][2] == 0


def test_thirty_third_fingerprint_is_dropped(tmp_path):
    payload = b"fp32 " + b" ".join(b"fp%02d" % index for index in range(32))
    run = model_run(tmp_path, fingerprint_rules(33), {0: [segment(payload)]})
    assert run.alerted_sids(0, 0) == list(range(100, 131)) + [132]
    assert run.verdicts[(0, 0)][2] == 1
    assert all(flags & 2 for _, flags in run.alerts[(0, 0)])
    assert run.counters["parser0.hit_overflows"] == 1


# MAC decisions

MAC_CASES = [
    ("runt", frame(b"abcd.", pad=False), "G", False),
    ("minimum", frame(b"abcd.."), "G", True),
    ("largest", frame(b"abcd" + b"." * 1456), "G", True),
    ("oversize", frame(b"abcd" + b"." * 1457), "G", False),
    ("tagged largest", frame(b"abcd" + b"." * 1456, vlan=5), "G", True),
    ("tagged oversize", frame(b"abcd" + b"." * 1457, vlan=5), "G", False),
    ("bad fcs", frame(b"abcd" + b"." * 100), "F", False),
    ("receive error", frame(b"abcd" + b"." * 100), "E", False),
]


@pytest.mark.parametrize("name, data, kind, good", MAC_CASES, ids=[case[0] for case in MAC_CASES])
def test_mac_decision(tmp_path, name, data, kind, good):
    run = model_run(tmp_path, rule('content:"abcd";'), {0: [(12, kind, data)]})
    assert run.returncode == 0, run.stdout
    assert run.transmit[1] == ([data] if good else [])
    assert run.alerted_sids(0, 0) == ([1] if good else [])
    length_error = name in ("runt", "oversize", "tagged oversize")
    assert run.counters["mac0.rx_length_errors"] == int(length_error)
    if kind == "F":
        assert run.counters["mac0.rx_fcs_errors"] == 1


def test_tagged_frame_inspected(tmp_path):
    data = frame(b"..abcd..", vlan=100)
    run = model_run(tmp_path, rule('content:"abcd";'), {0: [data]})
    assert run.alerted_sids(0, 0) == [1]
    assert run.transmit[1] == [data]


def test_uninspected_frames_forwarded(tmp_path):
    arp = bytes.fromhex("ffffffffffff02005e0000020806") + bytes(46)
    fragment = frame(b"abcd" + b"." * 20, fragment=0x2000)
    run = model_run(tmp_path, rule('content:"abcd";', "drop tcp any any -> any any"), {0: [arp, fragment]})
    assert run.transmit[1] == [arp, fragment]
    assert run.verdicts == {}
    assert run.counters["parser0.uninspected"] == 2


# operation log and comparison

def log_run(tmp_path):
    ports = {
        0: [segment(b"." * 20 + b"abcd", 1000), segment(b"efgh" + b"." * 20, 1024), segment(b"kill", 1048),
            segment(b"more", 1052)],
        2: [segment(b"warn" + b"." * 20, 2000, sport=41000), segment(b"." * 24, 2024, sport=41000)],
    }
    rules = "\n".join([STRADDLE, VERDICT_RULES])
    run = model_run(tmp_path, rules, ports)
    assert run.returncode == 0, run.stdout
    return run


def write_log(run, lines, name):
    path = run.folder / name
    path.write_text("".join(" ".join(fields) + "\n" for fields in lines))
    return path


def test_compare_passes_on_the_model_outputs(tmp_path):
    run = log_run(tmp_path)
    status, text = model_compare(run)
    assert status == 0, text
    assert text.strip().endswith(" 0 failed")


def test_compare_accepts_another_interleaving_of_ports(tmp_path):
    run = log_run(tmp_path)
    port0 = [fields for fields in run.log if fields[1] == "0"]
    port2 = [fields for fields in run.log if fields[1] == "2"]
    status, text = model_compare(run, log=write_log(run, port2 + port0, "ports.txt"))
    assert status == 0, text


def mutate_log(log, change):
    lines = [list(fields) for fields in log]
    change(lines)
    return lines


def first(lines, op, port, number):
    return next(index for index, fields in enumerate(lines) if fields[:3] == [op, str(port), str(number)])


LOG_FAULTS = {
    "omitted write-back": lambda lines: lines.pop(first(lines, "W", 0, 1)),
    "omitted lookup": lambda lines: lines.pop(first(lines, "L", 2, 1)),
    "omitted block": lambda lines: lines.pop(first(lines, "B", 0, 2)),
    "added release": lambda lines: lines.insert(first(lines, "L", 0, 1), ["R", "0", "0"]),
    "added block": lambda lines: lines.append(["B", "2", "1"]),
    "changed status": lambda lines: lines[first(lines, "L", 0, 1)].__setitem__(3, "NEW"),
    "changed way": lambda lines: lines[first(lines, "L", 0, 1)].__setitem__(4, "1"),
    "changed operation": lambda lines: lines[first(lines, "W", 0, 1)].__setitem__(0, "R"),
    "changed block frame": lambda lines: lines[first(lines, "B", 0, 2)].__setitem__(2, "3"),
    "reordered": lambda lines: lines.insert(first(lines, "L", 0, 1), lines.pop(first(lines, "L", 0, 2))),
    "unparsable": lambda lines: lines.insert(1, ["L", "zero"]),
}


@pytest.mark.parametrize("fault", sorted(LOG_FAULTS))
def test_compare_fails_on_a_wrong_log(tmp_path, fault):
    run = log_run(tmp_path)
    lines = mutate_log(run.log, LOG_FAULTS[fault])
    assert lines != run.log
    status, text = model_compare(run, log=write_log(run, lines, "bad.txt"))
    assert status != 0, text


def test_compare_fails_on_a_missing_file(tmp_path):
    run = log_run(tmp_path)
    (run.folder / "expect" / "verdicts.txt").unlink()
    status, _ = model_compare(run)
    assert status != 0


def test_compare_fails_on_a_missing_log(tmp_path):
    run = log_run(tmp_path)
    status, _ = model_compare(run, log=run.folder / "none.txt")
    assert status != 0


@pytest.mark.parametrize("name", ["verdicts.txt", "alerts.txt", "tx_p1.txt", "counters.txt"])
def test_compare_fails_on_an_unparsable_line(tmp_path, name):
    run = log_run(tmp_path)
    path = run.folder / "expect" / name
    path.write_text(path.read_text() + "0 zz\n")
    status, _ = model_compare(run)
    assert status != 0


def test_compare_fails_on_a_changed_forwarded_byte(tmp_path):
    run = log_run(tmp_path)
    path = run.folder / "expect" / "tx_p1.txt"
    lines = path.read_text().splitlines()
    data = bytearray.fromhex(lines[0])
    data[60] ^= 0x01
    lines[0] = data.hex()
    path.write_text("\n".join(lines) + "\n")
    status, _ = model_compare(run)
    assert status != 0


def edit_line(path, index, change):
    lines = path.read_text().splitlines()
    change(lines, index)
    path.write_text("".join(line + "\n" for line in lines))


DEVICE_FAULTS = {
    "verdict bit": ("verdicts.txt", lambda lines, i: lines.__setitem__(i, lines[i][:-1] + "1")),
    "missing verdict": ("verdicts.txt", lambda lines, i: lines.pop(i)),
    "missing alert": ("alerts.txt", lambda lines, i: lines.pop(i)),
    "extra alert": ("alerts.txt", lambda lines, i: lines.append("0 0 11 0")),
    "alert flags": ("alerts.txt", lambda lines, i: lines.__setitem__(i, lines[i][:-1] + "2")),
    "extra frame": ("tx_p1.txt", lambda lines, i: lines.append(lines[i])),
    "missing frame": ("tx_p1.txt", lambda lines, i: lines.pop(i)),
    "frame order": ("tx_p1.txt", lambda lines, i: lines.insert(0, lines.pop())),
    "counter": ("counters.txt", lambda lines, i: lines.__setitem__(i, lines[i].split()[0] + " 12345")),
}


@pytest.mark.parametrize("fault", sorted(DEVICE_FAULTS))
def test_compare_fails_on_a_changed_output(tmp_path, fault):
    run = log_run(tmp_path)
    name, change = DEVICE_FAULTS[fault]
    path = run.folder / "expect" / name
    before = path.read_text()
    edit_line(path, 0, change)
    assert path.read_text() != before
    status, text = model_compare(run)
    assert status != 0, text


def test_compare_fails_on_a_changed_export(tmp_path):
    run = model_run(tmp_path, VERDICT_RULES, verdict_traffic(), variant="sensor")
    assert model_compare(run, variant="sensor")[0] == 0
    path = run.folder / "expect" / "frames.txt"
    port, number, data = path.read_text().splitlines()[0].split()
    path.write_text(f"{port} {number} {data[:-2]}ff\n" + "".join(line + "\n" for line in path.read_text().splitlines()[1:]))
    status, text = model_compare(run, variant="sensor")
    assert status != 0, text


def test_compare_fails_when_nothing_was_compared(tmp_path):
    run = model_run(tmp_path, STRADDLE, {})
    status, text = model_compare(run)
    assert status != 0, text



def test_generated_traffic_compares_clean(tmp_path):
    from ipsgen import traffic

    status, text = call_main(traffic, ["--rules", str(CASES / "rules_edge.rules"), "--scenario", "ci",
                                       "--seed", "3", "--out", str(tmp_path / "traffic")])
    assert status == 0, text
    run = model_run(tmp_path / "model", (CASES / "rules_edge.rules").read_text(), tmp_path / "traffic")
    assert run.returncode == 0, run.stdout
    assert sum(len(frames) for frames in run.transmit) > 100
    assert len(run.alerts) > 10
    status, text = model_compare(run)
    assert status == 0, text[-2000:]
