#!/usr/bin/env python3
"""Holds a placed or final layout and the layout flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

DBU = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 3.0
PLACED_UTILIZATION_MAX = 70.0
HALO = 2.0
CHANNEL = 24.0
CHAINS = 16
SCAN_EN_FANOUT_MAX = 64
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
GROUPS = ["utilization", "macros", "supplies", "keepouts", "pins", "layers", "chains"]
DOMAINS = ("core_clk", "fab_clk")
CHAIN_HEADER = "chain\tposition\tinstance\tkind\tdomain"
FILL = ("FILLER", "DECAP")
SPARE = "spare_"
WIRE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")

# cells that a scan or clock path may pass, with the pin it passes in by
# Hold repair can put the kit's hold buffers (HB1xp67 to HB4xp67) on a scan
# link, so a scan path passes them as it passes buffers.
SCAN_PATH = (("BUF", "A"), ("HB", "A"), ("INV", "A"))
CLOCK_PATH = (("BUF", "A"), ("INV", "A"), ("ICG", "CLK"))

PIN_SIDES = [
    (r"atom_", "W"),
    (r"grid_", "E"),
    (r"(ahb_|irq_done$|fab_clk$|fab_rst_n$)", "S"),
    (r"(core_clk$|core_rst_n$|test_mode$|scan_)", "N"),
]

failures = []


def report(ok, check, text):
    print(f"{'PASS' if ok else 'FAIL'}  {check:<12} {text}")
    if not ok:
        failures.append(check)


def unescape(name):
    return name.replace("\\", "")


# DEF reading

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS")


def def_sections(path):
    """Statements of each DEF section, as token lists, and the other lines in order."""
    sections = {}
    lines = []
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if current is None:
                if tokens and tokens[0] in SECTIONS:
                    current = tokens[0]
                    sections[current] = []
                    statement = []
                elif tokens:
                    lines.append(line)
                continue
            if not tokens:
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == current:
                current = None
                continue
            statement.extend(tokens)
            if statement and statement[-1] == ";":
                sections[current].append(statement)
                statement = []
    return lines, sections


def parse_def(path, keep_text=False):
    lines, sections = def_sections(path)
    header = {}
    for line in lines:
        tokens = line.split()
        if tokens[0] != "END":
            header.setdefault(tokens[0], []).append(tokens)
    if "DIEAREA" not in header:
        raise ValueError(f"{path} has no DIEAREA")
    design = {"components": {}, "pins": {}, "nets": {}, "wires": {}, "regions": {}, "groups": {}, "rows": [],
              "vias": []}
    die = header["DIEAREA"][0]
    numbers = [int(token) for token in die if re.fullmatch(r"-?\d+", token)]
    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
    for tokens in header.get("ROW", []):
        x, y, orient, count = int(tokens[3]), int(tokens[4]), tokens[5], int(tokens[7])
        step = int(tokens[11]) if "STEP" in tokens else SITE_WIDTH
        design["rows"].append((x, y, x + count * step, y + ROW_HEIGHT, orient))

    for statement in sections.get("COMPONENTS", []):
        name, master = statement[1], statement[2]
        entry = {"master": master, "status": None, "x": None, "y": None, "orient": None}
        for index, token in enumerate(statement):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                entry.update(status=token, x=int(statement[index + 2]), y=int(statement[index + 3]),
                             orient=statement[index + 5])
        design["components"][name] = entry

    for statement in sections.get("PINS", []):
        name = statement[1]
        entry = {"layer": None, "x": None, "y": None, "net": None}
        for index, token in enumerate(statement):
            if token == "LAYER":
                entry["layer"] = statement[index + 1]
            elif token in ("PLACED", "FIXED", "COVER"):
                entry["x"], entry["y"] = int(statement[index + 2]), int(statement[index + 3])
            elif token == "NET":
                entry["net"] = statement[index + 1]
        design["pins"][name] = entry

    for statement in sections.get("NETS", []):
        name = statement[1]
        connections = []
        index = 2
        while index < len(statement):
            if statement[index] == "(":
                connections.append((statement[index + 1], statement[index + 2]))
                index += 4
            elif statement[index] == "+":
                break
            else:
                index += 1
        design["nets"][name] = connections
        layers = {statement[position + 1] for position in range(index, len(statement) - 1)
                  if statement[position] in WIRE_KEYWORDS}
        if layers:
            design["wires"][name] = layers

    for statement in sections.get("SPECIALNETS", []):
        net = statement[1]
        for index, token in enumerate(statement):
            if token == "(" and index + 4 < len(statement) and statement[index + 3] == ")":
                following = statement[index + 4]
                if re.match(r"^(VIA|M\d|via)", following) and following not in LAYERS and "_" in following:
                    design["vias"].append((net, int(statement[index + 1]), int(statement[index + 2]), following))

    for statement in sections.get("REGIONS", []):
        name = statement[1]
        boxes = []
        numbers = [int(token) for token in statement if re.fullmatch(r"-?\d+", token)]
        for index in range(0, len(numbers) - 3, 4):
            boxes.append(tuple(numbers[index:index + 4]))
        kind = statement[statement.index("TYPE") + 1] if "TYPE" in statement else None
        design["regions"][name] = {"boxes": boxes, "type": kind}

    for statement in sections.get("GROUPS", []):
        name = statement[1]
        members = []
        region = None
        index = 2
        while index < len(statement) and statement[index] not in ("+", ";"):
            members.append(statement[index])
            index += 1
        if "REGION" in statement:
            region = statement[statement.index("REGION") + 1]
        design["groups"][name] = {"members": members, "region": region}

    if keep_text:
        design["text"] = (lines, sections)
    return design


def read_chains(path):
    """Rows of a chain listing, or None once a FAIL line says why it cannot be read."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0] != CHAIN_HEADER:
        report(False, "chains", f"{path} does not start with the header chain, position, instance, kind, domain")
        return None
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        ok = len(fields) == 5 and fields[3] in ("flop", "lockup", "unscanned") and fields[4] in DOMAINS
        if ok and fields[3] != "unscanned":
            ok = fields[0].isdigit() and fields[1].isdigit()
        if not ok:
            report(False, "chains", f"{path} line {number} cannot be read: {line!r}")
            return None
        rows.append(fields)
    return rows


