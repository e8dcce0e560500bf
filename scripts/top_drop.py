"""Usage: openroad -python -exit scripts/top_drop.py [ODB] --libs LIBS --spef SPEF --activity TCL
       [--sdc SDC] [--out DIR] [--fault single-attach]

Static drop of the top with each band's current drawn at the top's M6 to M7
via arrays over that band's supply pins, and the top's own cells and edge
SRAMs drawing their full-load power."""
import argparse
import csv
import os
import sys
import tomllib

import odb
from openroad import Design, Tech

# resistances of the sign-off drop analysis (ohm per square, ohm per cut)
RESISTANCE = {
    "V0": 0.0, "M1": 1.268, "V1": 17.2, "M2": 0.832, "V2": 17.2, "M3": 0.654, "V3": 17.2,
    "M4": 0.487, "V4": 11.8, "M5": 0.463, "V5": 11.8, "M6": 0.38, "V6": 8.2, "M7": 0.401,
    "V7": 8.2, "M8": 0.401, "V8": 6.3, "M9": 0.401, "V9": 6.3, "Pad": 0.401,
}
SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}
SINK = "top_drop_sink"

parser = argparse.ArgumentParser()
parser.add_argument("odb", nargs="?", default="build/demb-base/6_final.odb")
parser.add_argument("--config", default="signoff/demb.toml")
parser.add_argument("--volts", type=float, default=0.7, help="typical corner supply")
parser.add_argument("--out", default="build/drop")
parser.add_argument("--libs", required=True, help="typical Liberty files, the band's view among them")
parser.add_argument("--sdc", default="constraints/demb_func.sdc")
parser.add_argument("--spef", required=True)
parser.add_argument("--activity", required=True, help="the sign-off run's activity of the full-load workload")
parser.add_argument("--fault", choices=["single-attach"],
                    help="give the band instances their power instead of the sinks")
args = parser.parse_args([a for a in sys.argv[1:] if a != "--"])


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# band power and drop limit, from the configuration and every file it includes
def merge(into, found):
    for key, value in found.items():
        if isinstance(value, dict):
            merge(into.setdefault(key, {}), value)
        else:
            into[key] = value


def load_config(path):
    with open(path, "rb") as handle:
        found = tomllib.load(handle)
    included = found.pop("include", [])
    merged = {}
    for name in [included] if isinstance(included, str) else included:
        merge(merged, load_config(name))
    merge(merged, found)
    return merged


config = load_config(args.config)
macro_mw = config.get("power", {}).get("macro_mw", {})
if "demb_band" not in macro_mw:
    fail(f"{args.config} gives no [power] macro_mw.demb_band")
band_watts = macro_mw["demb_band"] * 1e-3
if "fakeram_32x46" not in macro_mw:
    fail(f"{args.config} and its includes give no [power] macro_mw.fakeram_32x46")
sram_watts = macro_mw["fakeram_32x46"] * 1e-3
limit_pct = config.get("limits", {}).get("ir_drop_pct")
if limit_pct is None:
    fail(f"{args.config} and its includes give no [limits] ir_drop_pct")
supply_layer = config.get("routing", {}).get("top_supply_layer")
if supply_layer is None:
    fail(f"{args.config} and its includes give no [routing] top_supply_layer")

for path in [args.odb, args.sdc, args.spef, args.activity] + args.libs.split():
    if not os.path.exists(path):
        fail(f"{path} does not exist")
os.makedirs(args.out, exist_ok=True)
tech = Tech()
design = Design(tech)
design.readDb(args.odb)
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()

for layer in db_tech.getLayers():
    if layer.getName() in RESISTANCE:
        layer.setResistance(RESISTANCE[layer.getName()])

bands = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "demb_band"),
               key=lambda inst: inst.getName())
if not bands:
    fail(f"{args.odb} holds no demb_band instance")


def tcl(command):
    return design.evalTclString(command)


# the top's own cells at the typical corner with the workload's activity
for lib in args.libs.split():
    tcl(f"read_liberty {lib}")
