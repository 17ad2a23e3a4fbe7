#!/usr/bin/env python3
"""Compares the hand-off views of two releases: abstract pins and size, and timing model tables."""

import argparse
import fnmatch
import re
import sys


def lef_pins(path):
    text = open(path).read()
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    pins = dict(re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\s)", text, re.S))
    if size is None or not pins:
        sys.exit(f"compare_views.py: {path} has no SIZE or no PIN")
    return size.groups(), pins


def lef_obstructions(path, layers):
    """Obstruction rectangles of the abstract on the given layers."""
    text = open(path).read()
    block = re.search(r"\n  OBS\n(.*?)\n  END", text, re.S)
    if block is None:
        sys.exit(f"compare_views.py: {path} has no OBS")
    found = {layer: set() for layer in layers}
    layer = None
    for line in block.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer in found:
            found[layer].add(tuple(words[1:5]))
    return found


def lib_tables(path):
    """Each table of the timing model with the pin that it belongs to."""
    text = open(path).read()
    tables = []
    pins = [(match.start(), match.group(1)) for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", text)]
    for match in re.finditer(r"values\s*\(([^;]*)\)\s*;", text):
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", match.group(1))]
        owner = [name for start, name in pins if start < match.start()]
        tables.append((owner[-1] if owner else None, numbers))
    if not tables:
        sys.exit(f"compare_views.py: {path} has no table")
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="folder of the earlier release's committed views")
    parser.add_argument("--new", required=True, help="folder of the later release's committed views")
    parser.add_argument("--resampled", nargs="*", default=[], metavar="PORT",
                        help="ports whose logic changed, so that their tables may have other index points")
    parser.add_argument("--same-obstructions", nargs="*", default=[], metavar="LAYER",
                        help="layers whose obstructions must be equal")
    arguments = parser.parse_args()
    failed = False

    old_size, old_pins = lef_pins(f"{arguments.old}/acamar_cse.lef")
    new_size, new_pins = lef_pins(f"{arguments.new}/acamar_cse.lef")
    changed = sorted(name for name in old_pins.keys() & new_pins.keys() if old_pins[name] != new_pins[name])
    missing = sorted(old_pins.keys() ^ new_pins.keys())
    same = old_size == new_size and not changed and not missing
    print(f"{'PASS' if same else 'FAIL'} abstract: size {' x '.join(new_size)} um "
          f"({'same' if old_size == new_size else 'was ' + ' x '.join(old_size)}), {len(new_pins)} pins, "
          f"{len(changed)} with other shapes, {len(missing)} in one release only"
          + "".join(f"; {name}" for name in (changed + missing)[:5]))
    failed |= not same

    if arguments.same_obstructions:
        old_obstructions = lef_obstructions(f"{arguments.old}/acamar_cse.lef", arguments.same_obstructions)
        new_obstructions = lef_obstructions(f"{arguments.new}/acamar_cse.lef", arguments.same_obstructions)
        for layer in arguments.same_obstructions:
            old, new = old_obstructions[layer], new_obstructions[layer]
            same = old == new and bool(new)
            print(f"{'PASS' if same else 'FAIL'} obstructions {layer}: {len(new)} rectangles, "
                  f"{len(old - new)} gone and {len(new - old)} new")
            failed |= not same

    for corner in ("slow", "fast"):
        old_tables = lib_tables(f"{arguments.old}/acamar_cse_{corner}.lib")
        new_tables = lib_tables(f"{arguments.new}/acamar_cse_{corner}.lib")
        same_arcs = [old[0] for old in old_tables] == [new[0] for new in new_tables]
        resized = [new[0] for old, new in zip(old_tables, new_tables) if len(old[1]) != len(new[1])]
        allowed = [port for port in resized if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.resampled)]
        if not same_arcs or len(allowed) != len(resized):
            print(f"FAIL timing model {corner}: the tables differ in number or size "
                  f"({len(old_tables)} and {len(new_tables)})"
                  + "".join(f"; {port}" for port in resized if port not in allowed)[:200])
            failed = True
            continue
        changes = {}
        for (port, old_table), (_, new_table) in zip(old_tables, new_tables):
            if len(old_table) == len(new_table):
                change = max((abs(old - new) for old, new in zip(old_table, new_table)), default=0.0)
                changes[port] = max(changes.get(port, 0.0), change)
        largest = sorted(changes.items(), key=lambda pair: -pair[1])[:3]
        print(f"PASS timing model {corner}: {len(new_tables)} tables of the same arcs, "
              f"{len(resized)} of them with other index points ({', '.join(sorted(set(resized))) or 'none'}), "
              f"largest changes in the others " + ", ".join(f"{value:.1f} ({port})" for port, value in largest)
              + " (ps or fF)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
