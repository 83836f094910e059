#!/usr/bin/env python3
"""Prints the span, layers and count of each group of the top's pins from a DEF."""
import collections
import re
import sys

GROUPS = [
    ("tone_in0_*", r"tone_in0_"), ("tone_in1_*", r"tone_in1_"), ("tone_in2_*", r"tone_in2_"), ("tone_in3_*", r"tone_in3_"),
    ("tone_out0_*", r"tone_out0_"), ("tone_out1_*", r"tone_out1_"), ("tx_coef_*", r"tx_coef_"),
    ("tone_out2_*", r"tone_out2_"), ("tone_out3_*", r"tone_out3_"),
    ("clk", r"clk$"), ("ring_clk", r"ring_clk$"), ("rst_n", r"rst_n$"), ("ring_rst_n", r"ring_rst_n$"),
    ("test_mode", r"test_mode$"), ("scan_in, scan_out, ring_in_*, ring_out_*", r"(scan_in|scan_out|ring_in_|ring_out_)"),
    ("scan_en", r"scan_en$"),
]


def main(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width = int(re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).group(3))
    start = text.index("\nPINS ")
    pins = text[start:text.index("END PINS", start)]
    shapes = collections.defaultdict(list)
    for entry in pins.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not layer or not place:
            sys.exit(f"FAIL pin spans: unread pin entry of {name.group(1)}")
        x1, y1, x2, y2 = (int(value) for value in layer.groups()[1:])
        px, py = int(place.group(1)), int(place.group(2))
        if place.group(3) not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            sys.exit(f"FAIL pin spans: unknown orientation of {name.group(1)}")
        if place.group(3) in ("E", "W", "FE", "FW"):
            x1, y1, x2, y2 = y1, x1, y2, x2
        shapes[name.group(1)].append((layer.group(1), px + min(x1, x2), py + min(y1, y2), px + max(x1, x2), py + max(y1, y2)))
    used = set()
    for label, pattern in GROUPS:
        found = [shape for pin, pin_shapes in shapes.items() if re.match(pattern, pin) for shape in pin_shapes]
        names = {pin for pin in shapes if re.match(pattern, pin)}
        used |= names
        if not found:
            sys.exit(f"FAIL pin spans: no pin of {label}")
        layers = ", ".join(sorted({shape[0] for shape in found}))
        x_low = min(shape[1] for shape in found) / units
        x_high = max(shape[3] for shape in found) / units
        y_low = min(shape[2] for shape in found) / units
        y_high = max(shape[4] for shape in found) / units
        if x_high <= 0.5:
            edge, span = "west", f"y = {y_low:.2f} to {y_high:.2f}"
        elif x_low >= width / units - 0.5:
            edge, span = "east", f"y = {y_low:.2f} to {y_high:.2f}"
        else:
            edge, span = "south", f"x = {x_low:.2f} to {x_high:.2f}"
        print(f"{label}: {len(names)} pins, {edge}, {layers}, {span}")
    missing = sorted(set(shapes) - used)
    if missing:
        sys.exit(f"FAIL pin spans: {len(missing)} pins in no group, first {missing[0]}")


if __name__ == "__main__":
    main(sys.argv[1])
