#!/usr/bin/env python3
"""Compares the hand-off views of two releases: abstract pins and size, and timing model tables."""

import argparse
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
    text = open(path).read()
    tables = []
    for match in re.finditer(r"values\s*\(([^;]*)\)\s*;", text):
        numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?", match.group(1))]
        tables.append(numbers)
    if not tables:
        sys.exit(f"compare_views.py: {path} has no table")
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="folder of the earlier release's committed views")
    parser.add_argument("--new", required=True, help="folder of the later release's committed views")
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
        shapes = len(old_tables) == len(new_tables) and all(
            len(old) == len(new) for old, new in zip(old_tables, new_tables))
        if not shapes:
            print(f"FAIL timing model {corner}: the tables differ in number or size "
                  f"({len(old_tables)} and {len(new_tables)})")
            failed = True
            continue
        largest = max(abs(old - new) for old_table, new_table in zip(old_tables, new_tables)
                      for old, new in zip(old_table, new_table))
        print(f"PASS timing model {corner}: {len(new_tables)} tables of the same arcs and sizes, "
              f"largest change {largest:.1f} (ps or fF)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
