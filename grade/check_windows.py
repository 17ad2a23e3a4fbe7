#!/usr/bin/env python3
"""Checks that an abstract's M7 obstructions leave every via window open."""
import argparse
import re
import sys


def read_windows(path):
    windows = []
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["net", "x0", "y0", "x1", "y1"]:
            sys.exit("FAIL  %s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != 5:
                sys.exit("FAIL  %s line %d: cannot read %r" % (path, number, line))
            windows.append((fields[0], *map(float, fields[1:])))
    return windows


def read_obstructions(path, layer):
    """Rectangles of one layer in the OBS section of the LEF's macro."""
    rectangles = []
    in_obs = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "LAYER":
                current = words[1]
            elif in_obs and words[0] == "RECT" and current == layer:
                match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
                if not match:
                    sys.exit("FAIL  %s line %d: cannot read %r" % (path, number, line.strip()))
                rectangles.append(tuple(map(float, match.groups())))
            elif in_obs and words[0] not in ("RECT", "LAYER", "POLYGON"):
                sys.exit("FAIL  %s line %d: unexpected %r in OBS" % (path, number, line.strip()))
            elif in_obs and words[0] == "POLYGON" and current == layer:
                sys.exit("FAIL  %s line %d: polygons are not read" % (path, number))
    return rectangles


def cover_first(arguments):
    """A copy of the abstract with one more obstruction in the first window."""
    _, x0, y0, x1, y1 = read_windows(arguments.windows)[0]
    # A small square at the window's middle, since the windows of a strap
    # pair overlap at their edges.
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    x0, y0, x1, y1 = middle_x - 0.05, middle_y - 0.05, middle_x + 0.05, middle_y + 0.05
    lines = open(arguments.lef).read().split("\n")
    in_obs = False
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:2] == ["LAYER", arguments.layer]:
            lines.insert(index + 1, "     RECT  %.3f %.3f %.3f %.3f ;" % (x0, y0, x1, y1))
            with open(arguments.out, "w") as handle:
                handle.write("\n".join(lines))
            return 0
    sys.exit("FAIL  no %s obstruction layer in %s to cover a window in" % (arguments.layer, arguments.lef))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--cover-first", action="store_true",
                        help="write a copy of the LEF with the first window covered, for the self-test")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.cover_first:
        return cover_first(arguments)

    windows = read_windows(arguments.windows)
    obstructions = read_obstructions(arguments.lef, arguments.layer)
    if not windows:
        sys.exit("FAIL  no via windows in %s" % arguments.windows)
    if not obstructions:
        sys.exit("FAIL  no %s obstruction in %s" % (arguments.layer, arguments.lef))

    # Obstructions are sorted by x, so each window looks at a short run.
    obstructions.sort()
    widest = max(x1 - x0 for x0, _, x1, _ in obstructions)
    covered = []
    for net, wx0, wy0, wx1, wy1 in windows:
        for ox0, oy0, ox1, oy1 in obstructions:
            if ox0 >= wx1:
                break
            if ox1 <= wx0 or ox0 + widest < wx0 - widest:
                continue
            if oy0 < wy1 and oy1 > wy0:
                covered.append((net, wx0, wy0, wx1, wy1, ox0, oy0, ox1, oy1))
                break
    for item in covered[:20]:
        print("FAIL  window %s (%.3f %.3f %.3f %.3f) under %s obstruction (%.3f %.3f %.3f %.3f)"
              % (item[0], *item[1:5], arguments.layer, *item[5:]))
    if covered:
        print("FAIL  %d of %d via windows covered" % (len(covered), len(windows)))
        return 1
    print("PASS  %d via windows open among %d %s obstructions" % (len(windows), len(obstructions), arguments.layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
