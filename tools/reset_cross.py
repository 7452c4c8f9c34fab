#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VARIANTS = {"inline": 0, "sensor": 1}

# both datapath resets are registered from one ref_clk expression and assert at the same edge,
# which is checked on the netlist before they are merged
SAME_RESETS = {
    "u_clock_reset.verify_arst_n": "u_clock_reset.core_arst_n",
}

# cfg_release is set once the pll holds lock and only por_n clears it, which is checked on the
# netlist as an input that can only hold it or release it
POWER_ON_ONLY = ["u_clock_reset.cfg_release"]

# receivers meant to take a reset crossing, `*` standing for one name or index
INTENDED = [
    ("u_export_framer.byte_valid",
     "single flop that settles whether an export byte arrived before a verify_clk reset emptied "
     "the crossing"),
    ("u_export_framer.u_cut_sync.meta",
     "first flop of the synchronizer that carries the export cut"),
    ("u_control_regs.store_done",
     "single flop that settles a program-store write against store_room, which a verify_clk "
     "reset drops at any point of a core_clk cycle"),
    ("g_mac[*].u_mac.u_receive.stage_valid",
     "only flop that samples rd_valid of the receive FIFO, whose receive reset clears it at any "
     "point of a core_clk cycle"),
    ("g_mac[*].u_mac.u_receive.u_read_up_sync.meta",
     "first flop of the synchronizer that carries the receive FIFO's read side up level, whose "
     "inverse is the flush"),
    ("g_mac[*].u_mac.u_receive.fifo_open",
     "single flop that settles wr_ready of the receive FIFO for the event crossings, after a "
     "core_clk reset clears the write side at any point of an rx_clk cycle"),
    ("g_mac[*].u_mac.u_receive.fifo_room",
     "single flop that settles wr_ready and the level of the receive FIFO into the admission "
     "of a frame"),
    ("g_mac[*].u_mac.u_receive.refused",
     "single flop that settles a refused write, which the receive state acts on a cycle later"),
    ("u_control_regs.quiescent_settled",
     "single flop that settles quiescent, which a core_clk datapath reset clears at any point of "
     "a cycle, before the table write decision and the status word use it"),
    ("u_control_regs.clear_busy_settled",
     "single flop that settles the flow engine's clear flags for the status word"),
    ("u_control_regs.scan_index",
     "free-running index of the counter scan, in which every value is a legal slot; an index "
     "split by a datapath reset shifts the scan once, and the pass that reloads every slot after "
     "the reset starts when the index next passes 0"),
]

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
         "$dffsr", "$dffsre"}
ASYNC_INPUTS = ("ARST", "ALOAD", "SET", "CLR")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux"}
STATE_CELLS = {"DP16KD", "IDDRX1F", "ODDRX1F", "EHXPLLL", "$memwr_v2", "$scopeinfo"}


