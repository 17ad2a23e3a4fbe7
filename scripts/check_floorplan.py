#!/usr/bin/env python3
"""Holds the placed design and the layout flow's settings to the floorplan and scan targets."""

import argparse
import math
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

def def_sections(path):
    """Statements of each DEF section, as token lists, and the header lines."""
    sections = {}
    header = {}
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            if current is None:
                if tokens[0] == "END":
                    continue
                if tokens[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                    current = tokens[0]
                    sections[current] = []
                    statement = []
                else:
                    header.setdefault(tokens[0], []).append(tokens)
                continue
            if tokens[0] == "END" and len(tokens) > 1 and tokens[1] == current:
                current = None
                continue
            statement.extend(tokens)
            if statement and statement[-1] == ";":
                sections[current].append(statement)
                statement = []
    return header, sections


def parse_def(path):
    header, sections = def_sections(path)
    design = {"components": {}, "pins": {}, "nets": {}, "regions": {}, "groups": {}, "rows": [], "vias": []}
    die = header["DIEAREA"][0]
    numbers = [int(token) for token in die if re.fullmatch(r"-?\d+", token)]
    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
    for tokens in header.get("ROW", []):
        x, y, orient, count = int(tokens[3]), int(tokens[4]), tokens[5], int(tokens[7])
        step = int(tokens[11]) if "STEP" in tokens else SITE_WIDTH
        design["rows"].append((x, y, x + count * step, y + ROW_HEIGHT))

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
    return design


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


# checks

def check_utilization(design, sizes, check, low, high):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    for entry in design["components"].values():
        master = entry["master"]
        if master not in sizes:
            report(False, check, f"no LEF size for {master}")
            return
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * used / core_area
    report(low <= utilization <= high, check,
           f"{utilization:.1f}% of the core (cells, taps and macros), allowed {low:.0f} to {high:.0f}%")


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


def check_keepouts(design, sizes):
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

    fences = {name: region for name, region in design["regions"].items() if name.startswith("bank_channel")}
    report(len(fences) == 4 and all(region["type"] == "FENCE" for region in fences.values()), "keepouts",
           f"{len(fences)} bank channel fences of type {sorted({str(r['type']) for r in fences.values()})}")
    members = {}
    for group in design["groups"].values():
        if group["region"] in fences:
            for member in group["members"]:
                members[member] = group["region"]
    for region_name, region in fences.items():
        box = region["boxes"][0]
        inside = [name for name, entry in design["components"].items()
                  if entry["x"] is not None and box[0] <= entry["x"] < box[2] and box[1] <= entry["y"] < box[3]
                  and not entry["master"].startswith("TAPCELL")]
        strangers = [name for name in inside if members.get(name) != region_name]
        own = [name for name, region in members.items() if region == region_name]
        outside = [name for name in own if design["components"][name]["x"] is not None
                   and not (box[0] <= design["components"][name]["x"] < box[2]
                            and box[1] <= design["components"][name]["y"] < box[3])]
        report(not strangers and not outside and own, "keepouts",
               f"{region_name}: {len(own)} bank cells, {len(outside)} of them outside, {len(strangers)} other cells inside")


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


def check_layers(design, limits, flow_dir):
    top = limits.get("routing", {}).get("top_layer", "M7")
    top_index = LAYERS.index(top)
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["layer"] and pin["layer"] in LAYERS and LAYERS.index(pin["layer"]) > top_index]
    report(not high_pins, "layers", f"every pin on {top} or below" + (f", not {high_pins[:3]}" if high_pins else ""))

    setup = (Path(flow_dir) / "setup.tcl").read_text()
    for kind in ("signal", "clock"):
        match = re.search(rf"set_routing_layers[^\n]*-{kind}\s+(M\d)-(M\d)", setup)
        ok = bool(match) and LAYERS.index(match.group(2)) <= top_index and LAYERS.index(match.group(1)) >= 0
        report(ok, "layers", f"{kind} routing layers in the flow: "
               + (f"{match.group(1)} to {match.group(2)}, limit {top}" if match else "not set"))
    floorplan = (Path(flow_dir) / "floorplan.tcl").read_text()
    match = re.search(r"place_pins\s+-hor_layers\s+(M\d)\s+-ver_layers\s+(M\d)", floorplan)
    report(bool(match) and max(LAYERS.index(match.group(1)), LAYERS.index(match.group(2))) <= top_index,
           "layers", "pin layers in the flow: " + (f"{match.group(1)} and {match.group(2)}" if match else "not set"))


