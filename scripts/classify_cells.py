import argparse
import collections
import math
import os
import re
import sys


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    return path


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


# cell views: size, class and pin directions
def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(need(path)):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def statements(path):
    text = open(need(path)).read()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def read_instances(path):
    instances = {}
    for statement in statements(path):
        if statement.split(None, 1)[0] in ("input", "output", "inout", "wire", "assign"):
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise Failure(f"{path}: unparsed statement {statement[:80]!r}")
        instances[plain(match.group(2))] = match.group(1)
    return instances


# connectivity of the final netlist: every pin of every instance and port
def read_netlist(path, masters):
    ports = {}
    instances = {}
    nets = collections.defaultdict(list)
    for statement in statements(path):
        kind = statement.split(None, 1)[0]
        if kind in ("input", "output", "inout"):
            words = statement.split()
            width = 1
            if words[1].startswith("["):
                high, low = map(int, re.findall(r"-?\d+", words[1]))
                names = [f"{words[2]}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names = [words[1]]
            for name in names:
                ports[name] = kind
                nets[name].append(("port", name, kind))
            continue
        if kind in ("wire", "assign"):
            if kind == "assign":
                raise Failure(f"{path}: assign statements are not read: {statement[:80]!r}")
            continue
        match = INSTANCE.match(statement)
        if match is None:
            raise Failure(f"{path}: unparsed statement {statement[:80]!r}")
        master, name = match.group(1), plain(match.group(2))
        if master not in masters:
            raise Failure(f"{path}: no LEF view of {master} ({name})")
        pins = masters[master]["pins"]
        instances[name] = master
        for pin, value in CONNECTION.findall(match.group(3)):
            if pin not in pins and not any(p.startswith(pin + "[") for p in pins):
                raise Failure(f"{path}: {master} has no pin {pin} ({name})")
            if value.startswith("{"):
                bits = [plain(bit) for bit in value[1:-1].split(",")]
                for index, net in enumerate(bits):
                    bit_pin = f"{pin}[{len(bits) - 1 - index}]"
                    if net:
                        nets[net].append((name, bit_pin, pins.get(bit_pin, "INPUT")))
            elif value:
                nets[plain(value)].append((name, pin, pins[pin]))
    return ports, instances, nets


def read_placement(path):
    placement = {}
    die = None
    in_components = False
    for line in open(need(path)):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                placement[plain(match.group(1))] = (float(match.group(3)) / units, float(match.group(4)) / units, match.group(5))
    if die is None or not placement:
        raise Failure(f"{path}: no die area or no placed components")
    return die, placement


def read_power(path):
    power = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise Failure(f"{path}:{number}: unparsed line")
            power[fields[0]] = [float(value) for value in fields[2:6]]
    return power


# causes, by the names that each step of the flow gives its cells
NAMED_CAUSES = [
    (r"^(TAP_|PHY_EDGE_ROW_)", "taps and end caps"),
    (r"^(FILLER_|ECO_FILL_)", "fillers and decaps"),
    (r"^clk_(trunk|lower|upper)_", "clock trunk, hand-placed"),
    (r"^clk_band_(delay|tap)", "clock trunk, band delay and tap"),
    (r"^clkbuf_macro_", "clock, SRAM clock buffers"),
    (r"^(clkbuf_|clkload|clkdly|delaybuf)", "clock tree stage"),
    (r"^scan_enable_", "scan enable tree"),
    (r"^(input|output)\d+$", "port buffers"),
    (r"^hold\d+$", "hold buffers"),
    (r"^(load_slew|max_length|max_cap|wire|fanout)\d+$", "design-rule repeaters"),
    (r"^(rebuffer|split|clone|gate_clone)\d+$", "setup repair, buffers and clones"),
    (r"^remap\d+$", "setup repair, rebuilt logic"),
]
ECO_CAUSE = "ECO cells"
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
MASTER = re.compile(r"^(.*?)(x\d+(?:p\d+)?(?:f|DC)?|xp\d+(?:f|DC)?)_ASAP7_75t_(R|L|SL)$")


def split_master(master):
    match = MASTER.match(master)
    if match is None:
        return master, "", ""
    return match.groups()


def read_eco(path):
    added = set()
    if not path:
        return added
    for line in open(need(path)):
        words = line.split()
        if words and words[0] == "added":
            added.add(plain(words[1]))
    return added


# path class of one driver and one load through buffers
CLASS_ORDER = [
    "scan link (shift)",
    "top input port",
    "top output port",
    "partition to partition",
    "partition output into band",
    "band into partition input",
    "into SRAM",
    "band to band",
    "tie",
]


def endpoint_kind(instance, pin, direction, instances, masters, partition_master):
    if instance == "port":
        base = re.sub(r"\[\d+\]$", "", pin)
        if base.startswith("scan_in") or base.startswith("scan_out"):
            return "port_scan"
        return "port_in" if direction == "input" else "port_out"
    master = instances[instance]
    if master == partition_master:
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in ("scan_in", "scan_out"):
            return "partition_scan"
        return "partition_out" if direction == "OUTPUT" else "partition_in"
    if masters[master]["class"].startswith("BLOCK"):
        return "macro"
    if TIE.match(master):
        return "tie"
    if pin == "SI":
        return "scan_pin"
    return "cell"


def path_class(driver, load):
    if load in ("scan_pin", "partition_scan", "port_scan") or driver == "port_scan" and load != "cell":
        return "scan link (shift)"
    if driver == "tie":
        return "tie"
    if driver == "port_in":
        return "top input port"
    if load == "port_out":
        return "top output port"
    if driver == "partition_out" and load == "partition_in":
        return "partition to partition"
    if driver == "partition_out":
        return "partition output into band"
    if load == "partition_in":
        return "band into partition input"
    if load == "macro":
        return "into SRAM"
    return "band to band"


class Graph:
    def __init__(self, instances, nets, masters, partition_master):
        self.instances = instances
        self.masters = masters
        self.partition_master = partition_master
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.input_net = {}
        self.output_net = {}
        for net, pins in nets.items():
            for instance, pin, direction in pins:
                drives = direction == "input" if instance == "port" else direction == "OUTPUT"
                if drives:
                    self.driver[net] = (instance, pin, direction)
                else:
                    self.loads[net].append((instance, pin, direction))
                if instance != "port":
                    if direction == "OUTPUT":
                        self.output_net.setdefault(instance, net)
                    elif pin == "A":
                        self.input_net[instance] = net

    def is_buffer(self, instance):
        return instance != "port" and BUFFER.match(self.instances[instance]) is not None

    def kind(self, endpoint):
        return endpoint_kind(*endpoint, self.instances, self.masters, self.partition_master)

    def first_driver(self, buffer):
        seen = set()
        instance = buffer
        while True:
            seen.add(instance)
            net = self.input_net.get(instance)
            if net is None or net not in self.driver:
                raise Failure(f"{instance} has no driver on its input")
            endpoint = self.driver[net]
            instance = endpoint[0]
            if not self.is_buffer(instance) or instance in seen:
                return endpoint

    def last_loads(self, buffer):
        found = []
        queue = [buffer]
        seen = {buffer}
        while queue:
            instance = queue.pop()
            net = self.output_net.get(instance)
            for load in self.loads.get(net, []):
                if self.is_buffer(load[0]) and load[1] == "A":
                    if load[0] not in seen:
                        seen.add(load[0])
                        queue.append(load[0])
                else:
                    found.append(load)
        return found


def region(x, y, die, partitions):
    left = min(box[0] for box in partitions.values())
    right = max(box[2] for box in partitions.values())
    rows = sorted(partitions.items(), key=lambda item: item[1][1])
    if len(rows) != 4:
        raise Failure(f"expected four partitions, found {len(rows)}")
    band_low, band_high = rows[1][1][3], rows[2][1][1]
    for name, box in rows:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return "over a partition", name
    if band_low <= y <= band_high:
        return "band", ""
    nearest = min(rows, key=lambda item: 0 if item[1][1] <= y <= item[1][3] else min(abs(y - item[1][1]), abs(y - item[1][3])))[0]
    if x < left:
        return "west strip", nearest
    if x > right:
        return "east strip", nearest
    for (low_name, low_box), (high_name, high_box) in ((rows[0], rows[1]), (rows[2], rows[3])):
        if low_box[3] < y < high_box[1]:
            return "channel", f"{low_name}-{high_name}"
    if y < rows[0][1][1]:
        return "south strip", rows[0][0]
    return "north strip", rows[3][0]


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = math.floor(position)
    high = math.ceil(position)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def read_flow_hold(path):
    slacks = {}
    for line in open(need(path)):
        match = re.match(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(?: \((MET|VIOLATED)\))?\s*$", line)
        if match:
            name = plain(match.group(1))
            slack = float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
        elif line.strip() and not re.match(r"^(min_delay/hold group|Required|Endpoint|-+$|\[INFO )", line.strip()):
            raise Failure(f"{path}: unparsed line {line.strip()[:80]!r}")
    if not slacks:
        raise Failure(f"{path}: no endpoint")
    return slacks


def read_signoff_hold(path):
    slacks = {}
    for line in open(need(path)):
        if line.startswith("slack\tmin\t"):
            fields = line.rstrip("\n").split("\t")
            name = fields[5]
            slack = float(fields[4]) * 1000.0
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise Failure(f"{path}: no hold slack per endpoint")
    return slacks


def endpoint_group(name, instances, partition_master):
    if "/" not in name:
        return "output ports"
    instance, pin = name.rsplit("/", 1)
    master = instances.get(instance, "")
    if master == partition_master:
        return "partition inputs"
    if master.startswith("fakeram"):
        return "SRAM inputs"
    if pin == "SI":
        return "scan inputs (SI)"
    return "register data and control"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--synth", nargs="+", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--eco-cells", default="")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow-hold", nargs=2, metavar=("FUNC", "SHIFT"), required=True)
    parser.add_argument("--partition-master", default="iqc_group")
    parser.add_argument("--hold-window", type=float, default=50.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    ports, instances, nets = read_netlist(os.path.join(args.flow, "final.v"), masters)
    die, placement = read_placement(os.path.join(args.flow, "final.def"))
    power = read_power(os.path.join(args.signoff, "power", "instances.tsv"))
    eco_added = read_eco(args.eco_cells)
    synthesized = {}
    for path in args.synth:
        for name, master in read_instances(path).items():
            synthesized.setdefault(name, master)

    partitions = {}
    for name, master in instances.items():
        if master == args.partition_master:
            x, y, orient = placement[name]
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            partitions[name] = (x, y, x + width, y + height)

    graph = Graph(instances, nets, masters, args.partition_master)

    # one cause and one place per instance
    rows = []
    unclassified = []
    for name, master in sorted(instances.items()):
        kind = masters[master]["class"]
        if master == args.partition_master:
            cause = "partitions"
        elif kind.startswith("BLOCK"):
            cause = "SRAM macros"
        elif name in eco_added:
            cause = ECO_CAUSE
        elif name in synthesized:
            before = synthesized[name]
            if before == master:
                cause = "synthesized, unchanged"
            else:
                old_function, old_drive, old_flavor = split_master(before)
                new_function, new_drive, new_flavor = split_master(master)
                if old_function != new_function:
                    cause = "scan swap" if old_function.startswith("DFF") and new_function.startswith("SDF") else "function changed"
                    if old_flavor != new_flavor:
                        cause += ", threshold voltage changed"
                elif old_drive != new_drive and old_flavor != new_flavor:
                    cause = "resized, drive and threshold voltage"
                elif old_drive != new_drive:
                    cause = "resized, drive"
                else:
                    cause = "resized, threshold voltage"
        elif name.startswith("spare_"):
            cause = "spare cells and their tie cells"
        elif TIE.match(master):
            cause = "tie cells"
        else:
            cause = None
            for pattern, label in NAMED_CAUSES:
                if re.match(pattern, name):
                    cause = label
                    break
            if cause is None:
                unclassified.append((name, master))
                continue
        if cause in ("taps and end caps", "fillers and decaps") and not re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            unclassified.append((name, master))
            continue
        if name not in placement:
            raise Failure(f"{name} is in the netlist but not in the DEF")
        if name not in power:
            raise Failure(f"{name} has no line in the power table")
        x, y, orient = placement[name]
        width, height = masters[master]["size"]
        place, beside = ("", "") if kind.startswith("BLOCK") else region(x + width / 2, y + height / 2, die, partitions)
        rows.append({"name": name, "master": master, "cause": cause, "place": place, "beside": beside,
                     "area": width * height, "power": power[name], "path": ""})

    if unclassified:
        for name, master in unclassified[:20]:
            print(f"unclassified {name} {master}")
        raise Failure(f"{len(unclassified)} instances that no class takes, such as {unclassified[0][0]}")

    # repeaters by the nets they serve
    for row in rows:
        if row["cause"] not in ("design-rule repeaters", "port buffers"):
            continue
        driver = graph.first_driver(row["name"])
        driver_kind = graph.kind(driver)
        load_kinds = {graph.kind(load) for load in graph.last_loads(row["name"])}
        if driver[0] == "port" and driver[1] == "scan_en" or driver[0].startswith("scan_enable_"):
            label = "scan enable"
        elif driver[0] == "port" and driver[1].startswith("scan_in"):
            label = "scan_in runs"
        elif driver_kind == "tie":
            label = "behind tie cells"
        elif load_kinds & {"partition_in", "partition_scan"}:
            label = "into partition pins"
        elif driver_kind in ("partition_out", "partition_scan"):
            label = "from partition pins"
        elif driver_kind in ("port_in", "port_scan") or "port_out" in load_kinds or "port_scan" in load_kinds:
            label = "ports"
        else:
            label = "band nets"
        row["cause"] += f", {label}"

    # path class of every hold buffer, from its first driver and last loads through buffers
    multi = collections.Counter()
    by_name = {row["name"]: row for row in rows}
    for row in rows:
        if row["cause"] != "hold buffers" and not row["name"].startswith("eco_scan_hold_"):
            continue
        driver = graph.kind(graph.first_driver(row["name"]))
        classes = collections.Counter(path_class(driver, graph.kind(load)) for load in graph.last_loads(row["name"]))
        if not classes:
            raise Failure(f"hold buffer {row['name']} drives no load")
        best = max(classes.items(), key=lambda item: (item[1], -CLASS_ORDER.index(item[0])))[0]
        row["path"] = best
        if len(classes) > 1:
            multi[" + ".join(sorted(classes, key=CLASS_ORDER.index))] += 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "cells.tsv"), "w") as stream:
        stream.write("instance\tmaster\tcause\tpath_class\tplace\tbeside\tarea_um2\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for row in rows:
            stream.write("\t".join([row["name"], row["master"], row["cause"], row["path"], row["place"], row["beside"],
                                    f"{row['area']:.5f}"] + [f"{value:.6e}" for value in row["power"]]) + "\n")

    # top's cells as the threshold check counts them
    for row in rows:
        row["counted"] = not masters[row["master"]]["class"].startswith("BLOCK") and not re.match(r"^(TAPCELL|FILLER|DECAP)", row["master"])
    counted = [row for row in rows if row["counted"]]
    slvt_total = sum(1 for row in counted if row["master"].endswith("_SL"))

    def table(key, selection):
        groups = collections.OrderedDict()
        for row in selection:
            groups.setdefault(key(row), []).append(row)
        lines = []
        for label, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            places = collections.Counter(member["place"] + (f" ({member['beside']})" if member["beside"] else "") for member in members)
            slvt = sum(1 for member in members if member["master"].endswith("_SL") and member["counted"])
            totals = [sum(member["power"][index] for member in members) * 1e3 for index in range(4)]
            lines.append([label, len(members), sum(member["area"] for member in members), *totals, slvt,
                          100.0 * slvt / len(counted), places])
        return lines

    def write_table(stream, title, lines):
        stream.write(f"{title}\n")
        stream.write("class\tcount\tarea_um2\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tslvt\tslvt_pct_of_top\tplaces\n")
        for label, count, area, internal, switching, leakage, total, slvt, share, places in lines:
            place_text = ", ".join(f"{place} {count}" for place, count in places.most_common())
            stream.write(f"{label}\t{count}\t{area:.3f}\t{internal:.4f}\t{switching:.4f}\t{leakage:.5f}\t{total:.4f}\t{slvt}\t{share:.2f}\t{place_text}\n")
        stream.write("\n")

    hold_rows = [row for row in rows if row["path"]]
    with open(os.path.join(args.out, "summary.tsv"), "w") as stream:
        write_table(stream, "cells by cause", table(lambda row: row["cause"], rows))
        write_table(stream, "hold buffers by path class", table(lambda row: row["path"], hold_rows))
        write_table(stream, "hold buffers by place", table(lambda row: row["place"], hold_rows))
        write_table(stream, "hold buffers by path class and place",
                    table(lambda row: f"{row['path']} / {row['place']}", hold_rows))
        added = [row for row in rows if row["cause"] not in ("synthesized, unchanged", "partitions", "SRAM macros")]
        write_table(stream, "added and changed cells by place", table(lambda row: row["place"], added))
        write_table(stream, "added and changed cells by place and partition",
                    table(lambda row: f"{row['place']} {row['beside']}".strip(), added))
        stream.write("hold buffers serving several path classes (counted once, under the class of most of their last loads)\n")
        for label, count in multi.most_common():
            stream.write(f"{label}\t{count}\n")
        stream.write("\n")
        total_power = [sum(row["power"][index] for row in rows) * 1e3 for index in range(4)]
        cell_area = sum(row["area"] for row in counted) + sum(row["area"] for row in rows if re.match(r"^TAPCELL", row["master"]))
        stream.write(f"instances\t{len(rows)}\n")
        stream.write(f"top cells as the threshold check counts them\t{len(counted)}\n")
        stream.write(f"SLVT cells\t{slvt_total}\t{100.0 * slvt_total / len(counted):.2f}%\n")
        stream.write(f"standard cell area without fillers and decaps, taps included, um2\t{cell_area:.3f}\n")
        stream.write(f"standard cell area without fillers, decaps and taps, um2\t{sum(row['area'] for row in counted):.3f}\n")
        stream.write("power of every line, mW (internal, switching, leakage, total)\t" + "\t".join(f"{value:.3f}" for value in total_power) + "\n")
        removed = [name for name in synthesized if name not in instances]
        stream.write(f"synthesized cells no longer in the layout\t{len(removed)}\n")

    # routed hold slack at FF, flow against sign-off, endpoint by endpoint
    with open(os.path.join(args.out, "hold_difference.tsv"), "w") as stream:
        stream.write("mode\tgroup\tcount\tunmatched\tmin_ps\tp5_ps\tmedian_ps\tp95_ps\tmax_ps\n")
        worst_lines = []
        for mode, flow_path in zip(("func", "shift"), args.flow_hold):
            flow = read_flow_hold(flow_path)
            signoff = read_signoff_hold(os.path.join(args.signoff, "timing", mode, "FF", "sta.tsv"))
            window = {name: slack for name, slack in signoff.items() if slack < args.hold_window}
            matched = {name: flow[name] - slack for name, slack in window.items() if name in flow}
            unmatched = len(window) - len(matched)
            if not matched:
                raise Failure(f"{mode}: no endpoint under {args.hold_window} ps matched between flow and sign-off")
            groups = collections.defaultdict(dict)
            for name, difference in matched.items():
                groups["all"][name] = difference
                groups[endpoint_group(name, instances, args.partition_master)][name] = difference
            for group, differences in sorted(groups.items(), key=lambda item: -len(item[1])):
                values = list(differences.values())
                stream.write(f"{mode}\t{group}\t{len(values)}\t{unmatched if group == 'all' else ''}\t{min(values):.2f}\t"
                             f"{percentile(values, 0.05):.2f}\t{percentile(values, 0.5):.2f}\t{percentile(values, 0.95):.2f}\t{max(values):.2f}\n")
            for name, difference in sorted(matched.items(), key=lambda item: -item[1])[:15]:
                worst_lines.append(f"{mode}\t{name}\t{flow[name]:.2f}\t{signoff[name]:.2f}\t{difference:.2f}")
        stream.write("\nmode\tendpoint\tflow_ps\tsignoff_ps\tflow_minus_signoff_ps\n")
        stream.write("\n".join(worst_lines) + "\n")

    print(f"classify: {len(rows)} instances, {len(hold_rows)} hold buffers, SLVT {100.0 * slvt_total / len(counted):.2f}% "
          f"of {len(counted)} cells, results in {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"FAIL classify: {failure}")
        sys.exit(1)
