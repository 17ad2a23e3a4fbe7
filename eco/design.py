#!/usr/bin/env python3
"""Writes the release 1.1 design description: the released one with every
source, bench and data path moved into the patched copy."""
import json
import sys

source, copy, out = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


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
# The documents describe both releases and stay where they are.
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(p) for p in design["flow"]["sdc"]]
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
