#!/usr/bin/env python3
# Writes a copy of a routed DEF in which one net's first wire point is moved along its
# layer, or in which one net loses its wiring, as a bad end for scripts/eco_wires_held.py.
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("net")
parser.add_argument("--shift", type=int, default=36, help="move in database units")
parser.add_argument("--unroute", action="store_true", help="drop the net's wiring instead")
arguments = parser.parse_args()

inside = False
found = False
done = False
skipping = False
with open(arguments.source) as source, open(arguments.target, "w") as target:
    for line in source:
        words = line.split()
        if words[:1] == ["NETS"]:
            inside = True
        elif words[:2] == ["END", "NETS"]:
            inside = False
        elif inside and words[:2] == ["-", arguments.net]:
            found = True
        elif inside and found and not done:
            if arguments.unroute and words[:2] == ["+", "ROUTED"]:
                skipping = True
            if skipping:
                if line.rstrip().endswith(";"):
                    target.write("      ;\n")
                    done = True
                continue
            match = re.search(r"\( (-?\d+) (-?\d+|\*)", line)
            if not arguments.unroute and match and words[:1] in (["+"], ["NEW"]):
                x = int(match.group(1)) + arguments.shift
                line = line[:match.start(1)] + str(x) + line[match.end(1):]
                done = True
        target.write(line)
if not done:
    raise SystemExit(f"{arguments.net}: no routed net of that name")
