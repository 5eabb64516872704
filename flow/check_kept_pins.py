# ======================================================================
# check_kept_pins.py: pins kept between the base and short outlines
# ======================================================================

import argparse
import os
import sys
from collections import Counter

import odb

KEPT_EDGES = ("west", "south", "east")
EDGES = KEPT_EDGES + ("north",)


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"kept pins: FAIL, no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        raise SystemExit(f"kept pins: FAIL, {path} holds no block")
    return database.getChip().getBlock()


def touched_edges(box, die):
    edges = []
    if box.xMin() == die.xMin():
        edges.append("west")
    if box.yMin() == die.yMin():
        edges.append("south")
    if box.xMax() == die.xMax():
        edges.append("east")
    if box.yMax() == die.yMax():
        edges.append("north")
    return tuple(edges)


class Outline:
    """Pin shapes of one database, each placed on the die edges it touches"""

    def __init__(self, path):
        self.path = path
        block = load(path)
        self.dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        self.die = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
        self.ports = {}
        self.supplies = set()
        self.shapes = {}
        for bterm in block.getBTerms():
            name = bterm.getName()
            self.ports[name] = bterm.getSigType()
            if bterm.getSigType() in ("POWER", "GROUND"):
                self.supplies.add(name)
            shapes = []
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    shapes.append((layer.getName() if layer else "none", box.xMin(), box.yMin(),
                                   box.xMax(), box.yMax(), touched_edges(box, die)))
            self.shapes[name] = shapes

    def um(self, value):
        return f"{value / self.dbu:.3f}"


def shape_text(outline, shape):
    layer, x0, y0, x1, y1 = shape[:5]
    return f"{layer} ({outline.um(x0)}, {outline.um(y0)}) - ({outline.um(x1)}, {outline.um(y1)})"


def main():
    parser = argparse.ArgumentParser(description="pins kept between the base and short outlines")
    parser.add_argument("base", nargs="?", default="build/vsd/base/6_final.odb")
    parser.add_argument("short", nargs="?", default="build/vsd/short/6_final.odb")
    arguments = parser.parse_args()

    base = Outline(arguments.base)
    short = Outline(arguments.short)
    problems = []

    # ==================================================================
    # Outline and ports
    # ==================================================================

    for index, edge in ((0, "west"), (1, "south"), (2, "east")):
        if base.die[index] != short.die[index]:
            problems.append(f"die {edge} edge at {base.um(base.die[index])} um in base, "
                            f"{short.um(short.die[index])} um in short")
    shift = short.die[3] - base.die[3]

    for name in sorted(set(base.ports) - set(short.ports)):
        problems.append(f"port {name} is missing from short")
    for name in sorted(set(short.ports) - set(base.ports)):
        problems.append(f"port {name} is missing from base")
    common = sorted(set(base.ports) & set(short.ports))

    # ==================================================================
    # Pins by edge
    # ==================================================================

    # A signal pin touches exactly one die edge. The supply ports are the
    # power grid's met5 straps, so only their boxes on a die edge are
    # compared, and a strap across the die may touch west and east both.
    counts = {"base": Counter(), "short": Counter()}
    kept = Counter()
    differ = Counter()
    north_order = {"base": [], "short": []}
    interior = 0
    for name in sorted(set(base.ports) | set(short.ports)):
        supply = name in base.supplies | short.supplies
        sides = {}
        for label, outline in (("base", base), ("short", short)):
            sides[label] = {}
            if name not in outline.ports:
                continue
            if not outline.shapes[name]:
                problems.append(f"{name} has no pin in {label}")
            for shape in outline.shapes[name]:
                edges = shape[5]
                if supply and not edges:
                    interior += 1
                    continue
                if supply and set(edges) <= set(KEPT_EDGES):
                    edge = "supply"
                elif len(edges) == 1:
                    edge = edges[0]
                else:
                    where = " and ".join(edges) if edges else "no die edge"
                    problems.append(f"{name} touches {where} in {label}: {shape_text(outline, shape)}")
                    continue
                sides[label].setdefault(edge, Counter())[shape[:5]] += 1
                counts[label]["supply" if supply else edge] += 1
                if edge == "north" and not supply:
                    north_order[label].append(((shape[1] + shape[3]) / 2, name))
        if name not in common:
            continue

        for edge in sorted(set(sides["base"]) | set(sides["short"])):
            before = sides["base"].get(edge, Counter())
            after = sides["short"].get(edge, Counter())
            if edge == "north":
                before = Counter({(layer, x0, y0 + shift, x1, y1 + shift): number
                                  for (layer, x0, y0, x1, y1), number in before.items()})
            group = "supply" if supply else edge
            if before == after:
                kept[group] += sum(after.values())
                continue
            differ[group] += max(sum(before.values()), sum(after.values()))
            for shape in sorted(before - after):
                if edge == "north":
                    layer, x0, y0, x1, y1 = shape
                    origin = (layer, x0, y0 - shift, x1, y1 - shift)
                    problems.append(f"{name} north: base pin {shape_text(base, origin)} moved with the edge "
                                    f"to {shape_text(short, shape)} has no match in short")
                else:
                    problems.append(f"{name} {edge}: base pin {shape_text(base, shape)} has no match in short")
            for shape in sorted(after - before):
                problems.append(f"{name} {edge}: short pin {shape_text(short, shape)} has no match in base")

    base_order = [name for _, name in sorted(north_order["base"])]
    short_order = [name for _, name in sorted(north_order["short"])]
    if base_order != short_order:
        problems.append("north pins are not in the same order, west to east: "
                        f"base {' '.join(base_order)}, short {' '.join(short_order)}")

    # ==================================================================
    # Report
    # ==================================================================

    print(f"Pins of {base.path} (base) against {short.path} (short)")
    print(f"North edge moves by {short.um(shift)} um, supply ports {' '.join(sorted(base.supplies)) or 'none'} "
          f"compared on the die edges only ({interior} interior boxes left out)")
    print()
    row = "{:<8} {:>6} {:>6} {:>6} {:>6}  {}"
    print(row.format("edge", "base", "short", "kept", "differ", "rule"))
    print("-" * 72)
    for edge in EDGES:
        rule = "moves with the edge, same x and order" if edge == "north" else "same layer, position and size"
        print(row.format(edge, counts["base"][edge], counts["short"][edge], kept[edge], differ[edge], rule))
    print(row.format("supply", counts["base"]["supply"], counts["short"]["supply"], kept["supply"],
                     differ["supply"], "boxes on the west, south and east edges"))
    print(row.format("ports", len(base.ports), len(short.ports), len(common),
                     len(set(base.ports) ^ set(short.ports)), "same set of ports"))
    print("-" * 72)
    print()
    for problem in problems[:40]:
        print(f"FAIL  {problem}")
    if len(problems) > 40:
        print(f"FAIL  ... {len(problems) - 40} more")
    if problems:
        noun = "problem" if len(problems) == 1 else "problems"
        print(f"kept pins: FAIL, {len(problems)} {noun}")
        sys.exit(1)
    print("kept pins: PASS")


main()
