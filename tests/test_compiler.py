import re
import subprocess
import sys

import pytest

from conftest import (CASES, MATCH_ENTRIES, ROOT, STORE_WORDS, UNIT, compile_rules, expected_fast_pattern,
                      fast_content, fold, map_chain, placed_fpid, programs_of, rule_texts)

WORD_RULES = """\
alert tcp any any -> any any (content:"abcd"; sid:100;)
drop tcp 10.1.2.0/24 1024: -> !192.168.0.1 !80 (content:"GET /"; nocase; offset:2; depth:20; sid:101;)
alert udp any any -> any any (content:"hello"; content:"wor"; distance:-3; within:10; sid:102;)
alert ip any any -> any any (content:"longer-one"; content:"tiny"; fast_pattern; sid:103;)
alert tcp any any -> any any (content:"abcz"; byte_test:2,>=,0x1234,-6,relative,little; byte_test:10,!&,255,3,string,hex; sid:104;)
alert tcp any any -> any any (content:"len="; byte_extract:1,0,size,relative,multiplier 4,align 4; byte_extract:2,1,skip,relative,little; content:"end"; distance:skip; within:size; byte_test:4,<,size,0,relative; sid:105;)
alert tcp any any -> any any (content:"jump"; byte_jump:4,2,relative,multiplier 2,align,post_offset -5,little; byte_jump:3,0,string,dec,from_beginning; sid:106;)
alert tcp any any -> any any (content:"aaaa1"; content:"bbbb2"; distance:0; sid:107;)
alert tcp any any -> any any (content:"tlv:"; byte_extract:1,0,off; byte_extract:1,1,lim; content:"xyz"; offset:off; depth:300; content:"uvw"; offset:-100; depth:lim; sid:108;)
alert tcp $EXTERNAL_NET any -> $HOME_NET 502 (content:"modb"; sid:109;)
alert tcp 0.0.0.0/0 0:65535 -> any any (content:"nohd"; sid:110;)
alert tcp any any -> any any (content:"opcd"; byte_test:1,<,1,0; byte_test:1,>,1,0; byte_test:1,=,1,0; byte_test:1,&,1,0; byte_test:1,^,1,0; byte_test:1,<=,1,0; byte_test:1,>=,1,0; byte_test:1,!<,1,0; byte_test:3,=,7,0,string,oct; sid:111;)
alert tcp any any -> any any (content:"offs"; offset:5; content:"dept"; depth:9; sid:112;)
alert tcp any any -> any any (content:"anchor"; content:"wnly"; within:7; sid:113;)
alert tcp any any -> any any (content:"A|00 FF|b\\"c"; nocase; sid:114;)
alert tcp any any -> any any (content:"bext"; byte_extract:3,-4,a,string,hex; byte_extract:4,0,b,relative,little,align 2; byte_test:1,>,b,0,relative; sid:115;)
"""

