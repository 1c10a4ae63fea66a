#!/usr/bin/env python3
# Top-level bus check against the bus plan
import argparse
import datetime
import hashlib
import heapq
import os
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

NAME = "bus_plan"
PORTS = 4
LANES = 4

# Planned figures of each bus. Flops count the registers between the source
# and the sink, so the lane receiver's and the partition's own pin registers,
# which end a bus, are not counted. Layers list the routing layers above M3,
# since every cell pin is reached on M1 to M3. Widths are for one instance of
# a bus, so the 164 lane input bits are 41 a lane, and lanes out include
# dn_ready. Lengths are the floorplan's estimates and a numeric repeater
# count is the planned buffer; both only raise a note
PLAN = {
    "lanes in": {"width": 41, "length_um": {0: 10, 1: 10, 2: 70, 3: 70}, "layers": {"M4", "M5", "M6", "M7"},
                 "flops": 0, "repeaters": "placed"},
    "payload": {"width": 144, "length_um": 95, "layers": {"M4", "M5", "M6", "M7"},
                "flops": 1, "repeaters": "placed"},
    "configuration": {"width": 46, "length_um": {0: 250, 1: 250, 2: 100, 3: 100}, "layers": {"M4", "M5", "M6", "M7"},
                      "flops": {0: 1, 1: 1, 2: 0, 3: 0}, "repeaters": "placed"},
    "status": {"width": 37, "length_um": {0: 250, 1: 250, 2: 100, 3: 100}, "layers": {"M4", "M5", "M6", "M7"},
               "flops": {0: 1, 1: 1, 2: 0, 3: 0}, "repeaters": "placed"},
    "lanes out": {"width": 162, "length_um": 4, "layers": {"M4"}, "flops": 0, "repeaters": 1},
}
BUSES = list(PLAN)
PLAN_FIELDS = ["bus", "instance", "width", "length_um", "layers", "flops", "repeaters"]
LOCAL_LAYERS = {"M1", "M2", "M3"}
LENGTH_MARGIN = 1.5

# A top wire ends on a partition pin a little inside the outline, so each
# pin shape is widened by this much before wire inside an outline counts
PIN_LANDING_UM = 0.05

SPEC_BEGIN = ".. begin bus_plan.py table"
SPEC_END = ".. end bus_plan.py table"


class CheckError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def planned(value, index):
    return value[index] if isinstance(value, dict) else value


def instance_label(bus, index):
    return f"lane{index}" if bus == "lanes in" else f"u_port{index}"


def bus_instances():
    return [(bus, index) for bus in BUSES for index in range(LANES if bus == "lanes in" else PORTS)]


# Plan tables

def builtin_plan():
    plan = {}
    for bus, index in bus_instances():
        figures = PLAN[bus]
        plan[(bus, index)] = {"width": figures["width"], "length_um": planned(figures["length_um"], index),
                              "layers": set(figures["layers"]), "flops": planned(figures["flops"], index),
                              "repeaters": figures["repeaters"]}
    return plan


def plan_text(plan):
    lines = ["# Bus plan of scripts/bus_plan.py, written by bus_plan.py --print-plan",
             " ".join(PLAN_FIELDS)]
    for bus, index in bus_instances():
        entry = plan[(bus, index)]
        lines.append(f"{bus.replace(' ', '-'):14} {instance_label(bus, index):8} {entry['width']:>4} "
                     f"{entry['length_um']:>4} {','.join(sorted(entry['layers'])):12} {entry['flops']:>2} "
                     f"{entry['repeaters']}")
    return "\n".join(lines) + "\n"


