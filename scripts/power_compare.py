"""Usage: python3 scripts/power_compare.py NAME=SIGNOFF_DIR [NAME=SIGNOFF_DIR ...]

One column a sign-off run folder: full-load power and its parts from
report.json, and from power/instances.tsv the standard cells' count, SLVT
share and hold buffers (instances named hold*), with the worst setup and
hold slack. Fails on a missing file or figure.
"""
import csv
import json
import os
import re
import sys

FIGURES = [
    ("power_mw", "power_mw", "{:.3f}"),
    ("cell_power_mw", None, "{:.3f}"),
    ("macro_power_mw", "macro_power_mw", "{:.3f}"),
    ("internal_power_mw", "internal_power_mw", "{:.3f}"),
    ("switching_power_mw", "switching_power_mw", "{:.3f}"),
    ("leakage_power_mw", "leakage_power_mw", "{:.3f}"),
    ("clock_power_mw", "clock_power_mw", "{:.3f}"),
    ("sequential_power_mw", "sequential_power_mw", "{:.3f}"),
    ("combinational_power_mw", "combinational_power_mw", "{:.3f}"),
    ("setup_slack_ps", "setup_slack_ns", "{:+.1f}"),
    ("hold_slack_ps", "hold_slack_ns", "{:+.1f}"),
]
PHYSICAL = ("FILLER", "TAPCELL", "DECAP", "fakeram", "demb_band")

columns = []
for arg in sys.argv[1:]:
    if "=" not in arg:
        sys.exit(f"FAIL argument {arg} is not NAME=SIGNOFF_DIR")
    name, folder = arg.split("=", 1)
    report_file = os.path.join(folder, "report.json")
    table_file = os.path.join(folder, "power", "instances.tsv")
    for path in (report_file, table_file):
        if not os.path.exists(path):
            sys.exit(f"FAIL {path} does not exist")
    figures = json.load(open(report_file))["figures"]
    values = {}
    for label, key, form in FIGURES:
        if key is None:
            value = figures["power_mw"] - figures["macro_power_mw"]
        elif key not in figures and key.endswith("slack_ns"):
            # a run with --only power judges no timing: shown as not run
            values[label] = "not run"
            continue
        elif key not in figures:
            sys.exit(f"FAIL {report_file} has no figure {key}")
        else:
            value = figures[key] * (1000.0 if key.endswith("_ns") else 1.0)
        values[label] = form.format(value)
    cells = slvt = hold = 0
    with open(table_file) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            cell = row["cell"]
            if cell.startswith(PHYSICAL):
                continue
            cells += 1
            if re.search(r"_ASAP7_75t_SL$", cell):
                slvt += 1
            if row["instance"].split("/")[-1].startswith("hold"):
                hold += 1
    values["standard cells"] = f"{cells}"
    values["SLVT share"] = f"{100.0 * slvt / max(1, cells):.1f}%"
    values["hold buffers"] = f"{hold}"
    columns.append((name, values))

labels = [f[0] for f in FIGURES] + ["standard cells", "SLVT share", "hold buffers"]
width = max(len(label) for label in labels)
print(" " * width + "".join(f"  {name:>14s}" for name, _ in columns))
for label in labels:
    print(f"{label:{width}s}" + "".join(f"  {values[label]:>14s}" for _, values in columns))
