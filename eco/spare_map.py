#!/usr/bin/env python3
"""Metal-only ECO: the patch's logic as a cone for mapping onto the spare masters, and the mapped gates on free spares."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import find_patch  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
FLOP_MASTER = "SDFHx1_ASAP7_75t_R"
GATE_MASTERS = ("INVx1", "BUFx2", "NAND2x1", "NOR2x1", "AOI22x1", "OAI22x1", "NAND3x1", "NOR3x1", "XOR2x2")


def fail(message):
    sys.exit(f"spare_map: {message}")


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{what} {path}: {error}")


def plain(name):
    return name.replace("\\", "")


# Cone
# The patch's combinational cells as continuous assignments of their
# Liberty functions, between ports that stand for nets of the base and the
# new registers' outputs (inputs) and the nets that registers read
# (outputs), so that synthesis can map them anew.
def write_cone(args):
    patch = load(args.patch, "patch")
    cells = patch["cells"]
    masters = {entry["master"] for entry in cells}
    library = find_patch.read_liberty(args.liberty_dir, masters, []) if masters else {}

    driven = {}
    read = []
    for entry in cells:
        cell = library[entry["master"]]
        outputs = [pin for pin in entry["pins"] if cell.pins[pin].direction == "output"]
        if len(outputs) != 1:
            fail(f"cell {entry['name']} ({entry['master']}) has {len(outputs)} connected outputs")
        driven[entry["pins"][outputs[0]]] = (entry, outputs[0])
        read += [net for pin, net in entry["pins"].items() if pin != outputs[0]]
    wanted = [entry["pins"]["D"] for entry in patch["registers"]] + [entry["to"] for entry in patch["reconnect"]]

    inputs = sorted({net for net in read + wanted if net not in driven})
    register_qn = {entry["pins"]["QN"] for entry in patch["registers"]}
    outputs = sorted(set(wanted))
    names = {}
    for index, net in enumerate(inputs):
        names[net] = f"in_{index}"
    for index, net in enumerate(outputs):
        if net in names:
            names[net + " out"] = f"out_{index}"
        else:
            names[net] = f"out_{index}"
    for index, net in enumerate(sorted(set(driven) - set(outputs))):
        names[net] = f"wire_{index}"

    lines = ["// Cone of the patch, written by eco/spare_map.py from " + os.path.basename(args.patch),
             "module cone (" + ", ".join([names[net] for net in inputs] + [names.get(net + " out", names[net]) for net in outputs]) + ");"]
    lines += [f"  input {names[net]};" for net in inputs]
    lines += [f"  output {names.get(net + ' out', names[net])};" for net in outputs]
    lines += [f"  wire {name};" for net, name in sorted(names.items(), key=lambda item: item[1]) if name.startswith("wire_")]
    for net, (entry, output) in sorted(driven.items(), key=lambda item: item[1][0]["name"]):
        function = library[entry["master"]].pins[output].function
        expression = find_patch.verilog_expr(function.node, lambda pin: names[entry["pins"][pin]])
        lines.append(f"  assign {names[net]} = {expression};")
    for net in outputs:
        if net + " out" in names:
            lines.append(f"  assign {names[net + ' out']} = {names[net]};")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.ports, "w") as handle:
        json.dump({"inputs": {names[net]: net for net in inputs},
                   "outputs": {names.get(net + " out", names[net]): net for net in outputs}}, handle, indent=1)
    with open(args.nets, "w") as handle:
        handle.write("".join(f"{net}\n" for net in inputs if net not in register_qn))
    print(f"spare_map: cone of {len(cells)} cells, {len(inputs)} inputs, {len(outputs)} outputs")


# Constraints of the mapping
# Each input arrives as late as its driver does on the base, counted from
# the clock at a spare flop, and each output must settle by the setup time,
# the uncertainty and an allowance for the wires between clusters ahead of
# the next edge. The new registers' outputs start at the clock.
def write_sdc(args):
    ports = load(args.ports, "cone ports")
    arrivals, clock = {}, None
    try:
        with open(args.arrivals) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) == 2 and fields[0] == "clock":
                    clock = float(fields[1])
                elif len(fields) == 3 and fields[0] == "net":
                    arrivals[fields[1]] = float(fields[2])
                elif fields:
                    fail(f"{args.arrivals} line {number} not understood")
    except (OSError, ValueError) as error:
        fail(f"{args.arrivals}: {error}")
    if clock is None:
        fail(f"{args.arrivals}: no clock arrival")
    lines = [f"# Generated by eco/spare_map.py from {os.path.basename(args.arrivals)}",
             f"create_clock -name clk -period {args.period}"]
    for port, net in sorted(ports["inputs"].items()):
        if net in arrivals:
            delay = max(0.0, arrivals[net] - clock)
        else:
            delay = args.register_delay
        lines.append(f"set_input_delay -clock clk {delay:.1f} [get_ports {port}]")
    lines.append(f"set_output_delay -clock clk {args.setup + args.wire_allowance:.1f} [all_outputs]")
    missing = [net for net in ports["inputs"].values() if net not in arrivals and not net.startswith("eco2_")]
    if missing:
        fail(f"no arrival for {len(missing)} base nets, such as {missing[0]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare_map: constraints of the cone, {len(ports['inputs'])} input delays, clock at the spares {clock:.1f} ps")


# Base layout
def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"DEF {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        fail(f"DEF {path}: no UNITS, COMPONENTS or NETS section")
    dbu = int(units.group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.S | re.M):
        spot = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        if spot:
            places[plain(match.group(1))] = (match.group(2), int(spot.group(1)) / dbu, int(spot.group(2)) / dbu)
    pins = defaultdict(list)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets.group(1), re.S | re.M):
        head = match.group(2).split("+", 1)[0]
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            pins[plain(match.group(1))].append((plain(inst), pin))
    return places, pins


def read_mapped(path, ports):
    netlist = find_patch.read_verilog(path)
    if netlist.assigns:
        fail(f"{path}: the mapped cone has assignments; only cells can go on spares")
    gates = []
    for name, master, pins, _ in netlist.instances:
        base = master.replace("_ASAP7_75t_R", "")
        if base not in GATE_MASTERS or not master.endswith("_ASAP7_75t_R"):
            fail(f"{path}: {name} is a {master}, which no spare cluster holds")
        connection = {}
        for pin, bits in pins.items():
            if len(bits) != 1:
                fail(f"{path}: {name}/{pin} is not one bit")
            key = netlist.net_key[bits[0]]
            if bits[0] < 2:
                fail(f"{path}: {name}/{pin} is tied to a constant")
            label = key[0] if key[1] is None else f"{key[0]}[{key[1]}]"
            connection[pin] = label
        gates.append({"name": name, "master": master, "pins": connection})
    return gates


# Assignment
# A gate may land on a spare of another master wired to do its job: a NOR2
# on an AOI22 or a NOR3 with inputs doubled, a NAND2 on an OAI22 or a NAND3,
# an inverter on a NAND2 or NOR2 with its inputs joined. Each pin map takes
# the spare's pins from the gate's.
SUBSTITUTES = {
    "NOR2x1": [("NOR2x1", {"A": "A", "B": "B"}), ("AOI22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}),
               ("NOR3x1", {"A": "A", "B": "B", "C": "B"})],
    "NAND2x1": [("NAND2x1", {"A": "A", "B": "B"}), ("OAI22x1", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"}),
                ("NAND3x1", {"A": "A", "B": "B", "C": "B"})],
    "INVx1": [("INVx1", {"A": "A"}), ("NAND2x1", {"A": "A", "B": "A"}), ("NOR2x1", {"A": "A", "B": "A"})],
}
# A gate with no spare of its own kind within reach is split into gates
# that the clusters hold more of (inner nets in lower case).
SPLITS = {
    "OAI22x1": [("NOR2x1", {"A": "A1", "B": "A2", "Y": "n1"}), ("NOR2x1", {"A": "B1", "B": "B2", "Y": "n2"}),
                ("NOR2x1", {"A": "n1", "B": "n2", "Y": "n3"}), ("INVx1", {"A": "n3", "Y": "Y"})],
    "AOI22x1": [("NAND2x1", {"A": "A1", "B": "A2", "Y": "n1"}), ("NAND2x1", {"A": "B1", "B": "B2", "Y": "n2"}),
                ("NAND2x1", {"A": "n1", "B": "n2", "Y": "n3"}), ("INVx1", {"A": "n3", "Y": "Y"})],
    "NAND3x1": [("NAND2x1", {"A": "A", "B": "B", "Y": "n1"}), ("INVx1", {"A": "n1", "Y": "n2"}),
                ("NAND2x1", {"A": "n2", "B": "C", "Y": "Y"})],
    "NOR3x1": [("NOR2x1", {"A": "A", "B": "B", "Y": "n1"}), ("INVx1", {"A": "n1", "Y": "n2"}),
               ("NOR2x1", {"A": "n2", "B": "C", "Y": "Y"})],
}
SUFFIX = "_ASAP7_75t_R"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
# Extra distance that a substitute spare must save, in um, so that the
# clusters' AOI22, OAI22 and three-input gates are not spent on two-input
# work that a spare of the gate's own kind nearby could do
SUBSTITUTE_PENALTY = 3.0


def short(master):
    return master.replace(SUFFIX, "")


# Each new register takes a free spare flop by the base cells that its cones
# reach, then each mapped gate a free spare near the mean place of what it
# connects to, the open gates having relaxed around what is settled. A gate
# that reads base nets must find a spare within reach, or it is split, so
# that no base driver gains a long wire. Last, nets that run farther than a
# gate can drive get spare buffers along the way.
def assign(args):
    patch = load(args.patch, "patch")
    ports = load(args.ports, "cone ports")
    places, pins = read_def(args.base_def)
    gates = read_mapped(args.mapped, ports)

    free = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if match and match.group(2) != "tie":
            free[short(master)].append((name, x, y))
    for master in free:
        free[master].sort()

    # Nets of the revision: cone ports stand for base nets and the new
    # registers' outputs; inner wires become new nets.
    register_qn = {entry["pins"]["QN"] for entry in patch["registers"]}

    def revision_net(label):
        if label in ports["inputs"]:
            return ports["inputs"][label]
        if label in ports["outputs"]:
            return ports["outputs"][label]
        return f"metal_{label.strip('_')}"

    reconnected = defaultdict(list)
    for entry in patch["reconnect"]:
        reconnected[entry["to"]].append(plain(entry["instance"]))
    base_inputs = set(ports["inputs"].values()) - register_qn

    # A base net is reached at its driver, or at the driver of a net below
    # it through buffers, which carries the same value: a reset or decode
    # net with a buffer tree is tapped where the tree passes the gate.
    def driver_of(net):
        for inst, pin in pins.get(plain(net), []):
            if pin in OUTPUT_PINS and inst in places:
                return places[inst][1:]
        return None

    family = {}

    def taps(net):
        if net not in family:
            found, queue = [], [plain(net)]
            while queue and len(found) < 400:
                current = queue.pop()
                spot = driver_of(current)
                if spot:
                    found.append((current, spot))
                for inst, pin in pins.get(current, []):
                    if pin == "A" and inst in places and places[inst][0].startswith("BUF"):
                        below = [other for other, on in output_net.get(inst, [])]
                        queue += below
            family[net] = found
        return family[net]

    output_net = defaultdict(list)
    for name, on in pins.items():
        for inst, pin in on:
            if pin in OUTPUT_PINS:
                output_net[inst].append((name, pin))

    def tap(net, spot):
        found = taps(net)
        if not found:
            return None
        return min(found, key=lambda item: (math.dist(item[1], spot), item[0]))

    def fixed_points(net, spot=None):
        points = []
        if net in base_inputs:
            found = tap(net, spot) if spot else (taps(net)[:1] or [None])[0]
            if found:
                points.append(found[1])
        points += [(places[inst][1], places[inst][2]) for inst in reconnected.get(net, []) if inst in places]
        return points

    nodes = {}
    for entry in patch["registers"]:
        nodes["reg:" + entry["name"]] = {"kind": "flop", "master": "SDFHx1", "entry": entry,
                                         "pins": {"D": entry["pins"]["D"]}, "output": entry["pins"]["QN"]}
    for gate in gates:
        connection = {pin: revision_net(label) for pin, label in gate["pins"].items()}
        nodes["gate:" + gate["name"]] = {"kind": "gate", "master": short(gate["master"]), "name": gate["name"],
                                         "pins": {pin: net for pin, net in connection.items() if pin != "Y"},
                                         "output": connection["Y"]}
    members = defaultdict(set)

    def index(key):
        node = nodes[key]
        for net in list(node["pins"].values()) + [node["output"]]:
            members[net].add(key)

    for key in nodes:
        index(key)

    def nets_of(key):
        node = nodes[key]
        return list(node["pins"].values()) + [node["output"]]

    # New registers' outputs pull little: their long runs are register to
    # register and are buffered below. Base nets pull hard, so that a base
    # driver gains a short wire and the new nets, which spares drive and
    # buffers can help, take the distance.
    def weight(net):
        return 0.2 if net in register_qn else 1.0

    position, chosen = {}, {}

    def mean(points):
        total = sum(w for _, _, w in points)
        return (sum(x * w for x, _, w in points) / total, sum(y * w for _, y, w in points) / total)

    def cone_points(key):
        points, seen, queue, done = [], {key}, list(nodes[key]["pins"].values()), set()
        while queue:
            net = queue.pop()
            if net in done:
                continue
            done.add(net)
            points += [(x, y, 1.0) for x, y in fixed_points(net)]
            for other in members[net]:
                if other not in seen and nodes[other]["kind"] == "gate":
                    seen.add(other)
                    queue += nets_of(other)
        return points

    def target(key):
        points = []
        here = chosen[key][1:] if key in chosen else position.get(key, middle)
        for net in nets_of(key):
            points += [(x, y, weight(net) * (args.tap_weight if net in base_inputs else 1.0))
                       for x, y in fixed_points(net, here)]
            points += [((chosen[other][1:] if other in chosen else position[other]) + (weight(net),))
                       for other in members[net] if other != key and (other in chosen or other in position)]
        return mean(points) if points else position.get(key, middle)

    everything = [spot for key in nodes for net in nets_of(key) if net in base_inputs for _, spot in taps(net)[:1]]
    everything += [places[inst][1:] for insts in reconnected.values() for inst in insts if inst in places]
    if not everything:
        fail("the patch connects to no base cell")
    middle = (sum(x for x, _ in everything) / len(everything), sum(y for _, y in everything) / len(everything))

    def relax(rounds):
        for _ in range(rounds):
            for key in nodes:
                if key not in chosen:
                    position[key] = target(key)

    # Cheapest free spare for a master, its own kind first by a margin; with
    # base nets given, only a spare within reach of a tap of each.
    def nearest(master, spot, base_nets=()):
        options = []
        for kind, pin_map in SUBSTITUTES.get(master, [(master, None)]):
            penalty = 0.0 if kind == master else SUBSTITUTE_PENALTY
            for item in free.get(kind, []):
                options.append((math.dist(item[1:], spot) + penalty, item[0], item, kind, pin_map))
        options.sort(key=lambda option: option[:2])
        for cost, _, item, kind, pin_map in options:
            if all(math.dist(tap(net, item[1:])[1], item[1:]) <= args.reach for net in base_nets if taps(net)):
                return (cost, item, kind, pin_map)
        return None

    def take(key, item, kind, pin_map):
        free[kind].remove(item)
        node = nodes[key]
        node["spare"], node["spare_master"] = item[0], kind
        node["spare_pins"] = ({pin: node["pins"][source] for pin, source in pin_map.items()} if pin_map
                              else dict(node["pins"]))
        chosen[key] = item

    # Base-layer revision: a new cell of the gate's master on free sites
    # near the spot, which the apply step finds by query of the rows.
    new_cells = []

    def add_new(key, master, spot, reason, net=None):
        if not args.new_cells:
            fail(f"no free spare for {key} ({master}) and new cells are not allowed")
        if len(new_cells) >= args.max_new:
            fail(f"{key} would be new cell {len(new_cells) + 1}, over the budget of {args.max_new}")
        name = f"{args.new_prefix}{len(new_cells):02d}"
        node = nodes[key]
        node["spare"], node["spare_master"], node["new"] = name, master, True
        node["spare_pins"] = dict(node["pins"])
        chosen[key] = (name, spot[0], spot[1])
        new_cells.append({"name": name, "master": master + SUFFIX, "reason": reason, "net": net, "key": key})

    # Centre of the smallest circle round the taps of the base nets that a
    # gate reads (nearest the given spot), so that the farthest tap is as
    # near as it can be
    def tap_centre(key, spot):
        points = sorted({tap(net, spot)[1] for net in nodes[key]["pins"].values() if net in base_inputs and taps(net)})
        if not points:
            return spot
        candidates = [points[0]]
        for first in range(len(points)):
            for second in range(first + 1, len(points)):
                (ax, ay), (bx, by) = points[first], points[second]
                candidates.append(((ax + bx) / 2, (ay + by) / 2))
                for third in range(second + 1, len(points)):
                    cx, cy = points[third]
                    determinant = 2 * (ax * (by - cy) + bx * (cy - ay) + cx * (ay - by))
                    if abs(determinant) > 1e-9:
                        ux = ((ax * ax + ay * ay) * (by - cy) + (bx * bx + by * by) * (cy - ay)
                              + (cx * cx + cy * cy) * (ay - by)) / determinant
                        uy = ((ax * ax + ay * ay) * (cx - bx) + (bx * bx + by * by) * (ax - cx)
                              + (cx * cx + cy * cy) * (bx - ax)) / determinant
                        candidates.append((ux, uy))
        return min(candidates, key=lambda centre: (max(math.dist(centre, point) for point in points), centre))

    # A flop drives weakly, so the buffer of its own cluster is kept for the
    # start of its run.
    reserved = {}
    for key in sorted(key for key in nodes if nodes[key]["kind"] == "flop"):
        points = cone_points(key)
        spot = mean(points) if points else middle
        found = nearest("SDFHx1", spot)
        if not found:
            fail(f"no free spare flop left for {key}")
        take(key, found[1], found[2], None)
        own = SPARE.match(found[1][0]).group(1)
        for item in free.get("BUFx2", []):
            if item[0] == f"spare_{own}_buf":
                free["BUFx2"].remove(item)
                reserved[key] = item
                break
    relax(100)

    def settled(key):
        known = total = 0
        for net in nets_of(key):
            fixed = len(fixed_points(net))
            known += fixed + sum(1 for other in members[net] if other in chosen and other != key)
            total += fixed + len(members[net]) - 1
        return known / max(1, total)

    splits = 0
    while len(chosen) < len(nodes):
        key = max((key for key in nodes if key not in chosen), key=lambda key: (settled(key), key))
        node = nodes[key]
        spot = target(key)
        found = nearest(node["master"], spot)
        reads_base = any(net in base_inputs for net in node["pins"].values())
        if args.new_cells and found is not None and reads_base:
            # A term gate must stand beside the counters that it reads.
            spare_spot = found[1][1:]
            if any(math.dist(tap(net, spare_spot)[1], spare_spot) > args.new_reach
                   for net in node["pins"].values() if net in base_inputs and taps(net)):
                found = None
        if args.new_cells and (found is None or (reads_base and found[0] > args.reach)):
            where = tap_centre(key, spot) if reads_base else spot
            reason = (f"{node['master']} term beside the base nets it reads; no spare of its kind or a substitute "
                      f"within {args.new_reach:g} um of their taps" if reads_base else
                      f"{node['master']} with no free spare of its kind or a substitute left")
            add_new(key, node["master"], where, reason)
            relax(10)
            continue
        if (found is None or (reads_base and found[0] > args.reach)) and node["master"] in SPLITS:
            # Split the gate; its parts take its place in the cone.
            for net in nets_of(key):
                members[net].discard(key)
            inner = {}
            for part, (master, pin_map) in enumerate(SPLITS[node["master"]]):
                part_pins = {}
                for pin, source in pin_map.items():
                    if source in node["pins"]:
                        net = node["pins"][source]
                    elif source == "Y":
                        net = node["output"]
                    else:
                        net = inner.setdefault(source, f"{node['output']}_{source}")
                    part_pins[pin] = net
                part_key = f"{key}_{part}"
                nodes[part_key] = {"kind": "gate", "master": master, "name": f"{node['name']}_{part}",
                                   "pins": {pin: net for pin, net in part_pins.items() if pin != "Y"},
                                   "output": part_pins["Y"]}
                index(part_key)
                position[part_key] = spot
            del nodes[key]
            position.pop(key, None)
            splits += 1
            relax(10)
            continue
        if found is None:
            fail(f"no free spare for {key} ({node['master']})")
        take(key, found[1], found[2], found[3])
        relax(10)

    # Base nets as tapped nearest each chosen spare
    tapped = 0
    for key in chosen:
        node = nodes[key]
        for pin, net in node["spare_pins"].items():
            if net in base_inputs:
                found = tap(net, chosen[key][1:])
                if found and found[0] != plain(net):
                    node["spare_pins"][pin] = found[0]
                    tapped += 1

    # Buffers on long runs
    # A net whose driver lies farther than the limit from a load gets spare
    # buffers, one for each limit's length, on the line to the mean of its
    # far loads; the near loads stay on the driver.
    def place_of(key):
        return chosen[key][1:]

    def run_length(net):
        drivers = [key for key in members[net] if nodes[key]["output"] == net]
        if len(drivers) != 1:
            return 0.0
        ends = [place_of(key) for key in members[net] if key != drivers[0] and key in chosen]
        ends += [places[inst][1:] for inst in reconnected.get(net, []) if inst in places]
        return max((math.dist(place_of(drivers[0]), end) for end in ends), default=0.0)

    # The longest runs first, since buffers run short where the clusters
    # are busy.
    def buffer_runs(nets):
        added = 0
        for net in sorted(nets, key=lambda net: (-run_length(net), net)):
            drivers = [key for key in members[net] if nodes[key]["output"] == net]
            if len(drivers) != 1:
                continue
            driver = drivers[0]
            start = place_of(driver)
            first = args.drive_um if nodes[driver]["master"] == "BUFx2" else args.weak_drive_um
            loads = [(key, pin) for key in sorted(members[net]) if key != driver
                     for pin, value in nodes[key]["spare_pins"].items() if value == net]
            far_points = [(key, pin) for key, pin in loads if math.dist(place_of(key), start) > first]
            far_points += [(inst, "fixed") for inst in reconnected.get(net, [])
                           if inst in places and math.dist(places[inst][1:], start) > first]
            if not far_points:
                continue
            spots = [place_of(key) if pin != "fixed" else places[key][1:] for key, pin in far_points]
            end = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
            length = math.dist(start, end)
            stages = 1 + int(max(0.0, length - first - args.drive_um) // args.drive_um)
            previous = net
            for stage in range(1, stages + 1):
                share = min(0.95, (first * 0.8 + (stage - 1) * args.drive_um) / length) if length else 0.0
                spot = (start[0] + share * (end[0] - start[0]), start[1] + share * (end[1] - start[1]))
                found = nearest("BUFx2", spot)
                if stage == 1 and driver in reserved:
                    free["BUFx2"].append(reserved.pop(driver))
                    found = (0.0, free["BUFx2"][-1], "BUFx2", None)
                key = f"buf:{net}:{stage}"
                out = f"{net}_b{stage}"
                if not found or found[0] > args.buffer_reach:
                    if not args.new_cells:
                        print(f"spare_map: no spare buffer within {args.buffer_reach} um of stage {stage} of {net}")
                        continue
                    nodes[key] = {"kind": "gate", "master": args.new_buffer, "name": key, "pins": {"A": previous},
                                  "output": out}
                    add_new(key, args.new_buffer, spot, f"stage {stage} of the {length:.0f} um run of {{net}}; "
                            f"no free spare buffer within {args.buffer_reach:g} um", net)
                    previous = out
                    added += 1
                    continue
                nodes[key] = {"kind": "gate", "master": "BUFx2", "name": key, "pins": {"A": previous}, "output": out}
                take(key, found[1], "BUFx2", None)
                previous = out
                added += 1
            # The far loads move to the last buffer's output.
            for key, pin in far_points:
                if pin == "fixed":
                    continue
                nodes[key]["spare_pins"][pin] = previous
            for entry in patch["reconnect"]:
                if entry["to"] == net and plain(entry["instance"]) in [key for key, pin in far_points if pin == "fixed"]:
                    entry["to_buffered"] = previous
        return added

    # Register outputs first: their runs to the table engine are the long
    # register-to-register paths that the buffers are for. Then the taps of
    # base nets, then the other runs.
    register_nets = [node["output"] for node in nodes.values() if node["kind"] == "flop"]
    buffers = buffer_runs(register_nets)
    for item in reserved.values():
        free["BUFx2"].append(item)
    free["BUFx2"].sort()
    # Buffers at base taps
    # A base net whose tap lies beyond reach of a spare that reads it gets a
    # spare buffer beside the tap, which drives the far pins, so that the
    # base driver gains only a short wire.
    isolated = 0
    far_reads = defaultdict(list)
    for key in list(chosen):
        node = nodes[key]
        for pin, net in node["spare_pins"].items():
            driven_here = any(nodes[other]["output"] == net for other in members.get(net, ()) if other in nodes)
            if plain(net) in pins and not driven_here and node["kind"] == "gate":
                found = taps(net) and tap(net, chosen[key][1:])
                if found and math.dist(found[1], chosen[key][1:]) > args.isolate_um:
                    far_reads[(found[0], found[1])].append((key, pin))
    if args.new_cells:
        # A base net that feeds several new gates gets one buffer beside its
        # tap for all of them (the STATUS decode net and its four new loads).
        loads = defaultdict(list)
        for key in list(chosen):
            node = nodes[key]
            for pin, net in node["spare_pins"].items():
                if plain(net) in pins and node["kind"] == "gate" and taps(net):
                    loads[net].append((key, pin))
        for net, reads in loads.items():
            if len(reads) >= args.group_loads:
                found = tap(net, place_of(reads[0][0]))
                for group in far_reads.values():
                    group[:] = [read for read in group if read not in reads]
                far_reads[(found[0], found[1])] = list(reads)
    for (net, spot), reads in sorted(far_reads.items()):
        found = nearest("BUFx2", spot)
        if args.new_cells and (not found or found[0] > args.isolate_um):
            key = f"iso:{net}"
            out = f"metal_iso_{isolated}"
            nodes[key] = {"kind": "gate", "master": args.new_buffer, "name": key, "pins": {"A": net}, "output": out}
            add_new(key, args.new_buffer, spot, f"buffer at the tap of {{net}} for {len(reads)} new loads "
                    f"up to {max(math.dist(spot, place_of(reader)) for reader, _ in reads):.1f} um away; "
                    f"no free spare buffer within {args.isolate_um:g} um", net)
            members[out] = {key} | {reader for reader, _ in reads}
            for reader, pin in reads:
                nodes[reader]["spare_pins"][pin] = out
            isolated += 1
            continue
        if not found or found[0] > args.reach:
            # No buffer near: each far reader moves to a free spare of its
            # own kind beside the tap, if there is one.
            moved = 0
            for reader, _ in reads:
                kind = nodes[reader]["spare_master"]
                options = sorted((math.dist(item[1:], spot), item[0], item) for item in free.get(kind, []))
                if options and options[0][0] <= args.isolate_um:
                    free[kind].append(chosen[reader])
                    free[kind].remove(options[0][2])
                    chosen[reader] = options[0][2]
                    nodes[reader]["spare"] = options[0][2][0]
                    moved += 1
            print(f"spare_map: no spare buffer within reach of the tap of {net}; {moved} of {len(reads)} far pins "
                  f"moved beside it")
            continue
        key = f"iso:{net}"
        out = f"metal_iso_{isolated}"
        nodes[key] = {"kind": "gate", "master": "BUFx2", "name": key, "pins": {"A": net}, "output": out}
        take(key, found[1], "BUFx2", None)
        members[out] = {key} | {reader for reader, _ in reads}
        for reader, pin in reads:
            nodes[reader]["spare_pins"][pin] = out
        isolated += 1

    buffers += buffer_runs([net for net in members if net not in register_nets])

    # The new registers' outputs are the spare flops' own QN nets, which the
    # scan chains already use.
    qn_net = {}
    for key, node in nodes.items():
        if node["kind"] == "flop":
            own = [net for net, on in pins.items() if (node["spare"], "QN") in on]
            if len(own) != 1:
                fail(f"{node['spare']}: its QN is on {len(own)} nets in the base")
            qn_net[node["output"]] = own[0]

    def final(net):
        for register, spare_net in qn_net.items():
            if net == register:
                return spare_net
            if net.startswith(register + "_b"):
                return spare_net + net[len(register):]
        if plain(net) in pins:
            return net
        return args.net_prefix + re.sub(r"^(eco2_|metal_)", "", net)

    uses, additions = [], []
    for key in chosen:
        node = nodes[key]
        if node.get("new"):
            entry = next(entry for entry in new_cells if entry["key"] == key)
            connection = {pin: final(net) for pin, net in node["spare_pins"].items()}
            connection["Y"] = final(node["output"])
            additions.append({"name": node["spare"], "master": entry["master"], "at": list(chosen[key][1:]),
                              "pins": connection, "gate": node["name"],
                              "reason": entry["reason"].format(net=final(entry["net"]) if entry["net"] else "")})
            continue
        connection = {pin: final(net) for pin, net in node["spare_pins"].items()}
        if node["kind"] == "gate":
            connection["Y"] = final(node["output"])
        use = {"spare": node["spare"], "master": node["spare_master"] + SUFFIX, "at": list(chosen[key][1:]),
               "pins": connection}
        if node["kind"] == "flop":
            use["register"] = node["entry"]["synth_name"]
        else:
            use["gate"] = node["name"]
            use["as"] = node["master"] + SUFFIX
        uses.append(use)
    reconnect = [{"instance": plain(entry["instance"]), "pin": entry["pin"], "from": entry["from"],
                  "to": final(entry.get("to_buffered", entry["to"]))} for entry in patch["reconnect"]]

    # The registers under the spares' names and the synthesis's, as the
    # renaming for the equivalence check reads them
    registers = [{"name": use["spare"], "synth_name": use["register"]} for use in uses if "register" in use]
    result = {"generator": "eco/spare_map.py", "patch": args.patch, "base_def": args.base_def, "registers": registers,
              "uses": uses,
              "reconnect": reconnect, "splits": splits, "buffers": buffers}
    if args.new_cells:
        result.update({"new_cells": additions, "removed": []})
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by eco/spare_map.py from {os.path.basename(args.out)}\n")
        for use in uses:
            pairs = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(use["pins"].items()))
            handle.write(f"metal_use {{{use['spare']}}} {{{pairs}}}\n")
        for cell in additions:
            pairs = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(cell["pins"].items()))
            handle.write(f"metal_add {{{cell['name']}}} {{{cell['master']}}} {{{cell['at'][0]:.3f} {cell['at'][1]:.3f}}} "
                         f"{{{pairs}}}\n")
        for entry in reconnect:
            handle.write(f"metal_reconnect {{{entry['instance']}}} {{{entry['pin']}}} {{{entry['from']}}} {{{entry['to']}}}\n")

    counts = defaultdict(int)
    for use in uses:
        counts[short(use["master"])] += 1
    print(f"spare_map: {len(uses)} spares used ({', '.join(f'{n} {m}' for m, n in sorted(counts.items()))}), "
          f"{splits} gates split, {isolated} buffers at base taps, {buffers} buffers on long runs, "
          f"{tapped} pins on buffered copies of base nets" + (f", {len(additions)} new cells" if args.new_cells else ""))
    for use in uses:
        what = use.get("register") or f"{use['gate']} as {short(use['as'])}"
        print(f"spare_map:   {use['spare']:18} {short(use['master']):8} at ({use['at'][0]:6.1f}, {use['at'][1]:6.1f}) for {what}")
    for cell in additions:
        print(f"spare_map:   {cell['name']:18} {short(cell['master']):8} at ({cell['at'][0]:6.1f}, {cell['at'][1]:6.1f}) new: "
              f"{cell['reason']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cone = commands.add_parser("cone", help="the patch's cells as a cone module")
    cone.add_argument("--patch", required=True)
    cone.add_argument("--liberty-dir", required=True)
    cone.add_argument("--out", required=True, help="cone module (Verilog)")
    cone.add_argument("--ports", required=True, help="cone ports and the nets they stand for (JSON)")
    cone.add_argument("--nets", required=True, help="base nets that the cone reads, one a line")
    sdc = commands.add_parser("sdc", help="constraints of the cone from the base's arrivals")
    sdc.add_argument("--ports", required=True)
    sdc.add_argument("--arrivals", required=True, help="arrivals as the layout step writes them, in ps")
    sdc.add_argument("--out", required=True)
    sdc.add_argument("--period", type=float, default=1111.0, help="ps")
    sdc.add_argument("--setup", type=float, default=106.0, help="setup time and uncertainty at a spare flop, ps")
    sdc.add_argument("--wire-allowance", type=float, default=150.0, help="ps")
    sdc.add_argument("--register-delay", type=float, default=120.0,
                     help="clock to output of a new register, ps")
    place = commands.add_parser("assign", help="the mapped cone and the new registers on free spares")
    place.add_argument("--patch", required=True)
    place.add_argument("--ports", required=True)
    place.add_argument("--mapped", required=True, help="the cone mapped onto the spare masters")
    place.add_argument("--base-def", required=True)
    place.add_argument("--liberty-dir", required=True)
    place.add_argument("--out", required=True, help="assignment (JSON)")
    place.add_argument("--tcl", required=True, help="assignment as commands for the apply step")
    place.add_argument("--reach", type=float, default=12.0,
                       help="farthest a gate may stand from a tap of each base net that it reads, um")
    place.add_argument("--drive-um", type=float, default=25.0,
                       help="longest run that a spare buffer drives before the next one, um")
    place.add_argument("--weak-drive-um", type=float, default=15.0,
                       help="longest run that a drive-1 spare gate or a flop drives before a buffer, um")
    place.add_argument("--tap-weight", type=float, default=4.0,
                       help="pull of a base net's tap on a gate, against one of a new net")
    place.add_argument("--buffer-reach", type=float, default=12.0,
                       help="farthest a spare buffer may stand from its place on a long run, um")
    place.add_argument("--isolate-um", type=float, default=8.0,
                       help="distance from a base net's tap beyond which the far pins get a spare buffer, um")
    place.add_argument("--new-cells", action="store_true",
                       help="base-layer revision: new cells where no spare serves")
    place.add_argument("--max-new", type=int, default=0, help="most new cells")
    place.add_argument("--new-reach", type=float, default=4.0,
                       help="farthest a term gate may stand from the taps of the base nets it reads, um")
    place.add_argument("--new-buffer", default="BUFx2", help="master of new buffers")
    place.add_argument("--new-prefix", default="eco_cell_", help="name prefix of new cells")
    place.add_argument("--group-loads", type=int, default=3,
                       help="new loads of one base net from which they get a buffer beside its tap")
    place.add_argument("--net-prefix", default="metal_", help="name prefix of new nets")
    args = parser.parse_args()
    try:
        {"cone": write_cone, "sdc": write_sdc, "assign": assign}[args.command](args)
    except find_patch.Failure as error:
        fail(str(error))


if __name__ == "__main__":
    main()
