"""Usage: openroad -python scripts/check_frozen.py START_ODB FINAL_ODB
       openroad -python scripts/check_frozen.py --move macro|strap|spare START_ODB OUT_ODB

Macro placement, spare cells and power grid of a database against the one it
started from, which sign-off's frozen check does not compare on their own.
With --move, a copy of START_ODB with one macro, strap or spare cell moved is
written to OUT_ODB, as a bad input for the check."""
import argparse
import hashlib
import os
import sys

import odb

SHOWN = 3

parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("final")
parser.add_argument("--move", choices=["macro", "strap", "spare"])
args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])


def load(path):
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} does not exist")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"FAIL {path} holds no block")
    return database, block


def places(block, chosen):
    found = {}
    for inst in block.getInsts():
        if chosen(inst):
            x, y = inst.getLocation()
            found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient())
    return found


def macros(block):
    return places(block, lambda inst: inst.getMaster().isBlock())


def spares(block):
    return places(block, lambda inst: inst.getName().startswith("spare_"))


def via_name(box):
    via = box.getTechVia() or box.getBlockVia()
    return via.getName() if via else "unnamed via"


def shapes(block):
    """{(net, layer or via): sorted shapes} of every special wire and supply pin"""
    found = {}
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    x, y = box.getViaXY()
                    key = (net.getName(), "via " + via_name(box))
                    shape = (x, y, box.xMin(), box.yMin(), box.xMax(), box.yMax())
                else:
                    key = (net.getName(), box.getTechLayer().getName())
                    shape = (box.xMin(), box.yMin(), box.xMax(), box.yMax(), box.getWireShapeType())
                found.setdefault(key, []).append(shape)
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                key = (bterm.getNet().getName(), "pin " + box.getTechLayer().getName())
                found.setdefault(key, []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), "PIN"))
    return {key: sorted(found[key]) for key in found}


def digest(items):
    return hashlib.sha256(repr(items).encode()).hexdigest()[:12]


# faulted copy
if args.move:
    database, block = load(args.start)
    dbu = block.getDbUnitsPerMicron()
    if args.move == "macro":
        inst = sorted((i for i in block.getInsts() if i.getMaster().isBlock()), key=lambda i: i.getName())[0]
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x + int(2.16 * dbu), y)
        inst.setPlacementStatus("LOCKED")
        print(f"moved macro {inst.getName()} 2.16 um east")
    elif args.move == "spare":
        found = sorted((i for i in block.getInsts() if i.getName().startswith("spare_")), key=lambda i: i.getName())
        if not found:
            sys.exit(f"FAIL no spare cell in {args.start}")
        inst = found[0]
        x, y = inst.getLocation()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y + int(0.27 * dbu))
        inst.setPlacementStatus("FIRM")
        print(f"moved spare {inst.getName()} one row north")
    else:
        straps = [box for net in block.getNets() if net.isSpecial()
                  for wire in net.getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getWireShapeType() == "STRIPE"]
        if not straps:
            sys.exit(f"FAIL no strap in {args.start}")
        top = max(straps, key=lambda box: box.getTechLayer().getRoutingLevel())
        step = int(0.54 * dbu)
        vertical = top.getDY() > top.getDX()
        dx, dy = (step, 0) if vertical else (0, step)
        odb.dbSBox_create(top.getSWire(), top.getTechLayer(), top.xMin() + dx, top.yMin() + dy,
                          top.xMax() + dx, top.yMax() + dy, "STRIPE")
        print(f"moved strap {top.getTechLayer().getName()} of {top.getSWire().getNet().getName()} "
              f"at {top.xMin() / dbu:.3f} {top.yMin() / dbu:.3f} by 0.54 um")
        odb.dbSBox_destroy(top)
    odb.write_db(database, args.final)
    sys.exit(0)

start = load(args.start)[1]
final = load(args.final)[1]
dbu = start.getDbUnitsPerMicron()
results = []
print(f"{start.getName()}: {args.final} against {args.start}")


def check(name, passed, figure, details=()):
    results.append((name, passed, figure, list(details)[:SHOWN]))


def um(value):
    return f"{value / dbu:.3f}"


def compare_places(name, before, after):
    differences = []
    for inst in sorted(set(before) | set(after)):
        if inst not in after:
            differences.append(f"{inst} only in the start")
        elif inst not in before:
            differences.append(f"{inst} only in the final")
        elif before[inst] != after[inst]:
            (master, x, y, orient), (master2, x2, y2, orient2) = before[inst], after[inst]
            differences.append(f"{inst} {master} at {um(x)} {um(y)} {orient} became {master2} at {um(x2)} {um(y2)} {orient2}")
    alike = len(set(before) & set(after)) - sum(1 for d in differences if " became " in d)
    check(name, bool(before) and not differences,
          f"{alike} of {len(before)} alike (name, master, location, orientation)", differences)


compare_places("macros", macros(start), macros(final))
compare_places("spares", spares(start), spares(final))


# power grid, each net and layer
def describe(key, shape):
    net, layer = key
    if layer.startswith("via "):
        return f"{net} {layer} at {um(shape[0])} {um(shape[1])}"
    return f"{net} {layer} {shape[4]} {um(shape[0])} {um(shape[1])} {um(shape[2])} {um(shape[3])}"


before, after = shapes(start), shapes(final)
nets = sorted({key[0] for key in before} | {key[0] for key in after})
for net in nets:
    keys = sorted(key for key in set(before) | set(after) if key[0] == net)
    differences = []
    count = 0
    for key in keys:
        old, new = before.get(key, []), after.get(key, [])
        count += len(old)
        if old == new:
            continue
        gone, added = sorted(set(old) - set(new)), sorted(set(new) - set(old))
        differences += [f"only in the start: {describe(key, shape)}" for shape in gone[:SHOWN]]
        differences += [f"only in the final: {describe(key, shape)}" for shape in added[:SHOWN]]
        if not gone and not added:
            differences.append(f"{net} {key[1]}: {len(old)} shapes in the start, {len(new)} in the final")
    layers = ", ".join(f"{key[1]} {len(before[key])}" for key in keys if key in before and not key[1].startswith("via "))
    vias = sum(len(before[key]) for key in keys if key in before and key[1].startswith("via "))
    figure = f"{count} shapes ({layers}; {vias} vias), digest {digest([before.get(k) for k in keys])}"
    if differences:
        figure += f" against {digest([after.get(k) for k in keys])}"
    check(f"grid {net}", count > 0 and not differences, figure, differences)
if not nets:
    check("grid", False, "no special nets in the start")

failed = [r for r in results if not r[1]]
for name, passed, figure, details in results:
    print(f"{'PASS' if passed else 'FAIL'} {name:10s} {figure}")
    for line in details:
        print(f"     {line}")
print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
