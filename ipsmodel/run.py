import argparse
import sys
import time

from .compare import load_inputs, read_log
from .device import write_outputs
from .model import LogError, Model
from .packet import PORTS, TrafficError
from .schedule import synthesize


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m ipsmodel.run")
    parser.add_argument("--variant", required=True, choices=("inline", "sensor"))
    parser.add_argument("--rules", required=True)
    parser.add_argument("--traffic", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--log", help="operation log written by the testbench")
    source.add_argument("--make-log", help="write a plausible operation log here instead")
    parser.add_argument("--skew", default="0,0,0,0", help="port start offsets in byte times")
    parser.add_argument("--clear-at", type=int, help="byte time of a flow-table clear")
    parser.add_argument("--disabled")
    parser.add_argument("--rules-after")
    parser.add_argument("--exclude")
    parser.add_argument("--overload-drop", action="store_true")
    parser.add_argument("--out", required=True, help="directory for the expected device outputs")
    args = parser.parse_args(argv)

    started = time.time()
    try:
        ruleset, reloaded, ports = load_inputs(args)
    except (OSError, TrafficError) as error:
        print(f"ERROR {error}")
        return 2
    model = Model(args.variant, ruleset, ports, args.overload_drop, reloaded=reloaded)
    try:
        if args.log:
            model.replay(read_log(args.log))
        else:
            skew = [int(v) for v in args.skew.split(",")]
            if len(skew) != PORTS:
                parser.error("--skew needs four values")
            lines = synthesize(model, skew, args.clear_at)
            with open(args.make_log, "w", encoding="ascii") as handle:
                handle.write("\n".join(lines) + "\n")
    except LogError as error:
        print(f"ERROR {error}")
        return 2
    for message in model.errors:
        print(f"FAIL log: {message}")

    outputs = model.outputs()
    counters = model.counters()
    write_outputs(args.out, model, outputs, counters)
    frames = sum(len(f) for f in ports)
    alerts = sum(len(a) for _, a in outputs.alerts)
    steps = max((f.result.steps for p in ports for f in p), default=0)
    print(f"rules {len(ruleset.rules)} accepted, {len(ruleset.rejected)} rejected")
    print(f"frames {frames}, inspected {len(outputs.verdicts)}, alerts {alerts}, "
          f"flagged {sum(1 for _, v in outputs.verdicts if v.alerted)}, "
          f"dropped {sum(1 for _, v in outputs.verdicts if v.drop)}, "
          f"incomplete {sum(1 for _, v in outputs.verdicts if v.incomplete)}, "
          f"transmitted {sum(len(t) for t in outputs.transmit)}, most steps {steps}")
    inspected = [f for p in ports for f in p if f.inspected and f.result.verdict]
    payload = sum(len(f.payload) for f in inspected)
    dispatched = sum(f.result.dispatched for f in inspected)
    print(f"programs dispatched {dispatched}, payload {payload} bytes, "
          f"{1024 * dispatched / max(payload, 1):.1f} programs per KB")
    print("flow " + ", ".join(f"{k} {v}" for k, v in model.table.counters.items()))
    for port in range(PORTS):
        print(f"port {port} " + ", ".join(
            f"{name} {counters[f'parser{port}.{name}']}"
            for name in ("frames", "inspected", "uninspected", "bad_frames", "in_order",
                         "out_of_order", "new_flows", "flow_refused", "blocked_frames",
                         "hit_overflows")))
    print(f"model time {time.time() - started:.1f} s")
    return 1 if model.errors else 0


if __name__ == "__main__":
    sys.exit(main())
