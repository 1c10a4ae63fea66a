#!/usr/bin/env python3
# Payload bus and RS correction latency probe
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from reset_xcheck import (ROOT, CheckError, compile_bench, design_sources, need_file, need_tool,  # noqa: E402
                          say, simulate, simulator_error)

NAME = "latency_probe"
PORTS = 4
LANES = 4
FRAME_WORDS = 99
SEARCH_DELAYS = 8

# Capture register bits and the launch bits that they take
CAPTURE_FIELDS = [("pin_data", 128, 0), ("pin_valid", 1, 128), ("pin_epoch", 1, 130),
                  ("pin_tag", 4, 137), ("pin_kind", 2, 141), ("pin_poison", 1, 143)]
VALID_BIT = 128


def lane_unit(lane):
    return f"u_rx_pair{lane // 2}.g_lane[{lane % 2}]"


def probe_plan():
    """List every probe group as (group, unit path, [(register, width)])."""
    plan = [("launch", "u_slot_mapper", [("launch", 144)])]
    for port in range(PORTS):
        plan.append((f"branch{port}", f"u_fanout{port}", [("branch", 144)]))
        plan.append((f"capture{port}", f"u_port{port}.u_port_capture",
                     [(name, width) for name, width, _ in CAPTURE_FIELDS]))
    for lane in range(LANES):
        plan.append((f"pin{lane}", f"{lane_unit(lane)}.u_lane_rx", [("pin_valid", 1), ("pin_data", 40)]))
        plan.append((f"decoder{lane}", f"{lane_unit(lane)}.u_decoder",
                     [("entry_ready", 2), ("fec_corrected", 1), ("fec_uncorrectable", 1)]))
    return plan


# Netlist reading