tcl("set ::clock_tree_built 1")
tcl(f"read_sdc {args.sdc}")
tcl(f"read_spef {args.spef}")
tcl("namespace eval ::so {}")
tcl(f"source {args.activity}")
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_32x46"]
if not srams:
    fail(f"{args.odb} holds no fakeram_32x46 instance")
total = tcl("""
set total 0.0
foreach inst [sta::network_leaf_instances] {
  if {[string match *ASAP7* [get_property $inst ref_name]]} {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
}
set total
""")
try:
    cell_watts = float(total)
except ValueError:
    fail(f"unparsed standard-cell power: {total!r}")
if cell_watts <= 0.0:
    fail("the top's own cells draw no power with the given activity")
print(f"top cells {cell_watts * 1e3:.3f} mW with the workload's activity, "
      f"{len(srams)} edge SRAMs {sram_watts * 1e3:.1f} mW each, "
      f"{len(bands)} bands {band_watts * 1e3:.1f} mW each")


for name in SUPPLY:
    if block.findNet(name) is None:
        fail(f"{args.odb} has no net {name}")
for net in block.getNets():
    if net.getSigType() == "POWER":
        tcl(f"set_pdnsim_net_voltage -net {{{net.getName()}}} -voltage {args.volts}")
    elif net.getSigType() == "GROUND":
        tcl(f"set_pdnsim_net_voltage -net {{{net.getName()}}} -voltage 0")

