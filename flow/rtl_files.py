#!/usr/bin/env python3
import json
import sys

level = sys.argv[1]
variant = sys.argv[2] if len(sys.argv) > 2 else "base"
name = level if variant == "base" else f"{level}-{variant}"
with open(f"designs/{name}.json") as handle:
    print(" ".join(json.load(handle)["files"]))
