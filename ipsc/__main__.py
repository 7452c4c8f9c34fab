import argparse
import os
import sys

from .compiler import compile_rules, write_report, write_rules, write_tables


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m ipsc")
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("compile", help="compile a rule file into the engine tables")
    build.add_argument("rules")
    build.add_argument("--variant", choices=("inline", "sensor"), required=True)
    build.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    try:
        with open(args.rules, encoding="latin-1") as source:
            lines = source.read().splitlines()
    except OSError as failure:
        print(f"ipsc: {failure}", file=sys.stderr)
        return 2

    result = compile_rules(lines, args.variant)
    os.makedirs(args.out, exist_ok=True)
    write_tables(result, args.out)
    write_rules(result, args.out)
    summary = write_report(result, args.out, args.rules)

    print(f"ipsc: {summary['accepted']} rules accepted, {summary['rejected']} rejected, "
          f"store {summary['store']}, {summary['fingerprints']} fingerprints, "
          f"matcher {summary['matcher']}")
    for entry in result.rejected:
        name = f"sid {entry.sid}" if entry.sid is not None else f"line {entry.line}"
        print(f"ipsc: rejected {name}: {entry.reason}", file=sys.stderr)
    if result.overflow:
        sids = " ".join(str(entry.sid) for entry in result.overflow)
        print(f"ipsc: {len(result.overflow)} rules do not fit the {args.variant} tables, sids {sids}",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
