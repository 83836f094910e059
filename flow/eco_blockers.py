#!/usr/bin/env python3
# Held wires on M1 and M2 over a cell whose net is rerouted can leave its pins without an
# access point, so such nets are rerouted too. Prints the nets to add to the list.
import argparse
import re
import sys

LOW_LAYERS = {"M1", "M2"}
MARGIN = 40
TILE = 2000


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def sections(path):
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if words[-1] == ";":
                yield section, statement
                statement = []


def tiles(box):
    for tile_x in range(int(box[0]) // TILE, int(box[2]) // TILE + 1):
        for tile_y in range(int(box[1]) // TILE, int(box[3]) // TILE + 1):
            yield tile_x, tile_y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--cells", help="only these cells' areas, one name a line")
    args = parser.parse_args()
    chosen = None
    if args.cells:
        with open(args.cells) as stream:
            chosen = {line.split()[1] for line in stream if line.startswith("added ")}

    sizes = read_sizes(args.lef)
    with open(args.nets) as stream:
        listed = {line.strip() for line in stream if line.strip()}

    places = {}
    pins = {}
    wires = {}
    for section, words in sections(args.def_file):
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            if "PLACED" in words or "FIXED" in words:
                index = words.index("(")
                places[name] = (master, int(words[index + 1]), int(words[index + 2]), words[index + 4])
        else:
            name = words[1]
            members = []
            index = 2
            while index < len(words) and words[index] == "(":
                members.append(words[index + 1])
                index += 4
            pins[name] = members
            if "ROUTED" in words:
                wires[name] = words[words.index("ROUTED") + 1:]

    # cells with a pin on a listed net, partitions and macros aside
    grid = {}
    for net in listed:
        if net.startswith("clknet") or len(pins.get(net, [])) > 8:
            continue
        for member in pins.get(net, []):
            if member == "PIN" or member not in places or (chosen is not None and member not in chosen):
                continue
            master, x, y, orient = places[member]
            if master not in sizes:
                sys.exit(f"eco blockers: no LEF size for {master}")
            width, height = sizes[master]
            if width > 20 or height > 20:
                continue
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = (x - MARGIN, y - MARGIN, x + width * 1000 + MARGIN, y + height * 1000 + MARGIN)
            for tile in tiles(box):
                grid.setdefault(tile, []).append(box)

    blockers = set()
    for net, words in wires.items():
        if net in listed or net.startswith("clknet"):
            continue
        elements = [[]]
        for word in words:
            if word == "NEW":
                elements.append([])
            else:
                elements[-1].append(word)
        for element in elements:
            if not element or element[0] not in LOW_LAYERS:
                continue
            coordinates = []
            previous = None
            index = 1
            while index < len(element):
                if element[index] == "(" and index + 3 < len(element) and element[index + 3] in (")",) or (
                        element[index] == "(" and index + 4 < len(element) and element[index + 4] == ")"):
                    x_text, y_text = element[index + 1], element[index + 2]
                    x = previous[0] if x_text == "*" else int(x_text)
                    y = previous[1] if y_text == "*" else int(y_text)
                    previous = (x, y)
                    coordinates.append(previous)
                    index = element.index(")", index) + 1
                    if len(coordinates) == 1 and index < len(element) and element[index] == "RECT":
                        break
                else:
                    index += 1
            if not coordinates:
                continue
            box = (min(c[0] for c in coordinates) - MARGIN, min(c[1] for c in coordinates) - MARGIN,
                   max(c[0] for c in coordinates) + MARGIN, max(c[1] for c in coordinates) + MARGIN)
            hit = False
            for tile in tiles(box):
                for cell in grid.get(tile, []):
                    if box[0] < cell[2] and box[2] > cell[0] and box[1] < cell[3] and box[3] > cell[1]:
                        hit = True
                        break
                if hit:
                    break
            if hit:
                blockers.add(net)
                break
    for net in sorted(blockers):
        print(net)


if __name__ == "__main__":
    main()
