#!/usr/bin/env python3
# Scan shift simulation through every chain
import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from reset_xcheck import (ROOT, CheckError, compile_bench, describe_file, design_sources, need_file,  # noqa: E402
                          need_tool, say, simulate)

NAME = "scan_shift"
PORTS = 4
PORT_CHAINS = 4
TOP_CHAINS = 21
SPINE_CHAINS = range(16, 21)
EXTRA_CYCLES = 64


def read_chains(path):
    """Read a chain table: a header line, then chain, length and inversions on each line."""
    lines = [line.split() for line in need_file(path).read_text().splitlines() if line.strip()]
    if not lines or lines[0] != ["chain", "length", "inversions"]:
        raise CheckError(f"{path}: first line is not 'chain length inversions'")
    chains = {}
    for fields in lines[1:]:
        if len(fields) != 3 or not all(field.isdigit() for field in fields):
            raise CheckError(f"{path}: unreadable line {' '.join(fields)}")
        chain, length, inversions = (int(field) for field in fields)
        if chain in chains:
            raise CheckError(f"{path}: chain {chain} listed twice")
        if length < 1:
            raise CheckError(f"{path}: chain {chain} is empty")
        chains[chain] = (length, inversions)
    return chains


def expected_chains(level, chains_file, port_chains_file):
    """Give each scan port of the level its length and inversion count."""
    if level == "port":
        chains = read_chains(chains_file)
        if sorted(chains) != list(range(PORT_CHAINS)):
            raise CheckError(f"{chains_file}: chains {sorted(chains)}, want 0 to {PORT_CHAINS - 1}")
        return chains, PORT_CHAINS
    if port_chains_file is None:
        raise CheckError("the top needs --port-chains for the partitions' chains")
    port = read_chains(port_chains_file)
    if sorted(port) != list(range(PORT_CHAINS)):
        raise CheckError(f"{port_chains_file}: chains {sorted(port)}, want 0 to {PORT_CHAINS - 1}")
    spine = read_chains(chains_file)
    if sorted(spine) != list(SPINE_CHAINS):
        raise CheckError(f"{chains_file}: chains {sorted(spine)}, want {SPINE_CHAINS.start} to {SPINE_CHAINS.stop - 1}")
    chains = dict(spine)
    for instance in range(PORTS):
        for chain, figures in port.items():
            chains[PORT_CHAINS * instance + chain] = figures
    return chains, TOP_CHAINS


def chain_owner(level, chain):
    """Name the instance and its own chain number behind a scan port."""
    if level == "port":
        return f"mstb_port chain {chain}"
    if chain < PORTS * PORT_CHAINS:
        return f"u_port{chain // PORT_CHAINS} chain {chain % PORT_CHAINS}"
    return f"spine chain {chain}"


def fit_chain(inputs, outputs, chain, longest):
    """Find every length and polarity at which the chain's output repeats its input."""
    fits = []
    cycles = len(outputs)
    for length in range(1, longest + 1):
        for inverted in (0, 1):
            good = True
            for cycle in range(length, cycles):
                sent = (inputs[cycle - length] >> chain) & 1
                seen = outputs[cycle][chain]
                if seen is None or seen != sent ^ inverted:
                    good = False
                    break
            if good:
                fits.append((length, inverted))
    return fits