# derived by hand from the program word tables of the interface manual
EXPECTED_WORDS = {
    100: [0x120000064, 0x321FF8000, 0x064636261],
    101: [0x1A0000065, 0x200518020, 0x00A010200, 0x0C0A80001, 0x00400FFFF, 0x000500050,
          0x362001014, 0x020544547, 0x00000002F],
    102: [0x140000066, 0x3227F8000, 0x06C6C6568, 0x00000006F, 0x3817FE80A, 0x000726F77],
    103: [0x100000067, 0x304FF8000, 0x0676E6F6C, 0x06F2D7265, 0x00000656E, 0x321FF8000, 0x0796E6974],
    104: [0x120000068, 0x321FF8000, 0x07A636261, 0x5C2CFFA00, 0x000001234, 0x52A700300, 0x0000000FF],
    105: [0x120000069, 0x321FF8000, 0x03D6E656C, 0x681820000, 0x6C2200010, 0x481700000, 0x000000000,
          0x000646E65, 0x584000080, 0x000000000],
    106: [0x12000006A, 0x321FF8000, 0x0706D756A, 0x7C4810020, 0x0FFFB0000, 0x713400000, 0x000000000],
    107: [0x12000006B, 0x3227F8000, 0x061616161, 0x000000031, 0x382000000, 0x062626262, 0x000000032],
    108: [0x12000006C, 0x321FF8000, 0x03A766C74, 0x601000000, 0x601200010, 0x401400000, 0x00000012C,
          0x0007A7978, 0x401180000, 0x0FF9C0000, 0x000777675],
    109: [0x12000006D, 0x200208008, 0x00A000000, 0x00A000000, 0x00000FFFF, 0x001F601F6, 0x321FF8000,
          0x062646F6D],
    110: [0x12000006E, 0x321FF8000, 0x064686F6E],
    111: [0x12000006F, 0x321FF8000, 0x06463706F,
          0x501000000, 1, 0x501200000, 1, 0x501400000, 1, 0x501600000, 1, 0x501800000, 1,
          0x501A00000, 1, 0x501C00000, 1, 0x501100000, 1, 0x533400000, 7],
    112: [0x120000070, 0x321802800, 0x07366666F, 0x301800009, 0x074706564],
    113: [0x120000071, 0x322FF8000, 0x068636E61, 0x00000726F, 0x381800007, 0x0796C6E77],
    114: [0x120000072, 0x362FF8000, 0x062FF0041, 0x000006322],
    115: [0x120000073, 0x321FF8000, 0x074786562, 0x62300FFC0, 0x6C4600000, 0x5812000C0, 0x000000000],
}


@pytest.fixture(scope="module")
def word_set(build_folder):
    result = compile_rules(WORD_RULES, build_folder / "words")
    assert result.returncode == 0, result.stderr
    return result


@pytest.fixture(scope="module")
def rejected_set(build_folder):
    return compile_rules(UNIT / "rejected.rules", build_folder / "rejected")


def unit_rules(name):
    rules = []
    for number, text in enumerate((UNIT / name).read_text(encoding="ascii").splitlines(), 1):
        if text.startswith(("alert", "drop", "pass", "reject")):
            sid = re.search(r"\bsid:(\d+);", text)
            reason = re.search(r'\bmsg:"([^"]*)"', text)
            rules.append((int(sid.group(1)), reason.group(1) if reason else None, number))
    return rules


# rule parsing and rejection

@pytest.mark.parametrize("sid, reason", [(sid, reason) for sid, reason, _ in unit_rules("rejected.rules")])
def test_unsupported_rule_rejected_by_sid(rejected_set, sid, reason):
    assert rejected_set.returncode == 0, rejected_set.stderr
    assert sid in rejected_set.rejected, f"sid {sid} not listed as rejected in the report"
    assert re.search(reason, rejected_set.rejected[sid], re.IGNORECASE), \
        f"sid {sid}: reason '{rejected_set.rejected[sid]}' does not name '{reason}'"
    assert re.search(rf"\bsid {sid}\b", rejected_set.stderr), f"sid {sid} not named on stderr"


@pytest.mark.parametrize("sid, limits", [(5018, "-2048 to 2047"), (5019, "-2048 to 2047"),
                                         (5022, "-2048 to 2047"), (5028, "-2048 to 2047"),
                                         (5035, "-32768 to 32767")])
def test_range_reason_names_the_field_limits(rejected_set, sid, limits):
    assert limits in rejected_set.rejected[sid], rejected_set.rejected[sid]


def test_rejected_rules_leave_no_program(rejected_set):
    assert rejected_set.tables.get(3, []) == []
    assert all(word == 0 for table in (0, 1, 2) for word in rejected_set.tables[table])
    assert (rejected_set.folder / "rules.txt").read_text() == ""


def test_rule_without_sid_named_by_line(build_folder):
    text = "alert tcp any any -> any any (content:\"abcd\";)\nalert tcp any any -> any any (content:\"efgh\"; sid:7;)\n"
    result = compile_rules(text, build_folder / "nosid")
    assert result.returncode == 0
    assert "line 1" in result.stderr
    assert any("line 1" in entry and "sid" in entry for entry in result.unnamed), result.unnamed
    assert set(programs_of(result.tables)) == {7}


@pytest.fixture(scope="module")
def accepted_set(build_folder):
    return compile_rules(UNIT / "accepted.rules", build_folder / "accepted")