def read_plan(path):
    """Read a plan table in the --print-plan format; every bus instance must be given once."""
    if not os.path.isfile(path):
        raise CheckError(f"missing plan table {path}")
    rows = [line.split() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.lstrip().startswith("#")]
    if not rows or rows[0] != PLAN_FIELDS:
        raise CheckError(f"{path}: first line is not '{' '.join(PLAN_FIELDS)}'")
    labels = {(bus.replace(" ", "-"), instance_label(bus, index)): (bus, index) for bus, index in bus_instances()}
    plan = {}
    for fields in rows[1:]:
        if len(fields) != len(PLAN_FIELDS) or (fields[0], fields[1]) not in labels:
            raise CheckError(f"{path}: unreadable line {' '.join(fields)}")
        key = labels[(fields[0], fields[1])]
        if key in plan:
            raise CheckError(f"{path}: {fields[0]} {fields[1]} given twice")
        layers = set(fields[4].split(","))
        if not all(re.fullmatch(r"M[1-9]", layer) for layer in layers):
            raise CheckError(f"{path}: unreadable layers {fields[4]}")
        try:
            plan[key] = {"width": int(fields[2]), "length_um": int(fields[3]), "layers": layers,
                         "flops": int(fields[5]),
                         "repeaters": fields[6] if fields[6] == "placed" else int(fields[6])}
        except ValueError:
            raise CheckError(f"{path}: unreadable line {' '.join(fields)}") from None
    missing = [f"{bus} {instance_label(bus, index)}" for bus, index in bus_instances() if (bus, index) not in plan]
    if missing:
        raise CheckError(f"{path}: no line for {', '.join(missing)}")
    return plan


# Database helpers

def plain(name):
    return name.replace("\\", "")


def unit_of(inst):
    """Name the top-level unit that a cell belongs to, or None for a cell the flow added."""
    name = plain(inst.getName())
    return name.split("/", 1)[0] if "/" in name else None


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB\d|CKINV|CKBUF)", inst.getMaster().getName()) is not None


def is_flow_repeater(inst):
    """Tell a buffer or inverter that the flow inserted from one that synthesis made (named _123_)."""
    return is_repeater(inst) and re.fullmatch(r"_\d+_", plain(inst.getName()).rsplit("/", 1)[-1]) is None


def is_flop(inst):
    return re.match(r"(DFF|SDF)", inst.getMaster().getName()) is not None


def is_partition(inst):
    return inst.getMaster().getName() == "mstb_port"


