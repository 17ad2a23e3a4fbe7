#!/usr/bin/env python3
"""Compares the run logs of two testbench runs, line by line."""
import argparse
import os
import re
import sys

# The simulator's report lines start with "- " and hold its run times, which
# differ from one run to the next.
DROPPED = re.compile(r"^- |walltime")


def read_logs(folder):
    """Kept lines of every run log in one bench output folder, by log name."""
    logs = {}
    problems = []
    runs = os.path.join(folder, "runs")
    try:
        names = sorted(name for name in os.listdir(runs) if name.endswith(".log"))
    except OSError as error:
        return logs, ["cannot read %s: %s" % (runs, error.strerror)]
    if not names:
        problems.append("%s holds no run log" % runs)
    for name in names:
        path = os.path.join(runs, name)
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            problems.append("cannot read %s: %s" % (path, error))
            continue
        kept = [line for line in lines if line.strip() and not DROPPED.search(line)]
        if not kept:
            problems.append("%s holds no line of the run" % path)
        logs[name] = kept
    return logs, problems


def first_difference(first, second):
    for number in range(1, max(len(first), len(second)) + 1):
        left = first[number - 1] if number <= len(first) else "(end of log)"
        right = second[number - 1] if number <= len(second) else "(end of log)"
        if left != right:
            return number, left, right
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", nargs="+", help="output folders of the first run (--out, then --late-out)")
    parser.add_argument("--against", nargs="+", required=True, metavar="FOLDER",
                        help="output folders of the second run, in the same order")
    parser.add_argument("--show", type=int, default=5, help="number of differences to print")
    options = parser.parse_args()
    if len(options.first) != len(options.against):
        print("FAIL bench compare: %d folders against %d" % (len(options.first), len(options.against)))
        return 1

    # Folders are paired by their order, and each pair must hold the same runs.
    differences = []
    compared = 0
    for first_folder, second_folder in zip(options.first, options.against):
        first, problems = read_logs(first_folder)
        differences += problems
        second, problems = read_logs(second_folder)
        differences += problems
        for name in sorted(set(first) | set(second)):
            if name not in second:
                differences.append("%s: no such run in %s" % (name, second_folder))
                continue
            if name not in first:
                differences.append("%s: no such run in %s" % (name, first_folder))
                continue
            compared += 1
            found = first_difference(first[name], second[name])
            if found:
                number, left, right = found
                differences.append("%s line %d:\n    < %s\n    > %s" % (name, number, left, right))

    if differences:
        print("FAIL bench compare: %d logs compared, %d differ or are missing" % (compared, len(differences)))
        for difference in differences[:options.show]:
            print("  " + difference)
        return 1
    print("PASS bench compare: %d logs compared, all the same" % compared)
    return 0


if __name__ == "__main__":
    sys.exit(main())
