import argparse
import json
import os
import sys


def read_log(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def read_counters(path):
    with open(path) as handle:
        return {name: int(value) for name, value in (line.split() for line in handle if line.strip())}


def check(notes, log, counters):
    """Lines that show whether each repetition of reinstallblock reached its condition in an operation
    log, and the problems found."""
    places = {}
    for number, fields in enumerate(log):
        if fields[0] in ("L", "W", "B"):
            places.setdefault((fields[0], int(fields[1]), int(fields[2]) & 0xFFFF), []).append(number)

    def first(kind, port, index):
        found = places.get((kind, port, index & 0xFFFF))
        return found[0] if found else None

    def status(port, index):
        line = first("L", port, index)
        return "missing" if line is None else log[line][3]

    report = []
    problems = []
    for number, entry in enumerate(notes["repetitions"]):
        port = entry["port"]
        label = f"repetition {number} ({entry['installs']} installs, port {port})"
        wanted = [("install", entry["install"], "NEW"), ("drop", entry["drop"], "HIT"), ("syn", entry["syn"], "NEW")]
        wanted += [("later", index, "HIT") for index in entry["later"]]
        for name, index, expected in wanted:
            found = status(port, index)
            if found != expected:
                problems.append(f"{label}: lookup of the {name} segment (frame {index}) {found}, not {expected}")

        install = first("L", port, entry["install"])
        restart = first("L", port, entry["syn"])
        between = None
        if install is not None and restart is not None:
            between = sum(1 for fields in log[install + 1:restart] if fields[0] == "L" and fields[3] == "NEW")
            if between != entry["installs"]:
                problems.append(f"{label}: {between} installs between the install and the syn")

        # the block must come after the write-back that restarted the record
        writeback = first("W", port, entry["syn"])
        block = first("B", port, entry["drop"])
        late = None
        if writeback is None or block is None:
            problems.append(f"{label}: {'no write-back of the syn' if writeback is None else 'no block of the drop'}")
        else:
            late = block - writeback
            if late <= 0:
                problems.append(f"{label}: block of the drop {-late} log lines before the syn's write-back")
        report.append(f"{label}: {between} installs between, block {late} log lines after the syn's write-back")

    for name, expected in (("installs", notes["installs"]), ("evictions", notes["evictions"]),
                           ("refused", 0), ("busy", 0)):
        found = counters.get(f"flow.{name}")
        if found != expected:
            problems.append(f"flow.{name} {found}, expected {expected}")
    return report, problems


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m ipsgen.reinstall",
                                     description="checks the flow log of a reinstall-block run")
    parser.add_argument("folder", help="run folder with traffic/ and device/")
    args = parser.parse_args(argv)

    try:
        with open(os.path.join(args.folder, "traffic", "scenario.json")) as handle:
            notes = json.load(handle)["notes"]
        log = read_log(os.path.join(args.folder, "device", "oplog.txt"))
        counters = read_counters(os.path.join(args.folder, "device", "counters.txt"))
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 2
    if "repetitions" not in notes:
        print("FAIL the traffic is not of scenario reinstallblock")
        return 2

    report, problems = check(notes, log, counters)
    for line in report:
        print(line)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"flow.installs {counters.get('flow.installs')}, flow.evictions {counters.get('flow.evictions')}")

    # each repetition and the counters pass or fail as one
    subjects = [line.split(":")[0] for line in report] + ["counters"]
    failed = {problem.split(":")[0] if problem.startswith("repetition") else "counters" for problem in problems}
    print(f"{len(subjects) - len(failed)} passed, {len(failed)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
