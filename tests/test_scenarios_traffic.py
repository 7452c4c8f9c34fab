import json
from collections import Counter

from conftest import CASES, call_main, model_run

VERDICTS = CASES / "rules_traffic.rules"
US = 125
BLOCK_PORT = 1


def generate(folder, scenario, rules=VERDICTS, variant="inline"):
    from ipsgen import traffic
    from ipsmodel.packet import read_traffic

    status, text = call_main(traffic, ["--rules", str(rules), "--scenario", scenario, "--variant", variant,
                                       "--out", str(folder)])
    assert status == 0, text
    description = json.loads((folder / "scenario.json").read_text())
    return description, read_traffic(str(folder))


def stated(description):
    return {(entry["port"], entry["frame"]): entry["forward"] for entry in description["expect"]
            if "forward" in entry}


def model_of(tmp_path, folder, rules=VERDICTS, variant="inline"):
    return model_run(tmp_path / "model", rules.read_text(), folder, variant=variant)


def address(value):
    return ".".join(str(value >> shift & 255) for shift in (24, 16, 8, 0))


# blocked flows

def quiet(frames):
    return len(frames) == 1 and frames[0].category == "udp"


def test_block_cases_follow_the_reported_sequence(tmp_path):
    for scenario, flows in (("blocktwo", 2), ("blockthree", 3)):
        description, ports = generate(tmp_path / scenario, scenario)
        assert all(quiet(ports[p]) for p in (0, 2, 3))
        frames = ports[BLOCK_PORT]
        expect = stated(description)
        round_length = 4 * flows - 1
        assert len(frames) == 3 * round_length
        assert {key: value for key, value in expect.items() if key[0] == BLOCK_PORT} == \
            {(BLOCK_PORT, f.index): f.payload == b"a" for f in frames}

        first = frames[0]
        assert (address(first.tuple[0]), first.tuple[2], address(first.tuple[1]), first.tuple[3]) == \
            ("10.0.4.1", 4001, "192.168.1.1", 25)

        for round_, count in enumerate((60, 90, 120)):
            group = frames[round_ * round_length:(round_ + 1) * round_length]
            installs, drops, early, late = (group[:flows], group[flows:2 * flows], group[2 * flows:3 * flows - 1],
                                            group[3 * flows - 1:])
            assert all(f.payload == b"a" for f in installs)
            assert installs[0].gap == 50 * US and drops[0].gap == 50 * US
            assert drops[0].payload == b"B" * count + b"BCslowkill"
            assert all(f.payload == b"killflow now" for f in drops[1:])
            assert all(f.gap == 12 for f in drops[1:] + early)
            assert late[0].gap == 300 * US and all(f.gap == 12 for f in late[1:])

            # each later segment of a flow continues its sequence, so it is in order
            tuples = [f.tuple for f in installs]
            assert len(set(tuples)) == flows
            assert [f.tuple for f in drops] == tuples
            assert [f.tuple for f in early] == tuples[:-1]
            assert [f.tuple for f in late] == tuples
            for tuple_ in tuples:
                own = [f for f in group if f.tuple == tuple_]
                for before, after in zip(own, own[1:]):
                    assert after.seq == (before.seq + len(before.payload)) % (1 << 32)


def test_block_drops_are_what_the_rules_decide(tmp_path):
    description, ports = generate(tmp_path / "traffic", "blockthree")
    run = model_of(tmp_path, tmp_path / "traffic")
    assert run.returncode == 0, run.stdout
    frames = ports[BLOCK_PORT]
    for frame in frames:
        sids = run.alerted_sids(BLOCK_PORT, frame.index)
        if frame.payload.startswith(b"B"):
            assert sids == [4000002]
        elif frame.payload.startswith(b"killflow"):
            assert sids == [4000001]
        else:
            assert sids == []
    # segments looked up after their block reached the table are dropped by the record
    expect = stated(description)
    late = [f for f in frames if f.gap == 300 * US]
    assert len(late) == 3
    for start in late:
        group = frames[start.index:start.index + 3]
        assert not any(expect[(BLOCK_PORT, f.index)] for f in group)
        assert not any(f.data + bytes(max(0, 60 - len(f.data))) in run.transmit[0] for f in group)