def term_shapes(term):
    """Pin shapes of an instance pin or a port as (layer, box) pairs in database units."""
    if hasattr(term, "getInst"):
        return [(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                for layer, box in term.getGeometries()]
    return [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            for pin in term.getBPins() for box in pin.getBoxes()]


def term_name(term):
    if hasattr(term, "getInst"):
        return f"{plain(term.getInst().getName())}/{term.getMTerm().getName()}"
    return plain(term.getName())


def wire_steps(net):
    """Walk a net's routed wire as (via or not, layer before, layer after, point before, point after)."""
    import odb
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        layer = path.layer.getName()
        point = (path.point.getX(), path.point.getY())
        while paths.getNextShape(shape):
            next_layer = shape.layer.getName()
            next_point = (shape.point.getX(), shape.point.getY())
            yield shape.shape.isVia(), layer, next_layer, point, next_point
            layer, point = next_layer, next_point


class Wires:
    """Routed path of a bus bit from one pin to the next, net by net.

    The router writes each wire segment as a path of its own, so the wire
    graph is rebuilt from the geometry: segment ends and vias are nodes, a
    segment is split where another one ends on it, and the nodes inside one
    pin's shapes are joined. Only the path between the two pins counts, so a
    fanout's other branches and the layers that a via stack passes through
    are left out.
    """

    def __init__(self, block):
        self.dbu = block.getDbUnitsPerMicron()
        self.cache = {}

    def graph(self, net):
        """Build the net's wire graph once: node (layer, x, y) to {neighbour: length in database units}."""
        key = net.getName()
        if key in self.cache:
            return self.cache[key]
        if net.getWire() is None:
            raise CheckError(f"net {plain(key)} has no routed wire; give the routed database")

        # Read the segments and vias
        segments = []
        vias = []
        for is_via, layer, next_layer, point, next_point in wire_steps(net):
            if is_via:
                vias.append(((layer, point), (next_layer, next_point)))
            elif next_point != point:
                segments.append((next_layer, point, next_point))

        # Split each segment at the nodes that lie on it
        edges = defaultdict(dict)

        def join(a, b, length):
            if a != b:
                edges[a][b] = min(length, edges[a].get(b, length))
                edges[b][a] = edges[a][b]

        nodes = defaultdict(set)
        for layer, a, b in segments:
            nodes[layer].update((a, b))
        for (layer_a, a), (layer_b, b) in vias:
            nodes[layer_a].add(a)
            nodes[layer_b].add(b)
        for layer, a, b in segments:
            inside = [point for point in nodes[layer]
                      if min(a[0], b[0]) <= point[0] <= max(a[0], b[0])
                      and min(a[1], b[1]) <= point[1] <= max(a[1], b[1])
                      and (a[0] == b[0] == point[0] or a[1] == b[1] == point[1])]
            inside.sort(key=lambda point: abs(point[0] - a[0]) + abs(point[1] - a[1]))
            for first, second in zip(inside, inside[1:]):
                join((layer, *first), (layer, *second), abs(first[0] - second[0]) + abs(first[1] - second[1]))
        for (layer_a, a), (layer_b, b) in vias:
            join((layer_a, *a), (layer_b, *b), 0)

        # Join the nodes that land on one pin
        for term in list(net.getITerms()) + list(net.getBTerms()):
            on_pin = self.pin_nodes(nodes, term)
            for first, second in zip(on_pin, on_pin[1:]):
                join(first, second, 0)
        self.cache[key] = (nodes, edges)
        return nodes, edges

    def pin_nodes(self, nodes, term):
        found = set()
        for layer, (x1, y1, x2, y2) in term_shapes(term):
            found.update((layer, x, y) for x, y in nodes.get(layer, ()) if x1 <= x <= x2 and y1 <= y <= y2)
        return sorted(found)

    def route(self, net, driver, sink):
        """Measure the wire from the driver pin to one sink pin: its length and its length on each layer, in um."""
        nodes, edges = self.graph(net)
        sources = self.pin_nodes(nodes, driver)
        targets = set(self.pin_nodes(nodes, sink))
        for term, found in ((driver, sources), (sink, targets)):
            if not found:
                raise CheckError(f"net {plain(net.getName())}: no routed wire reaches {term_name(term)}")

        # Find the shortest way through the graph
        queue = [(0, node) for node in sources]
        best = {node: 0 for node in sources}
        previous = {}
        reached = None
        while queue:
            length, node = heapq.heappop(queue)
            if node in targets:
                reached = node
                break
            if length > best.get(node, length):
                continue
            for neighbour, step in edges[node].items():
                if length + step < best.get(neighbour, float("inf")):
                    best[neighbour] = length + step
                    previous[neighbour] = node
                    heapq.heappush(queue, (length + step, neighbour))
        if reached is None:
            raise CheckError(f"net {plain(net.getName())}: the wire from {term_name(driver)} "
                             f"does not reach {term_name(sink)}")

        # Add up the layers along the way
        layers = defaultdict(float)
        node = reached
        while node in previous:
            before = previous[node]
            if before[0] == node[0] and before[1:] != node[1:]:
                layers[node[0]] += (abs(before[1] - node[1]) + abs(before[2] - node[2])) / self.dbu
            node = before
        return best[reached] / self.dbu, dict(layers)


class Outlines:
    """Wire of top-level nets inside the partitions' outlines.

    A partition blocks M1 to M5 and its own M6 tracks over its outline, so
    top wire inside an outline is a feedthrough on the free M6 tracks or on
    M7 over the partition. Only the wire that lands on a partition's pin is
    let through.
    """

    def __init__(self, block, partitions):
        self.dbu = block.getDbUnitsPerMicron()
        self.boxes = {name: (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for name, box in ((name, inst.getBBox()) for name, inst in partitions.items())}
        self.landing = round(PIN_LANDING_UM * self.dbu)

    def inside(self, net):
        """Return {(partition, layer): um} of the net's wire inside the outlines, and the vias there."""
        holes = defaultdict(list)
        for term in net.getITerms():
            if is_partition(term.getInst()):
                for _, (x1, y1, x2, y2) in term_shapes(term):
                    holes[term.getInst().getName()].append((x1 - self.landing, y1 - self.landing,
                                                            x2 + self.landing, y2 + self.landing))
        lengths = defaultdict(float)
        vias = defaultdict(int)
        for is_via, _, layer, point, next_point in wire_steps(net):
            for name, box in self.boxes.items():
                if is_via:
                    x, y = next_point
                    if (box[0] < x < box[2] and box[1] < y < box[3]
                            and not any(h[0] <= x <= h[2] and h[1] <= y <= h[3] for h in holes[name])):
                        vias[name] += 1
                    continue
                length = clipped_length(point, next_point, box, holes[name])
                if length > 0:
                    lengths[(name, layer)] += length / self.dbu
        return dict(lengths), dict(vias)


def clipped_length(start, end, box, holes):
    """Length of a straight segment strictly inside a box and outside every hole, in database units."""
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        axis, across, low, high = 0, y1, min(x1, x2), max(x1, x2)
    elif x1 == x2:
        axis, across, low, high = 1, x1, min(y1, y2), max(y1, y2)
    else:
        return 0

    def spans(rect):
        return (rect[1], rect[3], rect[0], rect[2]) if axis == 0 else (rect[0], rect[2], rect[1], rect[3])

    across_low, across_high, along_low, along_high = spans(box)
    if not across_low < across < across_high:
        return 0
    low, high = max(low, along_low), min(high, along_high)
    if high <= low:
        return 0
    cuts = []
    for hole in holes:
        hole_across_low, hole_across_high, hole_low, hole_high = spans(hole)
        if hole_across_low <= across <= hole_across_high:
            cuts.append((max(low, hole_low), min(high, hole_high)))
    covered = 0
    reach = low
    for cut_low, cut_high in sorted(cut for cut in cuts if cut[1] > cut[0]):
        cut_low = max(cut_low, reach)
        if cut_high > cut_low:
            covered += cut_high - cut_low
            reach = cut_high
    return high - low - covered


def input_terms(inst):
    return [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]


def output_terms(inst):
    return [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]


def has_load(net):
    return (any(term.isInputSignal() for term in net.getITerms())
            or any(port.getIoType() == "OUTPUT" for port in net.getBTerms()))


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            return port
    return None


def trace(start_term, direction, is_end, pipeline_units, depth_limit=64):
    """Follow one bus bit from a pin to its other end.

    Repeaters are passed, and so are the cells of the bus's pipeline units
    (their registers and the reset gating in front of them). The search
    returns the best path that reaches an end: its hops (net, driver, sink),
    repeaters and flops, or the cells where it stopped.
    """
    best = None
    stops = []

    def visit(came, hops, repeaters, flops, depth):
        nonlocal best
        net = came.getNet()
        if depth > depth_limit:
            stops.append(f"over {depth_limit} cells deep at {plain(net.getName())}")
            return
        if direction == "back":
            driver = driver_of(net)
            neighbours = [driver] if driver is not None else []
        else:
            neighbours = [term for term in net.getITerms()
                          if term.isInputSignal() and term.getMTerm().getName() not in ("SI", "SE")]
            neighbours += [port for port in net.getBTerms() if port.getIoType() == "OUTPUT"]
        if not neighbours:
            stops.append(f"net {plain(net.getName())} ends without a driver or load")
            return
        for term in neighbours:
            hop = (net, term, came) if direction == "back" else (net, came, term)
            if is_end(term):
                found = (hops + [hop], repeaters, flops)
                if best is None or len(found[2]) > len(best[2]):
                    best = found
                continue
            if not hasattr(term, "getInst"):
                stops.append(f"port {term.getName()}")
                continue
            inst = term.getInst()
            if is_repeater(inst) or unit_of(inst) in pipeline_units:
                next_flops = flops + [inst] if is_flop(inst) else flops
                next_repeaters = repeaters + [inst] if is_repeater(inst) else repeaters
                if direction == "back":
                    following = [t for t in input_terms(inst)
                                 if not is_flop(inst) or t.getMTerm().getName() == "D"]
                else:
                    if is_flop(inst) and term.getMTerm().getName() != "D":
                        continue
                    following = output_terms(inst)
                for next_term in following:
                    if next_term.getNet().getSigType() in ("POWER", "GROUND"):
                        continue
                    visit(next_term, hops + [hop], next_repeaters, next_flops, depth + 1)
            else:
                stops.append(f"{plain(inst.getName())} ({inst.getMaster().getName()})")

    visit(start_term, [], [], [], 0)
    return best, stops


def in_units(prefixes):
    def test(term):
        if not hasattr(term, "getInst"):
            return False
        unit = unit_of(term.getInst())
        return unit is not None and any(unit == prefix or unit.startswith(prefix) for prefix in prefixes)
    return test


def is_port(pattern):
    def test(term):
        return not hasattr(term, "getInst") and re.fullmatch(pattern, plain(term.getName())) is not None
    return test


def is_pin_of(partition, pattern):
    def test(term):
        return (hasattr(term, "getInst") and term.getInst().getName() == partition
                and re.fullmatch(pattern, term.getMTerm().getName()) is not None)
    return test


def either(*tests):
    return lambda term: any(test(term) for test in tests)


def bus_list(block):
    """List each bus instance as (bus, index, label, own partition, bits).

    Each bit is (pin, start term, direction, end test, pipeline units).
    """
    buses = []
    for lane in range(LANES):
        bits = []
        for name in [f"up_data[{40 * lane + b}]" for b in range(40)] + [f"up_valid[{lane}]"]:
            port = block.findBTerm(name)
            if port is None or port.getNet() is None:
                raise CheckError(f"no connected port {name}")
            bits.append((name, port, "forward", in_units([f"u_rx_pair{lane // 2}"]), []))
        buses.append(("lanes in", lane, f"lane {lane}", None, bits))
    for partition in range(PORTS):
        inst = block.findInst(f"u_port{partition}")
        if inst is None:
            raise CheckError(f"no instance u_port{partition}")
        terms = {term.getMTerm().getName(): term for term in inst.getITerms()}
        groups = {"payload": ("pl_", "back", in_units(["u_slot_mapper"]), [f"u_fanout{partition}"]),
                  "configuration": ("cfg_", "back", in_units(["u_reg_bridge"]), [f"u_cfg_pipe{partition}"]),
                  "status": ("sts_", "forward", in_units(["u_reg_bridge", "u_ahb_slave"]), [f"u_sts_pipe{partition}"]),
                  "lanes out": ("dn_", None, None, [])}
        for bus, (prefix, direction, end, units) in groups.items():
            bits = []
            for pin in sorted(name for name in terms if name.startswith(prefix)):
                term = terms[pin]
                if term.getNet() is None:
                    bits.append((pin, None, None, None, None))
                    continue
                if bus == "lanes out":
                    top_name = f"dn{partition}_" + pin[3:]
                    if pin == "dn_ready":
                        bits.append((pin, term, "back", is_port(re.escape(top_name)), []))
                    else:
                        bits.append((pin, term, "forward", is_port(re.escape(top_name)), []))
                else:
                    bits.append((pin, term, direction, end, units))
            buses.append((bus, partition, f"u_port{partition}", f"u_port{partition}", bits))
    return buses


def measure(wires, outlines, bus, index, label, bits):
    """Trace every bit of one bus instance and add up its wire, layers, flops, repeaters and feedthrough."""
    record = {"bus": bus, "index": index, "label": label, "pins": len(bits), "lengths": [], "flops": [],
              "repeaters": [], "layers": defaultdict(float), "repeater_cells": set(), "feedthrough": defaultdict(float),
              "feedthrough_vias": 0, "feedthrough_nets": set(), "unconnected": [], "untraced": []}
    nets = {}
    for pin, term, direction, end, units in bits:
        net = term.getNet() if term is not None else None
        if net is None or (direction == "forward" and not has_load(net)):
            record["unconnected"].append(pin)
            continue
        best, stops = trace(term, direction, end, units)
        if best is None:
            record["untraced"].append(f"{pin}: no path to its other end, stops at " + ", ".join(sorted(set(stops))[:3]))
            continue
        hops, repeaters, flops = best

        # Sum the routed pin-to-pin wire of each hop
        length = 0.0
        for path_net, driver, sink in hops:
            hop_length, hop_layers = wires.route(path_net, driver, sink)
            length += hop_length
            for layer, value in hop_layers.items():
                record["layers"][layer] += value
            nets[path_net.getName()] = path_net
        inserted = [inst for inst in repeaters if is_flow_repeater(inst)]
        record["lengths"].append(length)
        record["flops"].append(len(flops))
        record["repeaters"].append(len(inserted))
        record["repeater_cells"].update(plain(inst.getName()) for inst in inserted)

    # Look for the bus's wire inside any partition's outline
    for net in nets.values():
        lengths, vias = outlines.inside(net)
        for (_, layer), value in lengths.items():
            record["feedthrough"][layer] += value
        record["feedthrough_vias"] += sum(vias.values())
        if lengths or vias:
            record["feedthrough_nets"].add(plain(net.getName()))
    return record


def compare(record, plan):
    """Return the failures and the notes of one bus instance against its plan entry."""
    bus, label = record["bus"], record["label"]
    failures = [f"{bus} {label} {text}" for text in record["untraced"]]
    notes = []
    if not record["lengths"]:
        return failures + [f"{bus} {label}: no bit traced"], notes
    layers = record["layers"]
    long_layers = set(layers) - LOCAL_LAYERS
    if record["pins"] != plan["width"]:
        failures.append(f"{bus} {label}: {record['pins']} pins, plan {plan['width']}")
    if set(record["flops"]) != {plan["flops"]}:
        failures.append(f"{bus} {label}: {'/'.join(str(count) for count in sorted(set(record['flops'])))} "
                        f"flops a bit, plan {plan['flops']}")
    if not long_layers <= plan["layers"]:
        extra = ", ".join(f"{layer} {layers[layer]:.1f} um" for layer in sorted(long_layers - plan["layers"]))
        failures.append(f"{bus} {label}: {extra} of {sum(record['lengths']):.0f} um wire in all bits, "
                        f"plan {layer_text(plan['layers'])}")
    feedthrough = sum(record["feedthrough"].values())
    if feedthrough > 0 or record["feedthrough_vias"]:
        failures.append(f"{bus} {label}: {feedthrough:.2f} um of wire and {record['feedthrough_vias']} vias "
                        f"inside partition outlines ({share_text(record['feedthrough'])}), nets "
                        + ", ".join(sorted(record["feedthrough_nets"])[:3]))
    if max(record["lengths"]) > LENGTH_MARGIN * plan["length_um"]:
        notes.append(f"longest bit {max(record['lengths']):.0f} um against about {plan['length_um']} um planned")
    if isinstance(plan["repeaters"], int) and set(record["repeaters"]) != {plan["repeaters"]}:
        notes.append(f"{min(record['repeaters'])} to {max(record['repeaters'])} repeaters a bit, "
                     f"plan {plan['repeaters']}")
    if record["unconnected"]:
        notes.append(f"{len(record['unconnected'])} pins without a load: " + ", ".join(record["unconnected"]))
    return failures, notes


def design_feedthrough(block, outlines):
    """Add up every top-level signal net's wire inside the partitions' outlines."""
    lengths = defaultdict(float)
    vias = 0
    nets = set()
    checked = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        checked += 1
        net_lengths, net_vias = outlines.inside(net)
        for (_, layer), value in net_lengths.items():
            lengths[layer] += value
        vias += sum(net_vias.values())
        if net_lengths or net_vias:
            nets.add(plain(net.getName()))
    return checked, dict(lengths), vias, nets


# Reports

def span_text(values, digits=0):
    low, high = min(values), max(values)
    if round(low, digits) == round(high, digits):
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def layer_text(layers):
    numbers = sorted(int(layer[1:]) for layer in layers)
    if len(numbers) > 2 and numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"M{numbers[0]} to M{numbers[-1]}"
    return ", ".join(f"M{number}" for number in numbers)


def share_text(layers):
    total = sum(layers.values())
    if total <= 0:
        return "none"
    parts = []
    for layer in sorted(layers, key=lambda name: int(name[1:])):
        share = 100 * layers[layer] / total
        parts.append(f"{layer} {share:.0f}%" if share >= 0.5 else f"{layer} <1%")
    return ", ".join(parts)


def cells(record, plan):
    """Return the report's figures of one bus instance as text."""
    lengths = record["lengths"]
    traced = len(lengths)
    repeaters = record["repeaters"]
    feedthrough = sum(record["feedthrough"].values())
    return {
        "bus": record["bus"],
        "instance": record["label"],
        "bits": f"{traced}" if traced == record["pins"] else f"{traced} of {record['pins']}",
        "length": (f"{span_text(lengths)}, mean {sum(lengths) / traced:.0f}" if traced else "-"),
        "plan length": f"{plan['length_um']}",
        "layers": share_text(record["layers"]),
        "plan layers": layer_text(plan["layers"]),
        "flops": f"{span_text(record['flops'])} ({plan['flops']})" if traced else "-",
        "repeaters": (f"{span_text(repeaters)}, {len(record['repeater_cells'])} in all" if traced else "-"),
        "plan repeaters": "as placed" if plan["repeaters"] == "placed" else f"{plan['repeaters']}",
        "feedthrough": f"{feedthrough:.1f}" + (f", {record['feedthrough_vias']} vias" if record["feedthrough_vias"]
                                              else ""),
        "unconnected": record["unconnected"],
    }


def print_table(rows):
    print(f"  {'bus':14} {'instance':8} {'bits':>10} {'length um (mean)':>22} {'plan':>5} {'flops (plan)':>12} "
          f"{'repeaters a bit':>22} {'plan':>9} {'feed um':>7}  layers (plan)")
    for row in rows:
        print(f"  {row['bus']:14} {row['instance']:8} {row['bits']:>10} {row['length']:>22} {row['plan length']:>5} "
              f"{row['flops']:>12} {row['repeaters']:>22} {row['plan repeaters']:>9} {row['feedthrough']:>7}  "
              f"{row['layers']} ({row['plan layers']})", flush=True)


def file_stamp(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return digest.hexdigest()[:16], written.strftime("%Y-%m-%d %H:%M UTC")


def spec_section(rows, db, run, design):
    """Write the generated part of the specification's bus plan section."""
    digest, written = file_stamp(db)
    checked, lengths, vias, _ = design
    source = f"{run}, " if run else ""
    text = (f"The table below is generated by ``make bus-plan`` (``scripts/bus_plan.py``) from {source}"
            f"``{Path(db).name}`` of {written} (sha256 {digest}). Rerun the target to change it. "
            f"Of the {checked:,} routed top-level signal nets, none has wire or a via inside a partition's "
            "outline beyond its pin landings.")
    unconnected = defaultdict(list)
    for row in rows:
        if row["unconnected"]:
            unconnected[(row["bus"], tuple(row["unconnected"]))].append(row["instance"])
    for (bus, pins), instances in unconnected.items():
        text += (f" The {bus} pins {', '.join(f'``{pin}``' for pin in pins)} of "
                 f"{', '.join(f'``{name}``' for name in instances)} have no load at the top and are not traced.")
    lines = [SPEC_BEGIN, "", *textwrap.wrap(text, 76, break_on_hyphens=False), "",
        ".. list-table:: Routed top-level buses against the plan",
        "   :header-rows: 1",
        "",
    ]
    headings = [("bus", "Bus"), ("instance", "Instance"), ("bits", "Bits traced"),
                ("length", "Length (um)"), ("plan length", "Plan length (um)"),
                ("layers", "Layers (share of wire)"), ("plan layers", "Plan layers"),
                ("flops", "Flops a bit (plan)"), ("repeaters", "Repeaters a bit"),
                ("plan repeaters", "Plan repeaters"), ("feedthrough", "Feedthrough (um)")]
    for rank, (_, heading) in enumerate(headings):
        lines.append(f"   {'*' if rank == 0 else ' '} - {heading}")
    for row in rows:
        for rank, (key, _) in enumerate(headings):
            value = row[key]
            if key == "instance":
                value = f"``{value}``" if value.startswith("u_") else value.replace("lane", "lane ")
            lines.append(f"   {'*' if rank == 0 else ' '} - {value}")
    lines += ["", SPEC_END]
    return lines


def write_spec(path, lines):
    if not os.path.isfile(path):
        raise CheckError(f"missing specification {path}")
    text = Path(path).read_text().splitlines()
    begins = [number for number, line in enumerate(text) if line.strip() == SPEC_BEGIN]
    ends = [number for number, line in enumerate(text) if line.strip() == SPEC_END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise CheckError(f"{path}: want one '{SPEC_BEGIN}' line and one '{SPEC_END}' line after it")
    text[begins[0]:ends[0] + 1] = lines
    Path(path).write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check the routed top-level buses against the bus plan")
    parser.add_argument("--db", help="routed top database (6_final.odb)")
    parser.add_argument("--plan", help="plan table in the --print-plan format, in place of the built-in plan")
    parser.add_argument("--print-plan", action="store_true", help="print the built-in plan table and stop")
    parser.add_argument("--spec", help="specification whose generated bus table to rewrite when the check passes")
    parser.add_argument("--run", default="", help="name of the run that made the database, for the specification")
    args = parser.parse_args()
    if args.print_plan:
        print(plan_text(builtin_plan()), end="")
        return 0

    failures = []
    rows = []
    try:
        if not args.db:
            raise CheckError("give --db")
        plan = read_plan(args.plan) if args.plan else builtin_plan()
        say(f"plan: {args.plan if args.plan else 'built into the script'}")
        try:
            import odb
        except ImportError:
            raise CheckError("run this in openroad -python") from None
        if not os.path.isfile(args.db):
            raise CheckError(f"missing database {args.db}")
        digest, written = file_stamp(args.db)
        say(f"read {args.db}, modified {written}, sha256 {digest}")
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.db) is None or db.getChip() is None:
            raise CheckError(f"cannot read {args.db}")
        block = db.getChip().getBlock()
        partitions = {inst.getName(): inst for inst in block.getInsts() if is_partition(inst)}
        if sorted(partitions) != [f"u_port{p}" for p in range(PORTS)]:
            raise CheckError(f"partition instances {sorted(partitions)}")
        wires = Wires(block)
        outlines = Outlines(block, partitions)

        # Trace the buses
        records = []
        for bus, index, label, _, bits in bus_list(block):
            say(f"trace {bus}, {label}: {len(bits)} bits")
            records.append(measure(wires, outlines, bus, index, label, bits))
        records.sort(key=lambda record: (BUSES.index(record["bus"]), record["index"]))
        notes = []
        for record in records:
            entry = plan[(record["bus"], record["index"])]
            found, noted = compare(record, entry)
            failures += found
            notes += [f"{record['bus']} {record['label']}: {note}" for note in noted]
            rows.append(cells(record, entry))

        # Look for feedthrough over the whole top
        say("look for top-level wire inside the partitions' outlines")
        design = design_feedthrough(block, outlines)
        checked, lengths, vias, nets = design
        if lengths or vias:
            failures.append(f"{len(nets)} top-level nets have {sum(lengths.values()):.2f} um of wire "
                            f"({share_text(lengths)}) and {vias} vias inside partition outlines: "
                            + ", ".join(sorted(nets)[:5]))
        else:
            say(f"no wire of the {checked} routed signal nets lies inside a partition's outline "
                "beyond its pin landings")
    except CheckError as error:
        say(f"error: {error}")
        print(f"{NAME}: FAIL", flush=True)
        return 1

    print_table(rows)
    for note in notes:
        say(f"note: {note}")
    for failure in failures:
        say(failure)
    if failures:
        if args.spec:
            say(f"{args.spec} left as it was")
        print(f"{NAME}: FAIL ({len(failures)} differences from the plan)", flush=True)
        return 1
    if args.spec:
        try:
            write_spec(args.spec, spec_section(rows, args.db, args.run, design))
        except CheckError as error:
            say(f"error: {error}")
            print(f"{NAME}: FAIL", flush=True)
            return 1
        say(f"wrote the bus table into {args.spec}")
    print(f"{NAME}: PASS ({len(rows)} bus instances match the plan's layers and flop counts, no feedthrough)",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