def check_chains(design, chains_path):
    rows = [line.rstrip("\n").split("\t") for line in open(chains_path)][1:]
    chains = {}
    unscanned = []
    for chain, position, instance, kind, domain in rows:
        if kind == "unscanned":
            unscanned.append(instance)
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
    report(set(unscanned) == plain_flops and len(plain_flops) == 2
           and all("reset_sync" in name for name in plain_flops), "chains",
           f"left off the chains: {', '.join(unescape(name) for name in sorted(plain_flops)) or 'none'}")

    # connectivity: each element's scan input comes from the previous element,
    # through buffers that repair may have added
    driver = {}
    net_of = {}
    ports = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                ports[net] = pin
            elif pin in OUTPUTS.get(design["components"][instance]["master"], ()):
                driver[net] = instance

    def source(net):
        for _ in range(64):
            instance = driver.get(net)
            if instance is None:
                return ("PIN", ports.get(net))
            if not design["components"][instance]["master"].startswith("BUF"):
                return instance
            net = net_of.get((instance, "A"))
        return None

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

    broken = []
    for chain, elements in sorted(chains.items()):
        elements.sort()
        previous = ("PIN", f"scan_in[{chain}]")
        last_domain = None
        for _, instance, kind, domain in elements:
            if source(net_of.get((instance, "D" if kind == "lockup" else "SI"))) != previous:
                broken.append(f"chain {chain} at {unescape(instance)}")
                break
            if kind == "flop" and last_domain == "fab_clk" and domain == "core_clk":
                broken.append(f"chain {chain} passes from fab to core at {unescape(instance)} with no lockup latch")
            last_domain = domain if kind == "flop" else "lockup"
            previous = instance
        if source(net_of.get(("PIN", f"scan_out[{chain}]"))) != previous:
            broken.append(f"chain {chain} does not reach scan_out[{chain}]")
        if elements[-1][1] in first_stages:
            broken.append(f"chain {chain} ends on the synchronizer stage {unescape(elements[-1][1])}")
    report(not broken, "chains", f"every chain is stitched as listed ({len(first_stages)} synchronizer first stages, "
           "none at a chain's end; a lockup latch at each passage from fab to core)"
           + "".join(f"; {text}" for text in broken[:5]))

    scan_en = net_of.get(("PIN", "scan_en"))
    fanout = len(design["nets"].get(scan_en, [])) - 1 if scan_en else 0
    report(scan_en is not None and 0 < fanout <= SCAN_EN_FANOUT_MAX, "chains",
           f"scan_en port drives {fanout} pins (a buffer tree, at most {SCAN_EN_FANOUT_MAX})")


# bad inputs for the self-test

def cut(path, out, turn_macro, move_pin):
    """Writes the header, rows, macros and pins of a DEF, with one fault if asked."""
    keep = True
    section = None
    with open(path) as source, open(out, "w") as target:
        for line in source:
            tokens = line.split()
            if tokens and tokens[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                section = tokens[0]
                keep = section == "COMPONENTS"
                if keep:
                    target.write("COMPONENTS 9 ;\n")
                continue
            if tokens and tokens[0] == "END" and len(tokens) > 1 and tokens[1] == section:
                if keep:
                    target.write(line)
                section = None
                keep = True
                continue
            if section == "COMPONENTS":
                if "fakeregfile_128x64" in line or "fakeram7_64x28" in line:
                    if turn_macro and "fakeregfile_128x64" in line and " FN " in line:
                        line = line.replace(" FN ", " N ", 1)
                        turn_macro = False
                    target.write(line)
                continue
            if section is not None:
                continue
            target.write(line)
    if move_pin:
        text = Path(out).read_text()
        header, _ = def_sections(out)
        die_top = int([token for token in header["DIEAREA"][0] if re.fullmatch(r"-?\d+", token)][3])
        pattern = re.compile(rf"(- {re.escape(move_pin)} .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
        text, count = pattern.subn(lambda m: f"{m.group(1)}50000 {die_top}{m.group(4)}S", text, count=1)
        if count != 1:
            sys.exit(f"pin {move_pin} not found in {path}")
        Path(out).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--chains")
    parser.add_argument("--platform")
    parser.add_argument("--limits")
    parser.add_argument("--flow")
    parser.add_argument("--only", help="comma-separated groups: utilization,macros,supplies,keepouts,pins,layers,chains")
    parser.add_argument("--cut", action="store_true", help="write a small copy of the DEF to --out")
    parser.add_argument("--turn-macro", action="store_true")
    parser.add_argument("--move-pin")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    if arguments.cut:
        cut(arguments.def_path, arguments.out, arguments.turn_macro, arguments.move_pin)
        return 0

    groups = ["utilization", "macros", "supplies", "keepouts", "pins", "layers", "chains"]
    if arguments.only:
        groups = arguments.only.split(",")
    design = parse_def(arguments.def_path)
    sizes = master_sizes(arguments.platform)
    limits = tomllib.loads(Path(arguments.limits).read_text())

    if "utilization" in groups:
        floorplan = parse_def(arguments.floorplan_def)
        floorplan["components"] = {name: entry for name, entry in floorplan["components"].items()
                                   if not entry["master"].startswith("TAPCELL")}
        check_utilization(floorplan, sizes, "utilization", UTILIZATION_TARGET - UTILIZATION_TOLERANCE,
                          UTILIZATION_TARGET + UTILIZATION_TOLERANCE)
        check_utilization(design, sizes, "utilization", 0, PLACED_UTILIZATION_MAX)
        die = design["die"]
        ratio = (die[2] - die[0]) / (die[3] - die[1])
        report(abs(ratio - 1.4) < 0.01, "utilization", f"die {(die[2] - die[0]) / DBU:.3f} x {(die[3] - die[1]) / DBU:.3f} um, {ratio:.3f}:1")
    if "macros" in groups:
        check_macros(design, sizes)
    if "supplies" in groups:
        check_supplies(design, sizes)
    if "keepouts" in groups:
        check_keepouts(design, sizes)
    if "pins" in groups:
        check_pins(design)
    if "layers" in groups:
        check_layers(design, limits, arguments.flow)
    if "chains" in groups:
        check_chains(design, arguments.chains)

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
