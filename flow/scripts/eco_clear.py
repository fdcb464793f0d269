#!/usr/bin/env python3
# ==============================================================================
# eco_clear.py : new cells moved clear of held low wires
# ==============================================================================

"""Reads the patched layout as a DEF and, for every new cell, picks the free
place near its legalized one that costs least: each unchanged net on M2,
or with a via to M1 or M3, over the cell's footprint counts as net-cost um,
each one whose M2 comes within spacing of the cell's own M2 pin shapes
counts as touch-cost um more, and every um that the cell's nets gain in
half perimeter counts once. An unchanged net over a new cell would mostly
have to be rerouted with the change, because the router cannot reach a pin
under a held wire, and one on an M2 pin shape is always released before
routing. Writes one line per cell (name, x, y, orientation in DEF units)
and a report of the nets over and on each cell and its wire before and
after.
"""

import argparse
import re
import sys
from collections import defaultdict

LOW_LAYERS = {"M2"}
LOW_VIAS = ("VIA12", "VIA23")

# A held M2 centre line within half its width and the spacing (9 and 18 nm)
# of a pin shape counts as touching it
WIRE_REACH = 27


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# M2 shapes of the signal pins and obstructions of each cell, in um from
# its origin
def lef_low_shapes(paths):
    shapes = defaultdict(list)
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "OBS":
                    pin = "OBS"
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT" and name and layer == "M2" and pin not in ("VDD", "VSS"):
                    shapes[name].append(tuple(float(v) for v in words[1:5]))
    return shapes


