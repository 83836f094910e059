#!/usr/bin/env python3
# Picture of an ECO on a routed level, as SVG: the part of the layout that holds the new
# registers (or the new cells, where the change adds no register), every cell's outline in
# grey, the new cells filled, and the wiring of the nets that the ECO routed again drawn by
# layer. The held wiring is left out.
import argparse
import sys

LAYER_COLOURS = {"M1": "#555555", "M2": "#1f5fd0", "M3": "#1a9a3a", "M4": "#e07b00",
                 "M5": "#8e3cc0", "M6": "#8a5a2b", "M7": "#00a0b0"}


def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and macro not in sizes:
                    sizes[macro] = (float(words[1]) * 1000, float(words[3]) * 1000)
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


def segments(words):
    """(layer, x1, y1, x2, y2) for each wire segment of a routed net."""
    elements = [[]]
    for word in words:
        if word == "NEW":
            elements.append([])
        else:
            elements[-1].append(word)
    for element in elements:
        if not element:
            continue
        layer = element[0]
        points = []
        previous = None
        index = 1
        while index < len(element):
            if element[index] == "(":
                close = element.index(")", index)
                values = element[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous = (x, y)
                points.append(previous)
                index = close + 1
            elif element[index] == "RECT":
                break
            else:
                index += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            yield layer, x1, y1, x2, y2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="the patch stage's cell list")
    parser.add_argument("--nets", required=True, help="the route list")
    parser.add_argument("--margin", type=float, default=12.0, help="um round the new registers")
    parser.add_argument("--scale", type=float, default=12.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.cells) as stream:
        added = {line.split()[1] for line in stream if line.startswith("added ")}
    with open(args.nets) as stream:
        routed = {line.strip() for line in stream if line.strip() and not line.startswith("clknet")}
    if not added or not routed:
        sys.exit("picture: no added cell or no routed net")
    sizes = read_sizes(args.lef)

    cells = []
    wires = []
    for section, words in sections(args.def_file):
        if section == "COMPONENTS":
            if "(" not in words:
                continue
            index = words.index("(")
            master = words[2]
            if master not in sizes:
                sys.exit(f"picture: no LEF size for {master}")
            cells.append((words[1], master, int(words[index + 1]), int(words[index + 2])))
        elif words[1] in routed and "ROUTED" in words:
            wires.extend(segments(words[words.index("ROUTED") + 1:]))
    found = {name for name, _, _, _ in cells} & added
    if found != added:
        sys.exit(f"picture: {len(added - found)} new cells not in the DEF")

    flops = [(x, y, sizes[master]) for name, master, x, y in cells if name in added and master.startswith("SDF")]
    if not flops:
        flops = [(x, y, sizes[master]) for name, master, x, y in cells if name in added]
    margin = args.margin * 1000
    x_min = min(x for x, _, _ in flops) - margin
    y_min = min(y for _, y, _ in flops) - margin
    x_max = max(x + size[0] for x, _, size in flops) + margin
    y_max = max(y + size[1] for _, y, size in flops) + margin
    scale = args.scale / 1000

    def px(x):
        return (x - x_min) * scale

    def py(y):
        return (y_max - y) * scale

    width = (x_max - x_min) * scale
    height = (y_max - y_min) * scale
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
           f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white"/>']
    outside = 0
    # new cells are drawn last, over the wiring
    new = []
    for name, master, x, y in cells:
        w, h = sizes[master]
        inside = x + w > x_min and x < x_max and y + h > y_min and y < y_max
        if name in added and not inside:
            outside += 1
        if not inside or w > 20000:
            continue
        if name in added:
            fill = "#b00020" if master.startswith("SDF") else "#ff5a5a"
            new.append(f'<rect x="{px(x):.1f}" y="{py(y + h):.1f}" width="{w * scale:.1f}" '
                       f'height="{h * scale:.1f}" fill="{fill}" stroke="black" stroke-width="0.6"/>')
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            out.append(f'<rect x="{px(x):.1f}" y="{py(y + h):.1f}" width="{w * scale:.1f}" '
                       f'height="{h * scale:.1f}" fill="#eeeeee" stroke="#bbbbbb" stroke-width="0.3"/>')
    for layer, x1, y1, x2, y2 in wires:
        if max(x1, x2) < x_min or min(x1, x2) > x_max or max(y1, y2) < y_min or min(y1, y2) > y_max:
            continue
        colour = LAYER_COLOURS.get(layer, "black")
        out.append(f'<line x1="{px(x1):.1f}" y1="{py(y1):.1f}" x2="{px(x2):.1f}" y2="{py(y2):.1f}" '
                   f'stroke="{colour}" stroke-width="1.2" stroke-opacity="0.8"/>')
    out.extend(new)
    out.append("</svg>")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out) + "\n")
    # the legend is written here, since the picture carries no text
    print(f"picture: x {x_min / 1000:.1f} to {x_max / 1000:.1f} um, y {y_min / 1000:.1f} to {y_max / 1000:.1f} um; "
          f"{len(added)} new cells, {outside} of them outside; {len(wires)} wire segments of {len(routed)} nets; "
          "new registers dark red, new gates and buffers red, other cells grey, wiring of the routed nets "
          "M2 blue, M3 green, M4 orange, M5 purple, M6 brown, M7 cyan")


if __name__ == "__main__":
    main()
