#!/usr/bin/env python3
"""Map the cells that a late change added onto the top's spare cells."""

import argparse
import re
import sys
from collections import Counter

# Spares that build a function missing from the mix. Unused inputs go to the
# group's TIEHI or TIELO cell.
RECIPES = {
    "AND3": ["AO32"],
    "AND4": ["AND2", "AO32"],
    "AND5": ["AO32", "AO32"],
    "AO221": ["AO22", "AO21"],
    "AO332": ["AO32", "AO32"],
    "AOI21": ["AO21", "INV"],
    "AOI22": ["AO22", "INV"],
    "NAND3": ["AO32", "INV"],
    "OA211": ["OA21", "AND2"],
    "OA22": ["OA21", "OA21"],
    "OA33": ["OA21", "OA21", "OA21", "OA21"],
    "OA331": ["OA21", "OA21", "OA21", "OA21"],
    "OA332": ["OA21", "OA21", "OA21", "OA21", "OA21"],
    "OAI21": ["OA21", "INV"],
    "OR2": ["OA21"],
    "OR3": ["OA21", "OA21"],
    "XNOR2": ["NOR2", "AO21"],
    "XOR2": ["AND2", "NOR2", "NOR2"],
}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def function_of(master):
    match = re.match(r"^([A-Z0-9]+?)x[0-9p]+f?_ASAP7", master)
    if not match:
        raise SystemExit(f"spare map: no function in master {master}")
    return match.group(1)


def read_added(path):
    added = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] not in ("added", "removed", "filled", "filler") or len(words) != 3:
                raise SystemExit(f"spare map: {path}:{number}: unread line: {line.rstrip()}")
            if words[0] == "added":
                added.append((words[1].replace("\\\\", "\\"), words[2]))
    if not added:
        raise SystemExit(f"spare map: {path} lists no added cell")
    return added


def read_def(path):
    components = {}
    pins = {}
    nets = {}
    section = None
    units = 1000.0
    pin = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith(("COMPONENTS", "PINS", "NETS")):
                    section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
            elif section == "PINS":
                if line.lstrip().startswith("- "):
                    pin = line.split()[1]
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin not in pins:
                    pins[pin] = (int(match.group(1)) / units, int(match.group(2)) / units)
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                    nets[net] = []
                    current = nets[net]
                    terms = line
                elif line.lstrip().startswith("+"):
                    current = None
                    continue
                else:
                    terms = line
                if current is not None:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", terms):
                        current.append((inst, pin))
    return components, pins, nets


def read_block_pins(path):
    """Pin centres of a hardened block's LEF, as offsets from its lower-left corner."""
    size = None
    centres = {}
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in centres:
                x0, y0, x1, y1 = map(float, words[1:5])
                centres[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        raise SystemExit(f"spare map: no SIZE in {path}")
    return size, centres


def read_spares(path):
    spares = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5:
                raise SystemExit(f"spare map: {path}:{number}: unread line: {line.rstrip()}")
            name, master, group, x, y = words
            spares.append({"name": name, "master": master, "function": function_of(master),
                           "group": group, "x": float(x), "y": float(y), "used": None})
    if not spares:
        raise SystemExit(f"spare map: {path} lists no spare")
    return spares


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="the change's cell list (added, removed, filled)")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout")
    parser.add_argument("--block-lef", required=True, help="LEF of the hardened partition")
    parser.add_argument("--spares", required=True, help="spare list: name master group x y (um)")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a spare to a load (um)")
    args = parser.parse_args()

    added = read_added(args.cells)
    components, pins, nets = read_def(args.def_file)
    size, centres = read_block_pins(args.block_lef)
    block = {"name": "iqc_group", "size": size, "pins": centres}
    spares = read_spares(args.spares)
    stock = Counter(spare["function"] for spare in spares)

    # output nets of every cell
    driver_pins = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if pin in OUTPUT_PINS:
                driver_pins.setdefault(inst, []).append(net)

    jobs = []
    for name, master in added:
        if name not in components:
            raise SystemExit(f"spare map: added cell {name} is not in {args.def_file}")
        function = function_of(master)
        recipe = [function] if function in stock or function not in RECIPES else RECIPES[function]
        places = []
        for net in driver_pins.get(name, []):
            for inst, pin in nets[net]:
                if inst == name:
                    continue
                if inst == "PIN":
                    places.append(pins[pin])
                    continue
                load_master, x, y, orient = components[inst]
                if load_master == block["name"]:
                    dx, dy = block["pins"][pin]
                    if orient in ("FS", "MX"):
                        dy = size[1] - dy
                    places.append((x + dx, y + dy))
                else:
                    places.append((x, y))
        if not places:
            _, x, y, _ = components[name]
            places = [(x, y)]
        jobs.append({"name": name, "master": master, "function": function, "recipe": recipe, "loads": places})

    def reach(spare, job):
        return max(abs(spare["x"] - x) + abs(spare["y"] - y) for x, y in job["loads"])

    # the most constrained cells choose first
    for job in jobs:
        job["choices"] = sum(1 for spare in spares if spare["function"] in job["recipe"] and reach(spare, job) <= args.reach)
    order = sorted(jobs, key=lambda job: (job["choices"] / len(job["recipe"]), job["name"]))

    unmapped = []
    for job in order:
        taken = []
        for function in job["recipe"]:
            candidates = [spare for spare in spares if spare["function"] == function and spare["used"] is None
                          and reach(spare, job) <= args.reach]
            if not candidates:
                break
            best = min(candidates, key=lambda spare: reach(spare, job))
            best["used"] = job["name"]
            taken.append(best)
        if len(taken) < len(job["recipe"]):
            for spare in taken:
                spare["used"] = None
            job["spares"] = []
            unmapped.append(job)
        else:
            job["spares"] = taken

    name_width = max(len(job["name"]) for job in jobs)
    spare_width = max(len(" ".join(s["name"] for s in job["spares"])) for job in jobs)
    spare_width = max(spare_width, len("spares"))
    rule = "=" * name_width + " " + "=" * 8 + " " + "=" * spare_width + " " + "=" * 9
    print(rule)
    print(f"{'added cell':<{name_width}} {'function':<8} {'spares':<{spare_width}} {'reach um':>9}")
    print(rule)
    for job in jobs:
        if job["spares"]:
            used = " ".join(spare["name"] for spare in job["spares"])
            distance = f"{max(reach(spare, job) for spare in job['spares']):.1f}"
        else:
            used = "none"
            distance = "-"
        print(f"{job['name']:<{name_width}} {job['function']:<8} {used:<{spare_width}} {distance:>9}")
    print(rule)

    used = Counter(spare["function"] for spare in spares if spare["used"])
    print()
    print(f"reach {args.reach:g} um, {len(jobs)} added cells, {len(spares)} spares")
    for function in sorted(stock):
        print(f"  {function:<6} {used[function]:4d} used of {stock[function]:4d}")
    if unmapped:
        for job in unmapped:
            print(f"UNMAPPED {job['name']} {job['function']} needs {' '.join(job['recipe'])}")
        print(f"FAIL {len(unmapped)} of {len(jobs)} added cells found no spare within {args.reach:g} um")
        return 1
    print(f"PASS every added cell maps onto spares within {args.reach:g} um of its loads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
