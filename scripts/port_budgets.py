#!/usr/bin/env python3
# Partition port budgets from the routed top

import argparse
import csv
import hashlib
import math
import os
import re
import subprocess
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COLUMNS = ["record", "level", "mode", "corner", "side", "copy", "bus", "pin", "direction", "status",
           "relative_ps", "data_ps", "clock_ps", "crpr_ps", "slack_ps", "budget_ps", "check",
           "startpoint", "endpoint", "sram"]
MODES = ["func", "shift"]
CORNERS = {"ss": "max", "ff": "min"}
COPIES = ["u_port0", "u_port1", "u_port2", "u_port3"]
BUSES = {
    "pl": ("input", 144, "``pl_*`` in"),
    "cfg": ("input", 46, "``cfg_*`` in"),
    "link_rst_n": ("input", 1, "``link_rst_n`` in"),
    "dn_ready": ("input", 1, "``dn_ready`` in"),
    "scan_en": ("input", 1, "``scan_en`` in"),
    "scan_in": ("input", 4, "``scan_in`` in"),
    "sts": ("output", 37, "``sts_*`` out"),
    "dn_lane": ("output", 161, "``dn_data``, ``dn_valid`` out"),
    "scan_out": ("output", 4, "``scan_out`` out"),
}

# Buses that the top leaves untimed in a mode, and why
UNTIMED = {
    ("func", "max", "scan_in"): "setup cut in func (scan data)",
    ("func", "max", "scan_out"): "setup cut in func (scan data)",
    ("func", "max", "scan_en"): "held at 0 in func",
    ("func", "min", "scan_en"): "held at 0 in func",
    ("shift", "min", "link_rst_n"): "no hold check from the top's asynchronous reset",
}
BEGIN = ".. port budgets begin"
END = ".. port budgets end"


class Failure(Exception):
    pass


def say(message):
    print(f"port_budgets: {message}", flush=True)


def read_result(path, level, mode, corner):
    if not path.is_file():
        raise Failure(f"missing result {path}")
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle, delimiter="\t"))
    if not lines or lines[0] != COLUMNS:
        raise Failure(f"{path}: unexpected header")
    rows = []
    for number, values in enumerate(lines[1:], start=2):
        if len(values) != len(COLUMNS):
            raise Failure(f"{path}:{number}: {len(values)} fields, want {len(COLUMNS)}")
        row = dict(zip(COLUMNS, values))
        if (row["level"], row["mode"], row["corner"]) != (level, mode, corner):
            raise Failure(f"{path}:{number}: a {row['level']} {row['mode']} {row['corner']} row")
        if row["bus"] and row["bus"] not in BUSES:
            raise Failure(f"{path}:{number}: unknown bus {row['bus']}")
        for column in ("relative_ps", "data_ps", "clock_ps", "crpr_ps", "slack_ps", "budget_ps"):
            if row[column]:
                try:
                    row[column] = float(row[column])
                except ValueError:
                    raise Failure(f"{path}:{number}: {column} '{row[column]}' is no number")
                if not math.isfinite(row[column]):
                    raise Failure(f"{path}:{number}: {column} is not finite")
        if row["status"] == "timed" and row["record"] in ("pin", "offset") and row["relative_ps"] == "":
            raise Failure(f"{path}:{number}: a timed {row['record']} without a time")
        if row["status"] == "timed" and row["record"] == "port" and row["slack_ps"] == "":
            raise Failure(f"{path}:{number}: a timed port without slack")
        rows.append(row)
    return rows


def read_top(build):
    top = {}
    for mode in MODES:
        for corner in CORNERS:
            path = build / f"top_{mode}_{corner}.tsv"
            rows = read_result(path, "top", mode, corner)
            for copy in COPIES:
                for bus, (direction, width, _) in BUSES.items():
                    pins = [row for row in rows if row["record"] == "pin" and row["copy"] == copy
                            and row["bus"] == bus]
                    if len(pins) != width:
                        raise Failure(f"{path}: {copy} has {len(pins)} {bus} pins, want {width}")
                    if any(row["direction"] != direction for row in pins):
                        raise Failure(f"{path}: {copy} {bus} pins are not all {direction}s")
            top[mode, corner] = rows
            say(f"read {path}")
    return top


