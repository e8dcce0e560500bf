"""Usage: openroad -python scripts/power_record.py SIGNOFF_DIR [--top N] [--csv FILE]

Where a level's full-load power goes, read from one sign-off run's folder:
report.json (the power figures), power/instances.tsv (each instance's power
at the workload) and activity/activity.tcl (the workload's toggle rates),
with layout/final.odb for the connections.

Standard cells are split by role (the first rule that matches, in the order
below), by unit and by threshold-voltage class. A cell of logic that names
no unit (the band is synthesized flat) takes the unit of the registers it
drives, found forward through logic; a register idle at full load is one
whose clock pin toggles at the full rate while its output toggles at under
1% of the clock rate. The reach of each lever is an upper bound: the power
of the cells that the lever can act on, not a saving.
"""
import argparse
import collections
import csv
import json
import os
import re
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir")
parser.add_argument("--top", type=int, default=20)
parser.add_argument("--csv", help="write the per-role table here too")
args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])

d = args.signoff_dir
need = [f"{d}/report.json", f"{d}/power/instances.tsv", f"{d}/activity/activity.tcl", f"{d}/layout/final.odb"]
for path in need:
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} does not exist")

report = json.load(open(f"{d}/report.json"))
fig = report["figures"]
for key in ("power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw"):
    if key not in fig:
        sys.exit(f"FAIL report.json has no figure {key}")

# activity: name -> (toggles per second, duty)
act = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
applying = False
for line in open(f"{d}/activity/activity.tcl"):
    m = pattern.match(line)
    # the file ends with the loop that applies the table to the pins
    applying = applying or line.startswith("foreach {objects setter}")
    if applying:
        continue
    if not m:
        sys.exit(f"FAIL unparsed activity line: {line.strip()[:120]}")
    act[m.group(1).replace("\\", "")] = (float(m.group(2)), float(m.group(3)))
clock_rate = max(v[0] for v in act.values())

tech = Tech()
design = Design(tech)
design.readDb(f"{d}/layout/final.odb")
block = design.getBlock()
level = {"demb_band": "band", "demb": "demb"}.get(block.getName())
if level is None:
    sys.exit(f"FAIL top module {block.getName()} is neither demb_band nor demb")
odb_insts = {i.getName().replace("\\", ""): i for i in block.getInsts()}

power = {}
with open(f"{d}/power/instances.tsv") as handle:
    rows = csv.DictReader(handle, delimiter="\t")
    for row in rows:
        try:
            power[row["instance"]] = (row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]))
        except (KeyError, ValueError):
            sys.exit(f"FAIL unparsed instances.tsv row: {row}")

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def is_macro(inst_name, cell):
    i = odb_insts.get(inst_name)
    return (i is not None and i.getMaster().isBlock()) or cell.startswith("fakeram") or cell == "demb_band"


def is_seq(cell):
    return cell.startswith(("SDFH", "DFF", "DHL", "DLL", "ASYNC_DFF", "SDFL"))


def vt(cell):
    m = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[m.group(1)] if m else "other"


def name_unit(name):
    """unit from an instance name, or None for a flat logic name"""
    if "/" in name:
        return name.split("/")[0]
    m = re.match(r"(u_[a-z0-9_]+)\.", name)
    if m:
        return m.group(1)
    if re.match(r"_\d+_$", name) or re.match(r"(place|rebuffer|split|wire|max|load|input|output|hold)\d", name):
        return None
    return "band glue" if level == "band" else "top glue"


CLOCK_NAMES = ("clkbuf", "clktrim", "clkbal", "clkload", "cts")


def role(name, cell):
    base = name.split("/")[-1]
    # a clock buffer takes its net's name, which may name a kept module's pin
    if cell.startswith("ICG") or name.startswith(CLOCK_NAMES) or base.startswith(CLOCK_NAMES):
        return "clock tree and gates"
    if is_seq(cell):
        return "registers"
    if base.startswith("spare"):
        return "spares"
    if base.startswith(("delaybuf", "eco_delaybuf")):
        return "port-latency delay buffers"
    if base.startswith("hold"):
        return "hold buffers"
    if base.startswith(("portbuf", "eco_portbuf", "input", "output")):
        return "port buffers"
    if base.startswith(("place", "rebuffer", "split", "wire", "max", "load", "gate_clone", "eco")):
        return "other repair buffers"
    if cell.startswith(("TIEHI", "TIELO")):
        return "ties"
    return "logic"


# unit of a flat logic cell: the units of the registers (or ports) reached
# forward through logic, the most frequent first
unit_cache = {}


def forward_unit(inst):
    name = inst.getName().replace("\\", "")
    if name in unit_cache:
        return unit_cache[name]
    seen = {name}
    frontier = [inst]
    found = collections.Counter()
    steps = 0
    while frontier and not found and steps < 40:
        steps += 1
        nxt = []
        for i in frontier:
            for it in i.getITerms():
                if not it.isOutputSignal():
                    continue
                net = it.getNet()
                if net is None:
                    continue
                for sink in net.getITerms():
                    si = sink.getInst()
                    sname = si.getName().replace("\\", "")
                    if sname in seen:
                        continue
                    seen.add(sname)
                    scell = si.getMaster().getName()
                    if si.getMaster().isBlock():
                        found[sname] += 1
                    elif is_seq(scell) or scell.startswith("ICG"):
                        found[name_unit(sname) or "unnamed"] += 1
                    elif name_unit(sname):
                        found[name_unit(sname)] += 1
                    else:
                        nxt.append(si)
                if net.getBTerms():
                    found["output ports"] += 1
        frontier = nxt
    unit = found.most_common(1)[0][0] if found else "unreached"
    unit_cache[name] = unit
    return unit


