#!/usr/bin/env python3
"""Marks instances on a picture of a layout area: a box around each one.

Arguments: picture in, picture out, the area "x1 y1 x2 y2" in microns, and
the boxes file of flow/pnr/picture_area.tcl (name x1 y1 x2 y2 a line).
Fails on an empty boxes file or a box outside the area."""
import subprocess
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: mark_cells.py IN.png OUT.png 'x1 y1 x2 y2' BOXES")
    source, target, area, boxes_file = sys.argv[1:]
    ax1, ay1, ax2, ay2 = (float(v) for v in area.split())
    size = subprocess.run(["identify", "-format", "%w %h", source], check=True, capture_output=True,
                          text=True).stdout.split()
    width, height = int(size[0]), int(size[1])
    scale_x = width / (ax2 - ax1)
    scale_y = height / (ay2 - ay1)
    draws = []
    with open(boxes_file) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                sys.exit(f"mark_cells: unparsed line: {line.rstrip()}")
            name = fields[0]
            x1, y1, x2, y2 = (float(v) for v in fields[1:])
            if x1 < ax1 or x2 > ax2 or y1 < ay1 or y2 > ay2:
                sys.exit(f"mark_cells: {name} lies outside the area {area}")
            # Picture rows run from the top, layout y from the bottom; a
            # margin of 4 pixels keeps the cell itself visible.
            px1 = (x1 - ax1) * scale_x - 4
            px2 = (x2 - ax1) * scale_x + 4
            py1 = (ay2 - y2) * scale_y - 4
            py2 = (ay2 - y1) * scale_y + 4
            draws += ["-draw", f"rectangle {px1:.0f},{py1:.0f} {px2:.0f},{py2:.0f}"]
    if not draws:
        sys.exit("mark_cells: no box to draw")
    subprocess.run(["convert", source, "-fill", "none", "-stroke", "red", "-strokewidth", "3"] + draws
                   + ["-strip", target], check=True)


if __name__ == "__main__":
    main()
