#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# fixed operator list, by file kind
OPERATORS = {
    "sv": [
        ("eq-to-ne", r"==", "!="),
        ("ne-to-eq", r"!=", "=="),
        ("and-to-or", r"&&", "||"),
        ("or-to-and", r"\|\|", "&&"),
        ("one-to-zero", r"1'b1", "1'b0"),
        ("zero-to-one", r"1'b0", "1'b1"),
        ("inc-to-dec", r"\+ 1'b1", "- 1'b1"),
        ("drop-invert", r"~(?=[A-Za-z_(])", ""),
    ],
    "py": [
        ("eq-to-ne", r"==", "!="),
        ("ne-to-eq", r"!=", "=="),
        ("lt-to-le", r"(?<![<=])<(?![<=])", "<="),
        ("le-to-lt", r"<=", "<"),
        ("gt-to-ge", r"(?<![>=-])>(?![>=])", ">="),
        ("ge-to-gt", r">=", ">"),
        ("and-to-or", r"\band\b", "or"),
        ("or-to-and", r"\bor\b", "and"),
        ("plus-one", r"\+ 1\b", "+ 2"),
        ("minus-one", r"- 1\b", "- 2"),
    ],
    "lpf": [
        ("halve-frequency", r"(FREQUENCY\s+(?:PORT|NET)\s+\S+\s+)(\d+(?:\.\d+)?)",
         lambda m: m.group(1) + "%g" % (float(m.group(2)) / 2)),
        ("swap-iotype", r"LVCMOS25", "LVCMOS33"),
        ("swap-iotype", r"LVCMOS33", "LVCMOS25"),
    ],
}

# which check must catch a fault in each file
CHECKS = [
    (r"^rtl/(rgmii_mac|mac_)", "sh tb/unit/mac/run.sh"),
    (r"^rtl/(parser)", "sh tb/unit/parser/run.sh"),
    (r"^rtl/(matcher)", "sh tb/unit/matcher/run.sh"),
    (r"^rtl/(flow_|sram_)", "sh tb/unit/flow_engine/run.sh"),
    (r"^rtl/(payload_)", "sh tb/unit/payload_buffer/run.sh"),
    (r"^rtl/(verifier_)", "sh tb/unit/verifier/run.sh"),
    (r"^rtl/(dispatch)", "sh tb/unit/dispatcher/run.sh"),
    (r"^rtl/(egress_|frame_reader|capture_)", "sh tb/unit/egress/run.sh"),
    (r"^rtl/(host_bridge|control_regs|clock_reset|stall_watch|shell_)", "sh tb/unit/shell/run.sh"),
    (r"^ipsc/", "python3 -m pytest -q -x tests/test_compiler.py"),
    (r"^ipsmodel/", "python3 -m pytest -q -x tests/test_model.py"),
    (r"^constraints/", "python3 tools/pinplan.py --check"),
]

COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]


def file_kind(path):
    if path.endswith(".sv"):
        return "sv"
    if path.endswith(".py"):
        return "py"
    if path.endswith(".lpf"):
        return "lpf"
    return None


def check_for(path):
    for pattern, command in CHECKS:
        if re.search(pattern, path):
            return command
    return None


def read_table(path):
    rows = []
    if not path.exists():
        return rows
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"{path}: header must be {' '.join(COLUMNS)}")
    for number, text in enumerate(lines[1:], start=2):
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"{path}:{number}: expected {len(COLUMNS)} fields, got {len(fields)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(path, rows):
    with path.open("w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row[c] for c in COLUMNS) + "\n")


def candidates(path):
    kind = file_kind(path)
    text = (ROOT / path).read_text().splitlines()
    found = []
    for number, line in enumerate(text, start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")):
            continue
        for name, pattern, replacement in OPERATORS[kind]:
            for match in re.finditer(pattern, line):
                new = replacement(match) if callable(replacement) else replacement
                mutated = line[:match.start()] + new + line[match.end():]
                if mutated != line:
                    found.append((number, name, line, mutated))
    return found


def tracked(pattern):
    out = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True)
    return [p for p in out.stdout.split() if re.search(pattern, p) and file_kind(p) and check_for(p)]


def draw(args):
    table = Path(args.table)
    rows = read_table(table)
    rng = random.Random(args.seed)
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}

    # one row per group, so that a constraint fault is always among them
    groups = [r"^rtl/.*\.sv$", r"^(ipsc|ipsmodel)/.*\.py$", r"^constraints/.*\.lpf$"]
    groups += [r"^rtl/.*\.sv$"] * max(0, args.count - len(groups))
    for group in groups:
        files = sorted(tracked(group))
        if not files:
            sys.exit(f"no tracked file matches {group}")
        for _ in range(200):
            path = rng.choice(files)
            options = candidates(path)
            if not options:
                continue
            number, name, line, mutated = rng.choice(options)
            if (path, str(number), name) in taken:
                continue
            taken.add((path, str(number), name))
            rows.append({
                "id": "M%02d" % (len(rows) + 1), "file": path, "line": str(number),
                "operator": name, "original": line.strip(), "mutated": mutated.strip(),
                "check": check_for(path), "status": "drawn",
            })
            break
        else:
            sys.exit(f"could not draw a fault for {group}")
    write_table(table, rows)
    print(f"{table}: {len(rows)} rows")


def make_copy(work):
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=ROOT, capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(work)], input=archive.stdout, check=True)
    # uncommitted edits of tracked files are part of the tree under test
    diff = subprocess.run(["git", "diff", "HEAD", "--binary"], cwd=ROOT, capture_output=True, check=True)
    if diff.stdout:
        subprocess.run(["git", "apply", "--whitespace=nowarn"], cwd=work, input=diff.stdout, check=True)


def run(args):
    rows = read_table(Path(args.table))
    # a status may carry its reason after the word, such as "equivalent: ..."
    active = [r for r in rows if r["status"].split(":")[0] not in ("equivalent", "gone", "nobuild")]
    if len(active) < 3:
        sys.exit(f"only {len(active)} active mutants in {args.table}, at least 3 are required")
    if not any(r["file"].startswith("constraints/") for r in active):
        sys.exit("no active mutant in the constraints")
    work_root = Path(args.work)
    killed = survived = 0
    for row in active:
        work = work_root / row["id"]
        make_copy(work)
        target = work / row["file"]
        lines = target.read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            print(f"{row['id']} FAIL: line {row['line']} of {row['file']} no longer reads '{row['original']}'")
            survived += 1
            continue
        ending = "\n" if lines[index].endswith("\n") else ""
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["mutated"] + ending
        target.write_text("".join(lines))
        started = time.time()
        result = subprocess.run(row["check"], shell=True, cwd=work, capture_output=True, text=True,
                                timeout=args.timeout)
        elapsed = time.time() - started
        (work_root / f"{row['id']}.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            killed += 1
            print(f"{row['id']} caught by '{row['check']}' in {elapsed:.0f} s ({row['file']}:{row['line']} {row['operator']})")
        else:
            survived += 1
            print(f"{row['id']} FAIL: not caught by '{row['check']}' ({row['file']}:{row['line']} {row['operator']})")
        shutil.rmtree(work)
    print(f"{killed} passed, {survived} failed")
    return 1 if survived else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("--table", default="tests/mutants.tsv")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=3)
    r = sub.add_parser("run")
    r.add_argument("--table", default="tests/mutants.tsv")
    r.add_argument("--work", default="build/mutants")
    r.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
