#!/usr/bin/env python3
"""Holds the spare cells of a final netlist to their plan, and those that a metal fix used to its list."""

import argparse
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN"}
GATE_KINDS = {"inv", "buf", "nand", "nor", "aoi", "oai", "xor", "maj", "hold"}

failures = []


def report(ok, check, text):
    print(f"{'PASS' if ok else 'FAIL'} spares {check}: {text}")
    if not ok:
        failures.append(check)


def read_netlist(path):
    """Cells and their pin nets, and the port nets, of a flat Verilog netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if body is None:
        sys.exit(f"check_spares.py: {path} has no module")
    cells = {}
    ports = set()
    for statement in body.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            ports.update(name.strip() for name in re.sub(r"\[[^\]]*\]", "", statement.split(None, 1)[1]).split(","))
            continue
        if head in ("wire", "assign", "inout"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            sys.exit(f"check_spares.py: {path}: cannot read the statement '{statement[:80]}'")
        master, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", pins):
            if net.strip():
                connections[pin] = net.strip()
        cells[name.strip().lstrip("\\")] = (master, connections)
    return cells, ports


def plain(name):
    return name.replace("\\", "")


def read_used(path):
    """Cell and pin nets of each spare that a metal fix used, from its list."""
    lines = [line.rstrip("\n") for line in open(path)]
    if not lines or not lines[0].startswith("#"):
        sys.exit(f"check_spares.py: {path} does not start with a '#' line")
    if len(lines) < 2 or lines[1].split("\t") != ["instance", "cell", "pin", "net"]:
        sys.exit(f"check_spares.py: {path} has no header row instance, cell, pin, net")
    used = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            sys.exit(f"check_spares.py: {path} line {number} cannot be read: {line!r}")
        instance, master, pin, net = fields
        entry = used.setdefault(plain(instance), (master, {}))
        if entry[0] != master or pin in entry[1]:
            sys.exit(f"check_spares.py: {path} line {number} contradicts an earlier row of {instance}")
        entry[1][pin] = plain(net)
    if not used:
        sys.exit(f"check_spares.py: {path} lists no used spares")
    return used


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True, help="the spare stage's list")
    parser.add_argument("--chains", type=int, default=16, help="the spare flops are a multiple of this, or any count with 0")
    parser.add_argument("--used", help="the spares that a metal fix used, with their pin nets; --spares then lists those left")
    arguments = parser.parse_args()

    cells, ports = read_netlist(arguments.netlist)
    rows = [line.rstrip("\n").split("\t") for line in open(arguments.spares) if not line.startswith("#")]
    header, rows = rows[0], rows[1:]
    if header[:6] != ["group", "site", "column", "row", "instance", "cell"]:
        sys.exit(f"check_spares.py: {arguments.spares} has the columns {header}")
    listed = {plain(row[4]): row for row in rows}
    used = read_used(arguments.used) if arguments.used else {}

    drivers = {}
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    missing = [name for name in listed if name not in cells]
    wrong = [name for name, row in listed.items() if name in cells and cells[name][0] != row[5]]
    unlisted = [name for name in cells if name.startswith("spare_") and name not in listed and name not in used]
    report(not missing and not wrong and not unlisted, "list",
           f"{len(listed)} listed, {len(missing)} missing, {len(wrong)} of another cell, {len(unlisted)} in the netlist only"
           + "".join(f"; {name}" for name in (missing + wrong + unlisted)[:3]))

    # used spares: connected as the fix's list says, and no longer spare
    if used:
        differences = []
        for name, (master, pins) in sorted(used.items()):
            if name in listed:
                differences.append(f"{name} is still in the list of spares left")
            if name not in cells:
                differences.append(f"{name} is not in the netlist")
                continue
            netlist_master, connections = cells[name]
            connections = {pin: plain(net) for pin, net in connections.items()}
            print(f"used  {name} {netlist_master}: " + ", ".join(f"{pin} {net}" for pin, net in sorted(connections.items())))
            if netlist_master != master:
                differences.append(f"{name} is a {netlist_master}, listed as {master}")
            for pin in sorted(set(pins) | set(connections)):
                if pins.get(pin) != connections.get(pin):
                    differences.append(f"{name}/{pin} on {connections.get(pin, 'no net')}, listed on {pins.get(pin, 'no net')}")
        report(not differences, "used", f"{len(used)} used spares connected as {arguments.used} lists them"
               + "".join(f"; {text}" for text in differences[:5]))

    # Release 1.2 names a spare spare_<column>_<row>_<kind><index>, and the
    # wrapper of the 1.2 GHz grade spare_<group>.<kind><index>.
    def kind(name):
        match = re.match(r"spare_\d+_\d+_([a-z]+)\d+$", name) or re.match(r"spare_\w+\.([a-z]+)\d+$", name)
        return match.group(1) if match else None

    ties = {}
    for name in listed:
        if name in cells and kind(name) == "tie":
            net = cells[name][1].get("L")
            ties[net] = name
    groups = {}
    for name, row in listed.items():
        groups.setdefault(row[0], []).append(name)

    untied = []
    loaded = []
    for group, members in groups.items():
        group_ties = [cells[name][1].get("L") for name in members if name in cells and kind(name) == "tie"]
        if len(group_ties) != 1:
            untied.append(f"group {group} has {len(group_ties)} tie cells")
            continue
        tie_net = group_ties[0]
        for name in members:
            # The wrapper's tie-high cell and clock gate hold the group's
            # flops' clock open, so their inputs are not tied low.
            if name not in cells or kind(name) in ("tie", "high", "clockgate"):
                continue
            master, connections = cells[name]
            inputs = {pin: net for pin, net in connections.items() if pin not in OUTPUTS}
            if kind(name) == "flop":
                inputs = {pin: net for pin, net in inputs.items() if pin == "D"}
            elif any(pin in OUTPUTS for pin in connections):
                loaded.append(f"{name} drives {[net for pin, net in connections.items() if pin in OUTPUTS][0]}")
            if kind(name) not in GATE_KINDS | {"flop"}:
                untied.append(f"{name} is of no known kind")
            for pin, net in inputs.items():
                if net != tie_net:
                    untied.append(f"{name}/{pin} on {net}")
    gates = sum(1 for name in listed if kind(name) in GATE_KINDS)
    report(not untied, "tied", f"{gates} spare gates and {sum(1 for name in listed if kind(name) == 'flop')} flops "
           f"have every input (flops: D) on their group's one tie-low cell" + "".join(f"; {text}" for text in untied[:3]))
    report(not loaded, "open", f"no spare gate drives a net" + "".join(f"; {text}" for text in loaded[:3]))

    # flops: a gated leaf, the scan enable tree, and a scan output that only
    # a scan input takes
    # The enable tree holds buffers and inverter pairs that repair added.
    def back_to_port(net):
        inversions = 0
        for _ in range(64):
            if net in ports:
                return net if inversions % 2 == 0 else None
            driver = drivers.get(net)
            if driver is None or not cells[driver[0]][0].startswith(("BUF", "INV")):
                return None
            inversions += cells[driver[0]][0].startswith("INV")
            net = cells[driver[0]][1].get("A")
        return None

    flops = [name for name in listed if kind(name) == "flop"]
    problems = []
    for name in flops:
        if name not in cells:
            continue
        master, connections = cells[name]
        clock = drivers.get(connections.get("CLK"))
        if clock is None or not cells[clock[0]][0].startswith("ICG") or clock[1] != "GCLK":
            problems.append(f"{name} is not clocked by a clock gate")
        if back_to_port(connections.get("SE")) != "scan_en":
            problems.append(f"{name}/SE does not come from scan_en")
        # through the hold buffers of the scan path to the one scan input
        net = connections.get("QN")
        for _ in range(64):
            takers = loads.get(net, [])
            if len(takers) != 1 or not cells[takers[0][0]][0].startswith(("BUF", "INV", "HB")):
                break
            net = cells[takers[0][0]][1].get("Y")
        if len(takers) != 1:
            problems.append(f"{name}/QN reaches {len(takers)} pins")
            continue
        taker, pin = takers[0]
        taker_master, taker_connections = cells[taker]
        if taker_master.startswith("SDF") and pin == "SI":
            if back_to_port(taker_connections.get("SE")) != "scan_en":
                problems.append(f"{taker}/SE, after {name}, does not come from scan_en")
        elif not (taker_master.startswith("DLL") and pin == "D"):
            problems.append(f"{name}/QN reaches {taker}/{pin}")
    count_ok = arguments.chains == 0 or (flops and len(flops) % arguments.chains == 0)
    report(not problems and count_ok, "flops",
           f"{len(flops)} spare flops, each on a gated leaf and the scan enable tree, with its output on one scan input"
           + "".join(f"; {text}" for text in problems[:3]))

    print(f"check_spares: {'FAIL (' + str(len(failures)) + ' failed)' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