def test_syn_after_drop_follows_the_reported_sequence(tmp_path):
    description, ports = generate(tmp_path / "traffic", "synafterdrop")
    frames = ports[BLOCK_PORT]
    assert len(frames) == 18 and all(quiet(ports[p]) for p in (0, 2, 3))
    expect = stated(description)
    for round_, count in enumerate((60, 90, 120)):
        install, drop, syn, first, *later = frames[6 * round_:6 * round_ + 6]
        assert len({f.tuple for f in (install, drop, syn, first, *later)}) == 1
        assert install.gap == 50 * US and drop.gap == 60 * US
        assert drop.seq == (install.seq + len(install.payload)) % (1 << 32)
        assert drop.payload == b"B" * count + b"BCslowkill"
        assert syn.syn and not syn.payload and syn.gap == 12
        assert syn.seq != drop.seq + len(drop.payload)
        assert not first.syn and first.seq == (syn.seq + 1) % (1 << 32) and first.gap == 12
        assert later[0].gap == 300 * US and later[1].gap == 12
        for before, after in zip([first] + later, later):
            assert after.seq == (before.seq + len(before.payload)) % (1 << 32)
        assert [expect[(BLOCK_PORT, f.index)] for f in (install, drop, syn, first, *later)] == \
            [True, False, True, True, True, True]


# prefixes behind every header length

def test_prefix_load_covers_every_header_shape(tmp_path):
    description, ports = generate(tmp_path / "traffic", "prefixload")
    labels = description["frame_classes"][BLOCK_PORT]
    frames = [f for f in ports[BLOCK_PORT] if labels[f.index] != "install"]
    assert len(frames) == 484
    shapes = Counter()
    for frame in frames:
        data = frame.data
        vlan = data[12:14] == b"\x81\x00"
        ip = 18 if vlan else 14
        ihl = data[ip] & 15
        offset = data[ip + 4 * ihl + 12] >> 4
        shapes[(ihl, offset, vlan)] += 1
        assert frame.category == "tcp" and frame.hdr_len == ip + 4 * ihl + 4 * offset
        assert 16 <= len(frame.payload) <= 1300 and 12 <= frame.gap <= 40
    assert set(shapes) == {(ihl, offset, vlan) for ihl in range(5, 16) for offset in range(5, 16)
                           for vlan in (False, True)}
    assert set(shapes.values()) == {2}

    # every segment continues its flow in order, so each one carries a prefix
    last = {}
    for frame in ports[BLOCK_PORT]:
        if frame.tuple in last:
            assert frame.seq == last[frame.tuple]
        last[frame.tuple] = (frame.seq + len(frame.payload)) % (1 << 32)
    assert len(last) == 6

    # the other ports send full frames back to back for as long as the prefixed port runs
    span = sum(f.gap + 12 + len(f.data) for f in ports[BLOCK_PORT])
    for port in (0, 2, 3):
        assert all(len(f.data) + 4 == 1518 and f.gap == 12 for f in ports[port])
        assert sum(f.gap + 12 + len(f.data) for f in ports[port]) >= span
    assert all(stated(description).values())


def test_prefix_load_finds_every_carried_pattern(tmp_path):
    description, ports = generate(tmp_path / "traffic", "prefixload")
    run = model_of(tmp_path, tmp_path / "traffic")
    assert run.returncode == 0, run.stdout
    heads = description["notes"]["made"]["pattern heads"]
    alerted = [key for key, value in run.alerts.items() if value]
    assert heads > 100
    assert len(alerted) == heads and all(port == BLOCK_PORT for port, _ in alerted)
    assert all(run.verdicts[key][0] == 0 for key in run.verdicts)
    assert [len(frames) for frames in run.transmit] == [len(ports[p ^ 1]) for p in range(4)]


# stated load of light programs

def light_groups(variant):
    from ipsmodel.rules import load_rules

    rules = load_rules(str(CASES / f"rules_light_{variant}.rules"))
    return rules.by_fingerprint()


