#!/usr/bin/env python3
"""Leakage and delay of every ASAP7 standard cell at one corner, by flavor.

Writes one line a cell: name, base name, flavor, leakage in pW (the
state-independent VDD value, or the mean of the state values where a cell has
none), and a delay in ps, the mean of cell_rise and cell_fall over every
combinational or clock-to-output arc at the table's third slew and load.
The threshold-voltage stage ranks its swaps by these figures and the leakage
sums read the first column.
"""

import gzip
import pathlib
import re
import sys

FLAVORS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
GROUPS = ["AO_%_nldm_211120.lib.gz", "INVBUF_%_nldm_220122.lib.gz", "OA_%_nldm_211120.lib.gz",
          "SIMPLE_%_nldm_211120.lib.gz", "SEQ_%_nldm_220123.lib"]


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def blocks(text, keyword):
    """Yields (argument, body) of each group 'keyword (argument) { ... }'."""
    pattern = re.compile(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            opening = text.find("{", index)
            closing = text.find("}", index)
            if closing < 0:
                raise ValueError(f"unbalanced group {keyword} ({match.group(1)})")
            if 0 <= opening < closing:
                depth += 1
                index = opening + 1
            else:
                depth -= 1
                index = closing + 1
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]
        position = index


def table_value(body, name):
    for _, table in blocks(body, name):
        rows = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
        if not rows:
            raise ValueError(f"{name} without values")
        values = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]*)"', rows.group(1))]
        if len(values) == 1:
            return values[0][min(2, len(values[0]) - 1)]
        return values[min(2, len(values) - 1)][min(2, len(values[0]) - 1)]
    return None


def cell_figures(body):
    vdd = [float(v) for v in re.findall(
        r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-0-9.eE+]+)\s*;\s*related_pg_pin\s*:\s*VDD\s*;\s*\}", body)]
    states = [float(v) for v in re.findall(
        r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-0-9.eE+]+)\s*;\s*when\s*:[^;]*;\s*related_pg_pin\s*:\s*VDD\s*;", body)]
    if vdd:
        leakage = vdd[0]
    elif states:
        leakage = sum(states) / len(states)
    else:
        single = re.search(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)", body)
        if not single:
            raise ValueError("no leakage")
        leakage = float(single.group(1))
    delays = []
    for _, pin in blocks(body, "pin"):
        if not re.search(r"direction\s*:\s*output", pin):
            continue
        for _, timing in blocks(pin, "timing"):
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if kind and kind.group(1) not in ("combinational", "rising_edge", "falling_edge"):
                continue
            for name in ("cell_rise", "cell_fall"):
                value = table_value(timing, name)
                if value is not None:
                    delays.append(value)
    delay = sum(delays) / len(delays) if delays else 0.0
    return leakage, delay


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_table.py LIB_DIR CORNER OUTPUT")
    lib_dir, corner, output = pathlib.Path(sys.argv[1]), sys.argv[2], pathlib.Path(sys.argv[3])
    lines = []
    for flavor, suffix in FLAVORS.items():
        for group in GROUPS:
            path = lib_dir / ("asap7sc7p5t_" + group.replace("%", f"{flavor}_{corner}"))
            if not path.is_file():
                sys.exit(f"liberty_table: missing {path}")
            with open_text(path) as handle:
                text = handle.read()
            count = 0
            for name, body in blocks(text, "cell"):
                if not name.endswith("_ASAP7_75t_" + suffix):
                    sys.exit(f"liberty_table: {name} in {path.name} is not of flavor {flavor}")
                leakage, delay = cell_figures(body)
                base = name[:-len(suffix)]
                lines.append(f"{name}\t{base}\t{suffix}\t{leakage:.4f}\t{delay:.4f}")
                count += 1
            if count == 0:
                sys.exit(f"liberty_table: no cell in {path}")
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("".join(line + "\n" for line in sorted(lines)))
    print(f"liberty_table: {len(lines)} cells at {corner} in {output}")


if __name__ == "__main__":
    main()
