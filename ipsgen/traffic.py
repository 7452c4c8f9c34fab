import argparse
import json
import os
import sys

from ipsmodel.rules import load_rules

from .frames import write_ports
from .scenarios import SCENARIOS, build


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m ipsgen.traffic")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--scenario", required=True, choices=sorted(SCENARIOS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--variant", choices=("inline", "sensor"), default="inline",
                        help="sets the rule load of the load scenario")
    parser.add_argument("--frames", type=int, help="frames per port where the scenario has a length")
    parser.add_argument("--flows", type=int, help="flows of the churn scenario")
    parser.add_argument("--limit", type=int, help="rules, cases or crafted buckets to use")
    parser.add_argument("--rate", type=float, help="programs per KB of the load scenario")
    args = parser.parse_args(argv)

    rules = load_rules(args.rules)
    if not rules.rules:
        print(f"{args.rules}: no accepted rule", file=sys.stderr)
        return 2
    traffic = build(args.scenario, rules, args.seed, args.variant, args)
    if not any(traffic.ports):
        print(f"scenario {args.scenario} made no frame from {args.rules}", file=sys.stderr)
        return 2
    write_ports(args.out, traffic.ports, f"scenario {args.scenario} seed {args.seed}")
    description = traffic.describe()
    description["rules"] = os.path.basename(args.rules)
    with open(os.path.join(args.out, "scenario.json"), "w", encoding="ascii") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    print(f"{args.scenario}: frames per port {description['frames']}")
    for name, value in description["notes"].items():
        print(f"  {name}: {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
