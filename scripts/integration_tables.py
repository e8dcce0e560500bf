"""Usage: openroad -python scripts/integration_tables.py BAND_DIR DEMB_DIR BAND_RUN DEMB_RUN
           [--pins FILE] [--update DOC]

The generated tables of the integration notes, in reStructuredText, from the
routed databases, final reports, netlists and chain records of both levels
(BAND_DIR and DEMB_DIR hold 6_final.odb, 6_final.v, scan_chains.txt and
reports/6_final.rpt of the runs named). With --update, each table of the
same title in DOC is replaced; otherwise they are printed."""
import argparse
import os
import re
import sys
from collections import defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("band")
parser.add_argument("demb")
parser.add_argument("band_run")
parser.add_argument("demb_run")
parser.add_argument("--pins", default="build/scan/base/asap7_cells.pins",
                    help="kit cell pin directions, from scripts/asap7_cells.py --pins")
parser.add_argument("--update", help="document whose generated tables are replaced")
args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

for path in [os.path.join(d, f) for d in (args.band, args.demb)
             for f in ("6_final.odb", "6_final.v", "scan_chains.txt", "reports/6_final.rpt")] + [args.pins]:
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} does not exist")


def load(folder):
    database = odb.dbDatabase.create()
    odb.read_db(database, os.path.join(folder, "6_final.odb"))
    return database.getChip().getBlock()


band, demb = load(args.band), load(args.demb)
dbu = demb.getDbUnitsPerMicron()


def um(value):
    return f"{value / dbu:.2f}"


tables = []


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {widths}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    tables.append((title, lines))


def generated(what, run):
    return f"{what} (generated, {run})"


# pins by edge
die = demb.getDieArea()


def edge(box):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


groups = defaultdict(list)
for bterm in demb.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        sys.exit(f"FAIL pin {bterm.getName()} is not placed")
    box = boxes[0]
    side = edge(box)
    along = (box.yMin() + box.yMax()) // 2 if side in ("west", "east") else (box.xMin() + box.xMax()) // 2
    name = re.sub(r"\[\d+\]$", "", bterm.getName())
    groups[(name, side, box.getTechLayer().getName(), bterm.getIoType())].append(along)

order = {"west": 0, "south": 1, "east": 2, "north": 3, "inside": 4}
rows = []
for (name, side, layer, direction), places in sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1]))):
    span = um(places[0]) if len(places) == 1 else f"{um(min(places))} to {um(max(places))}"
    width = f"{name}[{len(places) - 1}:0]" if len(places) > 1 else name
    rows.append([f"``{width}``", direction.lower(), side, layer, span])
table(generated("Pins of demb by edge", args.demb_run),
      ["Port", "Direction", "Edge", "Layer", "Position along the edge (um)"], rows, "30 12 10 10 38")

# clocks
insertion = {}
for level, folder in (("band", args.band), ("demb", args.demb)):
    with open(os.path.join(folder, "reports", "6_final.rpt")) as handle:
        for line in handle:
            match = re.match(r"insertion (\w+) (slow|fast) min ([\d.]+) mean ([\d.]+) max ([\d.]+) skew ([\d.]+) sinks (\d+)", line)
            if match:
                insertion[(level, match[1], match[2])] = match.groups()[2:]
rows = []
for level, block, run in (("demb", demb, args.demb_run), ("band", band, args.band_run)):
    clocks = sorted({key[1] for key in insertion if key[0] == level})
    if not clocks:
        sys.exit(f"FAIL no insertion lines in the {level} final report")
    for clock in clocks:
        bterm = block.findBTerm(clock)
        box = bterm.getBPins()[0].getBoxes()[0] if bterm else None
        place = "no pin"
        if box:
            centre = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            place = f"{box.getTechLayer().getName()} at {um(centre[0])}, {um(centre[1])}"
        figures = []
        for corner, label in (("slow", "SS"), ("fast", "FF")):
            low, mean, high, skew, sinks = insertion[(level, clock, corner)]
            figures.append(f"{mean} ({low} to {high})")
        rows.append([f"``{clock}``", f"{level} ({run})", place, figures[0], figures[1], sinks])
table(generated("Clock entry and insertion at the registers", f"{args.demb_run} and {args.band_run}"),
      ["Clock", "Level", "Pin (um)", "SS mean, least to greatest (ps)", "FF mean, least to greatest (ps)", "Registers"],
      rows, "10 18 22 20 20 10")

# scan chains
chains = scan_chains.trace_level(os.path.join(args.demb, "6_final.v"), "demb", args.pins,
                                 os.path.join(args.band, "6_final.v"))
records = {"demb": scan_chains.read_chain_file(os.path.join(args.demb, "scan_chains.txt")),
           "band": scan_chains.read_chain_file(os.path.join(args.band, "scan_chains.txt"))}
band_chains = scan_chains.trace_level(os.path.join(args.band, "6_final.v"), "demb_band", args.pins)


