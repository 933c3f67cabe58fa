"""Check that each level's Liberty models belong to the corners in their names.

    python3 check_corners.py FOLDER LEVEL...

Every clock-to-output arc and every clock tree path must be faster at FF
than at TT, and at TT than at SS. A model written with several corners
loaded takes the slow corner's clock-to-output, which this finds.
"""

import re
import sys

CORNERS = ("FF", "TT", "SS")
PIN = re.compile(r'pin\("([^"]+)"\)')
CLOCK_TO_OUTPUT = re.compile(
    r'timing_type : rising_edge;(?:\s*sdf_cond : "[^"]*";)?\s*cell_rise\([^)]*\) \{\s*values\("\s*([-0-9.eE+]+)')
TREE = re.compile(r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("\s*([-0-9.eE+]+)')

failures = 0
items = 0


def verdict(ok, item, figure, limit):
    global failures, items
    items += 1
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL':<9} {item:<34} {figure} (limit {limit})")


def first_values(path):
    """{pin: [first delay of each clock-to-output arc and tree path]}"""
    with open(path) as model:
        text = model.read()
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    if not starts:
        sys.exit(f"check_corners: {path} has no pin")
    values = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        group = text[start:end]
        found = [float(value) for value in CLOCK_TO_OUTPUT.findall(group)]
        found += [float(value) for kind, value in TREE.findall(group) if kind == "max"]
        if found:
            values[name] = found
    return values


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    folder = sys.argv[1]
    for level in sys.argv[2:]:
        models = {corner: first_values(f"{folder}/{level}_{corner}.lib") for corner in CORNERS}
        pins = sorted(set().union(*models.values()))
        unlike = [pin for pin in pins
                  if any(pin not in models[corner] or len(models[corner][pin]) != len(models["SS"].get(pin, []))
                         for corner in CORNERS)]
        arcs = 0
        out_of_order = []
        for pin in pins:
            if pin in unlike:
                continue
            for fast, typical, slow in zip(*(models[corner][pin] for corner in CORNERS)):
                arcs += 1
                if not fast < typical < slow:
                    out_of_order.append(f"{pin} {fast:g}/{typical:g}/{slow:g}")
        verdict(arcs > 0 and not unlike, f"{level} corner arcs",
                f"{arcs} arcs at {len(pins)} pins, {len(unlike)} pins with other arcs at some corner {unlike[:4]}",
                "the same arcs at every corner")
        common = [pin for pin in pins if pin not in unlike]
        ratios = [f"{sum(models[corner][pin][0] for pin in common) / sum(models['SS'][pin][0] for pin in common):.3f}"
                  for corner in ("FF", "TT")] if common else ["none", "none"]
        verdict(arcs > 0 and not out_of_order, f"{level} corner order",
                f"{len(out_of_order)} of {arcs} not faster at FF than TT and at TT than SS {out_of_order[:3]}, "
                f"FF and TT at {ratios[0]} and {ratios[1]} of SS",
                "FF < TT < SS")
    if items == 0:
        print("check_corners: FAIL, no item was judged")
        sys.exit(1)
    if failures:
        print(f"check_corners: FAIL, {failures} of {items} items")
        sys.exit(1)
    print(f"check_corners: PASS, {items} items")


main()