# LEF reading

OUTPUTS = {}


def master_sizes(platform):
    """Sizes of every master, and the names of their output pins in OUTPUTS."""
    sizes = {}
    lef_dir = Path(platform) / "lef"
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeram7_64x28.lef"]
    for name in names:
        macro = None
        pin = None
        for line in open(lef_dir / name):
            tokens = line.split()
            if len(tokens) >= 2 and tokens[0] == "MACRO":
                macro = tokens[1]
            elif macro and len(tokens) >= 2 and tokens[0] == "PIN":
                pin = tokens[1]
            elif macro and pin and tokens[:2] == ["DIRECTION", "OUTPUT"]:
                OUTPUTS.setdefault(macro, set()).add(pin)
            elif macro and len(tokens) >= 4 and tokens[0] == "SIZE":
                sizes[macro] = (round(float(tokens[1]) * DBU), round(float(tokens[3]) * DBU))
    return sizes


def footprint(entry, size):
    width, height = size
    if entry["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def overlaps(a, b, margin=0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def core_box(design):
    rows = design["rows"]
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def inside_box(entry, box):
    return entry["x"] is not None and box[0] <= entry["x"] < box[2] and box[1] <= entry["y"] < box[3]


# connectivity

def connectivity(design):
    """Driving cell of each net, the net on each (cell, pin), and the port of each port net."""
    driver = {}
    net_of = {}
    ports = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                ports[net] = pin
                continue
            if instance not in design["components"]:
                raise ValueError(f"net {net} connects {unescape(instance)}, which is not a component")
            if pin in OUTPUTS.get(design["components"][instance]["master"], ()):
                driver[net] = instance
    return driver, net_of, ports


def trace_back(design, links, net, path, nets=None):
    """The cell or port that drives net through cells of path, and the cells
    passed. The nets passed are added to nets."""
    driver, net_of, ports = links
    passed = []
    for _ in range(64):
        if nets is not None:
            nets.add(net)
        instance = driver.get(net)
        if instance is None:
            return ("PIN", ports.get(net)), passed
        master = design["components"][instance]["master"]
        pin = next((pin for prefix, pin in path if master.startswith(prefix)), None)
        if pin is None:
            return instance, passed
        passed.append(instance)
        net = net_of.get((instance, pin))
    return None, passed


def describe(source):
    if source is None:
        return "nothing"
    if isinstance(source, tuple):
        return f"port {source[1]}" if source[1] else "an undriven net"
    return unescape(source)


def scan_input(kind):
    return "D" if kind == "lockup" else "SI"


# checks

def check_utilization(design, sizes, check, low, high, counted):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    fill_count = 0
    fill_area = 0
    for entry in design["components"].values():
        master = entry["master"]
        if master not in sizes:
            report(False, check, f"no LEF size for {master}")
            return
        area = sizes[master][0] * sizes[master][1]
        if master.startswith(FILL):
            fill_count += 1
            fill_area += area
            continue
        used += area
    utilization = 100.0 * used / core_area
    left_out = f", without {fill_count} fill and decap cells of {fill_area / DBU / DBU:.0f} um2" if fill_count else ""
    report(low <= utilization <= high, check,
           f"{utilization:.1f}% of the core ({counted}{left_out}), allowed {low:.0f} to {high:.0f}%")


def macros(design):
    banks = sorted((name for name, entry in design["components"].items()
                    if entry["master"] == "fakeregfile_128x64"), key=lambda name: design["components"][name]["x"])
    table = [name for name, entry in design["components"].items() if entry["master"] == "fakeram7_64x28"]
    return banks, table


def check_macros(design, sizes):
    banks, table = macros(design)
    report(len(banks) == 8 and len(table) == 1, "macros", f"{len(banks)} grid macros and {len(table)} table macro")
    if len(banks) != 8 or len(table) != 1:
        return
    core = core_box(design)
    boxes = {}
    for name in banks + table:
        entry = design["components"][name]
        placed = entry["status"] in ("FIXED", "FIRM", "PLACED")
        report(placed, "macros", f"{unescape(name)} is placed")
        if not placed:
            return
        boxes[name] = footprint(entry, sizes[entry["master"]])
        inside = core[0] <= boxes[name][0] and boxes[name][2] <= core[2] and core[1] <= boxes[name][1] and boxes[name][3] <= core[3]
        on_grid = (entry["x"] - core[0]) % SITE_WIDTH == 0 and (entry["y"] - core[1]) % ROW_HEIGHT == 0
        report(inside and on_grid, "macros",
               f"{unescape(name)} at ({entry['x'] / DBU:.3f}, {entry['y'] / DBU:.3f}) inside the core, on the site grid and a row boundary")
    names = list(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            if overlaps(boxes[names[first]], boxes[names[second]]):
                report(False, "macros", f"{unescape(names[first])} overlaps {unescape(names[second])}")

    # pairs: a mirrored bank (pins east) facing a plain bank (pins west) across the channel
    rows = {}
    for name in banks:
        rows.setdefault(design["components"][name]["y"], []).append(name)
    report(len(rows) == 2 and all(len(row) == 4 for row in rows.values()), "macros",
           "grid macros stand in two rows of four")
    for y, row in rows.items():
        row.sort(key=lambda name: design["components"][name]["x"])
        for west, east in zip(row[0::2], row[1::2]):
            west_entry, east_entry = design["components"][west], design["components"][east]
            channel = (east_entry["x"] - boxes[west][2]) / DBU
            ok = west_entry["orient"] == "FN" and east_entry["orient"] == "N" and abs(channel - CHANNEL) < 0.06
            report(ok, "macros",
                   f"pair {unescape(west)} ({west_entry['orient']}) and {unescape(east)} ({east_entry['orient']}) "
                   f"face a {channel:.2f} um channel (FN and N around {CHANNEL:.0f} um)")

    entry = design["components"][table[0]]
    flush = entry["x"] == core[0]
    report(entry["orient"] == "FN" and flush, "macros",
           f"table macro {unescape(table[0])} is {entry['orient']} at x = {entry['x'] / DBU:.3f} "
           f"(FN, pins east, flush with the core's west edge at {core[0] / DBU:.3f})")


def check_supplies(design, sizes):
    banks, table = macros(design)
    for name in banks + table:
        entry = design["components"][name]
        box = footprint(entry, sizes[entry["master"]])
        reached = {net for net, x, y, via in design["vias"]
                   if box[0] <= x <= box[2] and box[1] <= y <= box[3] and via.upper().startswith("VIA45")}
        report({"VDD", "VSS"} <= reached, "supplies", f"{unescape(name)} has M4 vias on {', '.join(sorted(reached)) or 'no net'}")


def fences_of(design):
    return {name: region for name, region in design["regions"].items() if name.startswith("bank_channel")}


def check_keepouts(design, sizes, final):
    banks, table = macros(design)
    macro_boxes = {name: footprint(design["components"][name], sizes[design["components"][name]["master"]])
                   for name in banks + table}
    margin = round(HALO * DBU) - 1
    intruders = []
    for name, entry in design["components"].items():
        if name in macro_boxes or entry["x"] is None:
            continue
        box = footprint(entry, sizes[entry["master"]])
        for macro_name, macro_box in macro_boxes.items():
            if overlaps(box, macro_box, margin):
                intruders.append((name, macro_name))
    report(not intruders, "keepouts", f"{len(intruders)} cells inside a macro's {HALO:.0f} um halo"
           + (f", such as {unescape(intruders[0][0])} by {unescape(intruders[0][1])}" if intruders else ""))

    fences = fences_of(design)
    report(len(fences) == 4 and all(region["type"] == "FENCE" for region in fences.values()), "keepouts",
           f"{len(fences)} bank channel fences of type {sorted({str(r['type']) for r in fences.values()})}")
    members = {}
    for group in design["groups"].values():
        if group["region"] in fences:
            for member in group["members"]:
                members[member] = group["region"]

    # A final layout has fill in every free site, fences included, and
    # the fill belongs to no group.
    for region_name, region in sorted(fences.items()):
        box = region["boxes"][0]
        inside = [name for name, entry in design["components"].items()
                  if inside_box(entry, box) and not entry["master"].startswith("TAPCELL")]
        fill = []
        if final:
            fill = [name for name in inside if design["components"][name]["master"].startswith(FILL)]
            inside = [name for name in inside if not design["components"][name]["master"].startswith(FILL)]
        strangers = [name for name in inside if members.get(name) != region_name]
        stray_spares = [name for name in strangers if name.startswith(SPARE)]
        own = [name for name, region in members.items() if region == region_name]
        spares = [name for name in own if name.startswith(SPARE)]
        outside = [name for name in own if name in design["components"]
                   and not inside_box(design["components"][name], box)]
        missing = [name for name in own if name not in design["components"]]
        text = f"{region_name}: {len(own) - len(spares)} bank cells"
        if spares:
            text += f" and {len(spares)} spare cells"
        text += f", {len(outside)} of them outside, {len(strangers)} other cells inside"
        if strangers:
            text += f" (such as {unescape(strangers[0])})"
        if stray_spares:
            text += f", {len(stray_spares)} of them spare cells that are not in the fence's group"
        if missing:
            text += f", {len(missing)} members not in the layout (such as {unescape(missing[0])})"
        if final:
            text += f"; {len(fill)} fill and decap cells left out"
        report(not strangers and not outside and not missing and len(own) > len(spares), "keepouts", text)


def pin_side(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design):
    wrong = []
    unplaced = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["x"] is None:
            unplaced.append(name)
            continue
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if expected is None:
            wrong.append((name, "no side", pin_side(pin, design["die"])))
        elif pin_side(pin, design["die"]) != expected:
            wrong.append((name, expected, pin_side(pin, design["die"])))
    report(not unplaced, "pins", f"{len(unplaced)} signal pins unplaced")
    report(not wrong, "pins", f"{len(design['pins'])} pins, {len(wrong)} on a wrong edge"
           + "".join(f"; {name} wants {want}, is {got}" for name, want, got in wrong[:5]))


def check_layers(design, limits, flow_dir, final):
    top = limits.get("routing", {}).get("top_layer", "M7")
    top_index = LAYERS.index(top)
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["layer"] and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > top_index]
    report(not high_pins, "layers", f"every pin on {top} or below" + (f", not {high_pins[:3]}" if high_pins else ""))

    # wires of a routed layout
    if final:
        used = set().union(*design["wires"].values()) if design["wires"] else set()
        unknown = sorted(used - set(LAYERS))
        high = [layer for layer in LAYERS[top_index + 1:] if layer in used]
        if not design["wires"]:
            text = "no routed nets, so the DEF is not a routed layout"
        else:
            known = [layer for layer in LAYERS if layer in used]
            text = f"{len(design['wires'])} routed nets on {known[0]} to {known[-1]}, limit {top}" if known else \
                f"{len(design['wires'])} routed nets on no metal layer"
        if high:
            nets = [net for net, layers in design["wires"].items() if layers & set(high)]
            text += f"; {len(nets)} nets have wires on {', '.join(high)}, such as {unescape(nets[0])}"
        if unknown:
            text += f"; wires on unknown layers {', '.join(unknown)}"
        report(bool(design["wires"]) and not high and not unknown, "layers", text)

    setup = (Path(flow_dir) / "setup.tcl").read_text()
    for kind in ("signal", "clock"):
        match = re.search(rf"set_routing_layers[^\n]*-{kind}\s+(M\d)-(M\d)", setup)
        ok = bool(match) and LAYERS.index(match.group(2)) <= top_index and LAYERS.index(match.group(1)) >= 0
        report(ok, "layers", f"{kind} routing layers in the flow: "
               + (f"{match.group(1)} to {match.group(2)}, limit {top}" if match else "not set"))
    floorplan = (Path(flow_dir) / "floorplan.tcl").read_text()
    match = re.search(r"place_pins\s+-hor_layers\s+(M\d)\s+-ver_layers\s+(M\d)", floorplan)
    if match or "FLOW_PINS_LEF" not in floorplan:
        report(bool(match) and max(LAYERS.index(match.group(1)), LAYERS.index(match.group(2))) <= top_index,
               "layers", "pin layers in the flow: " + (f"{match.group(1)} and {match.group(2)}" if match else "not set"))
    else:
        # A floorplan that copies its pins from a released abstract sets no
        # pin layers of its own, so the layers of the copied pins count.
        layers = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"]}, key=LAYERS.index)
        report(bool(layers) and LAYERS.index(layers[-1]) <= top_index, "layers",
               "pin layers copied from the released abstract: " + (", ".join(layers) if layers else "none"))


def check_chains(design, chains_path):
    rows = read_chains(chains_path)
    if rows is None:
        return
    chains = {}
    unscanned = []
    for chain, position, instance, kind, domain in rows:
        if kind == "unscanned":
            unscanned.append((instance, domain))
            continue
        chains.setdefault(int(chain), []).append((int(position), instance, kind, domain))
    report(sorted(chains) == list(range(CHAINS)), "chains", f"{len(chains)} chains")
    if not chains:
        return
    lengths = {chain: sum(1 for element in elements if element[2] == "flop") for chain, elements in chains.items()}
    report(max(lengths.values()) - min(lengths.values()) <= 1, "chains",
           f"flops per chain {min(lengths.values())} to {max(lengths.values())}")

    # every scan flop on exactly one chain, and only the reset synchronizer off them
    listed = [instance for elements in chains.values() for _, instance, kind, _ in elements if kind == "flop"]
    scan_flops = {name for name, entry in design["components"].items() if entry["master"].startswith("SDF")}
    plain_flops = {name for name, entry in design["components"].items() if entry["master"].startswith("DFF")}
    report(len(listed) == len(set(listed)) and set(listed) == scan_flops, "chains",
           f"{len(scan_flops)} scan flops, {len(listed)} listed on chains")
    report({name for name, _ in unscanned} == plain_flops and len(plain_flops) >= 2
           and all("reset_sync" in name for name in plain_flops), "chains",
           f"left off the chains: {', '.join(unescape(name) for name in sorted(plain_flops)) or 'none'}")

    links = connectivity(design)
    driver, net_of, _ = links

    # clock domains: the listed port must reach the cell's clock pin
    # through the clock tree's buffers, inverters and clock gates
    clocked = [(instance, domain) for elements in chains.values() for _, instance, _, domain in elements] + unscanned
    wrong = []
    for instance, domain in clocked:
        if instance not in design["components"]:
            wrong.append(f"{unescape(instance)} is not in the layout")
            continue
        source, _ = trace_back(design, links, net_of.get((instance, "CLK")), CLOCK_PATH)
        if source != ("PIN", domain):
            wrong.append(f"{unescape(instance)} is listed on {domain} but clocked from {describe(source)}")
    report(not wrong, "chains", f"{len(clocked)} listed cells clocked from their listed port"
           + "".join(f"; {text}" for text in wrong[:3]))

    def source_flops(net):
        found, seen, nets = set(), set(), [net]
        while nets and len(seen) < 500:
            instance = driver.get(nets.pop())
            if instance is None or instance in seen:
                continue
            seen.add(instance)
            if re.match(r"(SDF|DFF|DLL|DHL)", design["components"][instance]["master"]):
                found.add(instance)
            else:
                nets.extend(inputs.get(instance, {}).values())
        return found

    inputs = {}
    for (instance, pin), net in net_of.items():
        if instance != "PIN" and driver.get(net) != instance:
            inputs.setdefault(instance, {})[(instance, pin)] = net
    domain_of = {instance: domain for elements in chains.values() for _, instance, kind, domain in elements}
    first_stages = {instance for instance in scan_flops
                    if any(domain_of.get(flop, domain_of.get(instance)) != domain_of.get(instance)
                           for flop in source_flops(net_of.get((instance, "D"))))}

    # stitching: each element's scan input comes from the previous element,
    # through buffers, hold buffers and pairs of inverters that repair may
    # have added, and a chain's fab flops come first, ahead of its lockup latch
    broken = []
    path_cells = set()

    def link(chain, net, previous, target):
        source, passed = trace_back(design, links, net, SCAN_PATH)
        if source != previous:
            return False
        inverters = sum(1 for cell in passed if design["components"][cell]["master"].startswith("INV"))
        if inverters % 2:
            broken.append(f"chain {chain} inverts between {describe(previous)} and {target} ({inverters} inverters)")
        path_cells.update(passed)
        return True

    for chain, elements in sorted(chains.items()):
        elements.sort()
        previous = ("PIN", f"scan_in[{chain}]")
        last_domain = None
        after = None
        for _, instance, kind, domain in elements:
            master = design["components"].get(instance, {}).get("master", "")
            if kind == "lockup" and not master.startswith(("DLL", "DHL")):
                broken.append(f"chain {chain} lists {unescape(instance)} ({master or 'not in the layout'}) "
                              "as a lockup latch")
                break
            if not link(chain, net_of.get((instance, scan_input(kind))), previous, unescape(instance)):
                broken.append(f"chain {chain} at {unescape(instance)}")
                break
            if kind == "flop" and domain == "fab_clk" and after:
                broken.append(f"chain {chain} has the fab flop {unescape(instance)} after its {after}")
            if kind == "flop" and last_domain == "fab_clk" and domain == "core_clk":
                broken.append(f"chain {chain} passes from fab to core at {unescape(instance)} with no lockup latch")
            if kind == "lockup":
                after = "lockup latch"
            elif domain == "core_clk" and not after:
                after = "core flops"
            last_domain = domain if kind == "flop" else "lockup"
            previous = instance
        else:
            if not link(chain, net_of.get(("PIN", f"scan_out[{chain}]")), previous, f"scan_out[{chain}]"):
                broken.append(f"chain {chain} does not reach scan_out[{chain}]")
            if elements[-1][1] in first_stages:
                broken.append(f"chain {chain} ends on the synchronizer stage {unescape(elements[-1][1])}")
    passed_masters = [design["components"][cell]["master"] for cell in path_cells]
    buffers = sum(1 for master in passed_masters if master.startswith("BUF"))
    hold_buffers = sum(1 for master in passed_masters if master.startswith("HB"))
    inverters = sum(1 for master in passed_masters if master.startswith("INV"))
    report(not broken, "chains", f"every chain is stitched as listed, through {buffers} buffers, "
           f"{hold_buffers} hold buffers and {inverters} inverters in pairs ({len(first_stages)} synchronizer first stages, "
           "none at a chain's end; fab flops first and a lockup latch at each passage from fab to core)"
           + "".join(f"; {text}" for text in broken[:5]))

    scan_en = net_of.get(("PIN", "scan_en"))
    fanout = len(design["nets"].get(scan_en, [])) - 1 if scan_en else 0
    report(scan_en is not None and 0 < fanout <= SCAN_EN_FANOUT_MAX, "chains",
           f"scan_en port drives {fanout} pins (a buffer tree, at most {SCAN_EN_FANOUT_MAX})")


# bad inputs for the self-tests

def scan_cells(design, rows):
    """Chain members, the unscanned flops, the cells and nets of their scan
    and clock paths, and the scan_en port's net and loads."""
    links = connectivity(design)
    net_of = links[1]
    cells = set()
    nets = set()
    for _, _, instance, kind, _ in rows:
        cells.add(instance)
        if kind != "unscanned":
            cells.update(trace_back(design, links, net_of.get((instance, scan_input(kind))), SCAN_PATH, nets)[1])
        cells.update(trace_back(design, links, net_of.get((instance, "CLK")), CLOCK_PATH, nets)[1])
    for pin in design["pins"]:
        if pin.startswith("scan_out["):
            cells.update(trace_back(design, links, net_of.get(("PIN", pin)), SCAN_PATH, nets)[1])
    scan_en = net_of.get(("PIN", "scan_en"))
    nets.add(scan_en)
    cells.update(instance for instance, _ in design["nets"].get(scan_en, ()) if instance != "PIN")
    nets.discard(None)
    return cells, nets


def fab_after_lockup(design, rows):
    """Moves the fab flop ahead of a lockup latch to stand after it, directly
    ahead of a core flop, in the nets and in the listing."""
    chains = {}
    for row in rows:
        if row[3] != "unscanned":
            chains.setdefault(int(row[0]), []).append(row)
    for chain, elements in sorted(chains.items()):
        elements.sort(key=lambda row: int(row[1]))
        for index in range(1, len(elements) - 1):
            flop, latch, core = elements[index - 1], elements[index], elements[index + 1]
            if latch[3] == "lockup" and flop[4] == "fab_clk" and core[3] == "flop" and core[4] == "core_clk":
                break
        else:
            continue
        pins = [(flop[2], "SI"), (latch[2], "D"), (core[2], "SI")]
        nets = {}
        for net, connections in design["nets"].items():
            for pin in pins:
                if pin in connections:
                    nets[pin] = net
        if len(nets) != 3:
            sys.exit(f"the scan inputs around {unescape(latch[2])} are not all connected")

        # the latch takes the flop's scan input, the flop the latch's
        # output and the core flop the flop's output
        moves = {pins[1]: nets[pins[0]], pins[0]: nets[pins[2]], pins[2]: nets[pins[1]]}
        for pin in moves:
            design["nets"][nets[pin]].remove(pin)
        for pin, net in moves.items():
            design["nets"][net].append(pin)
        flop[1], latch[1] = latch[1], flop[1]
        print(f"cut: chain {chain} has the fab flop {unescape(flop[2])} after {unescape(latch[2])}, "
              f"ahead of the core flop {unescape(core[2])}")
        return
    sys.exit("no chain has a fab flop, its lockup latch and a core flop in a row")


def place_in_fence(design, sizes, kept, name, master, fence):
    """Places a cell at mid-height of a fence and removes the fill under it."""
    box = design["regions"][fence]["boxes"][0]
    y = box[1] + (box[3] - box[1]) // 2 // ROW_HEIGHT * ROW_HEIGHT
    x = box[0] + (box[2] - box[0]) // 2 // SITE_WIDTH * SITE_WIDTH
    orient = next((row[4] for row in design["rows"] if row[1] == y and row[0] <= x < row[2]), "N")
    entry = {"master": master, "status": "PLACED", "x": x, "y": y, "orient": orient}
    cell_box = footprint(entry, sizes[master])
    for other in [other for other in kept if design["components"][other]["master"].startswith(FILL)]:
        other_entry = design["components"][other]
        if other_entry["x"] is not None and overlaps(cell_box, footprint(other_entry, sizes[other_entry["master"]])):
            kept.discard(other)
    design["components"][name] = entry
    kept.add(name)


def cut(arguments):
    """Writes a small copy of a DEF: header, rows, macros and pins, and what
    --keep names, with the faults asked for."""
    design = parse_def(arguments.def_path, keep_text=True)
    lines, sections = design["text"]
    keep = set(arguments.keep or [])
    sizes = master_sizes(arguments.platform) if arguments.platform else {}
    if ({"chains", "fences"} & keep or arguments.stranger_in_fence or arguments.spare_in_fence) and not sizes:
        sys.exit("--platform is needed to cut chains or fences")
    if arguments.fab_after_lockup and "chains" not in keep:
        sys.exit("--fab-after-lockup needs --keep chains")
    if (arguments.stranger_in_fence or arguments.spare_in_fence) and "fences" not in keep:
        sys.exit("a cell can be put in a fence only with --keep fences")

    banks, table = macros(design)
    kept = set(banks + table)
    rows = None
    chain_nets = set()
    if "chains" in keep:
        rows = read_chains(arguments.chains)
        if rows is None:
            sys.exit(1)
        cells, chain_nets = scan_cells(design, rows)
        kept |= cells

    # Of each fence only eight rows at mid-height are kept, where a
    # channel's spare group goes. Members outside them leave the group.
    fences = fences_of(design)
    if "fences" in keep:
        for region in fences.values():
            box = region["boxes"][0]
            middle = box[1] + (box[3] - box[1]) // 2 // ROW_HEIGHT * ROW_HEIGHT
            window = (box[0], middle - 4 * ROW_HEIGHT, box[2], middle + 4 * ROW_HEIGHT)
            kept.update(name for name, entry in design["components"].items() if inside_box(entry, window))

    # faults
    if arguments.turn_macro:
        for name, entry in design["components"].items():
            if entry["master"] == "fakeregfile_128x64" and entry["orient"] == "FN":
                entry["orient"] = "N"
                break
    if arguments.fab_after_lockup:
        fab_after_lockup(design, rows)
    fence = sorted(fences)[0] if fences else None
    members = {member for group in design["groups"].values() for member in group["members"]}
    if arguments.stranger_in_fence:
        candidates = sorted(name for name in kept if name not in members and not name.startswith(SPARE)
                            and not design["components"][name]["master"].startswith((*FILL, "TAPCELL", "fake")))
        if not candidates:
            sys.exit("no cell outside the fences to move into one")
        entry = design["components"][candidates[0]]
        kept.discard(candidates[0])
        place_in_fence(design, sizes, kept, candidates[0], entry["master"], fence)
        print(f"cut: {unescape(candidates[0])} ({entry['master']}) moved into {fence}")
    if arguments.spare_in_fence:
        name = "spare_0_0_nand2_0"
        place_in_fence(design, sizes, kept, name, "NAND2xp33_ASAP7_75t_R", fence)
        if arguments.spare_in_fence == "member":
            next(group for group in design["groups"].values() if group["region"] == fence)["members"].append(name)
        print(f"cut: {name} placed in {fence}" + (", in its group" if arguments.spare_in_fence == "member" else ""))

    # nets: scan and clock nets between kept cells, and with --keep wires
    # every port's net with its wires
    nets = []
    raised = None
    for statement in sections.get("NETS", []):
        name = statement[1]
        connections = [(instance, pin) for instance, pin in design["nets"][name]
                       if instance == "PIN" or instance in kept]
        port = any(instance == "PIN" for instance, _ in connections)
        tail = []
        if "wires" in keep and port:
            tail = statement[statement.index("+"):-1] if "+" in statement else []
            if arguments.wire_on and raised is None and "ROUTED" in tail:
                tail[tail.index("ROUTED") + 1] = arguments.wire_on
                raised = name
        elif name not in chain_nets:
            continue
        nets.append(" ".join(["-", name] + [f"( {instance} {pin} )" for instance, pin in connections] + tail + [";"]))
    if arguments.wire_on:
        if raised is None:
            sys.exit("no routed port net to move to another layer")
        print(f"cut: a wire of {unescape(raised)} moved to {arguments.wire_on}")

    with open(arguments.out, "w") as target:
        target.writelines(line for line in lines if line.split()[:2] != ["END", "DESIGN"])
        if "fences" in keep:
            target.write(f"REGIONS {len(sections.get('REGIONS', []))} ;\n")
            target.writelines(" ".join(statement) + "\n" for statement in sections.get("REGIONS", []))
            target.write("END REGIONS\n")
        components = [name for name in design["components"] if name in kept]
        target.write(f"COMPONENTS {len(components)} ;\n")
        for name in components:
            entry = design["components"][name]
            place = f" + {entry['status']} ( {entry['x']} {entry['y']} ) {entry['orient']}" if entry["status"] else ""
            target.write(f"- {name} {entry['master']}{place} ;\n")
        target.write("END COMPONENTS\n")
        target.write(f"PINS {len(sections.get('PINS', []))} ;\n")
        target.writelines(" ".join(statement) + "\n" for statement in sections.get("PINS", []))
        target.write("END PINS\n")
        if nets:
            target.write(f"NETS {len(nets)} ;\n")
            target.writelines(net + "\n" for net in nets)
            target.write("END NETS\n")
        if "fences" in keep:
            target.write(f"GROUPS {len(sections.get('GROUPS', []))} ;\n")
            for statement in sections.get("GROUPS", []):
                group = design["groups"][statement[1]]
                rest = statement[statement.index("+"):] if "+" in statement else [";"]
                listed = [member for member in group["members"] if member in kept]
                target.write(" ".join(["-", statement[1]] + listed + rest) + "\n")
            target.write("END GROUPS\n")
        target.write("END DESIGN\n")

    if rows is not None:
        with open(arguments.chains_out, "w") as target:
            target.write(CHAIN_HEADER + "\n")
            chained = sorted((row for row in rows if row[3] != "unscanned"), key=lambda row: (int(row[0]), int(row[1])))
            target.writelines("\t".join(row) + "\n" for row in chained + [row for row in rows if row[3] == "unscanned"])

    if arguments.move_pin:
        text = Path(arguments.out).read_text()
        die_top = design["die"][3]
        # a pin copied from a released abstract is FIXED, one placed by the flow PLACED
        pattern = re.compile(rf"(- {re.escape(arguments.move_pin)} [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)")
        text, count = pattern.subn(lambda m: f"{m.group(1)}50000 {die_top}{m.group(4)}S", text, count=1)
        if count != 1:
            sys.exit(f"pin {arguments.move_pin} not found in {arguments.def_path}")
        Path(arguments.out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--final", action="store_true",
                        help="the DEF is a routed and filled final layout, not a placed one")
    parser.add_argument("--floorplan-def")
    parser.add_argument("--chains")
    parser.add_argument("--platform")
    parser.add_argument("--limits")
    parser.add_argument("--flow")
    parser.add_argument("--only", help="comma-separated groups: utilization,macros,supplies,keepouts,pins,layers,chains")
    parser.add_argument("--cut", action="store_true", help="write a small copy of the DEF to --out")
    parser.add_argument("--keep", action="append", choices=["chains", "fences", "wires"],
                        help="what the copy keeps besides macros and pins: the scan chains (with --chains and "
                        "--chains-out), the fences and their cells, or the ports' nets with their wires")
    parser.add_argument("--turn-macro", action="store_true")
    parser.add_argument("--move-pin")
    parser.add_argument("--fab-after-lockup", action="store_true")
    parser.add_argument("--stranger-in-fence", action="store_true")
    parser.add_argument("--spare-in-fence", choices=["member", "stranger"])
    parser.add_argument("--wire-on", help="moves one routed wire of a port's net to this layer")
    parser.add_argument("--out")
    parser.add_argument("--chains-out")
    arguments = parser.parse_args()

    if arguments.cut:
        cut(arguments)
        return 0

    groups = GROUPS
    if arguments.only:
        groups = arguments.only.split(",")
    unknown = sorted(set(groups) - set(GROUPS))
    if unknown:
        report(False, "inputs", f"no check group {', '.join(unknown)}")
        print("check_floorplan: FAIL (unknown groups)")
        return 1
    needed = {"DEF": arguments.def_path, "limits": arguments.limits,
              "platform LEF folder": arguments.platform and Path(arguments.platform) / "lef"}
    if "utilization" in groups:
        needed["floorplan DEF"] = arguments.floorplan_def
    if "chains" in groups:
        needed["chain listing"] = arguments.chains
    if "layers" in groups:
        needed["flow folder"] = arguments.flow
    unreadable = [f"{what} {path}" for what, path in needed.items() if not path or not Path(path).exists()]
    if unreadable:
        report(False, "inputs", f"cannot read {', '.join(unreadable)}")
        print("check_floorplan: FAIL (inputs missing)")
        return 1
    design = parse_def(arguments.def_path)
    sizes = master_sizes(arguments.platform)
    limits = tomllib.loads(Path(arguments.limits).read_text())
    mode = "final" if arguments.final else "placed"
    print(f"check_floorplan: {mode} layout {arguments.def_path}")

    if "utilization" in groups:
        floorplan = parse_def(arguments.floorplan_def)
        floorplan["components"] = {name: entry for name, entry in floorplan["components"].items()
                                   if not entry["master"].startswith("TAPCELL")}
        check_utilization(floorplan, sizes, "utilization", UTILIZATION_TARGET - UTILIZATION_TOLERANCE,
                          UTILIZATION_TARGET + UTILIZATION_TOLERANCE, "synthesized cells and macros")
        check_utilization(design, sizes, "utilization", 0, PLACED_UTILIZATION_MAX, "cells, taps and macros")
        die = design["die"]
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        report(abs(ratio - 1.4) < 0.01, "utilization", f"die {(die[2] - die[0]) / DBU:.3f} x {(die[3] - die[1]) / DBU:.3f} um, {ratio:.3f}:1")
    if "macros" in groups:
        check_macros(design, sizes)
    if "supplies" in groups:
        check_supplies(design, sizes)
    if "keepouts" in groups:
        check_keepouts(design, sizes, arguments.final)
    if "pins" in groups:
        check_pins(design)
    if "layers" in groups:
        check_layers(design, limits, arguments.flow, arguments.final)
    if "chains" in groups:
        check_chains(design, arguments.chains)

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