def test_light_rule_sets_are_two_content_programs():
    for variant, sizes in (("inline", {3}), ("sensor", {3, 4})):
        groups = light_groups(variant)
        assert len(groups) == 31
        assert {len(members) for members in groups.values()} == sizes
        for members in groups.values():
            assert len({rule.fast.pattern for rule in members}) == 1
            for rule in members:
                first, second = rule.options
                assert rule.fast is first and len(first.pattern) == 8 and rule.action == "alert"
                assert second.relative and second.distance == 0 and second.within == 12
    assert sum(len(m) for m in light_groups("sensor").values()) >= 80 * 1472 / 1024


def test_light_load_meets_the_stated_density(tmp_path):
    for variant, density in (("inline", 64), ("sensor", 80)):
        description, ports = generate(tmp_path / variant, "loadlight", CASES / f"rules_light_{variant}.rules",
                                      variant)
        notes = description["notes"]
        assert notes["target programs per KB"] == density
        assert abs(notes["programs per KB"] - density) < 0.005 * density, notes
        for frames in ports:
            assert len(frames) == 80
            assert all(f.category == "udp" and f.gap == 12 and 64 <= len(f.data) + 4 <= 1518 for f in frames)
        sizes = sorted(len(f.data) + 4 for frames in ports for f in frames)
        assert sizes[0] < 200 and sizes[-1] > 1400

        run = model_of(tmp_path / variant, tmp_path / variant, CASES / f"rules_light_{variant}.rules", variant)
        assert run.returncode == 0, run.stdout
        payload = sum(len(f.payload) for frames in ports for f in frames)
        dispatched = run.counters["dispatch.programs_dispatched"]
        assert abs(1024 * dispatched / payload - notes["programs per KB"]) < 0.01
        assert run.alerts == {}
        assert all(verdict == (0, 0, 0, 0) for verdict in run.verdicts.values())


# late block on a record installed again

def starts(frames):
    times = []
    now = 0
    for frame in frames:
        now += frame.gap
        times.append(now)
        now += 12 + len(frame.data)
    return times


def test_reinstall_block_follows_the_reported_sequence(tmp_path):
    from ipsmodel.flow import bucket_of

    description, ports = generate(tmp_path / "traffic", "reinstallblock")
    repetitions = description["notes"]["repetitions"]
    assert [entry["installs"] for entry in repetitions] == list(range(250, 259))
    assert sum(len(frames) for frames in ports) <= 5000 and "expect" in description
    assert all(ports[p][0].category == "udp" and ports[p][0].gap == 12 for p in range(4))
    begin = [starts(frames) for frames in ports]
    end = [[t + 12 + len(f.data) for t, f in zip(begin[p], ports[p])] for p in range(4)]

    # every tcp tuple has a bucket of its own, except for each repetition's flow and its two colliders
    tuples = {f.tuple for frames in ports for f in frames if f.category == "tcp"}
    buckets = Counter(bucket_of(t) for t in tuples)
    assert sorted(buckets[entry["bucket"]] for entry in repetitions) == [3] * 9
    assert sum(buckets.values()) == len(buckets) + 2 * 9

    # installs counted from the traffic in time order: the first segment of every tcp tuple of a port,
    # and each syn, whose record the second collider evicted
    restarts = {(entry["port"], entry["syn"]) for entry in repetitions}
    seen = set()
    order = []
    for _, port, index in sorted((t, p, i) for p in range(4) for i, t in enumerate(begin[p])):
        frame = ports[port][index]
        if frame.category == "tcp" and ((frame.tuple, port) not in seen or (port, index) in restarts):
            seen.add((frame.tuple, port))
            order.append((port, index))
    assert len(order) == description["notes"]["installs"]
    for entry in repetitions:
        port = entry["port"]
        install, drop, syn = (ports[port][entry[name]] for name in ("install", "drop", "syn"))
        later = [ports[port][index] for index in entry["later"]]
        position = order.index((port, entry["install"]))
        assert entry["earlier installs"] == position
        assert order.index((port, entry["syn"])) - position - 1 == entry["installs"]

        # the segments of the flow
        assert len({f.tuple for f in [install, drop, syn] + later}) == 1
        assert drop.seq == (install.seq + len(install.payload)) % (1 << 32)
        assert 40 <= entry["leading"] <= 70 and drop.payload == b"B" * entry["leading"] + b"BCslowkill"
        assert syn.syn and not syn.payload and syn.seq != (drop.seq + len(drop.payload)) % (1 << 32)
        assert later[0].seq == (syn.seq + 1) % (1 << 32) and later[0].gap == 200 * US and later[1].gap == 12
        assert later[1].seq == (later[0].seq + len(later[0].payload)) % (1 << 32)

        # colliders 1 and 3 us and the syn 6 us after the last byte of the drop
        ended = end[port][entry["drop"]]
        assert begin[port][entry["syn"]] == ended + 6 * US
        colliders = [(p, i) for p in range(4) for i, f in enumerate(ports[p])
                     if f.category == "tcp" and bucket_of(f.tuple) == entry["bucket"] and f.tuple != install.tuple]
        assert [(p, begin[p][i] - ended) for p, i in colliders] == \
            sorted(zip(entry["collider ports"], (1 * US, 3 * US)))
        assert port not in entry["collider ports"]

        # the fillers fall between the install and the drop, and end 10 us before the drop
        fillers = [(p, i) for p, i in order if begin[port][entry["install"]] < begin[p][i] < begin[port][entry["drop"]]]
        assert len(fillers) == entry["installs"] - 2
        assert {p for p, _ in fillers} == set(range(4))
        assert min(begin[p][i] for p, i in fillers) > end[port][entry["install"]]
        assert max(end[p][i] for p, i in fillers) + 10 * US <= begin[port][entry["drop"]]

    # only the slow drops are stated as dropped
    dropped = {(entry["port"], entry["drop"]) for entry in repetitions}
    assert stated(description) == {(p, i): (p, i) not in dropped for p in range(4) for i in range(len(ports[p]))}


