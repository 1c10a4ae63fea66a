#!/usr/bin/env python3
# Static drop of both levels added
import argparse
import os
import re
import sys

NAME = "drop_sum"
NETS = ("VDD", "VSS")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
COPY = re.compile(r"^copy (\S+) (\S+) box ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) feeds VDD (\d+) VSS (\d+)$")
WORST = re.compile(r"^worst drop (\S+) (VDD|VSS) ([\d.]+) mV, ([\d.]+)% of ([\d.]+) V, budget ([\d.]+)%, at (.+)$")
OVER = re.compile(r"^over the partition's share on (\S+ (?:VDD|VSS)(?:, \S+ (?:VDD|VSS))*): (.+)$")


class InputError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_port_report(path, supply):
    """Copies of the partition with their box in the top, and each copy's worst drop per net."""
    if not os.path.isfile(path):
        raise InputError(f"missing partition report {path}")
    copies = {}
    drops = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if not line.strip() or line.startswith("#"):
            continue
        match = COPY.match(line)
        if match:
            name = match[1]
            copies[name] = tuple(float(value) for value in match.group(3, 4, 5, 6))
            continue
        match = WORST.match(line)
        if match:
            name, net = match[1], match[2]
            if abs(float(match[5]) - supply) > 1e-6:
                raise InputError(f"{path}:{number}: supply {match[5]} V, expected {supply} V")
            drops[(name, net)] = (float(match[3]) * 1e-3, match[7])
            continue
        match = OVER.match(line)
        if match:
            say(f"note: the partition report finds its stand-in over the partition's share on {match[1]}")
            continue
        raise InputError(f"{path}:{number}: unreadable line: {line}")
    if not copies:
        raise InputError(f"{path} lists no copy of the partition")
    for name in copies:
        for net in NETS:
            if (name, net) not in drops:
                raise InputError(f"{path} gives no {net} drop for {name}")
    for name, net in drops:
        if name not in copies:
            raise InputError(f"{path} gives a drop for {name}, which it lists as no copy")
    return copies, drops


def read_top_voltages(path, net, supply):
    """Drop of every node in the top's voltage file: instance, x, y, drop."""
    if not os.path.isfile(path):
        raise InputError(f"missing top voltage file {path}")
    nodes = []
    with open(path) as handle:
        if handle.readline().strip() != HEADER:
            raise InputError(f"{path} does not start with the solver's header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable line: {line.strip()}") from None
            drop = supply - voltage if net == "VDD" else voltage
            nodes.append((fields[0], x, y, drop))
    if not nodes:
        raise InputError(f"{path} holds no node")
    return nodes


def main():
    parser = argparse.ArgumentParser(description="Add the top's drop over each partition copy to the partition's own.")
    parser.add_argument("--port", required=True, help="the partition's drop report (drop_port_6_final.rpt)")
    parser.add_argument("--top", required=True, help="prefix of the top's voltage files, to which _VDD.csv and _VSS.csv are added")
    parser.add_argument("--supply", type=float, default=0.63, help="supply voltage (V)")
    parser.add_argument("--budget", type=float, default=3.0, help="budget of each rail across both levels (%%)")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()

    try:
        say(f"read {args.port}")
        copies, port_drops = read_port_report(args.port, args.supply)
        top_nodes = {}
        for net in NETS:
            path = f"{args.top}_{net}.csv"
            say(f"read {path}")
            top_nodes[net] = read_top_voltages(path, net, args.supply)
    except InputError as error:
        say(f"error: {error}")
        return 2

    # Take the worst top node at or inside each copy's box, the copy's own
    # supply pin node among them
    lines = [
        f"# Static drop of both levels added, at SS ({args.supply:.2f} V), budget {args.budget:.1f}% a rail",
        f"# Written by scripts/drop_sum.py from {args.port} and {args.top}_VDD.csv, _VSS.csv",
        "# top: worst top node at or inside the copy's box; partition: the copy's worst node. The sum",
        "# adds two worst cases wherever they lie, so it is conservative. The top's file holds instance",
        "# pins only, so over a copy it has the copy's supply pin node, which the solver ties to all",
        "# of the copy's M6 pins: the top figure is the drop at that node, not at the worst M7 node",
        f"{'copy':8} {'net':4} {'top mV':>7} {'nodes':>6} {'partition mV':>13} {'sum mV':>7} {'sum %':>6}  verdict",
    ]
    over = []
    for name, (x0, y0, x1, y1) in sorted(copies.items()):
        for net in NETS:
            inside = [node for node in top_nodes[net] if x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
            if not any(node[0] == name for node in inside):
                say(f"error: the top's {net} voltage file has no supply pin node of {name} inside its box")
                return 2
            top_drop = max(node[3] for node in inside)
            port_drop = port_drops[(name, net)][0]
            total = top_drop + port_drop
            percent = 100 * total / args.supply
            verdict = "ok" if percent <= args.budget else "OVER"
            if verdict == "OVER":
                over.append(f"{name} {net}")
            lines.append(f"{name:8} {net:4} {top_drop * 1e3:7.2f} {len(inside):6d} {port_drop * 1e3:13.2f} "
                         f"{total * 1e3:7.2f} {percent:6.2f}  {verdict}")
    # Bound each rail by the top's worst node anywhere, for information
    for net in NETS:
        worst = max(top_nodes[net], key=lambda node: node[3])
        port_worst = max(drop for (name, port_net), (drop, node) in port_drops.items() if port_net == net)
        total = worst[3] + port_worst
        lines.append(f"# bound {net}: top's worst node {worst[3] * 1e3:.2f} mV at {worst[0]} ({worst[1]:.3f}, "
                     f"{worst[2]:.3f}) plus the partition's worst {port_worst * 1e3:.2f} mV: "
                     f"{total * 1e3:.2f} mV, {100 * total / args.supply:.2f}%, not judged")
    lines.append(f"result: {'FAIL, over the budget on ' + ', '.join(over) if over else 'PASS'}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
