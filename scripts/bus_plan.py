#!/usr/bin/env python3
# Top-level bus check against the bus plan
import argparse
import heapq
import os
import re
import sys
from collections import defaultdict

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
                 "flops": 0, "repeaters": "as placed"},
    "payload": {"width": 144, "length_um": 95, "layers": {"M4", "M5", "M6", "M7"},
                "flops": 1, "repeaters": "as placed"},
    "configuration": {"width": 46, "length_um": {0: 250, 1: 250, 2: 100, 3: 100}, "layers": {"M4", "M5", "M6", "M7"},
                      "flops": {0: 1, 1: 1, 2: 0, 3: 0}, "repeaters": "as placed"},
    "status": {"width": 37, "length_um": {0: 250, 1: 250, 2: 100, 3: 100}, "layers": {"M4", "M5", "M6", "M7"},
               "flops": {0: 1, 1: 1, 2: 0, 3: 0}, "repeaters": "as placed"},
    "lanes out": {"width": 162, "length_um": 4, "layers": {"M4"}, "flops": 0, "repeaters": 1},
}
LOCAL_LAYERS = {"M1", "M2", "M3"}
LENGTH_MARGIN = 1.5


class CheckError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def planned(value, index):
    return value[index] if isinstance(value, dict) else value


def plain(name):
    return name.replace("\\", "")


def unit_of(inst):
    """Name the top-level unit that a cell belongs to, or None for a cell the flow added."""
    name = plain(inst.getName())
    return name.split("/", 1)[0] if "/" in name else None


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB\d|CKINV|CKBUF)", inst.getMaster().getName()) is not None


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


class Wires:
    """Routed path of a bus bit from one pin to the next, net by net.

    The router writes each wire segment as a path of its own, so the wire
    graph is rebuilt from the geometry: segment ends and vias are nodes, a
    segment is split where another one ends on it, and the nodes inside one
    pin's shapes are joined. Only the path between the two pins counts, so a
    fanout's other branches and the layers that a via stack passes through
    are left out.
    """

    def __init__(self, block, partitions):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.partitions = {name: inst.getBBox() for name, inst in partitions.items()}
        self.cache = {}

    def graph(self, net):
        """Build the net's wire graph once: node (layer, x, y) to {neighbour: length in database units}."""
        key = net.getName()
        if key in self.cache:
            return self.cache[key]
        import odb
        wire = net.getWire()
        if wire is None:
            raise CheckError(f"net {plain(key)} has no routed wire; give the routed database")

        # Read the segments and vias
        segments = []
        vias = []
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
                if shape.shape.isVia():
                    vias.append(((layer, point), (next_layer, next_point)))
                elif next_point != point:
                    segments.append((next_layer, point, next_point))
                layer, point = next_layer, next_point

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
        """Measure the wire from the driver pin to one sink pin.

        Returns the length, the length on each layer and the length over
        each partition, all in um.
        """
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

        # Add up the layers and the partitions along the way
        layers = defaultdict(float)
        over = defaultdict(float)
        node = reached
        while node in previous:
            before = previous[node]
            if before[0] == node[0] and before[1:] != node[1:]:
                layers[node[0]] += (abs(before[1] - node[1]) + abs(before[2] - node[2])) / self.dbu
                for name, box in self.partitions.items():
                    over[name] += self.overlap(before[1:], node[1:], box)
            node = before
        return best[reached] / self.dbu, dict(layers), dict(over)

    def overlap(self, start, end, box):
        """Length of a straight segment strictly inside a box, in um."""
        (x1, y1), (x2, y2) = start, end
        if y1 == y2:
            if not box.yMin() < y1 < box.yMax():
                return 0.0
            low, high = max(min(x1, x2), box.xMin()), min(max(x1, x2), box.xMax())
        elif x1 == x2:
            if not box.xMin() < x1 < box.xMax():
                return 0.0
            low, high = max(min(y1, y2), box.yMin()), min(max(y1, y2), box.yMax())
        else:
            return 0.0
        return max(0, high - low) / self.dbu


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


