#!/usr/bin/env python3
# ===========================================================================
# grade_design.py : design file of a speed grade
# ===========================================================================

import json
import sys

source, target, clock, period = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

with open(source) as handle:
    design = json.load(handle)

matched = [entry for entry in design["clocks"] if entry["port"] == clock]
if len(matched) != 1:
    sys.exit(f"grade design: clock {clock} found {len(matched)} times in {source}")

matched[0]["period_ns"] = period
matched[0]["target_ns"] = period

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
