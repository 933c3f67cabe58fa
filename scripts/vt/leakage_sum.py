#!/usr/bin/env python3
"""Liberty leakage of a routed DEF's cells, by threshold flavor."""

import pathlib
import re
import sys

FLAVORS = ("SL", "L", "R")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("rename_tile",)


def fail(message):
    print(f"leakage_sum: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or fields[2] not in FLAVORS:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            leakage = float(fields[3])
        except ValueError:
            fail(f"{path}:{number}: leakage '{fields[3]}' is not a number")
        table[fields[0]] = (fields[2], leakage)
    if not table:
        fail(f"{path} holds no cell")
    return table


def read_components(path):
    text = path.read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: cannot read the component '{' '.join(words[:6])}'")
        components.append((words[1], words[2]))
    if len(components) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and lists {len(components)}")
    return components


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: leakage_sum.py DEF TABLE")
    def_path, table_path = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    for path in (def_path, table_path):
        if not path.is_file():
            fail(f"cannot read {path}")
    table = read_table(table_path)

    cells = {flavor: 0 for flavor in FLAVORS}
    leakage = {flavor: 0.0 for flavor in FLAVORS}
    physical = 0
    macros = 0
    unknown = {}
    for name, master in read_components(def_path):
        if master in table:
            flavor, value = table[master]
            cells[flavor] += 1
            leakage[flavor] += value
        elif PHYSICAL_ONLY.match(master):
            physical += 1
        elif master in MACROS:
            macros += 1
        else:
            unknown.setdefault(master, []).append(name)
    if unknown:
        for master, names in sorted(unknown.items()):
            print(f"leakage_sum: {master} is not in {table_path} ({len(names)} cells, first {names[0]})",
                  file=sys.stderr)
        fail(f"{sum(len(names) for names in unknown.values())} components of {def_path} have no leakage")

    total_cells = sum(cells.values())
    total_leakage = sum(leakage.values())
    if total_cells == 0:
        fail(f"{def_path} holds no standard cell")

    # Leakage in uW, from the table's pW
    print(f"{def_path} with {table_path}")
    print(f"{'flavor':<8} {'cells':>8} {'share':>7} {'leakage_uW':>12} {'share':>7}")
    for flavor in FLAVORS:
        print(f"{flavor:<8} {cells[flavor]:>8} {100.0 * cells[flavor] / total_cells:>6.2f}% "
              f"{leakage[flavor] * 1e-6:>12.3f} {100.0 * leakage[flavor] / total_leakage:>6.2f}%")
    print(f"{'total':<8} {total_cells:>8} {100.0:>6.2f}% {total_leakage * 1e-6:>12.3f} {100.0:>6.2f}%")
    print(f"physical-only cells {physical}, macros {macros} (without leakage)")


if __name__ == "__main__":
    main()