def run_partition(args, mode, corner, result, budget_file=None):
    if args.reuse:
        say(f"reusing {result}")
        return read_result(result, "partition", mode, corner)
    log = result.with_suffix(".log")
    env = dict(os.environ, BUDGET_LEVEL="partition", BUDGET_MODE=mode, BUDGET_CORNER=corner,
               BUDGET_RESULT=str(result), BUDGET_THREADS=str(args.threads), BUDGET_PORT_DIR=args.port_dir,
               BUDGET_PORT_NETLIST=args.port_netlist, BUDGET_PORT_SPEF=args.port_spef,
               BUDGET_MACRO_LIBS=args.macro_libs, BUDGET_FILE=str(budget_file or ""))
    if result.exists():
        result.unlink()
    say(f"partition, {mode} at {corner}{', derived budgets' if budget_file else ''}, log {log}")
    try:
        with open(log, "w") as handle:
            code = subprocess.run(["sta", "-no_splash", "-exit", "scripts/port_budgets.tcl"], cwd=ROOT, env=env,
                                  stdout=handle, stderr=subprocess.STDOUT, timeout=args.time_limit).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"partition session {mode} {corner} timed out, log {log}")
    except FileNotFoundError:
        raise Failure("sta is not on PATH")
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("port_budgets:"):
            print("  " + line, flush=True)
    if code != 0 or "port_budgets: PASS" not in text:
        raise Failure(f"partition session {mode} {corner} exit code {code}, log {log}")
    return read_result(result, "partition", mode, corner)


def single(values, what):
    values = sorted(set(round(value, 2) for value in values))
    if not values:
        raise Failure(f"no {what}")
    if values[-1] - values[0] > 0.05:
        raise Failure(f"{what} differs between ports: {values[0]} to {values[-1]}")
    return values[0]


def sdc_budgets(rows, source):
    found = {}
    for bus in BUSES:
        values = [row["budget_ps"] for row in rows if row["record"] == "port" and row["check"] == source
                  and row["bus"] == bus and row["status"] == "timed"]
        if any(value == "" for value in values):
            raise Failure(f"a {bus} path without its external delay ({source})")
        if values:
            found[bus] = single(values, f"{source} budget of {bus}") + 0.0
    return found


def worst(values, side):
    return max(values) if side == "max" else min(values)


def outward(value, side):
    return math.ceil(value - 1e-6) if side == "max" else math.floor(value + 1e-6)


def derive(top, partition):
    """Budgets per mode, side and bus, from the top's pin times and the partition's reference."""
    derived = {}
    for (mode, corner), rows in top.items():
        side = CORNERS[corner]
        reference = [row for row in partition[mode, corner] if row["record"] == "reference"]
        if len(reference) != 1:
            raise Failure(f"partition {mode} {corner}: {len(reference)} reference rows")
        input_offset = reference[0]["relative_ps"]
        output_offset = single([row["relative_ps"] for row in partition[mode, corner] if row["record"] == "offset"],
                               f"{mode} {corner} output reference")
        sdc = sdc_budgets(partition[mode, corner], "sdc")
        for bus, (direction, width, _) in BUSES.items():
            entry = {"mode": mode, "side": side, "bus": bus, "direction": direction, "sdc": sdc.get(bus),
                     "reference": input_offset if direction == "input" else output_offset,
                     "reference_pin": reference[0]["pin"], "copies": {}, "untimed": {}}
            for copy in COPIES:
                pins = [row for row in rows if row["record"] == "pin" and row["copy"] == copy and row["bus"] == bus]
                timed = [row for row in pins if row["status"] == "timed"]
                entry.setdefault("timed_pins", set()).update(row["pin"] for row in timed)
                for row in pins:
                    if row["status"] != "timed":
                        entry["untimed"].setdefault(row["status"], set()).add(row["pin"])
                if not timed:
                    continue
                if direction == "input":
                    budgets = [(row["relative_ps"] - input_offset, row) for row in timed]
                else:
                    budgets = [(output_offset - row["relative_ps"], row) for row in timed]
                value, row = (max if side == "max" else min)(budgets, key=lambda item: item[0])
                entry["copies"][copy] = {"budget": value, "pin": row["pin"], "relative": row["relative_ps"],
                                         "top_slack": min(item[1]["slack_ps"] for item in budgets),
                                         "check": row["check"], "start": row["startpoint"], "sram": row["sram"]}
            if entry["copies"]:
                missing = [copy for copy in COPIES if copy not in entry["copies"]]
                if missing:
                    raise Failure(f"{mode} {side} {bus}: no timed pin in {', '.join(missing)}")
                exact = worst([item["budget"] for item in entry["copies"].values()], side)
                entry["exact"] = exact
                entry["budget"] = outward(exact, side)
                if entry["sdc"] is not None:
                    entry["margin"] = entry["sdc"] - entry["budget"] if side == "max" else entry["budget"] - entry["sdc"]
            elif (mode, side, bus) in UNTIMED:
                entry["reason"] = UNTIMED[mode, side, bus]
            else:
                raise Failure(f"{mode} {side} {bus}: the top times no pin of the bus in any copy")
            derived[mode, side, bus] = entry
    return derived


