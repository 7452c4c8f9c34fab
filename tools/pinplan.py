#!/usr/bin/env python3
"""Assign every ips_top port to a CABGA756 pin of its bank and write the LPF."""

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA756"

VCCIO = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS25", 3: "LVCMOS25",
         4: "LVCMOS33", 6: "LVCMOS25", 7: "LVCMOS25"}

PHY_BANK = {0: 7, 1: 6, 2: 2, 3: 3}

CLOCKS_MHZ = {"osc_25m": 25.0, "usb_clk": 60.0,
              **{f"rgmii_rxc[{p}]": 125.0 for p in range(4)}}


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def plan():
    """Signals per bank in placement order, with the pin function each clock needs."""
    groups = []
    for port, bank in PHY_BANK.items():
        signals = [f"rgmii_rxc[{port}]"]
        signals += [f"rgmii_rxd[{4 * port + i}]" for i in range(4)]
        signals += [f"rgmii_rx_ctl[{port}]", f"rgmii_txc[{port}]"]
        signals += [f"rgmii_txd[{4 * port + i}]" for i in range(4)]
        signals += [f"rgmii_tx_ctl[{port}]", f"phy_mdc[{port}]", f"phy_mdio[{port}]",
                    f"phy_rst_n[{port}]"]
        if port == 0:
            signals += ["osc_25m", "heartbeat"]
        groups.append((bank, signals))

    groups.append((0, [f"sram_dq[{i}]" for i in range(36)] + ["sram_clk[0]"]
                   + [f"sram_addr[{i}]" for i in range(15)]))
    groups.append((1, [f"sram_dq[{i}]" for i in range(36, 72)] + ["sram_clk[1]"]
                   + [f"sram_addr[{i}]" for i in range(15, 19)]
                   + ["sram_we_n", "sram_adv_n", "sram_ce_n"]))
    groups.append((4, ["usb_clk"] + bits("usb_data", 8)
                   + ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n",
                      "usb_siwu_n"]))

    fixed_function = {"osc_25m": "ULC_GPLL0T_IN"}
    for port, bank in PHY_BANK.items():
        fixed_function[f"rgmii_rxc[{port}]"] = f"PCLKT{bank}_0"
    return groups, fixed_function


def top_ports():
    """Port bits of ips_top as synthesis names them (packed arrays flattened)."""
    text = (ROOT / "rtl" / "ips_top.sv").read_text()
    header = text[text.index(") (") + 3:text.index(");")]
    ports = []
    for line in header.splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.match(r"(input|output|inout)\s+(?:logic|wire)\s*((?:\[[^\]]+\])*)\s*(\w+)$", line)
        if not match:
            sys.exit(f"pinplan: cannot read port declaration '{line}'")
        width = 1
        for high, low in re.findall(r"\[(\d+):(\d+)\]", match.group(2)):
            width *= int(high) - int(low) + 1
        ports += bits(match.group(3), width)
    return ports


