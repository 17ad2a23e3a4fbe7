#!/usr/bin/env python3
"""Wiring of the metal fix in DEF: trims nets that lost pins, splices rerouted nets, lists changed layers."""

import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    sys.exit(f"wiring.py: {text}")


def net_entries(text):
    """Start and end offsets of each net entry of the NETS section, by name."""
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if start is None or end is None:
        fail("no NETS section")
    entries = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", text[start.end():end.start()], re.M | re.S):
        entries[match.group(1)] = (start.end() + match.start(), start.end() + match.end())
    return entries


def split_routing(entry):
    """The entry before its routing, the routing items, and the entry after them."""
    match = re.search(r"\+ ROUTED (.*?)(?=\n\s*\+ |\s*;\s*$)", entry, re.S)
    if match is None:
        return entry, [], ""
    items = [item.strip() for item in re.split(r"\n\s*NEW ", match.group(1))]
    return entry[:match.start()], items, entry[match.end():]


def join_routing(head, items, tail):
    if not items:
        return head.rstrip() + tail
    return head + "+ ROUTED " + "\n      NEW ".join(items) + tail


VIA = re.compile(r"VIA(\d)(\d)")
# M7 and the vias to it are held as in the start layout
HELD_LAYERS = ("M7", "M8", "M9")


def geometry(item):
    """Segments and points of one routing item, as (layer, x1, y1, x2, y2), and its two ends."""
    tokens = item.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    shapes = []
    start = None
    previous = None
    patch = False
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            index = close + 1
            if patch:
                patch = False
                continue
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                shapes.append((layer, previous[0], previous[1], x, y))
            else:
                shapes.append((layer, x, y, x, y))
            previous = (x, y)
            if start is None:
                start = (layer, x, y, x, y)
            continue
        if token == "RECT":
            patch = True
        elif token == "MASK":
            index += 1
        elif VIA.match(token):
            lower, upper = (f"M{digit}" for digit in VIA.match(token).groups())
            shapes.append((lower, previous[0], previous[1], previous[0], previous[1]))
            shapes.append((upper, previous[0], previous[1], previous[0], previous[1]))
            layer = upper if layer == lower else lower
        else:
            fail(f"cannot read '{token}' in the routing item '{item}'")
        index += 1
    return shapes, [start, (layer, previous[0], previous[1], previous[0], previous[1])]


def on_segment(point, segment):
    x, y = point
    _, x1, y1, x2, y2 = segment
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def touch(first, second):
    if first[0] != second[0]:
        return False
    return (on_segment(first[1:3], second) or on_segment(first[3:5], second)
            or on_segment(second[1:3], first) or on_segment(second[3:5], first))


# Pins are on M1, and a few are reached on M2 straight above them.
def inside(shape, box):
    layer, x1, y1, x2, y2 = shape
    return layer in ("M1", "M2") and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in ((x1, y1), (x2, y2)))


def graph(items):
    """Shapes and ends of each item, the items that each end touches, and which items are patches."""
    shapes, ends = zip(*(geometry(item) for item in items)) if items else ((), ())
    patches = [i for i, item in enumerate(items) if " RECT " in item and len(shapes[i]) == 1]
    wires = [i for i in range(len(items)) if i not in patches]
    neighbours = defaultdict(set)
    adjacent = defaultdict(set)
    for a in wires:
        for b in wires:
            if a != b:
                for k in (0, 1):
                    if any(touch(ends[a][k], t) for t in shapes[b]):
                        neighbours[(a, k)].add(b)
                        adjacent[a].add(b)
                        adjacent[b].add(a)
    held = {i for i in wires if any(layer in HELD_LAYERS for layer, *_ in shapes[i])}
    return shapes, ends, patches, wires, neighbours, adjacent, held


def trim(items, kept_pins, name):
    """Drops every wire or via with an end that joins nothing, until none is left, and checks that the
    rest still joins every kept pin."""
    shapes, ends, patches, wires, neighbours, adjacent, held = graph(items)
    pinned = {(i, k): any(inside(ends[i][k], box) for box in kept_pins) for i in wires for k in (0, 1)}
    alive = set(wires)
    changed = True
    while changed:
        changed = False
        for i in sorted(alive - held):
            if any(not pinned[(i, k)] and not (neighbours[(i, k)] & alive) for k in (0, 1)):
                alive.discard(i)
                changed = True
    hung = [i for i in held if adjacent[i] - alive]
    if hung:
        fail(f"{name}: a removed pin hangs from M7 at {items[hung[0]]}")
    # every kept pin reached from the first one through the wires left
    reached = set()
    seeds = [i for i in alive if pinned[(i, 0)] or pinned[(i, 1)]]
    stack = seeds[:1]
    while stack:
        i = stack.pop()
        if i not in reached:
            reached.add(i)
            stack.extend(adjacent[i] & alive)
    for box in kept_pins:
        if not any(inside(end, box) for i in reached for end in ends[i]):
            fail(f"{name}: a kept pin at {box} is cut off by the trim")
    for i in patches:
        if any(touch(shapes[i][0], s) for j in alive for s in shapes[j]):
            alive.add(i)
    return [items[i] for i in range(len(items)) if i in alive], len(items) - len(alive)


