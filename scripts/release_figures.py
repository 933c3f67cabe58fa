#!/usr/bin/env python3
"""Figures of a release run from its build folder, as the tables of runs/release.rst."""

import argparse
import glob
import json
import os
import re
import sys

# The sign-off run of each level of release 1.1, and the build folder that
# the hand-off takes each level from
LEVELS = ("rename_tile", "rename_top")
RUNS = {"rename_tile": "rename_tile", "rename_top": "rename_top_eco"}
SOURCES = {"rename_tile": "build/rename_tile", "rename_top": "build/rename_top_eco"}
OWN = "own_eco"
GATESIM = "gatesim_eco"


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing(f"no {path}")
    with open(path) as handle:
        return handle.read()


def stages(build):
    rows = []
    for line in read(f"{build}/release/stages.txt").splitlines():
        match = re.fullmatch(r"(\S+)\s+(pass|FAIL)\s+(\d+) s", line.strip())
        if not match:
            raise Missing(f"unparsed stage line: {line!r}")
        rows.append((match.group(1), match.group(2), int(match.group(3))))
    if not rows:
        raise Missing("no stage in stages.txt")
    return rows


def signoff(build, level):
    report = json.loads(read(f"{build}/signoff/{RUNS[level]}/report.json"))
    figures = report["figures"]
    checks = report["checks"]
    passed = sum(1 for check in checks.values() if check["status"] == "pass")
    other = {name: check["status"] for name, check in checks.items() if check["status"] not in ("pass", "n/a")}

    def figure(name, scale=1.0, digits=1):
        if name not in figures:
            raise Missing(f"{level}: no figure {name}")
        return f"{figures[name] * scale:.{digits}f}"

    return {
        "verdict": report["verdict"],
        "release": report["release"],
        "passed": passed,
        "other": other,
        "setup_ps": figure("setup_slack_ns", 1e3),
        "hold_ps": figure("hold_slack_ns", 1e3),
        "power_mw": figure("power_mw", digits=2),
        "ir_drop_pct": figure("ir_drop_pct", digits=3),
        "placed_cells": figure("placed_cells", digits=0),
        "synth_cells": figure("synth_cells", digits=0),
        "mutants_pct": figure("mutants_percent", digits=1),
        "control_mutants_pct": figure("control_mutants_percent", digits=1),
        "lines_pct": figure("lines_percent", digits=1),
    }


def manifest(build):
    text = read(f"{build}/handoff/manifest.txt")
    commit = re.search(r"^# commit (\S+)", text, re.M)
    tree = re.search(r"^# tree (.+)$", text, re.M)
    if not commit or not tree:
        raise Missing("manifest without its commit or tree line")
    for level, source in SOURCES.items():
        if not re.search(rf"^# level {level} {re.escape(source)}$", text, re.M):
            raise Missing(f"the manifest does not take {level} from {source}")
    hashes = {}
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        digest, name = line.split()
        hashes[name] = digest
    wanted = [f"{level}.{kind}" for level in LEVELS for kind in ("def", "gds", "v")]
    for name in wanted:
        if name not in hashes:
            raise Missing(f"manifest has no {name}")
    return commit.group(1), tree.group(1), [(name, hashes[name]) for name in wanted]


def summaries(pattern, regex, skip=None):
    lines = []
    paths = sorted(path for path in glob.glob(pattern) if not (skip and re.search(skip, path)))
    if not paths:
        raise Missing(f"no log {pattern}")
    for path in paths:
        found = [line.rstrip() for line in read(path).splitlines() if re.search(regex, line)]
        if not found:
            raise Missing(f"no summary line in {path}")
        lines.extend(found)
    return lines


def scan_port_hold(build):
    worst = {}
    for path in sorted(glob.glob(f"{build}/{OWN}/scan_clocks_*_*.log")):
        for match in re.finditer(r"^worst (\w+) (\w+) scan_\w+ phase \d: setup [-0-9.]+ ps \(\S+\), hold ([-0-9.]+) ps \((\S+)\)$",
                                 read(path), re.M):
            key = (match.group(1), match.group(2))
            if key not in worst or float(match.group(3)) < worst[key][0]:
                worst[key] = (float(match.group(3)), match.group(4))
    if len(worst) != 4:
        raise Missing(f"scan port hold of {len(worst)} of 4 view and corner pairs")
    return [f"scan ports {view} {corner}: worst hold {hold:.1f} ps ({port})"
            for (view, corner), (hold, port) in sorted(worst.items())]