def provenance(args):
    def digest(path):
        hasher = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        return hasher.hexdigest()[:12]

    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        raise Failure("no git commit to name")
    files = {}
    for label, path in (("top netlist", args.top_netlist), ("top SPEF", args.top_spef),
                        ("partition netlist", args.port_netlist), ("partition SPEF", args.port_spef),
                        ("SS view", f"{args.port_dir}/mstb_port_ss.lib"),
                        ("FF view", f"{args.port_dir}/mstb_port_ff.lib")):
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
        files[label] = (Path(path).name, digest(path))
    return commit, files


def write_constraints(path, derived, args, commit, files):
    lines = ["# Partition port budgets derived from the routed top",
             "# Generated by scripts/port_budgets.py (make port-budgets); do not edit.",
             f"# Run {args.run} at commit {commit}: " + ", ".join(f"{label} {name} {sha}"
                                                              for label, (name, sha) in files.items()) + ".",
             "# port_budget(MODE,BUS,max) is the setup budget at SS and port_budget(MODE,BUS,min) the hold",
             "# budget at FF, in ps from the partition's mean clock arrival (at_mean_arrival) as",
             "# set_input_delay and set_output_delay take them, the worst of the four copies.",
             ""]
    for mode in MODES:
        lines.append(f"# {mode}")
        for side in ("max", "min"):
            for bus in BUSES:
                entry = derived[mode, side, bus]
                if "budget" in entry:
                    lines.append(f"set port_budget({mode},{bus},{side}) {entry['budget']}")
        lines.append("")
    path.write_text("\n".join(lines))


def read_budget_file(path):
    budgets = {}
    pattern = re.compile(r"^set port_budget\((func|shift),(\w+),(max|min)\) (-?\d+(?:\.\d+)?)$")
    for number, line in enumerate(Path(path).read_text().splitlines(), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = pattern.match(line)
        if not match or match.group(2) not in BUSES:
            raise Failure(f"{path}:{number}: unreadable line '{line}'")
        budgets[match.group(1), match.group(3), match.group(2)] = float(match.group(4))
    if not budgets:
        raise Failure(f"{path} holds no budget")
    return budgets


def check(budgets, checked):
    """Worst partition slack per bus under the budgets; a problem for any not met."""
    results = {}
    problems = {}
    for (mode, corner), rows in checked.items():
        side = CORNERS[corner]
        applied = {row["bus"]: row for row in rows if row["record"] == "applied"}
        for bus in BUSES:
            key = (mode, side, bus)
            if key not in budgets:
                if applied.get(bus, {}).get("status") == "derived":
                    problems[key] = "applied a budget that the file lacks"
                continue
            if applied.get(bus, {}).get("status") != "derived" or applied[bus]["budget_ps"] != budgets[key]:
                problems[key] = f"the session did not apply {budgets[key]:g} ps"
                continue
            timed = [row for row in rows if row["record"] == "port" and row["check"] == "derived"
                     and row["bus"] == bus and row["status"] == "timed"]
            before = [row for row in rows if row["record"] == "port" and row["check"] == "sdc"
                      and row["bus"] == bus and row["status"] == "timed"]
            if not timed:
                if before:
                    problems[key] = f"no path under the derived budget, {len(before)} under the SDC's"
                else:
                    results[key] = {"slack": None}
                continue
            if any(row["budget_ps"] != budgets[key] for row in timed):
                problems[key] = f"a path shows another budget than {budgets[key]:g} ps"
                continue
            row = min(timed, key=lambda row: row["slack_ps"])
            results[key] = {"slack": row["slack_ps"], "start": row["startpoint"], "end": row["endpoint"],
                            "sram": row["sram"]}
            if row["slack_ps"] < 0:
                problems[key] = (f"{row['slack_ps']:.1f} ps at {budgets[key]:g} ps, "
                                 f"{row['startpoint']} -> {row['endpoint']}")
    sessions = {(mode, CORNERS[corner]) for mode, corner in checked}
    for key in budgets:
        if (key[0], key[2]) in sessions and key not in results and key not in problems:
            problems[key] = "no result"
    return results, [f"{' '.join(key)}: {text}" for key, text in sorted(problems.items())]


def uncovered(derived, checked):
    """Ports that the top times but the partition, under the derived budgets, does not."""
    gaps = {}
    for (mode, corner), rows in checked.items():
        side = CORNERS[corner]
        for bus in BUSES:
            entry = derived.get((mode, side, bus), {})
            if "budget" not in entry:
                continue
            untimed = {row["pin"] for row in rows if row["record"] == "port" and row["check"] == "derived"
                       and row["bus"] == bus and row["status"] != "timed"}
            missed = sorted(untimed & entry["timed_pins"])
            if missed:
                setting = sorted(copy for copy, item in entry["copies"].items() if item["pin"] in missed)
                gaps[mode, side, bus] = (missed, setting)
    return gaps


def number(value):
    return f"{value + 0.0:,.0f}" if value is not None else ""


def listed(names):
    names = [f"``{name}``" for name in names]
    return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]