# sources: the top layer pin shapes, as in sign-off
for name in SUPPLY:
    net = block.findNet(name)
    wire = odb.dbSWire_create(net, "ROUTED")
    sources = []
    for port in net.getBTerms():
        for pin in list(port.getBPins()):
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                odb.dbSBox_create(wire, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "STRIPE")
                if layer.getName() == supply_layer:
                    sources.append((layer, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            odb.dbBPin_destroy(pin)
    if not sources:
        fail(f"net {name} has no pin shape on {supply_layer}")
    ports = list(net.getBTerms())
    port = ports[0] if ports else odb.dbBTerm_create(net, f"{name}_source")
    pin = odb.dbBPin_create(port)
    for source in sources:
        odb.dbBox_create(pin, *source)
    pin.setPlacementStatus("FIRM")
    print(f"{name}: {len(sources)} source shapes on {supply_layer}")


def via_arrays(net, band):
    pins = []
    transform = band.getTransform()
    for mterm in band.getMaster().getMTerms():
        if mterm.getSigType() != SUPPLY[net.getName()]:
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                shape = odb.Rect(*corners)
                pins.append((box.getTechLayer().getName(), shape))
    arrays = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                continue
            via = box.getBlockVia() or box.getTechVia()
            bottom = via.getBottomLayer()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            if any(layer == bottom.getName() and shape.intersects(odb.Point(x, y)) for layer, shape in pins):
                arrays.append((bottom, box))
    return arrays


# current sinks at the via arrays
arrays = {}
for name in SUPPLY:
    for band in bands:
        found = via_arrays(block.findNet(name), band)
        if not found:
            fail(f"no {name} via array lands on the pins of {band.getName()}")
        print(f"{name}: {len(found)} via arrays over {band.getName()}")
        arrays[name, band.getName()] = found

# The sink masters are read from a generated LEF: a master made in odb alone
# has no cell in the timing network, and the solver's power lookup crashes on it.
sinks = {name: {} for name in SUPPLY}
if not args.fault:
    lef = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;"]
    for name, use in SUPPLY.items():
        layer, box = next(iter(arrays[name, bands[0].getName()]))
        width, height = box.getDX() / dbu, box.getDY() / dbu
        lef += [f"MACRO {SINK}_{name}", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
                f"  SIZE {width} BY {height} ;",
                f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                f"      LAYER {layer.getName()} ;", f"        RECT 0 0 {width} {height} ;",
                "    END", f"  END {name}", f"END {SINK}_{name}"]
    lef.append("END LIBRARY")
    lef_file = os.path.join(args.out, f"{SINK}.lef")
    with open(lef_file, "w") as handle:
        handle.write("\n".join(lef) + "\n")
    tcl(f"read_lef {lef_file}")

    for name in SUPPLY:
        net = block.findNet(name)
        master = block.getDb().findMaster(f"{SINK}_{name}")
        if master is None:
            fail(f"{lef_file} gave no master {SINK}_{name}")
        for band in bands:
            found = arrays[name, band.getName()]
            for index, (layer, box) in enumerate(found):
                if (box.getDX(), box.getDY()) != (master.getWidth(), master.getHeight()):
                    fail(f"{name} via array at ({box.xMin() / dbu}, {box.yMin() / dbu}) differs in size")
                sink = odb.dbInst_create(block, master, f"{SINK}_{name}_{band.getName()}_{index}")
                sink.setLocation(box.xMin(), box.yMin())
                sink.setPlacementStatus("FIRM")
                sink.findITerm(name).connect(net)
                sinks[name][sink.getName()] = band_watts / len(found)

# power
scene = "[sta::cmd_scene]"
for band in bands:
    watts = band_watts if args.fault else 0.0
    tcl(f"psm::set_inst_power [[ord::get_db_block] findInst {band.getName()}] {scene} {watts}")
for net_sinks in sinks.values():
    for sink, watts in net_sinks.items():
        tcl(f"psm::set_inst_power [[ord::get_db_block] findInst {sink}] {scene} {watts!r}")
for sram in srams:
    tcl(f"psm::set_inst_power [[ord::get_db_block] findInst {sram.getName()}] {scene} {sram_watts!r}")
if args.fault:
    print(f"fault: {band_watts * 1e3:.1f} mW on each band instance's own attach, no sinks")
else:
    print(f"each band's {band_watts * 1e3:.1f} mW spread over its via arrays")


def worst_drop(name):
    voltages = os.path.join(args.out, f"{name}.voltage.csv")
    currents = os.path.join(args.out, f"{name}.current.csv")
    for stale in (voltages, currents):
        if os.path.exists(stale):
            os.remove(stale)
    tcl(f"analyze_power_grid -net {name} -voltage_file {voltages} -enable_em -em_outfile {currents}")
    if not os.path.exists(voltages):
        fail(f"{name}: the solver wrote no {voltages}")
    supply = args.volts if SUPPLY[name] == "POWER" else 0.0
    worst = None
    seen = set()
    with open(voltages) as handle:
        for row in csv.DictReader(handle):
            try:
                drop = abs(supply - float(row["Voltage"]))
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"{name}: unparsed line in {voltages}: {row}")
            seen.add(row["Instance"])
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], x, y)
    if worst is None:
        fail(f"{name}: {voltages} holds no node")
    missing = [sink for sink in sinks[name] if sink not in seen]
    if missing:
        fail(f"{name}: {len(missing)} sinks were not attached by the solver, {missing[0]} first")
    drawn = sum(sinks[name].values())
    if not args.fault and abs(drawn - band_watts * len(bands)) > 1e-9:
        fail(f"{name}: sinks draw {drawn * 1e3:.3f} mW, not {band_watts * len(bands) * 1e3:.3f} mW")
    bottom = arrays[name, bands[0].getName()][0][0]
    joined = (bottom.getName(), bottom.getUpperLayer().getUpperLayer().getName())
    via_amps = 0.0
    with open(currents) as handle:
        for row in csv.reader(handle):
            if (row[0], row[3]) == joined:
                via_amps = max(via_amps, float(row[6]))
    return worst, joined, via_amps


failed = False
for name in SUPPLY:
    (drop, where, x, y), joined, via_amps = worst_drop(name)
    percent = 100 * drop / args.volts
    status = "PASS" if percent <= limit_pct else "FAIL"
    failed |= status == "FAIL"
    print(f"{status} {name} {percent:.3f}% ({drop * 1e3:.3f} mV) at {where} ({x:.3f}, {y:.3f}) "
          f"against {limit_pct}%, largest {joined[0]} to {joined[1]} via array current {via_amps * 1e3:.3f} mA")
sys.exit(1 if failed else 0)