def read_trace(path, width, cycles):
    outputs = []
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] != "S" or fields[1] != str(len(outputs)):
            raise CheckError(f"trace line {number} unreadable: {line[:60]}")
        text = fields[2]
        if len(text) != width:
            raise CheckError(f"trace line {number} has {len(text)} scan outputs, {width} expected")
        bits = [None if char in "xXzZ" else int(char) for char in reversed(text)]
        outputs.append(bits)
    if len(outputs) != cycles:
        raise CheckError(f"trace holds {len(outputs)} cycles, {cycles} expected")
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist")
    parser.add_argument("--level", choices=["port", "top"], required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="final netlist file; the top needs the partition's too")
    parser.add_argument("--chains", required=True, help="chain table of the level (scan_chains.txt)")
    parser.add_argument("--port-chains", help="the partition's chain table, for the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default="build/verify/scan", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600, help="limit in seconds for each tool run")
    args = parser.parse_args()

    build = ROOT / args.build / args.level
    build.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        need_tool("vvp")
        describe_file(NAME, "chain table", ROOT / args.chains)
        if args.port_chains:
            describe_file(NAME, "partition chain table", ROOT / args.port_chains)
        chains, width = expected_chains(args.level, ROOT / args.chains,
                                        ROOT / args.port_chains if args.port_chains else None)
        longest = max(length for length, _ in chains.values())
        cycles = longest + EXTRA_CYCLES
        say(NAME, f"{len(chains)} chains, the longest {longest} flops; shifting {cycles} cycles")

        # Write a random pattern, one word of scan inputs a cycle
        generator = random.Random(args.seed)
        inputs = [generator.getrandbits(width) for _ in range(cycles)]
        pattern = build / "pattern.mem"
        pattern.write_text("".join(f"{value:08x}\n" for value in inputs))

        bench_name = "mstb_scan_tb" if args.level == "top" else "mstb_port_scan_tb"
        bench = need_file(ROOT / "tests" / "scan" / f"{bench_name}.sv")
        sources = design_sources(NAME, build, args.netlist, args.timeout)
        image = compile_bench(NAME, build, bench, ["-I", ROOT / "tests" / "scan"] + sources, args.timeout)
        trace = build / "trace.txt"
        done = []
        memory_messages = []

        # Count the SRAM models' messages, since scan data drives their enables while shifting
        def watch(line):
            if line.startswith("SCAN_PROGRESS"):
                say(NAME, line.split(" ", 1)[1])
            elif line.startswith("SCAN_DONE"):
                done.append(line)
            elif "fakeregfile" in line or "fakeram" in line:
                memory_messages.append(line)
            elif "error" in line.lower() or "fatal" in line.lower():
                say(NAME, line)

        simulate(NAME, ["vvp", "-n", image, f"+pattern={pattern}", f"+trace={trace}", f"+cycles={cycles}"],
                 build / "run.log", args.timeout, watch, done)
        if memory_messages:
            say(NAME, f"note: {len(memory_messages)} SRAM model messages while shifting, which do not touch the chains")
        outputs = read_trace(trace, width, cycles)

        # Check every chain against its table entry
        print(f"  {'chain':>5} {'instance':22} {'length':>7} {'inversions':>11} {'measured':>9} {'polarity':>9}  result")
        for chain in sorted(chains):
            length, inversions = chains[chain]
            fits = fit_chain(inputs, outputs, chain, cycles - EXTRA_CYCLES // 2)
            if len(fits) == 1:
                measured, inverted = fits[0]
                polarity = "inverted" if inverted else "true"
                good = measured == length and inverted == inversions % 2
                result = "ok" if good else "differs from the table"
                if not good:
                    failures.append(f"chain {chain} ({chain_owner(args.level, chain)}): {measured} flops {polarity}, "
                                    f"table {length} and {inversions}")
            else:
                measured, polarity = "-", "-"
                result = "no shift seen" if not fits else f"{len(fits)} fits"
                failures.append(f"chain {chain} ({chain_owner(args.level, chain)}): {result}")
            print(f"  {chain:>5} {chain_owner(args.level, chain):22} {length:>7} {inversions:>11} {measured:>9} "
                  f"{polarity:>9}  {result}")
    except CheckError as error:
        say(NAME, f"error: {error}")
        print(f"{NAME}: FAIL", flush=True)
        return 1
    for failure in failures:
        say(NAME, failure)
    if failures:
        print(f"{NAME}: FAIL ({len(failures)} of {len(chains)} chains)", flush=True)
        return 1
    print(f"{NAME}: PASS ({len(chains)} chains of the {args.level} level shifted {cycles} cycles)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