def main():
    parser = argparse.ArgumentParser(description="Check the routed top-level buses against the bus plan")
    parser.add_argument("--db", required=True, help="routed top database (6_final.odb)")
    args = parser.parse_args()
    try:
        import odb
    except ImportError:
        say("error: run this in openroad -python")
        print(f"{NAME}: FAIL", flush=True)
        return 1

    failures = []
    rows = []
    try:
        if not os.path.isfile(args.db):
            raise CheckError(f"missing database {args.db}")
        db = odb.dbDatabase.create()
        say(f"read {args.db}")
        if odb.read_db(db, args.db) is None or db.getChip() is None:
            raise CheckError(f"cannot read {args.db}")
        block = db.getChip().getBlock()
        partitions = {inst.getName(): inst for inst in block.getInsts() if is_partition(inst)}
        if sorted(partitions) != [f"u_port{p}" for p in range(PORTS)]:
            raise CheckError(f"partition instances {sorted(partitions)}")
        wires = Wires(block, partitions)

        for bus, index, label, own, bits in bus_list(block):
            plan = PLAN[bus]
            say(f"trace {bus}, {label}: {len(bits)} bits")
            lengths, flop_counts, repeater_counts = [], [], []
            layers = defaultdict(float)
            over_others = 0.0
            unconnected = []
            for pin, term, direction, end, units in bits:
                net = term.getNet() if term is not None else None
                if net is None or (direction == "forward" and not has_load(net)):
                    unconnected.append(pin)
                    continue
                best, stops = trace(term, direction, end, units)
                if best is None:
                    failures.append(f"{bus} {label} {pin}: no path to its other end, stops at "
                                    + ", ".join(sorted(set(stops))[:3]))
                    continue
                hops, repeaters, flops = best

                # Sum the routed pin-to-pin wire of each hop
                length = 0.0
                for path_net, driver, sink in hops:
                    hop_length, hop_layers, over = wires.route(path_net, driver, sink)
                    length += hop_length
                    for layer, value in hop_layers.items():
                        layers[layer] += value
                    over_others += sum(value for name, value in over.items() if name != own)
                lengths.append(length)
                flop_counts.append(len(flops))
                repeater_counts.append(len(repeaters))
            if not lengths:
                failures.append(f"{bus} {label}: no bit traced")
                continue
            planned_flops = planned(plan["flops"], index)
            planned_length = planned(plan["length_um"], index)
            long_layers = set(layers) - LOCAL_LAYERS
            if len(bits) != plan["width"]:
                failures.append(f"{bus} {label}: {len(bits)} pins, plan {plan['width']}")
            if set(flop_counts) != {planned_flops}:
                failures.append(f"{bus} {label}: {sorted(set(flop_counts))} flops a bit, plan {planned_flops}")
            if not long_layers <= plan["layers"]:
                extra = ", ".join(f"{layer} {layers[layer]:.1f} um" for layer in sorted(long_layers - plan["layers"]))
                failures.append(f"{bus} {label}: {extra} of {sum(lengths):.0f} um wire in all bits, "
                                f"plan {', '.join(sorted(plan['layers']))}")
            if over_others > 0.0:
                failures.append(f"{bus} {label}: {over_others:.1f} um of wire over other partitions")
            note = ""
            if max(lengths) > LENGTH_MARGIN * planned_length:
                note = f"longest bit {max(lengths):.0f} um against about {planned_length} um planned"
            if isinstance(plan["repeaters"], int) and set(repeater_counts) != {plan["repeaters"]}:
                note = (note + "; " if note else "") + \
                    f"{min(repeater_counts)} to {max(repeater_counts)} repeaters a bit, plan {plan['repeaters']}"
            if unconnected:
                note = (note + "; " if note else "") + f"{len(unconnected)} pins without a load: " + \
                    ", ".join(unconnected)
            rows.append((bus, label, len(bits) - len(unconnected), plan["width"], min(lengths), max(lengths),
                         planned_length, sorted(layers), sorted(plan["layers"]), min(flop_counts),
                         max(flop_counts), planned_flops, min(repeater_counts), max(repeater_counts),
                         plan["repeaters"], over_others, note))
    except CheckError as error:
        say(f"error: {error}")
        print(f"{NAME}: FAIL", flush=True)
        return 1

    print(f"  {'bus':14} {'instance':9} {'bits':>9} {'length um':>13} {'plan':>5} {'flops':>6} {'plan':>4} "
          f"{'repeaters':>9} {'plan':>6} {'over':>6}  layers (plan)")
    for (bus, label, traced, width, short, long, plan_length, layers, plan_layers, flops_low, flops_high,
         plan_flops, repeaters_low, repeaters_high, plan_repeaters, over, note) in rows:
        print(f"  {bus:14} {label:9} {traced:>4}/{width:<4} {short:>6.0f}-{long:<6.0f} {plan_length:>5} "
              f"{flops_low:>2}-{flops_high:<3} {plan_flops:>4} {repeaters_low:>4}-{repeaters_high:<4} "
              f"{'placed' if plan_repeaters == 'as placed' else plan_repeaters:>6} {over:>6.1f}  "
              f"{','.join(layers)} ({','.join(plan_layers)})")
        if note:
            say(f"note: {bus} {label}: {note}")
    for failure in failures:
        say(failure)
    if failures:
        print(f"{NAME}: FAIL ({len(failures)} differences from the plan)", flush=True)
        return 1
    print(f"{NAME}: PASS ({len(rows)} bus instances match the plan's layers and flop counts, no feedthrough)",
          flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