class Layout:
    def __init__(self, path, changed):
        self.rows = {}
        self.cells = {}
        self.units = 1000
        self.over = defaultdict(list)
        self.pins = defaultdict(list)
        self.nets_of = defaultdict(list)
        with open(path) as text:
            section = None
            net = None
            joined = False
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and section is None:
                    section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = int(words[3])
                    elif words[0] == "ROW":
                        y = int(words[4])
                        self.rows.setdefault(y, []).append((int(words[3]), int(words[7]), int(words[11]), words[5]))
                elif section == "COMPONENTS":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                    if match:
                        name, master, _, x, y, orient = match.groups()
                        self.cells[name] = [master, int(x), int(y), orient]
                elif section == "NETS":
                    if words[0] == "-":
                        net = words[1]
                        joined = True
                    if joined:
                        head = line.split("+")[0]
                        for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                            if inst != "PIN":
                                self.pins[net].append(inst)
                                self.nets_of[inst].append(net)
                        joined = "+" not in line and ";" not in line
                    if net in changed:
                        continue
                    self.read_wiring(net, line)

    def read_wiring(self, net, line):
        match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(.*)$", line)
        if not match:
            return
        layer, rest = match.groups()
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
            px, py = points[-1] if points else (None, None)
            points.append((px if x == "*" else int(x), py if y == "*" else int(y)))
        if layer in LOW_LAYERS and len(points) >= 2:
            (x1, y1), (x2, y2) = points[0], points[1]
            self.add(net, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        via = re.search(r"\)\s+(VIA\S*)", rest)
        if via and via.group(1).startswith(LOW_VIAS) and points:
            x, y = points[-1]
            self.add(net, x, y, x, y)
        patch = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if patch and layer in LOW_LAYERS and points:
            x, y = points[-1]
            x1, y1, x2, y2 = (int(v) for v in patch.groups())
            self.add(net, x + x1, y + y1, x + x2, y + y2)

    def add(self, net, x1, y1, x2, y2):
        for row in range((y1 - WIRE_REACH) // 270, (y2 + WIRE_REACH) // 270 + 1):
            self.over[row].append((x1, x2, y1, y2, net))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--rows", type=int, default=6)
    parser.add_argument("--sites", type=int, default=40)
    parser.add_argument("--pad", type=int, default=2)
    parser.add_argument("--net-cost", type=float, default=3.0, help="um of half perimeter worth one held net")
    parser.add_argument("--touch-cost", type=float, default=0.0,
                        help="um of half perimeter worth one held net on an M2 pin shape")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    low_shapes = lef_low_shapes(args.lef)
    with open(args.new) as names:
        new_cells = [name.strip() for name in names if name.strip()]
    with open(args.changed) as names:
        changed = {name.strip() for name in names if name.strip()}
    layout = Layout(args.def_file, changed)
    units = layout.units
    row_height = 270
    site = 54

    # Site occupancy of every row, new cells left out
    occupied = defaultdict(list)
    for name, (master, x, y, orient) in layout.cells.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            sys.exit(f"no size for master {master}")
        width, height = (round(v * units) for v in sizes[master])
        for row in range(y // row_height, (y + height - 1) // row_height + 1):
            occupied[row].append((x, x + width))

    def free(row, x1, x2):
        return all(x2 <= a or x1 >= b for a, b in occupied[row])

    def nets_over(row, x1, x2):
        ybot = row * row_height + 10
        ytop = (row + 1) * row_height - 10
        return {net for a, b, c, d, net in layout.over[row] if a <= x2 and b >= x1 and c <= ytop and d >= ybot}

    # Held nets whose M2 comes within spacing of the cell's M2 pin shapes,
    # with the cell at x in the row at y in that orientation
    def nets_on(master, row, x, y, orient):
        height = round(sizes[master][1] * units)
        found = set()
        for rx1, ry1, rx2, ry2 in low_shapes.get(master, []):
            x1, x2 = x + round(rx1 * units), x + round(rx2 * units)
            if orient == "FS":
                y1, y2 = y + height - round(ry2 * units), y + height - round(ry1 * units)
            else:
                y1, y2 = y + round(ry1 * units), y + round(ry2 * units)
            found |= {net for a, b, c, d, net in layout.over[row]
                      if a - WIRE_REACH < x2 and x1 < b + WIRE_REACH and c - WIRE_REACH < y2 and y1 < d + WIRE_REACH}
        return found

    rows_by_index = {y // row_height: (y, segments) for y, segments in layout.rows.items()}

    def centre(name):
        master, x, y, _ = layout.cells[name]
        width, height = sizes[master]
        return x + width * units / 2, y + height * units / 2

    # Boxes of the other pins of each of the cell's nets
    def net_boxes(name):
        boxes = []
        for net in set(layout.nets_of[name]):
            points = [centre(other) for other in layout.pins[net] if other != name]
            if points:
                xs = [px for px, _ in points]
                ys = [py for _, py in points]
                boxes.append((min(xs), min(ys), max(xs), max(ys)))
        return boxes

    # Half perimeter of those nets with the cell's centre at (cx, cy)
    def wire(boxes, cx, cy):
        total = 0.0
        for x1, y1, x2, y2 in boxes:
            total += max(x2, cx) - min(x1, cx) + max(y2, cy) - min(y1, cy)
        return total / units

    placed = []
    before_total = set()
    after_total = set()
    on_total = set()
    added_total = 0.0
    with open(args.report, "w") as report:
        report.write(f"{'cell':<40} {'nets before':>11} {'nets after':>10} {'on pins':>7} {'moved um':>9} {'wire um':>8}\n")
        for name in new_cells:
            if name not in layout.cells:
                sys.exit(f"new cell {name} not in the DEF")
            master, x0, y0, orient0 = layout.cells[name]
            if master.startswith("FILLER"):
                continue
            width = round(sizes[master][0] * units)
            row0 = y0 // row_height
            occupied[row0].remove((x0, x0 + width))
            before = nets_over(row0, x0, x0 + width)
            touched = nets_on(master, row0, x0, y0, orient0)
            height = sizes[master][1] * units
            boxes = net_boxes(name)
            start_wire = wire(boxes, x0 + width / 2, y0 + height / 2)
            best = (len(before) * args.net_cost + len(touched) * args.touch_cost, x0, y0, orient0, before, touched)
            for row in range(row0 - args.rows, row0 + args.rows + 1):
                if row not in rows_by_index:
                    continue
                ry, segments = rows_by_index[row]
                for offset in range(-args.sites, args.sites + 1):
                    x = x0 + offset * site
                    inside = [orient for rx, count, step, orient in segments if rx <= x and x + width <= rx + count * step]
                    if not inside:
                        continue
                    orient = inside[0]
                    if not free(row, x - args.pad * site, x + width + args.pad * site):
                        continue
                    nets = nets_over(row, x, x + width)
                    on_pins = nets_on(master, row, x, ry, orient)
                    added_wire = wire(boxes, x + width / 2, ry + height / 2) - start_wire
                    cost = len(nets) * args.net_cost + len(on_pins) * args.touch_cost + added_wire \
                        + (abs(x - x0) + abs(ry - y0)) / units / 100
                    if cost < best[0]:
                        best = (cost, x, ry, orient, nets, on_pins)
            _, x, y, orient, nets, on_pins = best
            occupied[y // row_height].append((x, x + width))
            layout.cells[name][1:4] = [x, y, orient]
            added = wire(boxes, x + width / 2, y + height / 2) - start_wire
            added_total += added
            placed.append((name, x, y, orient))
            before_total |= before
            after_total |= nets
            on_total |= on_pins
            moved = (abs(x - x0) + abs(y - y0)) / units
            report.write(f"{name:<40} {len(before):>11} {len(nets):>10} {len(on_pins):>7} {moved:>9.2f} {added:>+8.2f}\n")
        report.write(f"{'held nets over new cells':<40} {len(before_total):>11} {len(after_total):>10} "
                     f"{len(on_total):>7} {'':>9} {added_total:>+8.2f}\n")
    with open(args.out, "w") as out:
        for name, x, y, orient in placed:
            out.write(f"{name} {x} {y} {orient}\n")
    print(f"held nets over new cells: {len(before_total)} before, {len(after_total)} after, "
          f"{len(on_total)} on M2 pin shapes, {added_total:+.1f} um of half perimeter")


if __name__ == "__main__":
    main()
