#!/usr/bin/env python3
"""Writes the [frozen] exceptions of release 1.1 from the ECO stage's listing
of the released cells that it removed."""
import json
import sys

listing, out = sys.argv[1:3]
names = []
with open(listing) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        names.append(line.split("\t")[0].replace("\\", ""))
with open(out, "w") as handle:
    handle.write("# written by eco/frozen.py from the ECO stage's list of removed cells; do not edit\n")
    handle.write("[frozen]\n")
    handle.write("except = [\n")
    for name in sorted(names):
        handle.write("  %s,\n" % json.dumps(name))
    handle.write("]\n")
    handle.write('reason = "released logic that drives nothing once the changed cones are copied in, and buffers of the scan paths that the restitched chains no longer use"\n')
print("frozen: %d removed cells" % len(names))
