#!/usr/bin/env python3
"""Hand-off view manifest"""

import argparse
import datetime
import hashlib
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def expected_views(level, corners, modes):
    """File name, kind and corner or mode of every view of a level"""
    views = [(f"{level}.gds", "gds", "-"), (f"{level}.lef", "lef", "-"), (f"{level}.v", "netlist", "-")]
    views += [(f"{level}_{corner}.lib", "liberty", corner) for corner in corners]
    views += [(f"{level}_{corner}.spef", "spef", corner) for corner in corners]
    views += [(f"{level}_{mode}.sdc", "sdc", mode) for mode in modes]
    return views


def git_state(repo):
    commit = subprocess.run(["git", "-C", str(repo), "rev-parse", "HEAD"],
                            capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "-C", str(repo), "status", "--porcelain"],
                            capture_output=True, text=True, check=True).stdout
    return commit, bool(status.strip())


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off views")
    parser.add_argument("views", type=Path, help="views folder, one subfolder a level")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--source", action="append", default=[], metavar="LEVEL=PATH",
                        help="final database of a level, recorded with its digest")
    parser.add_argument("--spef-rules", type=Path, required=True,
                        help="extraction rules that every corner's SPEF comes from")
    parser.add_argument("--repo", type=Path, default=Path("."))
    args = parser.parse_args()

    manifest = args.views / "manifest.txt"
    manifest.unlink(missing_ok=True)

    # Check every level's folder against the views it must hold
    problems = []
    rows = []
    for level in args.level:
        folder = args.views / level
        expected = expected_views(level, args.corners, args.modes)
        names = {name for name, _, _ in expected}
        present = {path.name for path in folder.iterdir() if path.is_file()} if folder.is_dir() else set()
        for name in sorted(present - names):
            problems.append(f"{level}/{name} is no view of {level}")
        for name, kind, condition in expected:
            path = folder / name
            if not path.is_file():
                problems.append(f"{level}/{name} missing")
                continue
            size = path.stat().st_size
            if size == 0:
                problems.append(f"{level}/{name} empty")
                continue
            print(f"views_manifest: {level}/{name}")
            rows.append((level, kind, condition, str(size), sha256(path), f"{level}/{name}"))

    sources = []
    for source in args.source:
        level, _, path = source.partition("=")
        if not Path(path).is_file():
            problems.append(f"source {path} of {level} missing")
            continue
        sources.append((level, path, sha256(path)))

    if problems:
        for problem in problems:
            print(f"views_manifest: {problem}", file=sys.stderr)
        print(f"views_manifest: FAIL, {len(problems)} problems, no manifest written", file=sys.stderr)
        return 1

    commit, dirty = git_state(args.repo)
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "# Hand-off views, written by flow/scripts/views_manifest.py (make views)",
        f"commit {commit}{' dirty' if dirty else ''}",
        f"written {written}",
        f"spef one extraction with {args.spef_rules.name}, the platform's only rules file, "
        f"copied under each corner name ({', '.join(args.corners)})",
    ]
    lines += [f"source {level} {path} sha256 {digest}" for level, path, digest in sources]
    lines.append("")
    header = ("level", "kind", "corner/mode", "bytes", "sha256", "file")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())

    temporary = manifest.with_suffix(".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    temporary.replace(manifest)
    print(f"views_manifest: wrote {manifest}, {len(rows)} views at {commit[:12]}{' (dirty)' if dirty else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
