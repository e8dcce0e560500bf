#!/usr/bin/env python3
"""Cell counts and threshold-voltage shares from a Yosys stat -json report."""
import json
import re
import sys

stat_file, slvt_limit = sys.argv[1], float(sys.argv[2])
# stat -json also logs its own liberty reads ahead of the document
with open(stat_file) as handle:
    text = handle.read()
stat = json.loads(text[text.index("\n{") + 1:])
design = stat["design"]
counts = design.get("num_cells_by_type", {})

flavours = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
total = 0
by_flavour = {name: 0 for name in flavours.values()}
buffers = flops = gates = ties = macros = 0
modules = {name.lstrip("\\") for name in stat.get("modules", {})}
for cell, count in counts.items():
    if cell.lstrip("\\") in modules:
        continue
    match = re.match(r"(\w+?)_ASAP7_75t_(SL|L|R)$", cell)
    if not match:
        macros += count
        continue
    base, tag = match.groups()
    total += count
    by_flavour[flavours[tag]] += count
    if base.startswith("BUF") or base.startswith("HB"):
        buffers += count
    elif base.startswith(("DFF", "SDF")):
        flops += count
    elif base.startswith("ICG"):
        gates += count
    elif base.startswith("TIE"):
        ties += count

logic = total - buffers - ties
slvt_pct = 100.0 * by_flavour["SLVT"] / total if total else 0.0
rows = [
    ("standard cells", total),
    ("logic cells (no buffers or ties)", logic),
    ("buffers", buffers),
    ("flops", flops),
    ("clock gates", gates),
    ("macros and black boxes", macros),
    ("cell area um2", round(design.get("area", 0.0), 1)),
]
for name, value in rows:
    print(f"{name:34s} {value}")
for name, count in by_flavour.items():
    share = 100.0 * count / total if total else 0.0
    print(f"{name + ' cells':34s} {count} ({share:.1f}%)")
verdict = "ok" if slvt_pct <= slvt_limit else "over"
print(f"{'SLVT share limit':34s} {slvt_limit:.0f}% ({verdict})")
if slvt_pct > slvt_limit:
    sys.exit(1)
