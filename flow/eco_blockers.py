#!/usr/bin/env python3
# Held wires on M1 and M2 over a new cell can leave its pins without an access point, so
# such nets are rerouted too. Prints the nets to add to the route list.
#
# A held M1 shape that overlaps a new cell's outline is listed, since the cell's own M1
# shapes fill it, and so is a held M2 shape within M2_MARGIN of a new cell's own M2 shapes
# (the flip-flops' pins and obstructions). On M2 a pin is reached by a via on one of the M2 tracks that cross it;
# a held M2 shape blocks such a point where it comes within the spacing of the via's M2
# landing. Each new cell's pin keeps ACCESS_POINTS free points (all of them where it has
# fewer): the held nets on its cheapest blocked tracks are listed until it has. Clock nets
# are never listed.
import argparse
import sys

TILE = 2000
ROW_HEIGHT = 270
# M2 tracks stand 45 nm above a row's edge and 36 nm apart, six a row
M2_TRACKS = [45 + 36 * index for index in range(6)]
M2_HALF_WIDTH = 9
M2_SPACING = 18
# M1 enclosure of the pin via across the track, and its M2 landing
VIA12_M1_HALF_HEIGHT = 11
VIA12_M2_HALF = (14, 9)
# M2 landings of the vias that end on M2, by via name
M2_LANDINGS = {"VIA12": (14, 9), "VIA23": (9, 14)}
ACCESS_POINTS = 2
# room kept round a new cell's own M2 shapes: the spacing, and the end-of-line rules' reach
M2_MARGIN = 40


def read_cells(paths):
    """Each macro's size, the M1 rectangles of its signal pins and its M2 rectangles (pins
    and obstructions), in um."""
    sizes = {}
    pins = {}
    m2 = {}
    macro = None
    pin = None
    use = None
    layer = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    pins[macro] = {}
                    m2[macro] = []
                elif words[:1] == ["SIZE"] and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"] and macro:
                    pin, use, layer = words[1], "SIGNAL", None
                elif words[:1] == ["OBS"] and macro:
                    pin, use, layer = "OBS", "OBS", None
                elif words[:1] == ["USE"] and pin:
                    use = words[1]
                elif words[:1] == ["LAYER"] and pin:
                    layer = words[1]
                elif words[:1] == ["RECT"] and pin and use == "SIGNAL" and layer == "M1":
                    pins[macro].setdefault(pin, []).append(tuple(float(word) for word in words[1:5]))
                elif words[:1] == ["RECT"] and pin and use in ("SIGNAL", "OBS") and layer == "M2":
                    m2[macro].append(tuple(float(word) for word in words[1:5]))
                elif words[:1] == ["END"] and (len(words) == 1 and pin == "OBS" or len(words) > 1 and words[1] == pin):
                    pin = None
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins, m2


def placed_box(rect, x, y, width, height, orient):
    """A rectangle in a cell's own frame (um) placed in the layout (DEF units, 1 nm)."""
    x1, y1, x2, y2 = rect
    if orient not in ("N", "S", "FN", "FS"):
        sys.exit(f"eco blockers: orientation {orient} is not handled")
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    return (x + round(x1 * 1000), y + round(y1 * 1000), x + round(x2 * 1000), y + round(y2 * 1000))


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


def overlaps(one, other):
    return one[0] < other[2] and one[2] > other[0] and one[1] < other[3] and one[3] > other[1]


