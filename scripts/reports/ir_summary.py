#!/usr/bin/env python3
"""Summary of the IR reports: ir_summary.py REPORTS SIGNOFF_OUT LIMITS_DIR [TOP_RUN [TILE_RUN]]

TOP_RUN and TILE_RUN are the folders of the levels' whole runs, by default
SIGNOFF_OUT/rename_top and SIGNOFF_OUT/rename_tile.
"""

import json
import re
import sys
import tomllib

SUPPLY = 0.7
LEVELS = ("rename_tile", "rename_top")
MODES = ("shift", "func")
NETS = ("VDD", "VSS")

# The requirement: 3% per rail at 1.25 times the power, both levels added
REQUIRED_PCT = 3.0
POWER_FACTOR = 1.25


def fail(message):
    sys.exit(f"ir_summary: {message}")


def read_figures(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        try:
            name, value = line.split()
            figures[name] = float(value)
        except ValueError:
            fail(f"cannot read the line '{line}' of {path}")
    wanted = ["power_w"] + [f"{net}_drop_v" for net in NETS]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def read_split(path):
    try:
        limits = tomllib.load(open(path, "rb"))
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"no ir_drop_pct in {path}: {error}")


# The run's ir items read "0.226 % (at most 0.6), 1.58 mV at NAME (X, Y)".
def read_signoff(path):
    try:
        report = json.load(open(path))
        figure = float(report["figures"]["ir_drop_pct"])
        items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"cannot read the ir figures of {path}: {error}")
    rails = {}
    for net in NETS:
        match = re.match(r"([0-9.]+) % \(at most [0-9.]+\), [0-9.]+ mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                         items.get(f"drop/{net}", ""))
        if not match:
            fail(f"cannot read the drop/{net} item of {path}")
        rails[net] = (float(match.group(1)), match.group(2), match.group(3), match.group(4))
    return figure, rails


def main():
    if len(sys.argv) not in (4, 5, 6):
        sys.exit(__doc__)
    reports, signoff_out, limits_dir = sys.argv[1:4]
    runs = {level: f"{signoff_out}/{level}" for level in LEVELS}
    if len(sys.argv) >= 5:
        runs["rename_top"] = sys.argv[4]
    if len(sys.argv) == 6:
        runs["rename_tile"] = sys.argv[5]
    split = {level: read_split(f"{limits_dir}/{level}.limits.toml") for level in LEVELS}
    figures = {(mode, level): read_figures(f"{reports}/{mode}/{level}.figures") for mode in MODES for level in LEVELS}
    signoff = {level: read_signoff(f"{runs[level]}/report.json") for level in LEVELS}

    lines = [
        f"Static IR drop of both levels, in % of {SUPPLY} V at TT",
        f"Each level's drop against its share of the drop budget (ir_drop_pct of {limits_dir}/LEVEL.limits.toml),",
        f"and both levels added at {POWER_FACTOR} times each power against {REQUIRED_PCT} % a rail.",
        "The top's power holds the eight tiles'.",
        "",
        f"{'mode':6} {'rail':5} {'tile mW':>9} {'tile %':>8} {'of split':>9} {'top mW':>9} {'top %':>8} "
        f"{'of split':>9} {'at 1.25 x %':>12} {'of ' + format(REQUIRED_PCT, 'g') + ' %':>8}",
    ]
    for mode in MODES:
        for net in NETS:
            row = f"{mode:6} {net:5}"
            total = 0.0
            for level in LEVELS:
                level_figures = figures[(mode, level)]
                pct = 100 * level_figures[f"{net}_drop_v"] / SUPPLY
                total += POWER_FACTOR * pct
                row += f" {1e3 * level_figures['power_w']:9.3f} {pct:8.4f} {100 * pct / split[level]:8.1f}%"
            row += f" {total:12.4f} {100 * total / REQUIRED_PCT:7.1f}%"
            lines.append(row)
    lines.append(f"splits: rename_tile {split['rename_tile']:g} %, rename_top {split['rename_top']:g} %, "
                 f"together {split['rename_tile'] + split['rename_top']:g} % at the power itself")

    lines += [
        "",
        f"Workload drop against the whole sign-off runs' ir check ({', '.join(runs[level] + '/report.json' for level in LEVELS)})",
        f"{'level':12} {'rail':5} {'sign-off %':>10} {'here %':>8} {'difference':>10}  sign-off's worst instance",
    ]
    for level in LEVELS:
        figure, rails = signoff[level]
        level_figures = figures[("func", level)]
        ours = {net: 100 * level_figures[f"{net}_drop_v"] / SUPPLY for net in NETS}
        for net in NETS:
            pct, name, x, y = rails[net]
            lines.append(f"{level:12} {net:5} {pct:10.4f} {ours[net]:8.4f} {ours[net] - pct:+10.4f}  {name} ({x}, {y})")
        worst = max(ours.values())
        lines.append(f"{level:12} {'both':5} {figure:10.4f} {worst:8.4f} {worst - figure:+10.4f}  ir_drop_pct figure")

    with open(f"{reports}/summary.rpt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
