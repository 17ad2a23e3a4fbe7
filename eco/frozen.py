#!/usr/bin/env python3
"""Writes the [frozen] exceptions of release 1.1: the released cells that the
ECO stage removed, from its listing, the new registers, which are new sinks
of the released clock tree, and the released clock gates that take their 1.1
names, with the cells that they clock, and the copies of released gates that
clock new registers."""
import json
import sys

listing, renamed_listing, gates_listing, endpoints, out = sys.argv[1:6]
names = []
with open(listing) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        names.append(line.split("\t")[0].replace("\\", ""))
removed = len(names)
with open(endpoints) as handle:
    found = json.load(handle)
names += [entry["name"] for entry in found["registers_added"]]
renamed = set()
with open(renamed_listing) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        old_name, new_name, sink = line.rstrip("\n").split("\t")
        renamed.add(old_name)
        names += [old_name, new_name, sink.replace("\\", "")]
if renamed != set(found["gate_renames"]):
    raise SystemExit("frozen: the ECO stage renamed %s, the endpoints asked for %s" % (sorted(renamed), sorted(found["gate_renames"])))
copies = set()
with open(gates_listing) as handle:
    for line in handle:
        if line.startswith("#") or not line.strip():
            continue
        copies.add(line.split("\t")[0])
names += sorted(copies)
names = sorted(set(names))
with open(out, "w") as handle:
    handle.write("# written by eco/frozen.py from the ECO stage's list of removed cells, the new registers and gates, and the renamed gates; do not edit\n")
    handle.write("[frozen]\n")
    handle.write("except = [\n")
    for name in sorted(names):
        handle.write("  %s,\n" % json.dumps(name))
    handle.write("]\n")
    handle.write('reason = "released logic that drives nothing once the changed cones are copied in, buffers of the scan paths that the restitched chains no longer use, the new registers and the copies of released gates that clock some of them, which are new sinks of the released clock tree, and clock gates renamed to the names that 1.1 synthesis gives them, each under its old and its new name and with the cells that it clocks"\n')
print("frozen: %d removed cells, %d new registers, %d new gates, %d renamed gates"
      % (removed, len(found["registers_added"]), len(copies), len(renamed)))