def worst_items(build):
    """The least margin of each own figure that the README's tables quote."""
    text = {path: read(path) for path in sorted(glob.glob(f"{build}/{OWN}/*.log"))}
    lines = []
    patterns = [
        ("flat setup", r"flat_timing_\w+\.log", r"^PASS\s+setup (\w+ \w+)\s+worst ([-0-9.]+) ps", min),
        ("flat hold", r"flat_timing_\w+\.log", r"^PASS\s+hold (\w+ \w+)\s+worst ([-0-9.]+) ps", min),
        ("skew in a tile", r"skew_rename_top_\w+\.log", r"^PASS\s+tiles (\w+ \w+ \w+)\s+worst ([0-9.]+) ps", max),
        ("skew over the block", r"skew_rename_top_\w+\.log", r"^PASS\s+block (\w+ \w+ \w+)\s+([0-9.]+) ps", max),
    ]
    for label, file_regex, item_regex, pick in patterns:
        found = [(float(match.group(2)), match.group(1)) for path, body in text.items() if re.search(file_regex, path)
                 for match in re.finditer(item_regex, body, re.M)]
        if not found:
            raise Missing(f"no {label} item in {build}/{OWN}")
        value, where = pick(found)
        lines.append(f"{label}: {value:.1f} ps ({where})")
    for path, body in text.items():
        if re.search(r"/(shares|ir_shift)_rename_\w+\.log$", path):
            lines += [" ".join(line.split()) for line in body.splitlines()
                      if re.match(r"^PASS\s+rename_\w+ (SLVT|hold buffer|shift V)", line)]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build")
    build = parser.parse_args().build
    try:
        stage_rows = stages(build)
        levels = {level: signoff(build, level) for level in LEVELS}
        commit, tree, hashes = manifest(build)
        own = summaries(f"{build}/{OWN}/*.log", r"^[a-z-]+ .*: (PASS|FAIL), \d+ items?$", skip=r"/scan_clocks_")
        scan_ports = scan_port_hold(build) + worst_items(build)
        gatesim = summaries(f"{build}/{GATESIM}/*/*/scan_shift.log", r"^SCAN (PASS|FAIL)")
        gatesim += summaries(f"{build}/{GATESIM}/reset/reset_sim.log", r"^RESET (PASS|FAIL)")
        handoff = summaries(f"{build}/release/check-handoff.log", r"^check-handoff: (PASS|FAIL)")
    except Missing as error:
        print(f"release figures: {error}", file=sys.stderr)
        return 1

    print("stage            result   seconds")
    for name, result, seconds in stage_rows:
        print(f"{name:16} {result:8} {seconds:7}")
    print(f"total                     {sum(row[2] for row in stage_rows):7} (stages run side by side count each)")
    print()
    print(f"{'figure':22} {'rename_tile':>14} {'rename_top_eco':>14}")
    for key in ("verdict", "release", "passed", "setup_ps", "hold_ps", "power_mw", "ir_drop_pct", "synth_cells",
                "placed_cells", "mutants_pct", "control_mutants_pct", "lines_pct"):
        print(f"{key:22} {str(levels['rename_tile'][key]):>14} {str(levels['rename_top'][key]):>14}")
    for level in LEVELS:
        for name, status in levels[level]["other"].items():
            print(f"{level}: check {name} {status}")
    print()
    print(f"hand-off of commit {commit}, tree {tree}")
    for name, digest in hashes:
        print(f"{digest}  {name}")
    print()
    failed = 0
    for line in scan_ports:
        print(line)
    for line in own + gatesim + handoff:
        print(line)
        failed += "FAIL" in line
    print()
    bad = [level for level in LEVELS if levels[level]["verdict"] != "PASS" or not levels[level]["release"]]
    bad += [row[0] for row in stage_rows if row[1] != "pass"]
    if bad or failed:
        print(f"release figures: not signed off ({', '.join(bad) or str(failed) + ' own lines failed'})")
        return 1
    print("release figures: the tile and the ECO's top SIGNOFF PASS under --release, every stage passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
