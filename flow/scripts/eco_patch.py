# Functional patch from the resynthesized netlist

import argparse
import re
import sys

import odb

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")


def plain(name):
    return name.replace("\\", "")


def fail(message):
    print(f"eco_patch: FAIL ({message})")
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no block in {path}")
    return db, chip.getBlock()


def is_sequential(inst):
    """Registers, latches, clock gates, macros and blocks end a cone."""
    master = inst.getMaster()
    return master.isBlock() or SEQUENTIAL.match(master.getName()) is not None


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if not iterm.getSigType() in ("POWER", "GROUND")]


def drivers(net):
    return [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def new_name(base, taken, tag):
    """Name a new object beside its unit: u_unit/_281_ becomes u_unit/eco11_281."""
    parts = base.rsplit("/", 1)
    stem = parts[-1].strip("_").replace("\\", "")
    stem = re.sub(r"[^A-Za-z0-9_]", "_", stem)
    head = parts[0] + "/" if len(parts) == 2 else ""
    name = f"{head}{tag}_{stem}"
    count = 1
    while name in taken:
        count += 1
        name = f"{head}{tag}_{stem}_{count}"
    taken.add(name)
    return name


def tcl(name):
    if "{" in name or "}" in name:
        fail(f"name {name} cannot be quoted")
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--registers", required=True, help="file of the registers whose cones change, one a line")
    parser.add_argument("--tag", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start_db, start = load(args.start)
    synth_db, synth = load(args.synth)
    print(f"eco_patch: start {args.start}, {len(start.getInsts())} instances")
    print(f"eco_patch: netlist {args.synth}, {len(synth.getInsts())} instances")

    start_insts = {plain(inst.getName()): inst for inst in start.getInsts()}
    synth_insts = {plain(inst.getName()): inst for inst in synth.getInsts()}
    with open(args.registers) as handle:
        registers = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not registers:
        fail("no registers named")

    # Collect each register's cone in the new netlist
    cone = {}
    leaves = {}
    roots = {}
    seen = set()
    stack = []
    for name in registers:
        if name not in synth_insts:
            fail(f"no register {name} in the new netlist")
        if name not in start_insts:
            fail(f"no register {name} in the start database")
        register = synth_insts[name]
        if not is_sequential(register):
            fail(f"{name} is not a register in the new netlist")
        net = register.findITerm("D").getNet()
        if net is None:
            fail(f"{name}/D is unconnected in the new netlist")
        roots[name] = net.getName()
        stack.append(net)
    while stack:
        net = stack.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        sources = drivers(net)
        if ports:
            leaves[net.getName()] = ("port", ports[0].getName(), None)
            continue
        if len(sources) != 1:
            fail(f"net {net.getName()} of the new netlist has {len(sources)} drivers")
        inst = sources[0].getInst()
        if is_sequential(inst):
            leaves[net.getName()] = ("pin", plain(inst.getName()), sources[0].getMTerm().getName())
            continue
        cone[inst.getName()] = inst
        for iterm in signal_iterms(inst):
            if iterm.isInputSignal():
                if iterm.getNet() is None:
                    fail(f"{inst.getName()}/{iterm.getMTerm().getName()} is unconnected in the new netlist")
                stack.append(iterm.getNet())
    print(f"eco_patch: {len(registers)} registers, {len(cone)} gates in their cones, {len(leaves)} leaf nets")

    # Find each leaf in the start database. A buffered input port is taken
    # after its port buffer, so that the port keeps a single load
    leaf_nets = {}
    for synth_net, (kind, name, pin) in sorted(leaves.items()):
        if kind == "port":
            bterm = start.findBTerm(name)
            if bterm is None or bterm.getNet() is None:
                fail(f"no port {name} in the start database")
            net = bterm.getNet()
            sinks = loads(net)
            if len(sinks) == 1 and sinks[0].getInst().getMaster().getName().startswith("BUF"):
                buffer_out = [iterm for iterm in sinks[0].getInst().getITerms() if iterm.isOutputSignal()]
                net = buffer_out[0].getNet()
        else:
            if name not in start_insts:
                fail(f"no instance {name} in the start database, which drives {synth_net}")
            iterm = start_insts[name].findITerm(pin)
            if iterm is None or iterm.getNet() is None:
                fail(f"{name}/{pin} has no net in the start database")
            net = iterm.getNet()
        leaf_nets[synth_net] = net

    # Name the new gates and nets
    taken = {inst.getName() for inst in start.getInsts()} | {net.getName() for net in start.getNets()}
    inst_names = {name: new_name(name, taken, args.tag) for name in sorted(cone)}
    inside = set()
    for inst in cone.values():
        for iterm in signal_iterms(inst):
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                inside.add(iterm.getNet().getName())
    net_names = {name: new_name(name, taken, args.tag) for name in sorted(inside)}

    # Place each new gate at the mean of what it connects, leaves fixed
    def location(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)

    fixed = {}
    for synth_net, net in leaf_nets.items():
        points = [location(iterm.getInst()) for iterm in drivers(net)]
        if points:
            fixed[synth_net] = points[0]
    register_points = {name: location(start_insts[name]) for name in registers}
    all_fixed = list(fixed.values()) + list(register_points.values())
    centre = (sum(p[0] for p in all_fixed) / len(all_fixed), sum(p[1] for p in all_fixed) / len(all_fixed))
    position = {name: centre for name in cone}
    net_ends = {}
    for name, inst in cone.items():
        for iterm in signal_iterms(inst):
            if iterm.getNet() is not None:
                net_ends.setdefault(iterm.getNet().getName(), []).append(name)
    root_of = {}
    for name, net in roots.items():
        root_of.setdefault(net, []).append(name)
    for _ in range(50):
        moved = {}
        for name, inst in cone.items():
            points = []
            for iterm in signal_iterms(inst):
                net = iterm.getNet()
                if net is None:
                    continue
                if net.getName() in fixed:
                    points.append(fixed[net.getName()])
                for other in net_ends.get(net.getName(), []):
                    if other != name:
                        points.append(position[other])
                for register in root_of.get(net.getName(), []):
                    points.append(register_points[register])
            if points:
                moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            else:
                moved[name] = position[name]
        position = moved

    # Write the edits
    lines = ["# Functional patch, written by flow/scripts/eco_patch.py", "set block [ord::get_db_block]",
             "set db [ord::get_db]", "set eco_new_insts {}", "set eco_touched_nets {}", "set eco_removed {}",
             "set eco_removed_nets {}"]
    lines.append("# Create the new nets")
    for synth_net, name in sorted(net_names.items(), key=lambda item: item[1]):
        lines.append(f"odb::dbNet_create $block {tcl(name)}")
        lines.append(f"lappend eco_touched_nets {tcl(name)}")
    lines.append("# Create and connect the new gates")
    for synth_name in sorted(cone, key=lambda n: inst_names[n]):
        inst = cone[synth_name]
        name = inst_names[synth_name]
        x, y = position[synth_name]
        lines.append(f"set inst [odb::dbInst_create $block [$db findMaster {inst.getMaster().getName()}] {tcl(name)}]")
        lines.append(f"$inst setLocation {int(x)} {int(y)}")
        lines.append("$inst setPlacementStatus PLACED")
        lines.append("lappend eco_new_insts $inst")
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if net is None:
                continue
            pin = iterm.getMTerm().getName()
            if net.getName() in net_names:
                target = f"[$block findNet {tcl(net_names[net.getName()])}]"
            elif net.getName() in leaf_nets:
                target = f"[$block findNet {tcl(leaf_nets[net.getName()].getName())}]"
                lines.append(f"lappend eco_touched_nets {tcl(leaf_nets[net.getName()].getName())}")
            else:
                fail(f"net {net.getName()} of {synth_name} is neither inside the cone nor a leaf")
            lines.append(f"[$inst findITerm {pin}] connect {target}")
    lines.append("# Move each register onto its new cone")
    old_roots = []
    for name in registers:
        register = start_insts[name]
        old = register.findITerm("D").getNet()
        old_roots.append(old)
        synth_root = roots[name]
        target_name = net_names.get(synth_root) or leaf_nets[synth_root].getName()
        lines.append(f"set iterm [[$block findInst {tcl(register.getName())}] findITerm D]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect [$block findNet {tcl(target_name)}]")
        lines.append(f"lappend eco_touched_nets {tcl(target_name)}")
        lines.append(f"lappend eco_touched_nets {tcl(old.getName())}")

    # Sweep the gates left without a load, from each old root back
    removed_insts = []
    removed_nets = []
    detached = {name: 0 for name in (net.getName() for net in old_roots)}
    for name in registers:
        detached[start_insts[name].findITerm("D").getNet().getName()] += 1
    # New gates load the leaf nets, which therefore stay
    for synth_name, inst in cone.items():
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if iterm.isInputSignal() and net is not None and net.getName() in leaf_nets:
                start_name = leaf_nets[net.getName()].getName()
                detached[start_name] = detached.get(start_name, 0) - 1
    load_count = {}

    def remaining_loads(net):
        if net.getName() not in load_count:
            load_count[net.getName()] = len(loads(net)) - detached.get(net.getName(), 0)
        return load_count[net.getName()]

    queue = list(old_roots)
    gone = set()
    while queue:
        net = queue.pop(0)
        if net.getName() in gone or remaining_loads(net) > 0 or net.getBTerms() or net.isSpecial():
            continue
        sources = drivers(net)
        if len(sources) != 1:
            continue
        inst = sources[0].getInst()
        if is_sequential(inst) or inst.getName() in gone:
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if any(remaining_loads(other) > 0 or other.getBTerms() for other in outputs):
            continue
        gone.add(inst.getName())
        removed_insts.append(inst.getName())
        for other in outputs:
            if other.getName() not in gone:
                gone.add(other.getName())
                removed_nets.append(other.getName())
        for iterm in signal_iterms(inst):
            if iterm.isInputSignal() and iterm.getNet() is not None:
                net_in = iterm.getNet()
                remaining_loads(net_in)
                load_count[net_in.getName()] -= 1
                queue.append(net_in)
    lines.append("# Sweep the gates without a load")
    for name in removed_insts:
        lines.append(f"set inst [$block findInst {tcl(name)}]")
        lines.append("foreach iterm [$inst getITerms] { set net [$iterm getNet]; if {$net ne \"NULL\" && ![$net isSpecial]} { lappend eco_touched_nets [$net getName] } }")
        lines.append(f"lappend eco_removed {tcl(name)}")
        lines.append("odb::dbInst_destroy $inst")
    for name in removed_nets:
        lines.append(f"lappend eco_removed_nets {tcl(name)}")
        lines.append(f"odb::dbNet_destroy [$block findNet {tcl(name)}]")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    with open(args.report, "w") as handle:
        handle.write("# Functional patch, written by flow/scripts/eco_patch.py\n")
        handle.write(f"registers {len(registers)}\n")
        for name in registers:
            handle.write(f"register {name}\n")
        handle.write(f"added {len(cone)}\n")
        for synth_name in sorted(cone, key=lambda n: inst_names[n]):
            handle.write(f"add {inst_names[synth_name]} {cone[synth_name].getMaster().getName()} from {plain(synth_name)}\n")
        handle.write(f"removed {len(removed_insts)}\n")
        for name in removed_insts:
            handle.write(f"remove {plain(name)} {start.findInst(name).getMaster().getName()}\n")
        handle.write(f"leaves {len(leaf_nets)}\n")
        for synth_net, net in sorted(leaf_nets.items()):
            handle.write(f"leaf {plain(synth_net)} {plain(net.getName())}\n")
    print(f"eco_patch: {len(cone)} gates added, {len(removed_insts)} swept, {len(removed_nets)} nets removed")
    print(f"eco_patch: edits in {args.tcl}, list in {args.report}")


if __name__ == "__main__":
    main()