def wire_shapes(words):
    """The M1 and M2 rectangles of a net's routed wiring: wires, via landings and patches."""
    shapes = []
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
        # modifiers between the layer and the first point
        while len(element) > 1 and element[1] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            element = element[:1] + element[2 if element[1] == "TAPER" else 3:]
        points = []
        previous = None
        index = 1
        tail = []
        while index < len(element):
            if element[index] == "(":
                close = element.index(")", index)
                values = element[index + 1:close]
                if len(values) < 2:
                    sys.exit(f"eco blockers: unparsed wire element {' '.join(element)}")
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                previous = (x, y)
                points.append(previous)
                index = close + 1
                if index < len(element) and element[index] == "RECT":
                    tail = element[index:]
                    break
            else:
                tail = element[index:]
                break
        if not points:
            sys.exit(f"eco blockers: unparsed wire element {' '.join(element)}")
        if tail[:1] == ["RECT"]:
            offsets = [int(value) for value in tail[2:6]]
            x, y = points[0]
            shapes.append((layer, (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])))
            continue
        if len(points) > 1 and layer in ("M1", "M2"):
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shapes.append((layer, (min(x1, x2) - M2_HALF_WIDTH, min(y1, y2) - M2_HALF_WIDTH,
                                       max(x1, x2) + M2_HALF_WIDTH, max(y1, y2) + M2_HALF_WIDTH)))
        if tail:
            via = tail[0]
            x, y = points[-1]
            if layer == "M1" and via.startswith("VIA12"):
                shapes.append(("M1", (x - 9, y - VIA12_M1_HALF_HEIGHT, x + 9, y + VIA12_M1_HALF_HEIGHT)))
            landing = M2_LANDINGS.get(via) if layer in ("M1", "M2") else None
            if landing is None and layer in ("M1", "M2"):
                landing = (14, 14)
            if landing is not None:
                shapes.append(("M2", (x - landing[0], y - landing[1], x + landing[0], y + landing[1])))
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--cells", required=True, help="the patch stage's cell list ('added NAME MASTER')")
    parser.add_argument("--report", help="write each new cell's pins and their free access points here")
    args = parser.parse_args()
    with open(args.cells) as stream:
        chosen = {line.split()[1] for line in stream if line.startswith("added ")}
    if not chosen:
        sys.exit("eco blockers: no added cell in the cell list")

    sizes, pin_shapes, m2_shapes = read_cells(args.lef)
    with open(args.nets) as stream:
        listed = {line.strip() for line in stream if line.strip()}

    places = {}
    wires = {}
    for section, words in sections(args.def_file):
        if section == "COMPONENTS":
            if words[1] in chosen:
                if "PLACED" not in words and "FIXED" not in words:
                    sys.exit(f"eco blockers: new cell {words[1]} is not placed")
                index = words.index("(")
                places[words[1]] = (words[2], int(words[index + 1]), int(words[index + 2]), words[index + 4])
        elif "ROUTED" in words:
            wires[words[1]] = words[words.index("ROUTED") + 1:]
    missing = chosen - set(places)
    if missing:
        sys.exit(f"eco blockers: {len(missing)} new cells not in the DEF, first {sorted(missing)[:5]}")

    # the new cells' outlines (M1), their own M2 shapes and their pins' access points (M2)
    outlines = {}
    own_m2 = {}
    points = []
    for name, (master, x, y, orient) in places.items():
        if master not in sizes:
            sys.exit(f"eco blockers: no LEF size for {master}")
        width, height = sizes[master]
        outline = placed_box((0, 0, width, height), x, y, width, height, orient)
        for tile in tiles(outline):
            outlines.setdefault(tile, []).append(outline)
        for rect in m2_shapes[master]:
            box = placed_box(rect, x, y, width, height, orient)
            box = (box[0] - M2_MARGIN, box[1] - M2_MARGIN, box[2] + M2_MARGIN, box[3] + M2_MARGIN)
            for tile in tiles(box):
                own_m2.setdefault(tile, []).append(box)
        for pin, rects in sorted(pin_shapes[master].items()):
            pin_points = []
            for rect in rects:
                box = placed_box(rect, x, y, width, height, orient)
                centre_x = (box[0] + box[2]) // 2
                for row_y in (y,):
                    for track in M2_TRACKS:
                        track_y = row_y + track
                        if box[1] + VIA12_M1_HALF_HEIGHT <= track_y <= box[3] - VIA12_M1_HALF_HEIGHT:
                            pin_points.append((centre_x, track_y))
            if not pin_points:
                sys.exit(f"eco blockers: pin {pin} of {name} ({master}) has no M2 track across it")
            points.append((name, pin, sorted(set(pin_points))))

    # the held shapes near each access point, and the held M1 over new cells
    keepout = {}
    for index, (_, _, pin_points) in enumerate(points):
        for point_index, (x, y) in enumerate(pin_points):
            box = (x - VIA12_M2_HALF[0] - M2_SPACING, y - VIA12_M2_HALF[1] - M2_SPACING,
                   x + VIA12_M2_HALF[0] + M2_SPACING, y + VIA12_M2_HALF[1] + M2_SPACING)
            for tile in tiles(box):
                keepout.setdefault(tile, []).append((box, index, point_index))
    blockers = set()
    blocking = {}
    for net, words in wires.items():
        if net in listed or net.startswith("clknet"):
            continue
        for layer, shape in wire_shapes(words):
            if layer == "M1":
                if any(overlaps(shape, outline) for tile in tiles(shape) for outline in outlines.get(tile, [])):
                    blockers.add(net)
            elif layer == "M2":
                if any(overlaps(shape, box) for tile in tiles(shape) for box in own_m2.get(tile, [])):
                    blockers.add(net)
                for tile in tiles(shape):
                    for box, index, point_index in keepout.get(tile, []):
                        if overlaps(shape, box):
                            blocking.setdefault((index, point_index), set()).add(net)

    report = []
    for index, (name, pin, pin_points) in enumerate(points):
        needed = min(ACCESS_POINTS, len(pin_points))
        nets = [blocking.get((index, point_index), set()) - blockers for point_index in range(len(pin_points))]
        free = sum(1 for point_nets in nets if not point_nets)
        freed = []
        for point_nets in sorted((point_nets for point_nets in nets if point_nets), key=len):
            if free >= needed:
                break
            blockers.update(point_nets)
            freed.extend(sorted(point_nets))
            free += 1
        report.append(f"{name} {pin} points {len(pin_points)} free {free} listed {' '.join(freed) or '-'}")
    if args.report:
        with open(args.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
    for net in sorted(blockers):
        print(net)


if __name__ == "__main__":
    main()