@pytest.mark.parametrize("sid", [sid for sid, _, _ in unit_rules("accepted.rules")])
def test_values_at_the_format_limits_accepted(accepted_set, sid):
    assert accepted_set.returncode == 0, accepted_set.stderr
    assert sid not in accepted_set.rejected, accepted_set.rejected.get(sid)
    assert sid in programs_of(accepted_set.tables)


def test_variables_and_comments_in_rule_file(build_folder):
    text = ("# comment\n\nvar PLANT 172.16.0.0/12\nportvar MODBUS 502\n"
            "alert tcp $PLANT any -> any $MODBUS (content:\"plnt\"; sid:8;)\n")
    result = compile_rules(text, build_folder / "variables")
    assert result.returncode == 0, result.stderr
    words = programs_of(result.tables)[8][2]
    assert words[1] == 0x20000C000
    assert words[2:6] == [0xAC100000, 0, 0xFFFF, (502 << 16) | 502]


# program words

@pytest.mark.parametrize("sid", sorted(EXPECTED_WORDS))
def test_program_words(word_set, sid):
    programs = programs_of(word_set.tables)
    assert sid in programs, f"sid {sid} has no program reachable from the matcher"
    words = programs[sid][2]
    expected = EXPECTED_WORDS[sid]
    assert [f"{word:09x}" for word in words] == [f"{word:09x}" for word in expected]


def test_instruction_word_high_bits(word_set):
    for _, _, words in programs_of(word_set.tables).values():
        assert all(word < 1 << 36 for word in words)


# fast pattern, fingerprints and fpids

@pytest.mark.parametrize("sid, pattern", [(103, b"tiny"), (107, b"aaaa1"), (102, b"hello"), (114, b"A\x00\xffb\"c")])
def test_fast_pattern_choice(word_set, sid, pattern):
    programs = programs_of(word_set.tables)
    assert fast_content(programs[sid][2]) == [pattern]
    fpid, _ = placed_fpid(word_set.tables, fold(pattern[-4:]))
    assert fpid == programs[sid][0]


def test_fpid_shared_and_numbered_by_first_appearance(build_folder):
    text = "\n".join([
        'alert tcp any any -> any any (content:"xxABCD"; sid:1;)',
        'alert tcp any any -> any any (content:"wxyz"; sid:2;)',
        'alert tcp any any -> any any (content:"abcd"; nocase; sid:3;)',
        'alert udp any any -> any any (content:"q|41 62|cD"; sid:4;)',
        'alert tcp any any -> any any (content:"ZZZZ"; sid:5;)',
        'alert tcp any any -> any any (content:"wxyz"; offset:3; sid:6;)',
    ]) + "\n"
    result = compile_rules(text, build_folder / "fpids")
    assert result.returncode == 0, result.stderr
    store = result.tables[3]
    expected = {0: (b"abcd", [1, 3, 4]), 1: (b"wxyz", [2, 6]), 2: (b"zzzz", [5])}
    for fpid, (fingerprint, sids) in expected.items():
        assert placed_fpid(result.tables, fingerprint) == (fpid, 1)
        chain = map_chain(store, fpid)
        assert [store[address] & 0xFFFFFF for address, _ in chain] == sids


def test_fingerprint_found_at_exactly_one_candidate(word_set):
    programs = programs_of(word_set.tables)
    for sid, (fpid, _, words) in programs.items():
        (pattern,) = fast_content(words)
        assert placed_fpid(word_set.tables, fold(pattern[-4:])) == (fpid, 1), f"sid {sid}"


def test_matcher_entry_index_and_tag(word_set):
    # crc32("abcd") is 0xED82CD11, which gives these three entries
    fpid = programs_of(word_set.tables)[100][0]
    entries = [(0, 0x111, 0x3B60B3), (1, 0x0B3, 0x3B6111), (2, 0x2D8, 0x32CD11)]
    held = [(table, index) for table, index, tag in entries
            if word_set.tables[table][index] == (1 << 34) | (fpid << 22) | tag]
    assert len(held) == 1, [f"{word_set.tables[table][index]:09x}" for table, index, _ in entries]


