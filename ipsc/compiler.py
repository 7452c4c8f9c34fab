import os
from dataclasses import dataclass, field

from .encode import PAYLOAD, estimated_steps, program
from .layout import FPID_LIMIT, MATCH_ENTRIES, MATCH_TABLES, STORE_WORDS, Matcher, build_store
from .parse import Rejected, RuleError, read_rules


@dataclass
class Compiled:
    rule: object
    words: list
    instructions: int
    steps: int


@dataclass
class Result:
    variant: str
    accepted: list = field(default_factory=list)
    rejected: list = field(default_factory=list)
    overflow: list = field(default_factory=list)
    store: object = None
    matcher: object = None
    fpids: dict = field(default_factory=dict)


def compile_rules(lines, variant):
    result = Result(variant=variant)
    rules, result.rejected = read_rules(lines)

    # programs
    candidates = []
    sids = set()
    for rule in rules:
        try:
            if rule.sid in sids:
                raise RuleError("sid repeated in the rule set")
            words, instructions = program(rule)
        except RuleError as failure:
            result.rejected.append(Rejected(rule.sid, rule.line, str(failure)))
            continue
        sids.add(rule.sid)
        candidates.append(Compiled(rule, words, instructions, estimated_steps(rule)))

    # store capacity, taken in file order
    size = STORE_WORDS[variant]
    used = 0
    fitting = []
    for index, item in enumerate(candidates):
        used += 1 + len(item.words)
        if used > size:
            for late in candidates[index:]:
                result.overflow.append(Rejected(late.rule.sid, late.rule.line, "program store full"))
            break
        fitting.append(item)

    # matcher placement
    result.matcher = Matcher()
    placed = {}
    for item in fitting:
        fingerprint = item.rule.fingerprint
        if fingerprint not in placed:
            placed[fingerprint] = len(placed) < FPID_LIMIT and result.matcher.insert(fingerprint)
        if placed[fingerprint]:
            result.accepted.append(item)
        else:
            result.overflow.append(Rejected(item.rule.sid, item.rule.line, "no free matcher entry for the fingerprint"))

    entries = [(item.rule.fingerprint, item.rule.sid, item.words) for item in result.accepted]
    result.store = build_store(entries, size)
    result.fpids = {fingerprint: fpid for fpid, fingerprint in enumerate(result.store.fingerprints)}
    order = {sid: position for position, sid in enumerate(result.store.order)}
    result.accepted.sort(key=lambda item: order[item.rule.sid])
    return result


def write_tables(result, folder):
    tables = result.matcher.tables(result.fpids) + [result.store.words]
    with open(os.path.join(folder, "tables.hex"), "w") as text, \
            open(os.path.join(folder, "tables.bin"), "wb") as stream:
        for table, words in enumerate(tables):
            for address, word in enumerate(words):
                text.write(f"{table} {address} {word:09x}\n")
            stream.write(b"T" + bytes([table]) + (0).to_bytes(3, "little")
                         + len(words).to_bytes(2, "little"))
            for word in words:
                stream.write(word.to_bytes(8, "little"))


def write_rules(result, folder):
    with open(os.path.join(folder, "rules.txt"), "w") as out:
        for item in result.accepted:
            out.write(f"{item.rule.sid} {item.rule.action}\n")


def share(used, total):
    return f"{used} of {total} ({100.0 * used / total:.1f}%)"


def write_report(result, folder, source):
    accepted = result.accepted
    count = len(accepted) or 1
    program_words = sum(len(item.words) for item in accepted)
    instructions = sum(item.instructions for item in accepted)
    steps = sum(item.steps for item in accepted)
    store_used = len(result.store.words)
    fingerprints = len(result.fpids)
    per_table = [0] * MATCH_TABLES
    for table, _ in result.matcher.slots:
        per_table[table] += 1
    placed = sum(per_table)

    lines = [
        f"rule set {source}",
        f"variant {result.variant}",
        "",
        "totals",
        f"  rules accepted {len(accepted)}",
        f"  rules rejected {len(result.rejected)}",
        f"  rules that do not fit {len(result.overflow)}",
        f"  program words {program_words} (average {program_words / count:.2f})",
        f"  instructions {instructions} (average {instructions / count:.2f})",
        f"  estimated steps {steps} (average {steps / count:.2f}, {PAYLOAD}-byte payload)",
        f"  largest program {max((len(item.words) for item in accepted), default=0)} words, "
        f"largest estimate {max((item.steps for item in accepted), default=0)} steps",
        f"  map words {len(accepted)}",
        f"  program store {share(store_used, result.store.size)}",
        f"  fingerprints {fingerprints}",
        f"  matcher entries {share(placed, MATCH_TABLES * MATCH_ENTRIES)}, "
        f"tables {' '.join(str(entries) for entries in per_table)}",
        "",
        "Steps assume one pass without backtracking. The fast pattern is confirmed at its hit,",
        "every other content scans its whole window and matches in its last block, relative",
        "windows start at position 0, and a variable leaves its window unbounded.",
        "",
        "accepted, in store order",
        f"  {'sid':>9} {'action':<6} {'fpid':>5} {'address':>7} {'words':>5} {'instructions':>12} {'steps':>5}",
    ]
    for item in accepted:
        rule = item.rule
        lines.append(f"  {rule.sid:>9} {rule.action:<6} {result.fpids[rule.fingerprint]:>5} "
                     f"{result.store.addresses[rule.sid]:>7} {len(item.words):>5} "
                     f"{item.instructions:>12} {item.steps:>5}")

    lines += ["", "rejected"]
    for entry in sorted(result.rejected, key=lambda entry: entry.line):
        name = f"sid {entry.sid}" if entry.sid is not None else "no sid"
        lines.append(f"  {name} (line {entry.line}): {entry.reason}")

    lines += ["", "do not fit"]
    for entry in result.overflow:
        lines.append(f"  sid {entry.sid} (line {entry.line}): {entry.reason}")

    with open(os.path.join(folder, "report.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return {
        "accepted": len(accepted), "rejected": len(result.rejected), "overflow": len(result.overflow),
        "program_words": program_words, "store": share(store_used, result.store.size),
        "fingerprints": fingerprints, "matcher": share(placed, MATCH_TABLES * MATCH_ENTRIES),
        "average_words": program_words / count, "average_instructions": instructions / count,
        "average_steps": steps / count,
    }