def elaborate(variant, rtl, out):
    yosys = shutil.which("yosys")
    if yosys is None:
        raise SystemExit("reset_cross: yosys not found")
    try:
        datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise SystemExit("reset_cross: yosys-config not found")
    sources = sorted(str(path) for path in rtl.glob("*.sv") if path.name != "ips_pkg.sv")
    json_path = out / f"{variant}.json"
    if json_path.exists():
        json_path.unlink()

    # the synthesis front end, stopped before any optimization that could merge registers
    script = (f"read_slang -D SYNTHESIS {datdir}/ecp5/cells_bb.v {rtl}/ips_pkg.sv {' '.join(sources)}"
              f" --top ips_top -G SENSOR={VARIANTS[variant]};"
              f" hierarchy -top ips_top; proc; flatten; opt_clean; write_json {json_path}")
    result = subprocess.run([yosys, "-q", "-l", str(out / f"{variant}.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit(f"reset_cross: yosys failed for {variant}")
    return json_path


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                module = json.load(handle)["modules"]["ips_top"]
            self.cells = module["cells"]
            self.netnames = module["netnames"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise SystemExit(f"reset_cross: cannot read {path}: {error}")

        self.driver = {}
        self.fanout = {}
        self.node_inputs = {}
        self.next_node = 0
        self.flops = []
        self.flop_of = {}
        self.registers = {}
        self.labels = None
        for name, cell in self.cells.items():
            try:
                self.add_cell(name, cell)
            except (KeyError, ValueError, TypeError, IndexError) as error:
                raise SystemExit(f"reset_cross: cell {name} ({cell.get('type')}) unreadable: {error}")

        if not any(flop["reset"] is not None for flop in self.flops):
            raise SystemExit(f"reset_cross: no flip-flop with an asynchronous reset in {path}")

    def connect(self, inputs, output):
        for bit in inputs:
            if isinstance(bit, int):
                self.fanout.setdefault(bit, []).append(output)
                self.node_inputs.setdefault(output, []).append(bit)

    def connect_all(self, inputs, outputs):
        self.next_node -= 1
        node = self.next_node
        self.connect(inputs, node)
        self.node_inputs.setdefault(node, [])
        for bit in outputs:
            self.connect([node], bit)

    def add_cell(self, name, cell):
        kind = cell["type"]
        ports = cell["connections"]
        directions = cell["port_directions"]
        for port, bits in ports.items():
            if directions[port] == "output":
                for index, bit in enumerate(bits):
                    self.driver[bit] = (name, port, index)

        if kind in FLOPS:
            self.add_flop(name, cell)
            return
        if kind in STATE_CELLS or (kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2)):
            return

        y = ports.get("Y", [])
        if kind in BITWISE and all(len(ports[p]) == len(y) for p in ("A", "B", "S") if p in ports):
            for index, bit in enumerate(y):
                self.connect([ports[p][index] for p in ("A", "B", "S") if p in ports], bit)
        elif kind in ("$mux", "$tribuf"):
            select = ports["S"] if kind == "$mux" else ports["EN"]
            for index, bit in enumerate(y):
                data = [ports["A"][index]] + ([ports["B"][index]] if "B" in ports else [])
                self.connect(data + select, bit)
        elif kind == "$pmux":
            for index, bit in enumerate(y):
                self.connect([ports["A"][index]] + ports["B"][index::len(y)] + ports["S"], bit)
        elif kind == "$bmux":
            for index, bit in enumerate(y):
                self.connect(ports["A"][index::len(y)] + ports["S"], bit)
        elif kind == "$demux":
            for index, bit in enumerate(y):
                self.connect([ports["A"][index % len(ports["A"])]] + ports["S"], bit)
        else:
            inputs = [b for p, bits in ports.items() if directions[p] == "input" for b in bits]
            outputs = [b for p, bits in ports.items() if directions[p] == "output" for b in bits]
            self.connect_all(inputs, outputs)

    def add_flop(self, name, cell):
        ports = cell["connections"]
        params = cell["parameters"]
        resets = [ports[p][0] for p in ASYNC_INPUTS if p in ports and isinstance(ports[p][0], int)]
        clock = (ports["CLK"][0], int(params.get("CLK_POLARITY", "1"), 2))
        register = name.replace("$flatten\\", "").replace("$driver$", "")
        for index, q in enumerate(ports["Q"]):
            inputs = [ports["D"][index]] + [ports[p][0] for p in ("EN", "SRST") if p in ports]
            flop = {"register": register, "bit": index, "width": len(ports["Q"]), "clock": clock,
                    "reset": resets[0] if resets else None, "inputs": inputs, "q": q}
            self.flops.append(flop)
            self.registers.setdefault(register, []).append(flop)
            if isinstance(q, int):
                self.flop_of[q] = flop

    def bit_name(self, bit):
        if self.labels is None:
            self.labels = {}
            for name, net in self.netnames.items():
                if net.get("hide_name"):
                    continue
                for index, each in enumerate(net["bits"]):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    best = self.labels.get(each)
                    if best is None or (label.count("."), len(label)) < (best.count("."), len(best)):
                        self.labels[each] = label
        return self.labels.get(bit, f"net {bit}")

    def structure(self, bit, memo):
        if not isinstance(bit, int):
            return bit
        if bit in memo:
            return memo[bit]
        memo[bit] = ("loop", bit)
        if bit in self.flop_of or bit not in self.driver:
            key = ("net", bit)
        else:
            name, port, index = self.driver[bit]
            cell = self.cells[name]
            if cell["type"] in STATE_CELLS or cell["type"].startswith("$mem"):
                key = ("net", bit)
            else:
                inputs = tuple((p, tuple(self.structure(b, memo) for b in bits))
                               for p, bits in sorted(cell["connections"].items())
                               if cell["port_directions"][p] == "input")
                key = (cell["type"], tuple(sorted(cell["parameters"].items())), port, index, inputs)
        memo[bit] = key
        return key


def flop_label(flop):
    if flop["width"] == 1:
        return flop["register"]
    return f"{flop['register']}[{flop['bit']}]"


def find_flop(netlist, label):
    for flop in netlist.flops:
        if flop_label(flop) == label:
            return flop
    raise SystemExit(f"reset_cross: declared reset {label} is not in the netlist")


def check_declarations(netlist):
    memo = {}
    for label, same in SAME_RESETS.items():
        first, second = find_flop(netlist, label), find_flop(netlist, same)
        if (first["clock"] != second["clock"] or first["reset"] != second["reset"]
                or netlist.structure(first["inputs"][0], memo) != netlist.structure(second["inputs"][0], memo)):
            raise SystemExit(f"reset_cross: {label} and {same} no longer take the same logic")

    for label in POWER_ON_ONLY:
        flop = find_flop(netlist, label)
        name, port, index = netlist.driver.get(flop["inputs"][0], (None, None, None))
        cell = netlist.cells.get(name, {})
        if cell.get("type") != "$mux" or len(flop["inputs"]) != 1:
            raise SystemExit(f"reset_cross: {label} is no longer set once after power-on")
        choices = {cell["connections"]["A"][index], cell["connections"]["B"][index]}
        if choices != {flop["q"], "1"}:
            raise SystemExit(f"reset_cross: {label} is no longer set once after power-on")


class ResetOrigins:
    # the registers and inputs whose change can assert a reset net
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.stage_memo = {}

    def synchronizer_stage(self, flop):
        key = id(flop)
        if key not in self.stage_memo:
            self.stage_memo[key] = False
            data = flop["inputs"][0]
            previous = self.netlist.flop_of.get(data) if isinstance(data, int) else None
            self.stage_memo[key] = len(flop["inputs"]) == 1 and (
                not isinstance(data, int)
                or (previous is not None and previous["clock"] == flop["clock"]
                    and previous["reset"] == flop["reset"] and self.synchronizer_stage(previous)))
        return self.stage_memo[key]

    def of_bit(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        flop = self.netlist.flop_of.get(bit)
        if flop is not None:
            origins = set(self.of_bit(flop["reset"]))
            label = flop_label(flop)
            if not self.synchronizer_stage(flop) and label not in POWER_ON_ONLY:
                origins.add(SAME_RESETS.get(label, label))
        elif bit not in self.netlist.node_inputs:
            origins = {self.netlist.bit_name(bit)}
        else:
            origins = set()
            pending = list(self.netlist.node_inputs[bit])
            seen = set()
            while pending:
                item = pending.pop()
                if item in seen:
                    continue
                seen.add(item)
                if item < 0:
                    pending.extend(self.netlist.node_inputs[item])
                else:
                    origins |= self.of_bit(item)
        self.memo[bit] = frozenset(origins)
        return self.memo[bit]


def propagate(netlist, origins):
    classes = {}
    mask = {}
    for flop in netlist.flops:
        if flop["reset"] is None or not isinstance(flop["q"], int):
            continue
        index = classes.setdefault((flop["clock"], origins.of_bit(flop["reset"])), len(classes))
        mask[flop["q"]] = mask.get(flop["q"], 0) | (1 << index)

    pending = list(mask)
    while pending:
        item = pending.pop()
        value = mask[item]
        for target in netlist.fanout.get(item, ()):
            old = mask.get(target, 0)
            if value | old != old:
                mask[target] = value | old
                pending.append(target)
    return {index: key for key, index in classes.items()}, mask


def source_registers(netlist, bits, wanted):
    found = set()
    pending = [bit for bit in bits if isinstance(bit, int)]
    seen = set()
    while pending:
        item = pending.pop()
        if item in seen:
            continue
        seen.add(item)
        flop = netlist.flop_of.get(item)
        if flop is not None:
            if wanted(flop):
                found.add(flop["register"])
        else:
            pending.extend(netlist.node_inputs.get(item, ()))
    return sorted(found, key=natural_key)


def check(json_path):
    netlist = Netlist(json_path)
    check_declarations(netlist)
    origins = ResetOrigins(netlist)
    classes, mask = propagate(netlist, origins)

    crossings = {}
    for flop in netlist.flops:
        if flop["reset"] is None:
            continue
        own = origins.of_bit(flop["reset"])
        value = 0
        for bit in flop["inputs"]:
            if isinstance(bit, int):
                value |= mask.get(bit, 0)
        index = 0
        while value:
            clock, source = classes[index]
            if value & 1 and clock == flop["clock"] and not source <= own:
                entry = crossings.setdefault(flop["register"], {"resets": set(), "classes": set()})
                entry["resets"] |= source - own
                entry["classes"].add(classes[index])
            value >>= 1
            index += 1

    for register, entry in crossings.items():
        flops = netlist.registers[register]
        entry["clock"] = netlist.bit_name(flops[0]["clock"][0])
        entry["sources"] = source_registers(
            netlist, [bit for flop in flops for bit in flop["inputs"]],
            lambda other: other["reset"] is not None
            and (other["clock"], origins.of_bit(other["reset"])) in entry["classes"])
    return crossings


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", r"[^.\]]*") + r"\Z")


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def report(variant, crossings, used):
    failures = 0
    print(f"{variant}: {len(crossings)} receivers of a reset that their own reset does not imply")
    for register in sorted(crossings, key=natural_key):
        entry = crossings[register]
        reason = None
        for pattern, text in INTENDED:
            if pattern_regex(pattern).match(register):
                reason = text
                used.add(pattern)
        failures += reason is None
        print(f"  {'intended' if reason else 'FAIL':8s}  {register} ({entry['clock']})")
        print(f"            reset {', '.join(sorted(entry['resets'], key=natural_key))}"
              f" through {', '.join(entry['sources'])}")
    print(f"{variant}: {failures} failing, {len(crossings) - failures} intended")
    return failures


def main():
    parser = argparse.ArgumentParser(prog="reset_cross.py")
    parser.add_argument("--variant", choices=["inline", "sensor", "both"], default="both")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "reset_cross")
    parser.add_argument("--rtl", type=Path, default=Path(os.environ.get("RTL_DIR", ROOT / "rtl")))
    parser.add_argument("--json", type=Path, help="check this netlist instead of elaborating the RTL")
    args = parser.parse_args()

    start = time.monotonic()
    if args.json:
        netlists = {args.json.stem: args.json}
    else:
        args.work.mkdir(parents=True, exist_ok=True)
        variants = list(VARIANTS) if args.variant == "both" else [args.variant]
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {v: pool.submit(elaborate, v, args.rtl.resolve(), args.work) for v in variants}
            netlists = {v: job.result() for v, job in jobs.items()}

    failures = 0
    used = set()
    for variant, json_path in netlists.items():
        failures += report(variant, check(json_path), used)

    # an entry that no longer matches could hide a new receiver of the same name later
    for pattern, _ in INTENDED:
        if pattern not in used:
            print(f"  FAIL      intended receiver {pattern} matches no receiver")
            failures += 1

    print(f"reset_cross: {time.monotonic() - start:.1f} s")
    if failures:
        print(f"FAIL reset_cross: {failures} failing")
        return 1
    print("PASS reset_cross")
    return 0


if __name__ == "__main__":
    sys.exit(main())
