#!/usr/bin/env python3
"""Copies a netlist with spare flops named after the RTL registers that a metal fix made of them."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("names", nargs="+", metavar="SPARE=REGISTER")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
for pair in arguments.names:
    spare, register = pair.split("=", 1)
    pattern = re.compile(r"^(\s*\S+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
    text, count = pattern.subn(lambda match: f"{match.group(1)}\\{register} {match.group(2).lstrip()}", text)
    if count != 1:
        sys.exit(f"register_names.py: {count} cells named {spare} in {arguments.netlist}")
    print(f"register_names: {spare} named {register}")
open(arguments.out, "w").write(text)