def flops(stages, prefix=""):
    return [prefix + instance for kind, instance in stages if kind == "flop"]


top_chains = len(records["demb"])
rows = []
band_rows = {}
for number, chain in sorted(chains.items()):
    polarity = "inverted" if chain["inversions"] % 2 else "true"
    if number < top_chains:
        clock, length = records["demb"][number]
        members = flops(chain["stages"])
        rows.append([str(number), "demb", f"``{clock}``", str(length), polarity,
                     f"``{members[0]}``", f"``{members[-1]}``"])
    else:
        band_index, band_chain = divmod(number - top_chains, len(records["band"]))
        clock, length = records["band"][band_chain]
        members = flops(band_chains[band_chain]["stages"])
        band_rows.setdefault((band_chain, clock, length, polarity, members[0], members[-1]), []).append(
            (number, band_index))
    if chain["flops"] != length:
        sys.exit(f"FAIL chain {number}: the netlist gives {chain['flops']} flops, the chain record {length}")
for (band_chain, clock, length, polarity, first, last), where in sorted(band_rows.items()):
    numbers = ", ".join(str(number) for number, _ in where)
    owners = ", ".join(f"``u_band{index}``" for _, index in where)
    rows.append([numbers, f"{owners} chain {band_chain}", f"``{clock}``", str(length), polarity,
                 f"``{first}``", f"``{last}``"])
table(generated("Scan chains, from ``scan_in[n]`` to ``scan_out[n]``", f"{args.demb_run} and {args.band_run}"),
      ["n", "Registers of", "Clock", "Length", "Polarity at the output", "First register", "Last register"],
      rows, "10 16 9 7 8 25 25")

# supply pins
rows = []
for bterm in sorted(demb.getBTerms(), key=lambda b: b.getName()):
    if bterm.getSigType() not in ("POWER", "GROUND"):
        continue
    boxes = sorted((box for bpin in bterm.getBPins() for box in bpin.getBoxes()), key=lambda b: b.xMin())
    layers = sorted({box.getTechLayer().getName() for box in boxes})
    widths = sorted({min(box.getDX(), box.getDY()) for box in boxes})
    steps = sorted({b.xMin() - a.xMin() for a, b in zip(boxes, boxes[1:])})
    rows.append([f"``{bterm.getName()}``", bterm.getSigType().lower(), ", ".join(layers), str(len(boxes)),
                 ", ".join(um(w) for w in widths), ", ".join(um(step) for step in steps) or "-",
                 um(boxes[0].xMin()), f"{um(min(b.yMin() for b in boxes))} to {um(max(b.yMax() for b in boxes))}"])
table(generated("Supply pins of demb", args.demb_run),
      ["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "First strap at x (um)", "Extent in y (um)"],
      rows, "10 10 8 8 10 10 20 24")

# placed instances
def count(block):
    found = defaultdict(int)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            found[master.getName()] += 1
        elif master.getName().startswith("FILLER"):
            found["fill"] += 1
        elif master.getName().startswith("TAPCELL"):
            found["taps"] += 1
        else:
            found["cells"] += 1
    return found


counts = {"band": count(band), "demb": count(demb)}
bands = counts["demb"].get("demb_band", 0)
srams = {level: sum(n for name, n in found.items() if name.startswith("fakeram")) for level, found in counts.items()}
rows = [
    [f"band ({args.band_run})", f"{counts['band']['cells']:,}", f"{counts['band']['taps']:,}", str(srams["band"]), "-"],
    [f"demb, own ({args.demb_run})", f"{counts['demb']['cells']:,}", f"{counts['demb']['taps']:,}", str(srams["demb"]), str(bands)],
    [f"all, demb and {bands} bands", f"{counts['demb']['cells'] + bands * counts['band']['cells']:,}",
     f"{counts['demb']['taps'] + bands * counts['band']['taps']:,}", str(srams["demb"] + bands * srams["band"]), str(bands)],
]
table(generated("Placed instances, fill left out", f"{args.demb_run} and {args.band_run}"),
      ["Level", "Standard cells", "Tap cells", "SRAMs", "Bands"], rows, "34 18 18 15 15")


# output
if not args.update:
    for title, lines in tables:
        print("\n".join(lines) + "\n")
    sys.exit(0)

with open(args.update) as handle:
    document = handle.read().split("\n")
for title, lines in tables:
    key = ".. list-table:: " + title.split(" (generated")[0] + " (generated"
    starts = [n for n, line in enumerate(document) if line.startswith(key)]
    if len(starts) != 1:
        sys.exit(f"FAIL {len(starts)} tables titled '{title.split(' (generated')[0]}' in {args.update}")
    end = starts[0] + 1
    while end < len(document) and (document[end] == "" or document[end].startswith(" ")):
        end += 1
    while document[end - 1] == "":
        end -= 1
    document[starts[0]:end] = lines
with open(args.update, "w") as handle:
    handle.write("\n".join(document))
print(f"{len(tables)} tables replaced in {args.update}")
