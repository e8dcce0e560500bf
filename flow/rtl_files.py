#!/usr/bin/env python3
"""Print the RTL file list of a level: designs/LEVEL.json "files", else rtl/*.sv."""
import glob
import json
import os
import sys

level = sys.argv[1]
config = os.path.join("designs", level + ".json")
if os.path.exists(config):
    with open(config) as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"))
print(" ".join(files))
