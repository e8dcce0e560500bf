"""Usage: python3 scripts/run_table.py RUN BUILD_DIR

Rows of runs/table.csv for one run, from the stage reports of a level's
build folder (BUILD_DIR is build/LEVEL-VARIANT): the clock tree and global
route after their repair, the routed database as the ECO read it, and the
final stage. Prints the rows; a missing report or figure stops it."""
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
run, build = sys.argv[1], sys.argv[2]
match = re.fullmatch(r"(band|demb)-(base|profile)", os.path.basename(os.path.normpath(build)))
if not match:
    sys.exit(f"FAIL {build} is not a build/LEVEL-VARIANT folder")
level, variant = match.groups()


def sections(name):
    path = os.path.join(build, "reports", name)
    if not os.path.exists(path):
        sys.exit(f"FAIL {path} does not exist")
    found, current = [], None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"-?[0-9.]+", words[1]):
            if current is not None:
                current[words[0]] = words[1]
        elif line.strip() and not line[0].isspace() and not line.startswith(("insertion", "overflow")) \
                and (len(words) <= 3 or line.startswith("top ECO,")) and not re.search(r"[0-9]", line):
            current = {"title": line.strip()}
            found.append(current)
        overflow = re.match(r"overflow Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ / +\d+ / +(\d+)$", line.strip())
        if overflow:
            found.append({"title": "overflow", "overflow": overflow.group(1)})
    return found


def pick(name, title):
    for section in sections(name):
        if section["title"] == title:
            return section
    sys.exit(f"FAIL no section '{title}' in {name}")


def figure(section, key, required=True):
    if key not in section:
        if required:
            sys.exit(f"FAIL no {key} in section '{section['title']}'")
        return ""
    return section[key]


stages = [("cts", pick("4_cts.rpt", "timing repair"), None),
          ("grt", pick("5_1_grt.rpt", "timing repair"), None),
          ("eco_extracted", pick("5_3_eco.rpt", "routed, extracted"), None),
          ("final", pick("6_final.rpt", "final"), None)]
grt_overflow = pick("5_1_grt.rpt", "overflow")["overflow"]
eco = sections("5_3_eco.rpt")
eco_drc = next((s["drc_count"] for s in eco if "drc_count" in s), "")
final_drc = eco_drc
# the top's own ECO after the hold ECO
if level == "demb":
    fix = sections("5_4_fix.rpt")
    final_drc = next((s["drc_count"] for s in fix if "drc_count" in s), "")
    stages.insert(3, ("top_eco_extracted", pick("5_4_fix.rpt", "top ECO, routed and extracted again"), None))
for stage, section, _ in stages:
    overflow = grt_overflow if stage in ("grt", "final") else ""
    drc = {"eco_extracted": eco_drc, "top_eco_extracted": final_drc, "final": final_drc}.get(stage, "")
    print(",".join([run, level, variant, stage, figure(section, "wns_ps"), figure(section, "tns_ps"),
                    figure(section, "worst_hold_ps"), overflow, drc, figure(section, "cell_area_um2"),
                    figure(section, "util_pct")]))
