#!/usr/bin/env python3
# Four-state reset check of mstb in Icarus
import argparse
import datetime
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "reset_xcheck"
CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLOP_DELAY_NS = "0.02"


class CheckError(Exception):
    pass


def say(name, text):
    print(f"{name}: {text}", flush=True)


def need_tool(tool):
    if shutil.which(tool) is None:
        raise CheckError(f"tool {tool} not found on PATH")


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


def run_streamed(name, command, log_path, timeout, on_line=None):
    """Run a command with a time limit, logging every line and passing each to on_line."""
    say(name, "run " + " ".join(str(part) for part in command[:3]) + (" ..." if len(command) > 3 else ""))
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace",
                                   start_new_session=True)
        expired = threading.Event()

        # Kill the whole session, since iverilog leaves its compiler stages running otherwise
        def stop():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout, stop)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                if on_line is not None:
                    on_line(line.rstrip("\n"))
            process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s (log {log_path})")
    say(name, f"{Path(command[0]).name} finished in {time.time() - started:.0f} s with exit code {process.returncode}")
    return process.returncode


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        raise CheckError(f"missing platform folder {path}")
    return path


def rtl_files():
    result = subprocess.run([sys.executable, "scripts/design_files.py", "design.json"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.split():
        raise CheckError(f"design_files.py failed: {result.stderr.strip()}")
    return result.stdout.split()


def elaborate_rtl(name, build, timeout):
    """Elaborate the RTL with Yosys into plain Verilog that Icarus reads, keeping register names."""
    need_tool("yosys")
    lib_dir = platform_dir() / "lib" / "NLDM"
    libs = [need_file(lib_dir / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"),
            need_file(lib_dir / "fakeram7_256x32.lib"),
            need_file(lib_dir / "fakeregfile_128x64.lib")]
    files = rtl_files()
    output = build / "mstb_rtl.v"
    script = build / "elaborate.ys"
    script.write_text(
        f"read_liberty -lib {' '.join(str(lib) for lib in libs)}\n"
        f"read_slang --top mstb --ignore-assertions {' '.join(files)}\n"
        "hierarchy -check -top mstb\n"
        "proc\n"
        "techmap t:$bwmux t:$bmux t:$demux\n"
        "opt_clean\n"
        f"write_verilog -noattr {output}\n")
    say(name, f"elaborate {len(files)} RTL files with yosys")
    code = run_streamed(name, ["yosys", "-q", "-s", script], build / "elaborate.log", timeout)
    if code != 0 or not output.is_file():
        raise CheckError(f"yosys elaboration failed (log {build / 'elaborate.log'})")
    return output


def cell_models(name, build, netlists):
    """Write the kit's cell models once for each threshold flavour that the netlists use.

    The kit ships RVT models only, so the LVT and SLVT models are the same
    text with the cell suffix changed. Flop and latch outputs get 20 ps of
    delay, because with a zero-delay clock tree a flop on a short branch would
    otherwise change before one on a longer branch samples it.
    """
    source_dir = platform_dir() / "verilog" / "stdcell"
    used = set()
    for netlist in netlists:
        used.update(re.findall(r"_ASAP7_75t_(R|L|SL)\b", Path(netlist).read_text(errors="replace")))
    if not used:
        raise CheckError("no ASAP7 cell found in the netlists")
    models = []
    for flavour in sorted(used):
        target = build / f"asap7_cells_{flavour}.v"
        parts = []
        for group in CELL_GROUPS:
            matches = sorted(source_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
            if not matches:
                raise CheckError(f"no {group} cell models in {source_dir}")
            text = matches[0].read_text()
            if group == "SEQ":
                text = re.sub(r"buf \((QN?), ", rf"buf #({FLOP_DELAY_NS}) (\1, ", text)
            parts.append(text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                         .replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}("))
        parts.append(need_file(source_dir / "empty.v").read_text()
                     .replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        target.write_text("\n".join(parts))
        models.append(target)
    say(name, "cell models for flavours " + ", ".join(sorted(used)))
    return models


def describe_file(name, label, path):
    """Print a file the check reads with its size, modification time and sha256."""
    path = need_file(path)
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stat = path.stat()
    written = datetime.datetime.fromtimestamp(stat.st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    say(name, f"{label} {path}, {stat.st_size:,} bytes, modified {written}, sha256 {digest.hexdigest()[:16]}")


def design_sources(name, build, netlists, timeout):
    """Return the design files and the models that Icarus needs, RTL or netlists."""
    sram_models = [need_file(ROOT / "sim" / "fakeram7_256x32.sv"), need_file(ROOT / "sim" / "fakeregfile_128x64.sv")]
    if netlists:
        for netlist in netlists:
            describe_file(name, "netlist", netlist)
        return [Path(netlist) for netlist in netlists] + cell_models(name, build, netlists) + sram_models
    clock_gate = sorted((platform_dir() / "verilog" / "stdcell").glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if not clock_gate:
        raise CheckError("no SEQ cell models in the platform")
    return [elaborate_rtl(name, build, timeout)] + sram_models + clock_gate[:1]


def plant_fault(name, design):
    """Cut the reset of the register behind dn0_valid in a copy of the elaborated RTL."""
    text = design.read_text()
    match = re.search(r"assign dn0_valid = (\\\S+ );", text)
    if not match:
        raise CheckError("plant: no register drives dn0_valid")
    register = match.group(1)
    pattern = re.compile(re.escape(register) + r" <= [^;]+;")
    if not pattern.search(text):
        raise CheckError(f"plant: no assignment to {register}")
    text = pattern.sub(lambda _: f"{register} <= {register};", text, count=1)
    faulty = design.with_name("mstb_rtl_fault.v")
    faulty.write_text(text)
    say(name, f"plant: {register.strip()} now holds its own value and never resets")
    return faulty


def simulator_error(line):
    """Tell whether a simulator line is an $error or $fatal message, from the bench or a model."""
    return line.startswith(("ERROR:", "FATAL:"))


def simulate(name, command, log_path, timeout, on_line, done):
    """Run vvp and fail on a non-zero exit or a run that never printed its end line."""
    code = run_streamed(name, command, log_path, timeout, on_line)
    if code != 0:
        raise CheckError(f"vvp exit code {code} (log {log_path})")
    if not done:
        raise CheckError(f"the bench did not finish (log {log_path})")


def compile_bench(name, build, bench, sources, timeout):
    need_tool("iverilog")
    output = build / "bench.vvp"
    command = ["iverilog", "-g2012", "-o", output, "-s", bench.stem, bench] + list(sources)
    messages = []
    code = run_streamed(name, command, build / "compile.log", timeout,
                        lambda line: messages.append(line) if "error" in line.lower() else None)
    if code != 0 or not output.is_file():
        for line in messages[:10]:
            say(name, line)
        raise CheckError(f"iverilog failed (log {build / 'compile.log'})")
    return output


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of mstb")
    parser.add_argument("--netlist", action="append", default=[],
                        help="final netlist file (give the top and the partition); RTL when none is given")
    parser.add_argument("--build", default="build/verify/xcheck", help="scratch folder")
    parser.add_argument("--reset-cycles", type=int, default=4,
                        help="link_rst_n hold in link_clk cycles (Interface, Resets: at least four)")
    parser.add_argument("--fabric-reset-cycles", type=int, default=4,
                        help="fabric_rst_n hold in fabric_clk rising edges (Interface, Resets: at least four)")
    parser.add_argument("--run-cycles", type=int, default=300, help="link cycles to run after the release")
    parser.add_argument("--timeout", type=int, default=3600, help="limit in seconds for each tool run")
    parser.add_argument("--plant-fault", action="store_true",
                        help="remove the reset of the dn0_valid register in a copy of the RTL, which must fail")
    args = parser.parse_args()

    build = ROOT / args.build
    if args.netlist:
        build = build / "netlist"
    build.mkdir(parents=True, exist_ok=True)
    errors = []
    try:
        need_tool("vvp")
        bench = need_file(ROOT / "tests" / "xcheck" / "mstb_xcheck_tb.sv")
        if args.plant_fault and args.netlist:
            raise CheckError("--plant-fault works on the RTL only")
        sources = design_sources(NAME, build, args.netlist, args.timeout)
        if args.plant_fault:
            sources[0] = plant_fault(NAME, sources[0])
        say(NAME, "design: " + (", ".join(args.netlist) if args.netlist else "RTL"))
        image = compile_bench(NAME, build, bench, sources, args.timeout)

        done = []
        ports = []

        def watch(line):
            if line.startswith("XCHECK_ERROR") or simulator_error(line):
                errors.append(line)
                say(NAME, line)
            elif line.startswith(("XCHECK_PROGRESS", "XCHECK_START")):
                say(NAME, line.split(" ", 1)[1])
            elif line.startswith("XCHECK_PORT"):
                ports.append(line)
            elif line.startswith("XCHECK_DONE"):
                done.append(line)

        simulate(NAME, ["vvp", "-n", image, f"+reset_cycles={args.reset_cycles}",
                           f"+fabric_reset_cycles={args.fabric_reset_cycles}", f"+run_cycles={args.run_cycles}"],
                 build / "run.log", args.timeout, watch, done)
        summary = re.fullmatch(r"XCHECK_DONE errors=(\d+)", done[0].strip())
        if not summary:
            raise CheckError(f"unreadable end line: {done[0][:80]}")

        # Count the bench's own errors, which it prints up to 20 of
        reported = int(summary.group(1))
        printed = len([line for line in errors if line.startswith("XCHECK_ERROR")])
        if reported < printed or (reported <= 20 and reported != printed):
            raise CheckError(f"bench reports {reported} errors, {printed} printed")
        reported += len(errors) - printed
        for line in ports:
            fields = re.fullmatch(r"XCHECK_PORT (\d) first_valid_cycle (\d+) words (\d+)", line.strip())
            if not fields:
                raise CheckError(f"unreadable port line: {line[:80]}")
            port, first, words = fields.groups()
            say(NAME, f"dn{port}: first dn{port}_valid {first} cycles after the release, {words} words checked")
    except CheckError as error:
        say(NAME, f"error: {error}")
        print(f"{NAME}: FAIL", flush=True)
        return 1
    if errors:
        print(f"{NAME}: FAIL ({reported} errors, log {build / 'run.log'})", flush=True)
        return 1
    print(f"{NAME}: PASS (no control output unknown, reset hold {args.reset_cycles} link and "
          f"{args.fabric_reset_cycles} fabric cycles, "
          f"{args.run_cycles} cycles after release)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