def doc_block(derived, results, gaps, args, commit):
    lines = [BEGIN, ""] + textwrap.wrap(f"From the routed top and partition of {args.run}, derived at commit "
                                        f"{commit} with ``make port-budgets``.", 76) + [""]
    for mode in MODES:
        lines += [f".. list-table:: Partition budgets, {mode} mode (ps)", "   :header-rows: 1", "",
                  "   * - Ports", "     - Check"] + [f"     - ``{copy}``" for copy in COPIES] + \
                 ["     - Budget", "     - SDC", "     - Margin", "     - Partition slack"]
        for bus, (_, _, label) in BUSES.items():
            for side in ("max", "min"):
                entry = derived[mode, side, bus]
                check_name = "setup (SS)" if side == "max" else "hold (FF)"
                cells = [label, check_name]
                if "budget" not in entry:
                    cells += [entry["reason"]] + [""] * 3 + ["", number(entry["sdc"]), "", ""]
                else:
                    cells += [number(outward(entry["copies"][copy]["budget"], side))
                              + (" (estimate, SRAM)" if entry["copies"][copy]["sram"] == "1" else "") for copy in COPIES]
                    result = results.get((mode, side, bus), {})
                    slack = result.get("slack")
                    if slack is None:
                        slack_text = "no path inside"
                    else:
                        slack_text = f"{slack:,.0f}" + (" (estimate, SRAM)" if result.get("sram") == "1" else "")
                    cells += [number(entry["budget"]), number(entry["sdc"]),
                              number(entry.get("margin")), slack_text]
                lines.append(f"   * - {cells[0]}")
                lines += [f"     - {cell}" if cell else "     -" for cell in cells[1:]]
        lines.append("")
    touched = [key for key, entry in derived.items()
               if any(item["sram"] == "1" for item in entry["copies"].values())
               or results.get(key, {}).get("sram") == "1"]
    if touched:
        lines += textwrap.wrap("A figure marked as an estimate rests on a path that starts or ends at an SRAM "
                               "macro, which has only a typical view.", 76) + [""]
    else:
        lines += ["No path behind these figures starts or ends at an SRAM macro.", ""]
    for mode in MODES:
        found = {key: value for key, value in gaps.items() if key[0] == mode}
        if not found:
            continue
        missed = sorted({name for names, _ in found.values() for name in names})
        text = (f"In {mode}, the partition times no path at {listed(missed)}, "
                f"which the top times, so the partition slack does not cover "
                f"{'that port' if len(missed) == 1 else 'these ports'}.")
        for (_, side, bus), (names, setting) in sorted(found.items()):
            if setting:
                text += (f" {listed(names)} sets the {'setup' if side == 'max' else 'hold'} budget of "
                         f"{listed(setting)}.")
        lines += textwrap.wrap(text, 76) + [""]
    lines.append(END)
    return "\n".join(lines)


def write_doc(path, block):
    text = Path(path).read_text()
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        raise Failure(f"{path} needs one '{BEGIN}' and one '{END}' line")
    start = text.index(BEGIN)
    stop = text.index(END) + len(END)
    Path(path).write_text(text[:start] + block + text[stop:])