# map chains and store layout

def check_store(compiled, capacity):
    tables = compiled.tables
    store = tables[3]
    assert len(store) <= capacity
    for table in (0, 1, 2):
        assert len(tables[table]) == MATCH_ENTRIES
        assert all(word < 1 << 35 for word in tables[table])
    valid = [word for table in (0, 1, 2) for word in tables[table] if word >> 34 & 1]
    fpids = sorted(word >> 22 & 0xFFF for word in valid)
    assert fpids == list(range(len(fpids))), "fpids must be dense from 0 and each placed once"

    programs = programs_of(tables)
    spans = sorted((address, address + len(words)) for _, address, words in programs.values())
    map_words = len(programs)
    assert spans[0][0] == map_words, "programs must follow the map words"
    for (_, end), (start, _) in zip(spans, spans[1:]):
        assert end == start, f"programs overlap or leave a gap at {end}"
    assert spans[-1][1] == len(store)

    # every map word below the programs is reached exactly once
    reached = list(range(len(fpids)))
    for fpid in range(len(fpids)):
        address = fpid
        while store[address] & 0x7FFF:
            address = store[address] & 0x7FFF
            reached.append(address)
    assert sorted(reached) == list(range(map_words))

    for sid, (fpid, _, words) in programs.items():
        patterns = fast_content(words)
        assert len(patterns) == 1, f"sid {sid} has {len(patterns)} fast-pattern contents"
        assert len(patterns[0]) >= 4
        assert placed_fpid(tables, fold(patterns[0][-4:])) == (fpid, 1), f"sid {sid}"
        assert len(words) <= 64
    return programs


def test_word_set_store_layout(word_set):
    assert set(check_store(word_set, STORE_WORDS["sensor"])) == set(EXPECTED_WORDS)


# tables.bin

def read_commands(data):
    commands = []
    index = 0
    while index < len(data):
        assert data[index:index + 1] == b"T", f"byte {index} is not a T command"
        table = data[index + 1]
        address = int.from_bytes(data[index + 2:index + 5], "little")
        count = int.from_bytes(data[index + 5:index + 7], "little")
        index += 7
        body = data[index:index + 8 * count]
        assert len(body) == 8 * count, "T command runs past the end of the stream"
        words = [int.from_bytes(body[offset:offset + 8], "little") for offset in range(0, len(body), 8)]
        commands.append((table, address, words))
        index += 8 * count
    return commands


def test_tables_bin_framing(word_set):
    commands = read_commands((word_set.folder / "tables.bin").read_bytes())
    loaded = {}
    for table, address, words in commands:
        assert all(word < 1 << 36 for word in words)
        image = loaded.setdefault(table, {})
        for offset, word in enumerate(words):
            image[address + offset] = word
    assert sorted(loaded) == [0, 1, 2, 3]
    for table, words in word_set.tables.items():
        assert [loaded[table].get(address, 0) for address in range(len(words))] == words
        assert all(word == 0 for address, word in loaded[table].items() if address >= len(words))


# team rule sets and capacity

@pytest.mark.parametrize("variant", ["inline", "sensor"])
def test_team_set_compiles_whole(team_sets, variant):
    compiled = team_sets[variant]
    assert compiled.returncode == 0, compiled.stderr[-2000:]
    assert compiled.rejected == {} and compiled.overflow == {}
    texts = rule_texts(CASES / f"rules_{variant}.rules")
    programs = check_store(compiled, STORE_WORDS[variant])
    assert set(programs) == set(texts)
    fingerprints = {fold(expected_fast_pattern(texts[sid][1])[-4:]) for sid in texts}
    assert len(fingerprints) <= 3 * MATCH_ENTRIES


@pytest.mark.parametrize("variant", ["inline", "sensor"])
def test_team_set_programs_follow_the_rule_text(team_sets, variant):
    programs = programs_of(team_sets[variant].tables)
    for sid, (text, contents) in rule_texts(CASES / f"rules_{variant}.rules").items():
        words = programs[sid][2]
        action, proto = text.split()[:2]
        assert words[0] >> 31 & 1 == (action == "drop"), f"sid {sid}"
        assert words[0] >> 29 & 3 == {"ip": 0, "tcp": 1, "udp": 2}[proto], f"sid {sid}"
        assert fast_content(words) == [expected_fast_pattern(contents)], f"sid {sid}"


