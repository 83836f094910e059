#!/usr/bin/env python3
# Synthesis restructures logic far from a small change, so cones are compared by their
# values under random patterns at like-named leaves (registers, macros, partitions and
# ports), not by their gates. Sign-off's equivalence check then proves the patched layout.
# With --reuse, a cone stops at any net of the start layout that carries the same value, so
# the patch copies only the logic that the change makes new.

import argparse
import gzip
import hashlib
import random
import json
import re
import sys

OUTPUT_PINS_STD = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def split_top_level(text):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def expand(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        inner = expr[1:expr.rindex("}")]
        bits = []
        for part in split_top_level(inner):
            bits.extend(expand(part))
        return bits
    if expr == "":
        return [None]
    if re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", expr):
        raise ValueError(f"constant {expr} in a connection is not handled")
    return [net_name(expr)]


class Netlist:
    def __init__(self, path, directions):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        with open(path) as stream:
            text = stream.read()
        body = text[text.index(");") + 2:]
        for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            kind = match.group(1)
            names = [name.strip() for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);\s*$",
                             re.M | re.S)
        for match in pattern.finditer(body):
            master = match.group(1)
            if master in ("input", "output", "wire", "module"):
                continue
            name = net_name(match.group(2))
            pins = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(3)):
                pin = pin_match.group(1)
                bits = expand(pin_match.group(2))
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{width - 1 - index}]"] = bit
            self.instances[name] = (master, pins)
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin, directions):
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def is_output(master, pin, directions):
        if STD_CELL.search(master):
            return pin in OUTPUT_PINS_STD
        base = re.sub(r"\[\d+\]$", "", pin)
        pins = directions.get(master)
        if pins is None:
            raise ValueError(f"no LEF for {master}")
        direction = pins.get(pin, pins.get(base))
        if direction is None:
            raise ValueError(f"no direction for {master} {pin}")
        return direction == "OUTPUT"

    def is_leaf_master(self, master):
        return not STD_CELL.search(master) or SEQUENTIAL.match(master)

    def endpoints(self):
        points = []
        for name, (master, pins) in self.instances.items():
            if not self.is_leaf_master(master):
                continue
            for pin, net in pins.items():
                if net is None or self.is_output(master, pin, self.directions):
                    continue
                points.append(((name, pin), net))
        for port in self.outputs:
            points.append((("", port), port))
        return points


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin_match.end():pin_match.end() + 400]
                function = re.match(r"[^{}]*?function\s*:\s*\"([^\"]*)\"", block, re.S)
                if function:
                    functions.setdefault(cell, {})[pin_match.group(1)] = function.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s()~&|^]", expression):
        raise ValueError(f"function {function} is not handled")
    return expression


class Signatures:
    """Values of every net under the same random patterns at like-named leaves."""

    def __init__(self, netlist, functions, bits):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << bits) - 1
        self.bits = bits
        self.memo = {}
        self.compiled = {}

    def leaf_value(self, key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
        return random.Random(seed).getrandbits(self.bits)

    def evaluate(self, master, pin, values):
        key = (master, pin)
        if key not in self.compiled:
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise ValueError(f"no function for {master} {pin}")
            self.compiled[key] = compile(python_expression(function), key[0], "eval")
        return eval(self.compiled[key], {}, values) & self.mask

    def value(self, net):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            leaf = self.leaf_key(current)
            if leaf is not None:
                self.memo[current] = self.leaf_value(leaf)
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = {input_pin: pins[input_pin] for input_pin in pins
                      if not self.netlist.is_output(master, input_pin, self.netlist.directions)}
            if not expanded:
                stack.append((current, True))
                stack.extend((input_net, False) for input_net in inputs.values() if input_net not in self.memo)
                continue
            values = {input_pin: self.memo[input_net] for input_pin, input_net in inputs.items()}
            self.memo[current] = self.evaluate(master, pin, values)
        return self.memo[net]

    def leaf_key(self, net):
        if net in self.netlist.inputs:
            return f"port:{net}"
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise ValueError(f"net {net} has no driver")
        name, pin = driver
        master, _ = self.netlist.instances[name]
        if self.netlist.is_leaf_master(master):
            return f"leaf:{name}:{pin}"
        return None


def cone_nets(netlist, net):
    """Every net in the fan-in cone of a net, down to the leaves and ports."""
    found = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in found:
            continue
        found.add(current)
        if current in netlist.inputs:
            continue
        name, _ = netlist.driver[current]
        master, pins = netlist.instances[name]
        if netlist.is_leaf_master(master):
            continue
        for input_pin, input_net in pins.items():
            if input_net is not None and not netlist.is_output(master, input_pin, netlist.directions):
                stack.append(input_net)
    return found


def cone_cells(netlist, net, cells, reused):
    stack = [net]
    while stack:
        current = stack.pop()
        if current in netlist.inputs or current in reused:
            continue
        name, pin = netlist.driver[current]
        master, pins = netlist.instances[name]
        if netlist.is_leaf_master(master) or name in cells:
            continue
        cells.add(name)
        for input_pin, input_net in pins.items():
            if input_net is not None and not netlist.is_output(master, input_pin, netlist.directions):
                stack.append(input_net)


def read_locations(path):
    locations = {}
    with open(path) as stream:
        text = stream.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.M):
        locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