by_role = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
by_unit = collections.defaultdict(lambda: [0, 0.0])
by_vt = collections.defaultdict(lambda: [0, 0.0])
by_unit_role = collections.defaultdict(float)
cell_total = 0.0
macro_total = 0.0
insts = []
for name, (cell, internal, switching, leakage, total) in power.items():
    if is_macro(name, cell):
        macro_total += total
        continue
    if cell.startswith(PHYSICAL):
        continue
    r = role(name, cell)
    u = {"clock tree and gates": "clock tree", "spares": "spares"}.get(r) or name_unit(name)
    if u is None:
        i = odb_insts.get(name)
        u = forward_unit(i) if i is not None else "not in layout"
    entry = by_role[r]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += leakage
    entry[4] += total
    by_unit[u][0] += 1
    by_unit[u][1] += total
    by_unit_role[(u, r)] += total
    by_vt[vt(cell)][0] += 1
    by_vt[vt(cell)][1] += total
    cell_total += total
    insts.append((total, name, cell, r, u))

mw = 1e3
cell_power = fig["power_mw"] - fig["macro_power_mw"]
print(f"{level}: {d}")
print(f"sign-off figures: power_mw {fig['power_mw']:.3f}, macro_power_mw {fig['macro_power_mw']:.3f}, "
      f"cell_power_mw {cell_power:.3f}")
print(f"  parts: internal {fig['internal_power_mw']:.3f}, switching {fig['switching_power_mw']:.3f}, "
      f"leakage {fig['leakage_power_mw']:.3f} mW")
print(f"  groups: clock {fig['clock_power_mw']:.3f}, sequential {fig['sequential_power_mw']:.3f}, "
      f"combinational {fig['combinational_power_mw']:.3f}, macro {fig['macro_power_mw']:.3f} mW")
print(f"instances.tsv: standard cells {cell_total * mw:.3f} mW in {len(insts)} cells "
      f"(sign-off cell_power_mw {cell_power:.3f}, difference {cell_total * mw - cell_power:+.3f})")
if abs(cell_total * mw - cell_power) > 0.01 * cell_power:
    print("FAIL the instances' sum differs from sign-off's cell power by more than 1%")
    sys.exit(1)

print("\nby role: cells, internal, switching, leakage, total mW, share")
rows_out = []
for r, (n, i, s, l, t) in sorted(by_role.items(), key=lambda kv: -kv[1][4]):
    print(f"  {r:30s} {n:6d} {i * mw:8.3f} {s * mw:8.3f} {l * mw:7.3f} {t * mw:8.3f} {100 * t / cell_total:5.1f}%")
    rows_out.append((r, n, i * mw, s * mw, l * mw, t * mw))

print("\nby unit: cells, total mW, share (flat logic by the registers it drives)")
for u, (n, t) in sorted(by_unit.items(), key=lambda kv: -kv[1][1]):
    print(f"  {u:30s} {n:6d} {t * mw:8.3f} {100 * t / cell_total:5.1f}%")

print("\nby threshold voltage: cells, total mW, share")
for v, (n, t) in sorted(by_vt.items(), key=lambda kv: -kv[1][1]):
    print(f"  {v:30s} {n:6d} {t * mw:8.3f} {100 * t / cell_total:5.1f}%")

# registers clocked at the full rate whose output hardly changes
idle = collections.defaultdict(lambda: [0, 0.0])
for total, name, cell, r, u in insts:
    if r != "registers":
        continue
    key = name.replace("/", ".")
    clk = act.get(key + ".CLK")
    out = act.get(key + ".QN") or act.get(key + ".Q")
    if clk is None or out is None:
        print(f"FAIL no activity for register {name}")
        sys.exit(1)
    if clk[0] > 0.9 * clock_rate and out[0] < 0.01 * clock_rate / 2:
        idle[u][0] += 1
        idle[u][1] += total
print("\nregisters idle at full load (clock at the full rate, output under 1% of cycles): count, mW")
for u, (n, t) in sorted(idle.items(), key=lambda kv: -kv[1][1]):
    print(f"  {u:30s} {n:6d} {t * mw:8.3f}")
idle_total = sum(t for n, t in idle.values())
idle_count = sum(n for n, t in idle.values())

print(f"\n{args.top} largest consumers: mW, cell, role, unit")
for total, name, cell, r, u in sorted(insts, reverse=True)[:args.top]:
    print(f"  {total * mw:7.4f} {name:50s} {cell:24s} {r:28s} {u}")

# reach of each lever (upper bounds, mW and share of cell power)
roles = {r: v[4] for r, v in by_role.items()}
tree = roles.get("clock tree and gates", 0.0)
n_regs = by_role["registers"][0] or 1
reach = [
    ("clock gating of idle registers (their power and their share of the tree)",
     idle_total + tree * idle_count / n_regs),
    ("power recovery: logic and repair buffers",
     roles.get("logic", 0.0) + roles.get("other repair buffers", 0.0) + roles.get("port buffers", 0.0)),
    ("clock tree and gates", tree),
    ("hold buffers", roles.get("hold buffers", 0.0)),
    ("SLVT cells (threshold-voltage swap)", by_vt["SLVT"][1]),
    ("other repair buffers (port budgets among them)", roles.get("other repair buffers", 0.0)),
]
print("\nreach of each lever (upper bound, the power of the cells it can act on): mW, share of cell power")
for what, t in reach:
    print(f"  {what:75s} {t * mw:8.3f} {100 * t / cell_total:5.1f}%")

if args.csv:
    with open(args.csv, "w") as handle:
        handle.write("role,cells,internal_mw,switching_mw,leakage_mw,total_mw\n")
        for r, n, i, s, l, t in rows_out:
            handle.write(f"{r},{n},{i:.4f},{s:.4f},{l:.4f},{t:.4f}\n")
print("PASS power record")