CELL_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)\s*[(;#]", re.M)


def netlist_modules(paths):
    """Map each module of the netlists to its instances as (cell or module, instance name)."""
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        if not starts:
            raise CheckError(f"no module in {path}")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            body = body[body.index(";") + 1:]
            instances = []
            for match in INSTANCE.finditer(body):
                kind, instance = match.group(1), match.group(2)
                if kind in CELL_WORDS:
                    continue
                instances.append((kind.lstrip("\\"), instance))
            modules[name.lstrip("\\")] = instances
    return modules


def register_name(instance):
    """Turn a flop instance name into its register bit, u_unit/reg[3]$_DFF_P_ into u_unit.reg[3]."""
    name = instance.lstrip("\\").replace("\\", "").replace("/", ".")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def flop_output(cell):
    if re.match(r"(DFF[HL]QN|SDF[HL]|DFFASRHQN)", cell):
        return "QN"
    if re.match(r"DFF[HL]Q", cell):
        return "Q"
    return None


def netlist_flops(modules, top):
    """Map every flop bit of the design, named as in the RTL, to its output pin's reference."""
    flops = {}

    def walk(module, name_prefix, reference_prefix, depth):
        if depth > 8:
            raise CheckError(f"netlist hierarchy too deep at {name_prefix}")
        for kind, instance in modules.get(module, []):
            reference = f"{reference_prefix}.{instance}" + (" " if instance.startswith("\\") else "")
            if kind in modules:
                walk(kind, f"{name_prefix}{register_name(instance)}.", reference, depth + 1)
                continue
            pin = flop_output(kind)
            if pin:
                flops[name_prefix + register_name(instance)] = f"{reference}.{pin}"

    if top not in modules:
        raise CheckError(f"no module {top} in the netlists")
    walk(top, "", "dut", 0)
    return flops


def probe_bits(plan, flops):
    """Return, for each group, its bit references, least significant first, and the bits not found."""
    groups = []
    missing = []
    for group, unit, registers in plan:
        bits = []
        for register, width in registers:
            for bit in range(width):
                name = f"{unit}.{register}" + (f"[{bit}]" if width > 1 else "")
                reference = flops.get(name)
                if reference is None and width == 1:
                    reference = flops.get(f"{unit}.{register}[0]")
                if reference is None:
                    missing.append(name)
                    reference = "1'bx"
                bits.append(reference)
        groups.append((group, bits))
    return groups, missing


def rtl_groups(plan):
    groups = []
    for group, unit, registers in plan:
        parts = [f"dut.\\{unit}.{register} " for register, _ in reversed(registers)]
        width = sum(width for _, width in registers)
        groups.append((group, width, "{" + ", ".join(parts) + "}"))
    return groups


def write_probes(path, groups):
    lines = ["// Probed registers, written by latency_probe.py", "always @(negedge link_clk) begin",
             "  if (tracing) begin", '    $fwrite(trace, "T %0d", link_cycle);']
    for group, width, expression in groups:
        lines.append(f'    $fwrite(trace, " %h", {expression});')
    lines += ['    $fwrite(trace, "\\n");', "  end", "end", ""]
    path.write_text("\n".join(lines))


# Trace analysis

def parse_hex(text):
    """Return the value and the mask of unknown bits of a %h field."""
    value = 0
    unknown = 0
    for char in text:
        value <<= 4
        unknown <<= 4
        if char in "xXzZ":
            unknown |= 15
        else:
            value |= int(char, 16)
    return value, unknown


def read_trace(path, widths):
    words = {}
    samples = []
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        try:
            if fields[0] == "W" and len(fields) == 3:
                words[int(fields[2])] = int(fields[1])
            elif fields[0] == "T" and len(fields) == 2 + len(widths):
                samples.append((int(fields[1]), [parse_hex(text) for text in fields[2:]]))
            else:
                raise ValueError("wrong field count")
        except ValueError:
            raise CheckError(f"trace line {number} unreadable: {line[:80]}") from None
    if not samples:
        raise CheckError("trace holds no sample")
    return words, samples


def bit(sample, index):
    value, unknown = sample
    if (unknown >> index) & 1:
        return None
    return (value >> index) & 1


def reset_value(samples, column, mask):
    """Take the reset value of the masked bits from the first sample, which comes before any traffic."""
    value, unknown = samples[0][1][column]
    if unknown & mask:
        raise CheckError(f"probe column {column} is unknown after reset")
    return value & mask


def match_delay(pairs, label):
    """Find the one delay at which every target bit follows its source bit, up to a fixed inversion.

    Source bits that are unknown are not compared; a known source bit against
    an unknown target bit does not fit.
    """
    found = []
    for delay in range(SEARCH_DELAYS + 1):
        masks = {}
        good = True
        compared = 0
        for source_bits, target_bits in pairs(delay):
            for index, (source, target) in enumerate(zip(source_bits, target_bits)):
                if source is None:
                    continue
                if target is None or masks.setdefault(index, source ^ target) != source ^ target:
                    good = False
                    break
            if not good:
                break
            compared += 1
        if good and compared:
            found.append((delay, sum(masks.values()), compared))
    if len(found) != 1:
        raise CheckError(f"{label}: {len(found)} delays fit ({[entry[0] for entry in found]})")
    return found[0]


def payload_latency(samples, columns, first_cycle):
    """Measure launch to branch and launch to capture for every partition."""
    launch_column = columns["launch"]
    by_cycle = {cycle: values for cycle, values in samples}
    valid_reset = reset_value(samples, launch_column, 1 << VALID_BIT) >> VALID_BIT
    window = [cycle for cycle, _ in samples if cycle >= first_cycle and cycle + SEARCH_DELAYS in by_cycle]
    launched = [cycle for cycle in window if bit(by_cycle[cycle][launch_column], VALID_BIT) == 1 - valid_reset]
    if len(launched) < 50:
        raise CheckError(f"only {len(launched)} beats launched; the link did not come up")
    say(NAME, f"{len(launched)} beats launched, the first in cycle {launched[0]}")
    launched = set(launched)
    capture_bits = [index for _, width, first in CAPTURE_FIELDS for index in range(first, first + width)]
    results = []
    for port in range(PORTS):
        figures = {}
        for stage, bits in ((f"branch{port}", list(range(144))), (f"capture{port}", capture_bits)):
            column = columns[stage]

            # Compare the whole beat while it is valid, and the valid bit in every cycle
            def pairs(delay, column=column, bits=bits):
                for cycle in window:
                    launch = by_cycle[cycle][launch_column]
                    target = by_cycle[cycle + delay][column]
                    compared = bits if cycle in launched else [VALID_BIT]
                    source_bits = [bit(launch, index) if index in compared else None for index in bits]
                    yield source_bits, [bit(target, index) for index in range(len(bits))]

            figures[stage] = match_delay(pairs, f"u_port{port} {stage}")
        results.append(figures)
    return results


def correction_latency(samples, columns, words, bound):
    """Measure each frame's last word at the pin register to its decoder entry being ready."""
    last_cycle = samples[-1][0]
    results = {}
    for lane in range(LANES):
        column = columns[f"decoder{lane}"]
        reset = reset_value(samples, column, 15)
        ready_rises = []
        results_seen = []
        previous = 0
        for cycle, values in samples:
            value, unknown = values[column]
            if unknown & 15:
                raise CheckError(f"lane {lane} decoder probe unknown in cycle {cycle}")
            value ^= reset
            ready = value & 3
            if ready & ~previous:
                ready_rises.append(cycle)
            if value & 12:
                results_seen.append(cycle)
            previous = ready
        frames = []
        for frame in range(len(words) // FRAME_WORDS):
            last_word = frame * FRAME_WORDS + FRAME_WORDS - 1
            pin_cycle = words[last_word] + 1
            if pin_cycle > last_cycle:
                break
            following = [cycle for cycle in ready_rises if pin_cycle < cycle <= pin_cycle + 4 * bound]
            next_pin = words.get(last_word + FRAME_WORDS, last_cycle) + 1
            solved = [cycle for cycle in results_seen if pin_cycle < cycle < next_pin]
            frames.append((frame, pin_cycle, following[0] if following else None, solved))
        results[lane] = frames
    return results


def check_pin_capture(samples, columns, words, frame_words):
    """Check that each lane's pin register holds the driven word a cycle later, up to a fixed inversion."""
    by_cycle = {cycle: values for cycle, values in samples}
    for lane in range(LANES):
        column = columns[f"pin{lane}"]
        masks = set()
        for word, cycle in words.items():
            if cycle + 1 not in by_cycle:
                continue
            value, unknown = by_cycle[cycle + 1][column]
            if (unknown >> 1) & ((1 << 40) - 1):
                raise CheckError(f"lane {lane} pin register unknown in cycle {cycle + 1}")
            driven = (frame_words[word] >> (40 * lane)) & ((1 << 40) - 1)
            masks.add(((value >> 1) ^ driven) & ((1 << 40) - 1))
        if len(masks) != 1:
            raise CheckError(f"lane {lane} pin register does not follow the driven words ({len(masks)} patterns)")
    say(NAME, "every lane's pin register takes each word one cycle after it is driven")


def start_flops_known(sources):
    """Start every flop of the netlist simulation at 0.

    Synthesis merges some flops' reset into next-state logic that reads the
    flop itself, so that in reset D is QN and not QN, which is 0 in silicon
    but stays unknown in four-state simulation from an unknown start. The
    four-state reset check covers power-up unknowns; this probe measures
    latencies and so starts from known flops.
    """
    patched = 0
    for source in sources:
        if not Path(source).name.startswith("asap7_cells_"):
            continue
        text = Path(source).read_text()
        for primitive in ("altos_dff", "altos_dff_r"):
            pattern = re.compile(rf"(primitive {primitive} \(q,[^;]*;\s*output q;\s*reg q;\s*input [^;]*;)")
            text, count = pattern.subn(r"\1\n\tinitial q = 1'b0;", text)
            patched += count
        Path(source).write_text(text)
    if patched == 0:
        raise CheckError("no flop primitive found in the cell models to start at 0")
    say(NAME, f"flops start at 0 ({patched} primitive definitions)")


def read_frames(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line, 16))
    if len(values) % FRAME_WORDS:
        raise CheckError(f"{path}: {len(values)} words is not whole frames")
    return values


def read_expected(path):
    """Count the codewords with errors in each frame of each lane."""
    counts = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        value = int(line, 16)
        frame, lane = value >> 12, (value >> 8) & 15
        counts[(frame, lane)] = int((value & 15) != 0) + int(((value >> 4) & 15) != 0)
    return counts


def plant_fault(design):
    """Add a register stage in front of u_port3's capture registers, in a copy of the elaborated RTL."""
    text = design.read_text()
    count = 0
    for name, _, _ in CAPTURE_FIELDS:
        register = f"\\u_port3.u_port_capture.{name} "
        declaration = re.search(r"reg (\[\d+:0\] )?" + re.escape(register) + ";", text)
        assignment = re.search(r"(    " + re.escape(register) + r" <= )([^;]+);", text)
        if not declaration or not assignment:
            raise CheckError(f"plant: no register {register.strip()}")
        stage = f"\\planted_{name} "
        text = (text[:assignment.start()] + f"{assignment.group(1)}{stage};\n"
                f"  always @(posedge link_clk)\n    {stage} <= {assignment.group(2)};"
                + text[assignment.end():])
        width = declaration.group(1) or ""
        text = text.replace(declaration.group(0), declaration.group(0) + f"\n  reg {width}{stage};", 1)
        count += 1
    faulty = design.with_name("mstb_rtl_fault.v")
    faulty.write_text(text)
    say(NAME, f"plant: {count} capture registers of u_port3 now take the payload a cycle late")
    return faulty


def main():
    parser = argparse.ArgumentParser(description="Payload bus and RS correction latency of mstb")
    parser.add_argument("--netlist", action="append", default=[],
                        help="final netlist file (give the top and the partition); RTL when none is given")
    parser.add_argument("--frames", type=int, default=24, help="frames of the FEC run to send (at most 24)")
    parser.add_argument("--frames-file", default="tests/cases/fec_frames.mem")
    parser.add_argument("--expected-file", default="tests/cases/fec_expected.mem")
    parser.add_argument("--build", default="build/verify/latency", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600, help="limit in seconds for each tool run")
    parser.add_argument("--payload-bound", type=int, default=4,
                        help="most cycles from the launch register to every capture register")
    parser.add_argument("--correction-bound", type=int, default=24,
                        help="most cycles from a frame's last word to its corrections")
    parser.add_argument("--plant-fault", action="store_true",
                        help="delay u_port3's capture registers by a cycle in a copy of the RTL, which must fail")
    args = parser.parse_args()

    build = ROOT / args.build / ("netlist" if args.netlist else "rtl")
    build.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        need_tool("vvp")
        bench = need_file(ROOT / "tests" / "latency" / "mstb_latency_tb.sv")
        frame_words = read_frames(need_file(ROOT / args.frames_file))
        expected = read_expected(need_file(ROOT / args.expected_file))
        plan = probe_plan()
        if args.plant_fault and args.netlist:
            raise CheckError("--plant-fault works on the RTL only")
        sources = design_sources(NAME, build, args.netlist, args.timeout)
        if args.plant_fault:
            sources[0] = plant_fault(sources[0])
        if args.netlist:
            start_flops_known(sources)
            flops = netlist_flops(netlist_modules(args.netlist), "mstb")
            say(NAME, f"{len(flops)} flops in the netlists")
            bit_groups, missing = probe_bits(plan, flops)
            if missing:
                for name in missing[:10]:
                    say(NAME, f"no flop for {name}")
                raise CheckError(f"{len(missing)} probed register bits not found in the netlists")
            groups = [(group, len(bits), "{" + ", ".join(reversed(bits)) + "}") for group, bits in bit_groups]
        else:
            groups = rtl_groups(plan)
        write_probes(build / "latency_probes.svh", groups)
        columns = {group: index for index, (group, _, _) in enumerate(groups)}
        widths = [width for _, width, _ in groups]
        say(NAME, f"{len(groups)} probe groups, {sum(widths)} bits")

        image = compile_bench(NAME, build, bench, ["-I", build] + sources, args.timeout)
        trace = build / "trace.txt"
        done = []

        def watch(line):
            if line.startswith("LATENCY_PROGRESS"):
                say(NAME, line.split(" ", 1)[1])
            elif line.startswith("LATENCY_DONE"):
                done.append(line)
            elif simulator_error(line):
                failures.append(f"simulator: {line}")
                say(NAME, line)
            elif "error" in line.lower() or "assert" in line.lower():
                say(NAME, line)

        simulate(NAME, ["vvp", "-n", image, f"+frames_file={ROOT / args.frames_file}", f"+trace={trace}",
                        f"+frames={args.frames}"], build / "run.log", args.timeout, watch, done)
        words, samples = read_trace(trace, widths)
        say(NAME, f"trace: {len(samples)} cycles, {len(words)} words sent")
        check_pin_capture(samples, columns, words, frame_words)

        # Payload bus
        payload = payload_latency(samples, columns, min(words.values()))
        for port, figures in enumerate(payload):
            branch, capture = figures[f"branch{port}"], figures[f"capture{port}"]
            say(NAME, f"u_port{port} payload latency {capture[0]} cycles from the launch register to the capture "
                      f"register (branch register {branch[0]}), {capture[2]} cycles compared, "
                      f"{capture[1]} bits inverted, bound {args.payload_bound}")
        counts = sorted({figures[f"capture{port}"][0] for port, figures in enumerate(payload)})
        for port, figures in enumerate(payload):
            delay = figures[f"capture{port}"][0]
            if delay > args.payload_bound:
                failures.append(f"u_port{port}: payload latency {delay} cycles, over the bound of {args.payload_bound}")
        if len(counts) != 1:
            failures.append(f"payload latency differs between partitions: {counts}")

        # RS corrections
        corrections = correction_latency(samples, columns, words, args.correction_bound)
        worst = 0
        notes = []
        for lane, frames in corrections.items():
            flags = []
            results = []
            latencies = []
            solved_count = 0
            measured_from = None
            for frame, pin_cycle, ready_cycle, solved in frames:
                if ready_cycle is None:
                    if measured_from is not None and frame != len(frames) - 1:
                        failures.append(f"lane {lane} frame {frame}: no ready flag within "
                                        f"{4 * args.correction_bound} cycles")
                    continue
                measured_from = frame if measured_from is None else measured_from
                ready = ready_cycle - pin_cycle
                flags.append(ready)
                latency = ready
                if solved:
                    results.append(max(solved) - pin_cycle)
                    latency = max(latency, results[-1])
                    if max(solved) > ready_cycle:
                        notes.append(f"lane {lane} frame {frame}: last result written {max(solved) - ready_cycle} "
                                     "cycle(s) after the ready flag")
                latencies.append(latency)
                solved_count += len(solved)
                want = expected.get((frame, lane))
                if want is not None and want != len(solved):
                    failures.append(f"lane {lane} frame {frame}: {len(solved)} codewords solved, {want} expected")
                if latency > args.correction_bound:
                    failures.append(f"lane {lane} frame {frame}: corrections ready after {latency} cycles, "
                                    f"over the bound of {args.correction_bound}")
            if not latencies:
                failures.append(f"lane {lane}: no frame reached the decoder")
                continue
            if measured_from > 2:
                failures.append(f"lane {lane}: the first decoded frame is frame {measured_from}")
            worst = max(worst, max(latencies))
            say(NAME, f"lane {lane} RS correction latency {max(latencies)} cycles from a frame's last word at the "
                      f"pin register, ready flag {min(flags)} to {max(flags)}, last result "
                      f"{max(results) if results else 'none'}, {len(latencies)} frames, {solved_count} codewords "
                      f"solved, bound {args.correction_bound}")
        for note in notes:
            say(NAME, f"note: {note}")
    except CheckError as error:
        say(NAME, f"error: {error}")
        print(f"{NAME}: FAIL", flush=True)
        return 1
    for failure in failures:
        say(NAME, failure)
    if failures:
        print(f"{NAME}: FAIL ({len(failures)} findings)", flush=True)
        return 1
    print(f"{NAME}: PASS (payload {counts[0]} cycles in every partition, bound {args.payload_bound}; "
          f"corrections at most {worst} cycles, bound {args.correction_bound})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