def hung_pins(items, driver, pins):
    """Pins whose wiring from the driver passes M7, which the fix must leave as they are."""
    shapes, ends, patches, wires, neighbours, adjacent, held = graph(items)
    start = [i for i in wires if any(inside(end, driver) for end in ends[i])]
    if not start:
        fail(f"no wiring reaches the driver at {driver}")
    through = {start[0]: start[0] in held}
    queue = [start[0]]
    while queue:
        i = queue.pop(0)
        for j in sorted(adjacent[i]):
            if j not in through:
                through[j] = through[i] or j in held
                queue.append(j)
    found = []
    for pin, box in pins:
        reached = [i for i in through if any(inside(end, box) for end in ends[i])]
        if not reached:
            fail(f"no wiring reaches {pin} at {box}")
        if all(through[i] for i in reached):
            found.append(pin)
    return found


def read_pins(path):
    pins = defaultdict(lambda: {"kept": [], "removed": []})
    for line in open(path):
        net, _, _, state, *box = line.rstrip("\n").split("\t")
        pins[net][state].append(tuple(int(value) for value in box))
    return pins


def command_trim(arguments):
    text = open(arguments.connected).read()
    modes = dict(line.split() for line in open(arguments.touched) if line.strip())
    pins = read_pins(arguments.pins)
    entries = net_entries(text)
    pieces = []
    last = 0
    for name, (start, end) in sorted(entries.items(), key=lambda pair: pair[1][0]):
        if modes.get(name) != "trim":
            continue
        head, items, tail = split_routing(text[start:end])
        kept, dropped = trim(items, pins[name]["kept"], name)
        print(f"trim: {name}: {dropped} of {len(items)} routing items dropped")
        pieces.append(text[last:start])
        pieces.append(join_routing(head, kept, tail))
        last = end
    pieces.append(text[last:])
    missing = [name for name, mode in modes.items() if mode == "trim" and name not in entries]
    if missing:
        fail(f"trimmed nets missing from the DEF: {missing}")
    open(arguments.out, "w").write("".join(pieces))


def command_splice(arguments):
    text = open(arguments.base).read()
    modes = dict(line.split() for line in open(arguments.touched) if line.strip())
    routed = {}
    for path in arguments.routed:
        source = open(path).read()
        for name, (start, end) in net_entries(source).items():
            if modes.get(name) == "route" and split_routing(source[start:end])[1]:
                routed[name] = source[start:end]
    missing = [name for name, mode in modes.items() if mode == "route" and name not in routed]
    if missing:
        fail(f"rerouted nets with no wiring: {missing}")
    entries = net_entries(text)
    pieces = []
    last = 0
    for name, (start, end) in sorted(entries.items(), key=lambda pair: pair[1][0]):
        if name in routed:
            pieces.append(text[last:start])
            pieces.append(routed[name])
            last = end
    pieces.append(text[last:])
    print(f"splice: {len(routed)} nets rerouted")
    open(arguments.out, "w").write("".join(pieces))


def command_hung(arguments):
    text = open(arguments.routed).read()
    entries = net_entries(text)
    nets = defaultdict(lambda: {"driver": None, "pins": []})
    for line in open(arguments.pins):
        net, instance, pin, state, *box = line.rstrip("\n").split("\t")
        box = tuple(int(value) for value in box)
        if state == "driver":
            nets[net]["driver"] = box
        else:
            nets[net]["pins"].append((f"{instance}/{pin}", box))
    with open(arguments.out, "w") as out:
        for net, found in sorted(nets.items()):
            if net not in entries:
                fail(f"{net} is not in {arguments.routed}")
            if found["driver"] is None:
                fail(f"{net} has no driver in {arguments.pins}")
            items = split_routing(text[slice(*entries[net])])[1]
            for pin in hung_pins(items, found["driver"], found["pins"]):
                out.write(pin + "\n")


def layer_shapes(path):
    """Every routing item of every net, by layer, with vias under their cut layer."""
    text = open(path).read()
    shapes = defaultdict(set)
    for name, (start, end) in net_entries(text).items():
        for item in split_routing(text[start:end])[1]:
            tokens = item.split()
            shapes[tokens[0]].add((name, item))
            for via in VIA.finditer(item):
                shapes[f"V{via.group(1)}"].add((name, item))
    return shapes


def command_layers(arguments):
    old = layer_shapes(arguments.old)
    new = layer_shapes(arguments.new)
    changed = []
    for layer in sorted(set(old) | set(new), key=lambda name: (name[1:], name[0])):
        gone = old[layer] - new[layer]
        added = new[layer] - old[layer]
        nets = {name for name, _ in gone | added}
        state = "changed" if gone or added else "same"
        if gone or added:
            changed.append(layer)
        print(f"layers: {layer} {state}: {len(gone)} items gone, {len(added)} new, on {len(nets)} nets")
    print(f"layers: changed {' '.join(changed) if changed else 'none'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trim_parser = commands.add_parser("trim")
    trim_parser.add_argument("--connected", required=True)
    trim_parser.add_argument("--touched", required=True)
    trim_parser.add_argument("--pins", required=True)
    trim_parser.add_argument("--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--base", required=True)
    splice_parser.add_argument("--touched", required=True)
    splice_parser.add_argument("--routed", nargs="+", required=True)
    splice_parser.add_argument("--out", required=True)
    hung_parser = commands.add_parser("hung")
    hung_parser.add_argument("--routed", required=True)
    hung_parser.add_argument("--pins", required=True)
    hung_parser.add_argument("--out", required=True)
    layers_parser = commands.add_parser("layers")
    layers_parser.add_argument("--old", required=True)
    layers_parser.add_argument("--new", required=True)
    arguments = parser.parse_args()
    {"trim": command_trim, "splice": command_splice, "hung": command_hung, "layers": command_layers}[arguments.command](arguments)


if __name__ == "__main__":
    main()
