#!/usr/bin/env python3
# Every net outside the list must keep its wires, vias and patches between the two DEFs,
# and every listed net must be routed in the end.
import argparse
import sys


class DefError(Exception):
    pass


def statements(path, section):
    inside = False
    found = False
    tokens = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                    found = True
                continue
            if words[:2] == ["END", section]:
                if tokens:
                    raise DefError(f"{path}:{number}: statement without ';' before END {section}")
                return
            for word in words:
                if word == ";":
                    yield number, tokens
                    tokens = []
                elif word.endswith(";"):
                    tokens.append(word[:-1])
                    yield number, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if not found:
        raise DefError(f"{path}: no {section} section")
    raise DefError(f"{path}: {section} section has no END")


def point(tokens, index, previous):
    # ( x y [ext] ), where * repeats the previous coordinate
    if tokens[index] != "(":
        raise DefError(f"expected '(' at '{tokens[index]}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"bad point {' '.join(tokens[index:end + 1])}")
    coordinates = []
    for position, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("'*' without a previous point")
            coordinates.append(previous[position])
        else:
            coordinates.append(int(value))
    extension = values[2] if len(values) == 3 else ""
    return (coordinates[0], coordinates[1], extension), end + 1


def route(tokens, index, status, special):
    items = []
    while True:
        layer = tokens[index]
        index += 1
        attributes = []
        if special:
            attributes.append(tokens[index])
            index += 1
        while index < len(tokens):
            word = tokens[index]
            if word == "TAPER":
                attributes.append(word)
                index += 1
            elif word in ("TAPERRULE", "STYLE"):
                attributes.append(f"{word} {tokens[index + 1]}")
                index += 2
            elif special and word == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
                attributes.append(f"{tokens[index + 1]} {tokens[index + 2]}")
                index += 3
            else:
                break
        attributes = tuple(attributes)
        current = None
        mask = ""
        while index < len(tokens):
            word = tokens[index]
            if word == "(":
                following, index = point(tokens, index, current)
                if current is None:
                    current = following
                else:
                    ends = tuple(sorted((current, following)))
                    items.append(("wire", status, layer, attributes, mask, ends))
                    current = following
                mask = ""
            elif word == "MASK":
                mask = tokens[index + 1]
                index += 2
            elif word == "RECT":
                box, index = rectangle(tokens, index + 1)
                if current is None:
                    raise DefError("RECT without a point")
                x, y = current[0], current[1]
                items.append(("patch", status, layer, mask,
                              (x + box[0], y + box[1], x + box[2], y + box[3])))
                mask = ""
            elif word == "VIRTUAL":
                following, index = point(tokens, index + 1, current)
                items.append(("virtual", status, layer, current, following))
                current = following
            elif word == "NEW":
                index += 1
                break
            elif word == "+":
                break
            elif word == ")":
                raise DefError("unbalanced ')'")
            else:
                # a via, with an orientation or an array
                if current is None:
                    raise DefError(f"via {word} without a point")
                via = [word]
                index += 1
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    via.append(tokens[index])
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    via.extend(tokens[index:index + 8])
                    index += 8
                items.append(("via", status, layer, attributes, mask, tuple(via), current[:2]))
                mask = ""
        else:
            return items, index
        if tokens[index - 1] != "NEW":
            return items, index


def rectangle(tokens, index):
    if tokens[index] != "(" or tokens[index + 5] != ")":
        raise DefError(f"bad RECT at {' '.join(tokens[index:index + 6])}")
    return tuple(int(value) for value in tokens[index + 1:index + 5]), index + 6


def read_nets(path, section):
    special = section == "SPECIALNETS"
    nets = {}
    for number, tokens in statements(path, section):
        if not tokens or tokens[0] != "-":
            raise DefError(f"{path}:{number}: statement does not start with '-'")
        name = tokens[1]
        terminals = 0
        items = []
        index = 2
        try:
            while index < len(tokens) and tokens[index] == "(":
                end = tokens.index(")", index)
                terminals += 1
                index = end + 1
            while index < len(tokens):
                if tokens[index] != "+":
                    raise DefError(f"unexpected '{tokens[index]}'")
                keyword = tokens[index + 1]
                index += 2
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    found, index = route(tokens, index, keyword, special)
                    items.extend(found)
                elif keyword == "SHIELD":
                    shielded = tokens[index]
                    found, index = route(tokens, index + 1, f"SHIELD {shielded}", special)
                    items.extend(found)
                elif keyword == "RECT" and special:
                    layer = tokens[index]
                    first, index = point(tokens, index + 1, None)
                    second, index = point(tokens, index, first)
                    items.append(("rect", layer, tuple(sorted((first[:2], second[:2])))))
                elif keyword == "POLYGON" and special:
                    layer = tokens[index]
                    index += 1
                    corners = []
                    while index < len(tokens) and tokens[index] == "(":
                        corner, index = point(tokens, index, corners[-1] if corners else None)
                        corners.append(corner[:2])
                    items.append(("polygon", layer, tuple(corners)))
                elif keyword == "VIA" and special:
                    via = [tokens[index]]
                    index += 1
                    if tokens[index] != "(":
                        via.append(tokens[index])
                        index += 1
                    while index < len(tokens) and tokens[index] == "(":
                        location, index = point(tokens, index, None)
                        items.append(("via", tuple(via), location[:2]))
                elif keyword == "NONDEFAULTRULE":
                    items.append(("rule", tokens[index]))
                    index += 1
                else:
                    # USE, SOURCE, WEIGHT, PROPERTY and the like carry no wiring
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
        except (DefError, ValueError, IndexError) as error:
            raise DefError(f"{path}:{number}: net {name}: {error}") from None
        if name in nets:
            raise DefError(f"{path}:{number}: net {name} twice in {section}")
        nets[name] = (terminals, sorted(items, key=repr))
    return nets


def read_list(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0].strip()
            if line:
                names.add(line)
    return names


def main():
    parser = argparse.ArgumentParser(description="fails where a net outside the list has other routing")
    parser.add_argument("start", help="DEF before the ECO route")
    parser.add_argument("end", help="DEF after it")
    parser.add_argument("nets", help="file of the nets that may be routed anew, one a line")
    parser.add_argument("--removed", help="file of nets that the ECO takes out of the design")
    parser.add_argument("--limit", type=int, default=20, help="names printed per fault kind")
    arguments = parser.parse_args()

    listed = read_list(arguments.nets)
    removed = read_list(arguments.removed) if arguments.removed else set()
    faults = {}
    rerouted = set()

    for section in ("NETS", "SPECIALNETS"):
        start = read_nets(arguments.start, section)
        end = read_nets(arguments.end, section)
        for name in sorted(set(start) | set(end)):
            if name in removed:
                if name in end:
                    faults.setdefault("removed net still present", []).append(name)
                continue
            if name not in end:
                faults.setdefault("net missing from the end", []).append(name)
                continue
            terminals, wiring = end[name]
            if name in listed:
                if not wiring and terminals > 1:
                    faults.setdefault("listed net unrouted", []).append(name)
                if name not in start or start[name][1] != wiring:
                    rerouted.add(name)
                continue
            if name not in start:
                faults.setdefault("new net not listed", []).append(name)
            elif start[name][1] != wiring:
                faults.setdefault("held net changed", []).append(name)

    missing = sorted(listed - rerouted - {name for names in faults.values() for name in names})
    print(f"listed nets: {len(listed)}, rerouted nets: {len(rerouted)}")
    if missing:
        print(f"listed but unchanged: {len(missing)} ({' '.join(missing[:arguments.limit])})")
    for kind, names in faults.items():
        shown = " ".join(names[:arguments.limit])
        more = f" and {len(names) - arguments.limit} more" if len(names) > arguments.limit else ""
        print(f"FAIL {kind}: {len(names)}: {shown}{more}")
    if faults:
        return 1
    print("PASS every net outside the list keeps its wiring")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(2)
