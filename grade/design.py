#!/usr/bin/env python3
"""Design description of the 1.2 GHz grade: the copy's own, with core_clk at
1.2 GHz, and for sign-off with every path moved into the copy, once at
1.2 GHz and once at the 1.0 GHz part's clock and constraints."""
import json
import sys

copy, out, out_1000mhz = sys.argv[1:4]

# The bench runs core_clk at 1.2 GHz exactly, a third of the fab clock's
# 2.5 ns, and in femtoseconds, so that the fab clock keeps its phase to the
# core clock as the bench moves it. The constraints take the shorter 833 ps.
PERIOD_NS = 0.8333333
TARGET_NS = 0.833
TIMESCALE = "1ns/1fs"

with open("%s/design.json" % copy) as handle:
    design = json.load(handle)
for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = PERIOD_NS
        clock["target_ns"] = TARGET_NS
design["bench"]["timescale"] = TIMESCALE
with open("%s/design.json" % copy, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")


def moved(path):
    return "%s/%s" % (copy, path)


design["files"] = [moved(p) for p in design["files"]]
design["inc"] = [moved(p) for p in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(p) for p in bench[key]]
# Sign-off runs the bench from the project's root, so each run is told where
# the copy's cases are.
bench["plusargs"] = ["%s +cases=%s" % (p, moved("tests/cases")) for p in bench["plusargs"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = ["grade/constraints/func.sdc"]
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# the same layout judged at 1.0 GHz
for clock in design["clocks"]:
    if clock["port"] == "core_clk":
        clock["period_ns"] = 1.0
        clock["target_ns"] = 1.0
design["flow"]["sdc"] = ["constraints/func.sdc"]
with open(out_1000mhz, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