def test_reinstall_block_install_counts(tmp_path):
    from ipsgen.reinstall import check

    description, ports = generate(tmp_path / "traffic", "reinstallblock")
    notes = description["notes"]
    run = model_of(tmp_path, tmp_path / "traffic")
    assert run.returncode == 0, run.stdout
    assert notes["installs"] == sum(entry["installs"] + 2 for entry in notes["repetitions"])
    counters = {name: value for name, value in run.counters.items() if name.startswith("flow.")}
    assert counters["flow.installs"] == notes["installs"]
    assert counters["flow.evictions"] == notes["evictions"] == 18
    assert counters["flow.refused"] == counters["flow.busy"] == 0

    # the model serves each block about 2 us after its frame, before the syn, so only the order fails
    report, problems = check(notes, run.log, counters)
    assert len(report) == 9
    assert all("before the syn's write-back" in problem for problem in problems) and len(problems) == 9

    # with every block moved behind the syn's write-back the log reaches the condition
    late = [fields for fields in run.log if fields[0] != "B"]
    for entry in notes["repetitions"]:
        block = ["B", str(entry["port"]), str(entry["drop"])]
        assert block in run.log
        place = late.index(["W", str(entry["port"]), str(entry["syn"])])
        late.insert(place + 1, block)
    report, problems = check(notes, late, counters)
    assert problems == [], problems
    assert all(f": {k} installs between" in line for k, line in zip(range(250, 259), report))
    assert [k for k in range(250, 259) if (k + 2) % 256 == 0] == [254]

    # one install fewer, a syn that hits and a lost eviction each fail
    entry = notes["repetitions"][4]
    install = next(n for n, f in enumerate(late) if f[:3] == ["L", str(entry["port"]), str(entry["install"])])
    filler = next(n for n in range(install + 1, len(late)) if late[n][0] == "L" and late[n][3] == "NEW")
    wrong = [list(fields) for fields in late]
    wrong[filler][3] = "HIT"
    _, problems = check(notes, wrong, counters)
    assert any("253 installs between" in problem for problem in problems)
    wrong = [list(fields) for fields in late]
    syn = next(n for n, f in enumerate(wrong) if f[:3] == ["L", str(entry["port"]), str(entry["syn"])])
    wrong[syn][3] = "HIT"
    _, problems = check(notes, wrong, dict(counters, **{"flow.evictions": 17}))
    assert any("syn segment" in problem and "HIT, not NEW" in problem for problem in problems)
    assert any(problem.startswith("flow.evictions 17") for problem in problems)
