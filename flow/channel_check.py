#!/usr/bin/env python3
"""Long wires below M7 in the top's plain channels.

channel_check.py DEF LEF [--limit UM]

A plain channel is the gap between two neighbouring slices of one row that no row of
sites reaches, so no cell stands in it and every wire in it only passes through. Sign-off
reads the far-end slew of a long wire on M3 or M5 there far above the flow's figure. The
slice's outline comes from its LEF. The check fails when a net has more than LIMIT um
(default 20) of wire below M7 inside a plain channel, or when the DEF or LEF lacks what the
check needs (units, eight slices, rows, nets, the slice's size).
"""
import argparse
import re
import sys
from collections import defaultdict

SLICE_MASTER = "pbc_slice"
OPEN_LAYERS = {"M7", "M8", "M9"}


def fail(text):
    print(f"channel_check: FAIL: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("lef_file")
    parser.add_argument("--limit", type=float, default=20.0)
    args = parser.parse_args()

    dbu = None
    slice_size = None
    slices = []
    rows = []
    section = None
    net = None
    below = defaultdict(float)
    nets_seen = 0
    segment = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    component = re.compile(r"\s*- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
    row_line = re.compile(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)")
    channels = None

    with open(args.def_file) as f:
        for line in f:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    dbu = int(line.split()[3])
                elif line.startswith("ROW "):
                    m = row_line.match(line)
                    if not m:
                        fail(f"unparsed row: {line.strip()}")
                    x, y, nx, ny, sx, sy = map(int, m.groups())
                    rows.append((x, y, x + nx * sx, y + 1))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                m = component.match(line)
                if m and m.group(2) == SLICE_MASTER:
                    slices.append((int(m.group(3)), int(m.group(4))))
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    break
                if channels is None:
                    channels = find_channels(slices, rows, dbu, args.def_file,
                                             slice_outline(args.lef_file, dbu))
                m = re.match(r"\s+- (\S+)", line)
                if m:
                    net = m.group(1)
                    nets_seen += 1
                    continue
                m = segment.search(line)
                if not m or net is None:
                    continue
                layer, x0, y0, x1, y1 = m.groups()
                if layer in OPEN_LAYERS:
                    continue
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                for name, (cx0, cy0, cx1, cy1) in channels.items():
                    if x0 == x1 and cx0 <= x0 <= cx1:
                        overlap = min(max(y0, y1), cy1) - max(min(y0, y1), cy0)
                    elif y0 == y1 and cy0 <= y0 <= cy1:
                        overlap = min(max(x0, x1), cx1) - max(min(x0, x1), cx0)
                    else:
                        continue
                    if overlap > 0:
                        below[(net, name, layer)] += overlap / dbu

    if dbu is None:
        fail("no UNITS line")
    if channels is None or nets_seen == 0:
        fail("no NETS section")
    long_wires = sorted(((um, net, name, layer) for (net, name, layer), um in below.items()
                         if um > args.limit), reverse=True)
    print(f"channel_check: {len(channels)} plain channels, {nets_seen} nets read")
    for um, net, name, layer in long_wires[:20]:
        print(f"channel_check: {net} {um:.1f} um on {layer} in the {name} channel")
    if long_wires:
        fail(f"{len(long_wires)} wires over {args.limit:g} um below M7 in plain channels")
    print(f"channel_check: PASS: no net has over {args.limit:g} um below M7 in a plain channel")


def slice_outline(lef_file, dbu):
    """Width and height of the slice in DEF units, from its LEF."""
    if dbu is None:
        fail("no UNITS line before the nets")
    inside = False
    with open(lef_file) as f:
        for line in f:
            words = line.split()
            if words[:2] == ["MACRO", SLICE_MASTER]:
                inside = True
            elif inside and words[:1] == ["SIZE"] and len(words) >= 4 and words[2] == "BY":
                return round(float(words[1]) * dbu), round(float(words[3]) * dbu)
    fail(f"no SIZE of {SLICE_MASTER} in {lef_file}")


def find_channels(slices, rows, dbu, def_file, outline):
    """Plain channels between neighbouring slices of each row, by name."""
    width, height = outline
    if len(slices) != 8:
        fail(f"{len(slices)} placed slices in {def_file}, not 8")
    if not rows:
        fail(f"no rows in {def_file}")
    xs = sorted({x for x, _ in slices})
    ys = sorted({y for _, y in slices})
    if len(xs) != 4 or len(ys) != 2:
        fail(f"slices stand in {len(xs)} columns and {len(ys)} rows, not 4 and 2")
    channels = {}
    for row_name, y in zip(("south", "north"), ys):
        for column in range(3):
            box = (xs[column] + width, y, xs[column + 1], y + height)
            if box[2] <= box[0]:
                fail(f"slices {column} and {column + 1} of the {row_name} row overlap")
            if any(r[0] < box[2] and r[2] > box[0] and r[1] < box[3] and r[3] > box[1] for r in rows):
                continue
            channels[f"{row_name} {column}-{column + 1}"] = box
    if not channels:
        fail(f"no plain channel in {def_file}")
    return channels


if __name__ == "__main__":
    main()