@pytest.mark.parametrize("variant", ["inline", "sensor"])
def test_oversize_set_names_the_sids_that_do_not_fit(build_folder, variant):
    source = CASES / "rules_oversize.rules"
    result = compile_rules(source, build_folder / f"oversize_{variant}", variant)
    assert result.returncode == 1, result.stderr[-2000:]
    named = result.overflow
    assert named, "no sid named as not fitting"
    printed = re.search(r"sids ([\d ]+)$", result.stderr.strip(), re.MULTILINE)
    assert printed and {int(sid) for sid in printed.group(1).split()} == set(named)

    programs = check_store(result, STORE_WORDS[variant])
    texts = rule_texts(source)
    assert not set(programs) & set(named)
    assert set(programs) | set(named) | set(result.rejected) == set(texts)

    # the first rule named would not have fit after every accepted one
    first = min(named, key=lambda sid: list(texts).index(sid))
    header = [line for line in source.read_text().splitlines() if line.split()[:1] in (["var"], ["portvar"])]
    alone = compile_rules("\n".join(header + [texts[first][0]]) + "\n", build_folder / f"oversize_first_{variant}",
                          variant)
    length = len(programs_of(alone.tables)[first][2])
    used = len(programs) + sum(len(words) for _, _, words in programs.values())
    assert used + 1 + length > STORE_WORDS[variant]


def test_matcher_overflow_names_the_sids_that_do_not_fit(build_folder):
    fingerprints = sorted({bytes([97 + (index // 676) % 26, 97 + (index // 26) % 26, 97 + index % 26, 48 + index // 17576])
                           for index in range(3300)})
    text = "".join(f'alert tcp any any -> any any (content:"{pattern.decode()}"; sid:{10000 + index};)\n'
                   for index, pattern in enumerate(fingerprints))
    result = compile_rules(text, build_folder / "matcher_full")
    assert result.returncode == 1
    assert result.overflow and all(sid - 10000 < len(fingerprints) for sid in result.overflow)
    programs = check_store(result, STORE_WORDS["sensor"])
    assert len(programs) + len(result.overflow) == len(fingerprints)
    assert len(programs) <= 3 * MATCH_ENTRIES
    for sid in result.overflow:
        assert placed_fpid(result.tables, fingerprints[sid - 10000]) == (None, 0)


# command line

def test_missing_rule_file_exits_2(tmp_path):
    done = subprocess.run([sys.executable, "-m", "ipsc", "compile", str(tmp_path / "none.rules"),
                           "--variant", "inline", "--out", str(tmp_path / "out")],
                          cwd=ROOT, capture_output=True, text=True)
    assert done.returncode == 2


def test_bad_variant_exits_2(tmp_path):
    source = tmp_path / "one.rules"
    source.write_text('alert tcp any any -> any any (content:"abcd"; sid:1;)\n')
    done = subprocess.run([sys.executable, "-m", "ipsc", "compile", str(source), "--variant", "bridge",
                           "--out", str(tmp_path / "out")], cwd=ROOT, capture_output=True, text=True)
    assert done.returncode == 2


def test_report_lists_every_accepted_rule_with_its_program(word_set):
    programs = programs_of(word_set.tables)
    lines = (word_set.folder / "report.txt").read_text().splitlines()
    start = lines.index("accepted, in store order") + 2
    listed = {}
    for text in lines[start:]:
        if not text.strip():
            break
        fields = text.split()
        assert len(fields) == 7 and all(re.fullmatch(r"\d+", f) for f in fields[:1] + fields[2:]), \
            f"per-rule line does not read sid action fpid address words instructions steps: '{text}'"
        listed[int(fields[0])] = (int(fields[2]), int(fields[3]), int(fields[4]))
    assert set(listed) == set(programs)
    for sid, (fpid, address, words) in programs.items():
        assert listed[sid] == (fpid, address, len(words)), f"sid {sid}"