def load_pins():
    database = json.loads(DATABASE.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for pin, loc in database["packages"][PACKAGE].items():
        info = meta[(loc["row"], loc["col"], loc["pio"])]
        pins[pin] = {"bank": info["bank"], "function": info.get("function", ""),
                     "order": (loc["row"], loc["col"], loc["pio"])}
    return pins


def assign(pins, overrides):
    groups, fixed_function = plan()
    by_function = {info["function"]: pin for pin, info in pins.items() if info["function"]}
    placed = {}
    bank_of = {}

    for bank, signals in groups:
        for signal in signals:
            bank_of[signal] = bank
    for signal, pin in overrides.items():
        placed[signal] = pin
    for signal, function in fixed_function.items():
        if signal not in placed:
            placed[signal] = by_function[function]

    # general pins in edge order, pins with a clock or reference function last
    taken = set(placed.values())
    for bank, signals in groups:
        free = sorted((pin for pin, info in pins.items()
                       if info["bank"] == bank and pin not in taken),
                      key=lambda pin: (pins[pin]["function"] != "", pins[pin]["order"]))
        for signal in signals:
            if signal in placed:
                continue
            if not free:
                sys.exit(f"pinplan: bank {bank} has no pin left for {signal}")
            placed[signal] = free.pop(0)
            taken.add(placed[signal])
    return placed, bank_of, fixed_function


def check(ports, placed, bank_of, fixed_function, pins, dropped):
    errors = []
    for signal in dropped:
        placed.pop(signal, None)
    for port in ports:
        if port not in placed:
            errors.append(f"{port} has no pin")
    for signal in placed:
        if signal not in ports:
            errors.append(f"{signal} is not a port of ips_top")
    users = {}
    for signal, pin in placed.items():
        users.setdefault(pin, []).append(signal)
        if pin not in pins:
            errors.append(f"{signal} on {pin}, which is not a {PACKAGE} user pin")
            continue
        if pins[pin]["bank"] != bank_of.get(signal):
            errors.append(f"{signal} on {pin} in bank {pins[pin]['bank']}, "
                          f"planned for bank {bank_of.get(signal)}")
        # an RXC may use either PCLKT pin of its bank
        needed = fixed_function.get(signal, "")
        if needed.startswith("PCLKT"):
            needed = needed.rstrip("0123456789")
        if needed and not pins[pin]["function"].startswith(needed):
            errors.append(f"{signal} on {pin} ({pins[pin]['function'] or 'general'}), "
                          f"needs a {needed} pin")
    for pin, signals in users.items():
        if len(signals) > 1:
            errors.append(f"{pin} used by {', '.join(signals)}")
    return errors


def lpf_text(ports, placed, pins):
    lines = ["# generated by tools/pinplan.py, do not edit", ""]
    lines.append("# clocks")
    for clock, mhz in CLOCKS_MHZ.items():
        lines.append(f'FREQUENCY PORT "{clock}" {mhz:.1f} MHZ;')
    for bank in sorted(VCCIO):
        members = [port for port in ports if pins[placed[port]]["bank"] == bank]
        if not members:
            continue
        lines += ["", f"# bank {bank}, {VCCIO[bank]}"]
        for port in members:
            lines.append(f'LOCATE COMP "{port}" SITE "{placed[port]}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={VCCIO[bank]};')
    return "\n".join(lines) + "\n"


def rst_table(ports, placed, pins):
    rows = [(port, placed[port], str(pins[placed[port]]["bank"]),
             pins[placed[port]]["function"] or "general") for port in ports]
    widths = [max(len(row[i]) for row in rows + [("Signal", "Pin", "Bank", "Function")])
              for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(("Signal", "Pin", "Bank", "Function"),
                                                       widths)).rstrip(), rule]
    out += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "ips.lpf"))
    parser.add_argument("--check", action="store_true",
                        help="fail unless the LPF on disk matches the plan")
    parser.add_argument("--rst", action="store_true", help="print the pin table")
    parser.add_argument("--pin", action="append", default=[], metavar="SIGNAL=PIN",
                        help="place a signal on a given pin (board changes)")
    parser.add_argument("--drop", action="append", default=[], metavar="SIGNAL",
                        help="leave a signal unplaced")
    args = parser.parse_args()

    overrides = dict(item.split("=", 1) for item in args.pin)
    pins = load_pins()
    ports = top_ports()
    placed, bank_of, fixed_function = assign(pins, overrides)
    errors = check(ports, placed, bank_of, fixed_function, pins, args.drop)
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        sys.exit(1)

    text = lpf_text(ports, placed, pins)
    if args.rst:
        sys.stdout.write(rst_table(ports, placed, pins))
    elif args.check:
        if Path(args.lpf).read_text() != text:
            sys.exit(f"pinplan: {args.lpf} differs from the plan")
    else:
        Path(args.lpf).write_text(text)
    print(f"pinplan: {len(ports)} ports placed", file=sys.stderr)


if __name__ == "__main__":
    main()