def reusable_nets(start, functions, bits, locations, centre):
    """References to the start layout's nets by value. A port or a register's own output is
    taken first, then the gate nearest the changed registers. Buffers and delay cells come
    last, since a repair or a hold fix may have put them on a late copy of the value."""
    values = Signatures(start, functions, bits)
    # A value that is nearly constant under the patterns tells little, and two such nets can
    # agree on every pattern while they differ.
    least = bits // 64
    found = {}
    for port in start.inputs:
        found[values.value(port)] = ((0, 0, port), {"port": port})
    for net, (name, pin) in start.driver.items():
        master = start.instances[name][0]
        try:
            value = values.value(net)
        except (ValueError, KeyError):
            continue
        ones = bin(value).count("1")
        if min(ones, bits - ones) < least:
            continue
        x, y = locations.get(name, centre)
        kind = 0 if start.is_leaf_master(master) else 2 if BUFFER.match(master) else 1
        rank = (kind, abs(x - centre[0]) + abs(y - centre[1]), name)
        if value not in found or rank < found[value][0]:
            found[value] = (rank, {"leaf": [name, pin]})
    return {value: reference for value, (_, reference) in found.items()}


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if text == "" or re.search(r"[{}\\\s]", text):
        if re.search(r"[{}\\]", text):
            raise ValueError(f"name {text} cannot be written as a Tcl word")
        return "{" + text + "}"
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--reuse", help="netlist of the start layout, whose nets the cones may take")
    parser.add_argument("--def", dest="def_file", help="placement of the start layout, to choose among equal nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_functions(args.liberty)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    old_values = Signatures(old, functions, args.patterns)
    new_values = Signatures(new, functions, args.patterns)

    old_points = dict(old.endpoints())
    changed = []
    for point, net in sorted(new.endpoints()):
        if point not in old_points or old_values.value(old_points[point]) != new_values.value(net):
            changed.append((point, net))

    new_registers = sorted(name for name, (master, _) in new.instances.items()
                           if name not in old.instances and new.is_leaf_master(master))
    removed = sorted(name for name, (master, _) in old.instances.items()
                     if name not in new.instances and old.is_leaf_master(master))
    if removed:
        sys.exit(f"registers or macros removed by the change: {' '.join(removed[:20])}")

    # nets of the new cones that the start layout already carries
    reused = {}
    gated = {}
    roots = [net for _, net in changed]
    if args.reuse:
        start = Netlist(args.reuse, directions)
        locations = read_locations(args.def_file) if args.def_file else {}
        points = [locations[inst] for (inst, _), _ in changed if inst in locations]
        centre = (sum(x for x, _ in points) // max(len(points), 1), sum(y for _, y in points) // max(len(points), 1))
        available = reusable_nets(start, functions, args.patterns, locations, centre)

        # A register input whose new value is its old one ANDed or ORed with a value of its
        # new cone keeps its released cone, and one gate on its pin joins that value in. Only
        # the patterns where the old value is 1 (for AND) or 0 (for OR) tell candidates apart,
        # so where those are few, the patterns are taken 64 times as many.
        least = args.patterns // 64
        wide = {}
        for point, net in changed:
            if point not in old_points or not point[0]:
                continue
            best = None
            for master in ("AND2x2_ASAP7_75t_R", "OR2x2_ASAP7_75t_R"):
                old_values_now, new_values_now = old_values, new_values
                old_value = old_values.value(old_points[point])
                ones = bin(old_value).count("1")
                told = ones if master.startswith("AND") else args.patterns - ones
                if told < least:
                    if not wide:
                        wide["old"] = Signatures(old, functions, args.patterns * 64)
                        wide["new"] = Signatures(new, functions, args.patterns * 64)
                    old_values_now, new_values_now = wide["old"], wide["new"]
                    old_value = old_values_now.value(old_points[point])
                    ones = bin(old_value).count("1")
                    told = ones if master.startswith("AND") else args.patterns * 64 - ones
                    if told < least:
                        continue
                new_value = new_values_now.value(net)
                for candidate in sorted(cone_nets(new, net)):
                    value = new_values_now.value(candidate)
                    result = old_value & value if master.startswith("AND") else old_value | value
                    if result != new_value:
                        continue
                    cost = 0
                    if new_values.value(candidate) not in available:
                        needed = set()
                        cone_cells(new, candidate, needed, {})
                        cost = len(needed) + 1
                    if best is None or cost < best[0]:
                        best = (cost, master, candidate)
            if best is not None:
                gated[point] = best[1:]
        roots = [net for point, net in changed if point not in gated] + [candidate for _, candidate in gated.values()]

        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net in new.inputs:
                continue
            seen.add(net)
            name, pin = new.driver[net]
            master, pins = new.instances[name]
            if new.is_leaf_master(master):
                continue
            value = new_values.value(net)
            if value in available:
                reused[net] = available[value]
                continue
            for input_pin, input_net in pins.items():
                if input_net is not None and not new.is_output(master, input_pin, directions):
                    stack.append(input_net)

    cells = set()
    for net in roots:
        cone_cells(new, net, cells, reused)

    def reference(net):
        if net in new.inputs:
            return {"port": net}
        if net in reused:
            return reused[net]
        name, pin = new.driver[net]
        if name in cells:
            return {"net": net}
        return {"leaf": [name, pin]}

    gates = []
    sources = {}
    for index, ((inst, pin), (master, candidate)) in enumerate(sorted(gated.items())):
        output = f"eco_gate_{index}"
        gates.append({"name": output, "master": master,
                      "pins": {"A": {"leaf": [inst, pin]}, "B": reference(candidate), "Y": {"net": output}}})
        sources[(inst, pin)] = {"net": output}

    result = {
        "changed": [{"inst": inst, "pin": pin, "source": sources.get((inst, pin)) or reference(net)}
                    for (inst, pin), net in changed],
        "new_registers": [{"name": name, "master": new.instances[name][0],
                           "pins": {pin: reference(net) for pin, net in new.instances[name][1].items()
                                    if net is not None and not new.is_output(new.instances[name][0], pin, directions)}}
                          for name in new_registers],
        "cells": gates + [{"name": name, "master": new.instances[name][0],
                   "pins": {pin: (reference(net) if not new.is_output(new.instances[name][0], pin, directions)
                                  else {"net": net})
                            for pin, net in new.instances[name][1].items() if net is not None}}
                  for name in sorted(cells)],
    }
    with open(args.out, "w") as stream:
        if args.out.endswith(".tcl"):
            stream.write(f"set cones {tcl_value(result)}\n")
        else:
            json.dump(result, stream, indent=1)
    print(f"eco cones: {len(changed)} changed endpoints, {len(new_registers)} new registers, "
          f"{len(cells)} cone cells, {len(gates)} gates on released register inputs, "
          f"{len(reused)} nets of the start layout reused")
    for (inst, pin), _ in changed:
        how = f" gated by {gated[(inst, pin)][0].split('x')[0]}" if (inst, pin) in gated else ""
        print(f"changed {inst or 'port'} {pin}{how}")
    for net, reference in sorted(reused.items()):
        print(f"reused {net} as {' '.join(reference.get('leaf', [reference.get('port')]))}")


if __name__ == "__main__":
    main()