def summary(path, derived):
    with open(path, "w") as handle:
        handle.write("mode\tside\tbus\tcopy\tbudget_ps\tpin\ttop_slack_ps\tcheck\tstartpoint\n")
        for (mode, side, bus), entry in derived.items():
            for copy, item in entry["copies"].items():
                handle.write(f"{mode}\t{side}\t{bus}\t{copy}\t{item['budget']:.1f}\t{item['pin']}\t"
                             f"{item['top_slack']:.1f}\t{item['check']}\t{item['start']}\n")
    say(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Derive, write and check the partition port budgets")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--run", default="")
    parser.add_argument("--top-netlist", default="build/mstb/6_final.v")
    parser.add_argument("--top-spef", default="build/mstb/6_final.spef")
    parser.add_argument("--port-dir", default="build/mstb_port")
    parser.add_argument("--port-netlist", default="")
    parser.add_argument("--port-spef", default="")
    parser.add_argument("--macro-libs", default="build/lib/fakeregfile_128x64.lib build/lib/fakeram7_256x32.lib")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--time-limit", default="1h")
    parser.add_argument("--constraints", default="constraints/mstb_port_budgets.tcl")
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--budgets", help="check this budget file on the partition instead of deriving one")
    parser.add_argument("--reuse", action="store_true",
                        help="read the partition results already in --build instead of timing the partition again")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    args = parser.parse_args()
    args.port_netlist = args.port_netlist or f"{args.port_dir}/6_final.v"
    args.port_spef = args.port_spef or f"{args.port_dir}/6_final.spef"
    args.run = args.run or Path(args.top_netlist).resolve().parent.parent.name
    match = re.fullmatch(r"(\d+)([smh]?)", args.time_limit)
    if not match:
        parser.error(f"--time-limit {args.time_limit}")
    args.time_limit = int(match.group(1)) * {"": 1, "s": 1, "m": 60, "h": 3600}[match.group(2)]
    args.build.mkdir(parents=True, exist_ok=True)

    try:
        # Check a given budget file alone
        if args.budgets:
            budgets = read_budget_file(args.budgets)
            checked = {(mode, corner): run_partition(args, mode, corner, args.build / f"check_{mode}_{corner}.tsv",
                                                     Path(args.budgets).resolve())
                       for mode in args.modes for corner in args.corners}
            results, problems = check(budgets, checked)
            for key, result in sorted(results.items()):
                slack = "no path" if result["slack"] is None else f"{result['slack']:.1f} ps"
                say(f"{' '.join(key)}: budget {budgets[key]:g} ps, partition slack {slack}")
            if problems:
                raise Failure("; ".join(problems))
            say("PASS")
            return 0

        if args.modes != MODES or sorted(args.corners) != sorted(CORNERS):
            raise Failure("derivation needs both modes and both corners")

        # Read the top's pin times, then the partition's reference times
        top = read_top(args.build)
        commit, files = provenance(args)
        partition = {(mode, corner): run_partition(args, mode, corner, args.build / f"partition_{mode}_{corner}.tsv")
                     for mode in MODES for corner in CORNERS}

        # Convert each pin's time to a budget from the mean clock arrival
        derived = derive(top, partition)
        for (mode, side, bus), entry in derived.items():
            if "budget" not in entry:
                say(f"{mode} {side} {bus}: not timed at the top ({entry['reason']})")
                continue
            copies = ", ".join(f"{copy} {item['budget']:.1f}" for copy, item in entry["copies"].items())
            say(f"{mode} {side} {bus}: {copies}; budget {entry['budget']} ps, SDC {number(entry['sdc'])} ps, "
                f"margin {number(entry.get('margin'))} ps")
            for status, pins in sorted(entry["untimed"].items()):
                say(f"  note: {bus} pins {status} at the top: {', '.join(sorted(pins)[:6])}"
                    f"{' and more' if len(pins) > 6 else ''}")
        staged = args.build / "mstb_port_budgets.tcl"
        write_constraints(staged, derived, args, commit, files)
        summary(args.build / "budgets.tsv", derived)

        # Time the partition alone under the derived budgets
        budgets = read_budget_file(staged)
        checked = {(mode, corner): run_partition(args, mode, corner, args.build / f"check_{mode}_{corner}.tsv",
                                                 staged.resolve())
                   for mode in MODES for corner in CORNERS}
        results, problems = check(budgets, checked)
        for key, result in sorted(results.items()):
            slack = "no path inside" if result["slack"] is None else f"{result['slack']:.1f} ps"
            say(f"{' '.join(key)}: partition slack {slack} at {budgets[key]:g} ps")
        gaps = uncovered(derived, checked)
        for (mode, side, bus), (missed, setting) in sorted(gaps.items()):
            say(f"note: {mode} {side} {bus}: the partition times no path at {', '.join(missed)}, which the top times"
                f"{'; it sets the budget of ' + ', '.join(setting) if setting else ''}")
        if problems:
            raise Failure("; ".join(problems))

        # Hand the budgets over: the constraints file and the table
        Path(args.constraints).write_text(staged.read_text())
        say(f"wrote {args.constraints}")
        write_doc(args.doc, doc_block(derived, results, gaps, args, commit))
        say(f"wrote the table in {args.doc}")
    except Failure as failure:
        say(f"FAIL ({failure})")
        return 1
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
