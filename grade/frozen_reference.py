#!/usr/bin/env python3
"""Outline, rows, pins and macros of a final DEF, for the frozen check of a
layout that must keep them. The check reads the start as a netlist, which
needs a cell, so the SRAM macros stay with their places."""
import re
import sys

source, out, note = sys.argv[1:4]

kept = []
macros = []
in_pins = False
in_components = False
with open(source) as handle:
    for line in handle:
        if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW) ", line):
            kept.append(line)
        elif line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
            kept.append("COMPONENTS %d ;\n" % len(macros))
            kept.extend(macros)
            kept.append(line)
        elif in_components:
            if re.match(r"\s*- \S+ fake(regfile|ram)\S* ", line):
                macros.append(line if line.rstrip().endswith(";") else line.rstrip() + " ;\n")
        elif line.startswith("PINS "):
            in_pins = True
            kept.append(line)
        elif in_pins:
            kept.append(line)
            if line.startswith("END PINS"):
                in_pins = False
if not macros or not any(line.startswith("END PINS") for line in kept) or not any(line.startswith("DIEAREA") for line in kept):
    sys.exit("%s: no macro, DIEAREA or PINS section" % source)

with open(out, "w") as handle:
    handle.write("# %s\n" % note)
    handle.writelines(kept)
    handle.write("END DESIGN\n")
