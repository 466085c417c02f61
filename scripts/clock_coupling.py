#!/usr/bin/env python3
"""Where the clock arrivals of a metal-only revision moved, and which new wiring moved them."""

import argparse
import collections
import math
import os
import re
import statistics
import sys

CLASSES = ("new", "rerouted", "wide", "moved", "unchanged")


class InputError(Exception):
    pass


def plain(name):
    # The DEF, SPEF and arrival files escape different characters, so
    # names are compared with every backslash removed.
    return name.replace("\\", "")


def read_text(path, what):
    if not os.path.isfile(path):
        raise InputError(f"{what} {path}: no such file")
    with open(path) as stream:
        return stream.read()


def read_names(path):
    return {line.strip() for line in read_text(path, "net list").splitlines() if line.strip()}


def read_arrivals(path):
    pins = {}
    for number, line in enumerate(read_text(path, "arrivals").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "pin" and len(fields) == 6:
            try:
                pins[plain(fields[1])] = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"arrivals {path}: line {number} has a value that is not a number")
        elif fields[0] != "cell" or len(fields) != 6:
            raise InputError(f"arrivals {path}: line {number} not read: {line[:80]}")
    if not pins:
        raise InputError(f"arrivals {path}: no clock pins")
    return pins


def read_drivers(path):
    """Clock cell pins from clock_drivers.tcl: arrival and slew, and the load on outputs."""
    outputs, inputs = {}, {}
    for number, line in enumerate(read_text(path, "drivers").splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "out" and len(fields) == 9:
                outputs[plain(fields[1])] = (fields[3], float(fields[4]), *map(float, fields[5:]))
            elif fields[0] == "in" and len(fields) == 7:
                inputs[plain(fields[1])] = tuple(map(float, fields[3:]))
            else:
                raise ValueError
        except ValueError:
            raise InputError(f"drivers {path}: line {number} not read: {line[:80]}")
    if not outputs:
        raise InputError(f"drivers {path}: no clock cells")
    return outputs, inputs


# DEF nets and wiring

class Design:
    def __init__(self):
        self.connections = {}
        self.net_of_pin = {}
        self.routing = {}
        self.units = 1000.0


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    design = Design()
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"DEF {path}: no UNITS line")
    design.units = float(units.group(1))
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise InputError(f"DEF {path}: no NETS section")
    for record in text[text.index("\n", start + 1):end].split(";"):
        record = record.strip()
        if not record:
            continue
        if not record.startswith("- "):
            raise InputError(f"DEF {path}: net record not read: {record[:80]}")
        head, _, wiring = record.partition("+ ROUTED")
        header = head.split("+")[0]
        name = plain(header.split()[1])
        pins = [(plain(instance), pin) for instance, pin in CONNECTION.findall(header)]
        design.connections[name] = pins
        for instance, pin in pins:
            design.net_of_pin[pin if instance == "PIN" else f"{instance}/{pin}"] = name
        if wiring:
            design.routing[name] = wiring
    if not design.connections:
        raise InputError(f"DEF {path}: no nets")
    return design


def segments(design, net):
    """Wire centre lines of a net as (layer, x1, y1, x2, y2) in um; vias and patches are left out."""
    result = []
    for piece in re.split(r"\bNEW\b", design.routing.get(net, "")):
        piece = re.sub(r"RECT\s*\([^)]*\)", " ", piece)
        words = piece.split()
        if not words:
            continue
        points, last = [], None
        for x, y in POINT.findall(piece):
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            points.append(last)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if (x1, y1) != (x2, y2):
                result.append((words[0], min(x1, x2) / design.units, min(y1, y2) / design.units,
                               max(x1, x2) / design.units, max(y1, y2) / design.units))
    return result


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def lengths_by_layer(wires):
    totals = collections.Counter()
    for layer, x1, y1, x2, y2 in wires:
        totals[layer] += (x2 - x1) + (y2 - y1)
    return totals


def layer_text(wires):
    return ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(lengths_by_layer(wires).items()))


def neighbourhood(victim, aggressor, near):
    """Runs of aggressor wire along victim wire, keyed by (victim layer, aggressor layer).

    On the same layer a run is a parallel stretch whose centre lines lie
    within near um; the nearest centre distance is kept with it. On an
    adjacent layer a run is a parallel stretch lying over the victim (centre
    lines within half a near), and crossings are counted apart.
    """
    runs = collections.defaultdict(lambda: [0.0, math.inf])
    crossings = collections.Counter()
    for layer, x1, y1, x2, y2 in victim:
        level = layer_number(layer)
        horizontal = (x2 - x1) >= (y2 - y1)
        for other, u1, v1, u2, v2 in aggressor:
            other_level = layer_number(other)
            if level is None or other_level is None or abs(level - other_level) > 1:
                continue
            if u1 > x2 + near or u2 < x1 - near or v1 > y2 + near or v2 < y1 - near:
                continue
            if horizontal == ((u2 - u1) >= (v2 - v1)):
                if horizontal:
                    distance, run = abs(y1 - v1), min(x2, u2) - max(x1, u1)
                else:
                    distance, run = abs(x1 - u1), min(y2, v2) - max(y1, v1)
                limit = near if level == other_level else near / 2
                if run > 0 and distance <= limit:
                    entry = runs[(layer, other)]
                    entry[0] += run
                    entry[1] = min(entry[1], distance)
            elif level != other_level:
                if horizontal:
                    hit = x1 <= u1 <= x2 and v1 <= y1 <= v2
                else:
                    hit = u1 <= x1 <= u2 and y1 <= v1 <= y2
                crossings[(layer, other)] += hit
    return runs, crossings


# SPEF

class Parasitics:
    def __init__(self):
        self.total = {}
        self.ground = {}
        self.coupling = {}
        self.driver = {}


def read_spef(path, design):
    """Total, ground and coupling capacitance (fF) of every net, coupling by neighbour net."""
    if not os.path.isfile(path):
        raise InputError(f"SPEF {path}: no such file")
    result = Parasitics()
    names, pending = {}, []
    net, section = None, "header"
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*NAME_MAP" and net is None:
                section = "names"
            elif keyword == "*PORTS" and net is None:
                section = "ports"
            elif keyword == "*D_NET" and len(words) == 3:
                net = names.get(words[1], plain(words[1]))
                result.total[net] = float(words[2]) * 1e3
                result.ground[net] = 0.0
                result.coupling[net] = collections.Counter()
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES") and net is not None and len(words) == 1:
                section = keyword
            elif keyword == "*END" and net is not None:
                net, section = None, None
            elif section == "names" and len(words) == 2 and keyword[1:].isdigit():
                names[keyword] = plain(words[1])
            elif section == "ports" and len(words) == 2 and words[1] in ("I", "O", "B"):
                pass
            elif section == "header" and keyword.startswith("*"):
                pass
            elif section == "*CONN" and keyword in ("*I", "*P") and len(words) >= 3:
                if words[2] == "O":
                    result.driver[net] = pin_name(words[1], names)
            elif section == "*CAP" and len(words) == 3 and keyword.isdigit():
                result.ground[net] += float(words[2]) * 1e3
            elif section == "*CAP" and len(words) == 4 and keyword.isdigit():
                pending.append((net, words[1], words[2], float(words[3]) * 1e3))
            elif section == "*RES" and len(words) == 4 and keyword.isdigit():
                pass
            else:
                raise InputError(f"SPEF {path}: line {number} not read: {line.strip()[:80]}")
    if not result.total:
        raise InputError(f"SPEF {path}: no nets")
    if net is not None:
        raise InputError(f"SPEF {path}: net {net} has no *END")

    for net, own, other, value in pending:
        neighbour = node_net(other, names, result.total, design)
        if neighbour == net:
            neighbour = node_net(own, names, result.total, design)
        if neighbour is None:
            raise InputError(f"SPEF {path}: coupling node {other} of {net} lies on no net")
        result.coupling[net][neighbour] += value
    return result


def pin_name(word, names):
    if ":" in word:
        instance, pin = word.rsplit(":", 1)
        return f"{names.get(instance, plain(instance))}/{pin}"
    return names.get(word, plain(word))


def node_net(word, names, nets, design):
    # A node is a net's own (net:index), an instance pin (instance:pin) or
    # a port, and the last two lie on whatever net the DEF puts them on.
    head, _, tail = word.partition(":")
    name = names.get(head, plain(head))
    if name in nets and (not tail or tail.isdigit()):
        return name
    if tail:
        return design.net_of_pin.get(f"{name}/{tail}")
    return design.net_of_pin.get(name)


# Tree

def shift(base, eco):
    return max((after - before for before, after in zip(base, eco)), key=abs)


def driver_input(net, parasitics, design):
    """The clock input of the cell that drives net, and the net on that input."""
    driver = parasitics.driver.get(net)
    if driver is None or "/" not in driver:
        return None, None
    instance = driver.rsplit("/", 1)[0]
    for pin in ("A", "CLK"):
        if f"{instance}/{pin}" in design.net_of_pin:
            return f"{instance}/{pin}", design.net_of_pin[f"{instance}/{pin}"]
    return None, None


def classify(net, base, eco, rerouted, wide):
    if net not in base.connections or net not in base.routing or net.startswith("metal_"):
        return "new"
    if net in wide:
        return "wide"
    if net in rerouted:
        return "rerouted"
    if base.routing.get(net) != eco.routing.get(net):
        return "moved"
    return "unchanged"


def signed(value, width=7):
    return f"{value:+{width}.3f}" if not math.isnan(value) else f"{'-':>{width}}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--base-spef", required=True)
    parser.add_argument("--eco-spef", required=True)
    parser.add_argument("--base-arrivals", required=True, help="clock_arrivals.tcl output of the base")
    parser.add_argument("--eco-arrivals", required=True, help="clock_arrivals.tcl output of the revision")
    parser.add_argument("--rerouted", required=True, help="nets routed anew, one a line")
    parser.add_argument("--wide", required=True, help="base nets rerouted on every layer, one a line")
    parser.add_argument("--base-drivers", help="clock_drivers.tcl output of the base")
    parser.add_argument("--eco-drivers", help="clock_drivers.tcl output of the revision")
    parser.add_argument("--tolerance", type=float, default=1.0, help="arrival change in ps")
    parser.add_argument("--levels", type=int, default=4, help="tree levels above each leaf")
    parser.add_argument("--near", type=float, default=0.15, help="same-layer neighbour distance in um")
    parser.add_argument("--changed", type=float, default=0.05, help="total capacitance change in fF that "
                        "puts a tree net into the neighbour and layer tables")
    parser.add_argument("--shortest", type=float, default=0.5, help="same-layer run in um below which a "
                        "neighbour without coupling change is only counted")
    parser.add_argument("--neighbours", type=int, default=8, help="neighbours listed per net")
    args = parser.parse_args()
    try:
        report(args)
    except InputError as error:
        print(f"clock_coupling: FAIL, {error}", file=sys.stderr)
        sys.exit(1)


def report(args):
    paths = [args.base_def, args.eco_def, args.base_spef, args.eco_spef, args.base_arrivals, args.eco_arrivals,
             args.rerouted, args.wide]
    if bool(args.base_drivers) != bool(args.eco_drivers):
        raise InputError("--base-drivers and --eco-drivers go together")
    if args.base_drivers:
        paths += [args.base_drivers, args.eco_drivers]
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"{path}: no such file")

    base_pins, eco_pins = read_arrivals(args.base_arrivals), read_arrivals(args.eco_arrivals)
    rerouted, wide = read_names(args.rerouted), read_names(args.wide)
    base, eco = read_def(args.base_def), read_def(args.eco_def)
    base_rc, eco_rc = read_spef(args.base_spef, base), read_spef(args.eco_spef, eco)
    drivers = None
    if args.base_drivers:
        drivers = read_drivers(args.base_drivers), read_drivers(args.eco_drivers)

    def kind(net):
        return classify(net, base, eco, rerouted, wide)

    def coupling_change(net):
        changes = {}
        for neighbour in base_rc.coupling.get(net, {}).keys() | eco_rc.coupling[net].keys():
            changes[neighbour] = eco_rc.coupling[net][neighbour] - base_rc.coupling.get(net, {}).get(neighbour, 0.0)
        return changes

    # Pins over the tolerance, by leaf net
    moved = {pin: shift(base_pins[pin], eco_pins[pin]) for pin in base_pins.keys() & eco_pins.keys()}
    over = {pin: value for pin, value in moved.items() if abs(value) > args.tolerance}
    by_leaf = collections.defaultdict(list)
    for pin, value in over.items():
        if pin not in eco.net_of_pin:
            raise InputError(f"DEF {args.eco_def}: clock pin {pin} lies on no net")
        by_leaf[eco.net_of_pin[pin]].append(value)
    largest = max(moved.values(), key=abs)
    print(f"{len(moved)} clock pins in both, {len(over)} moved by over {args.tolerance} ps, largest {largest:+.3f} ps")
    print()

    def sinks(net):
        return [moved[f"{instance}/{pin}"] for instance, pin in eco.connections[net] if f"{instance}/{pin}" in moved]

    print("Leaf nets with clock pins over the tolerance (ps; input is the shift at the driver's clock input)")
    print(f"{'leaf net':<28} {'driver':<30} {'over':>4} {'sinks':>5} {'max':>7} {'median':>7} {'min':>7} "
          f"{'input':>7} {'own':>7}")
    leaves = sorted(by_leaf, key=lambda net: -max(map(abs, by_leaf[net])))
    for net in leaves:
        shifts = sinks(net)
        pin, _ = driver_input(net, eco_rc, eco)
        at_input = moved.get(pin, math.nan)
        worst = max(by_leaf[net], key=abs)
        print(f"{net:<28} {str(eco_rc.driver.get(net)):<30} {len(by_leaf[net]):>4} {len(shifts):>5} {worst:>+7.3f} "
              f"{statistics.median(shifts):>+7.3f} {min(shifts, key=abs):>+7.3f} {signed(at_input)} "
              f"{signed(worst - at_input)}")
    print(f"{len(over)} pins on {len(leaves)} nets")

    # The tree above the leaves
    depth = {}
    for net in leaves:
        level, current = 0, net
        while current is not None and level <= args.levels:
            depth[current] = max(depth.get(current, 0), level)
            current = driver_input(current, eco_rc, eco)[1]
            level += 1
    order = sorted(depth, key=lambda name: (-depth[name], name))
    print()
    print("Tree nets, root side first: arrival shift (ps) at the driver's input and output and at the net's "
          "clock sinks, and capacitance change (fF)")
    print(f"{'net':<28} {'lvl':>3} {'input':>7} {'output':>7} {'sinks':>15} {'total':>7} {'ground':>7} "
          + " ".join(f"{name:>9}" for name in CLASSES))
    sums = {"leaf": collections.Counter(), "above": collections.Counter()}
    for net in order:
        pin, _ = driver_input(net, eco_rc, eco)
        output = math.nan
        if drivers and eco_rc.driver.get(net) in drivers[0][0]:
            driver = eco_rc.driver[net]
            output = max((eco - base for base, eco in zip(drivers[0][0][driver][2:4], drivers[1][0][driver][2:4])),
                         key=abs)
        shifts = sinks(net)
        by_class = collections.Counter()
        for neighbour, delta in coupling_change(net).items():
            by_class[kind(neighbour)] += delta
        sums["leaf" if net in by_leaf else "above"].update(by_class)
        span = f"{min(shifts):+.3f}..{max(shifts):+.3f}" if shifts else "-"
        print(f"{net:<28} {depth[net]:>3} {signed(moved.get(pin, math.nan))} {signed(output)} {span:>15} "
              f"{eco_rc.total[net] - base_rc.total[net]:>+7.3f} {eco_rc.ground[net] - base_rc.ground[net]:>+7.3f} "
              + " ".join(f"{by_class[name]:>+9.3f}" for name in CLASSES))
    for group, label in (("leaf", "leaf nets"), ("above", "nets above")):
        print(f"coupling change on the {label}: " + ", ".join(f"{name} {sums[group][name]:+.3f}" for name in CLASSES))

    # Worst pin, stage by stage
    worst_pin = max(over, key=lambda pin: abs(over[pin]), default=None)
    if worst_pin and drivers:
        print()
        print(f"Stages above {worst_pin} (ps): shift added by each cell and by the wire after it")
        stages, pin = [], worst_pin
        while pin in eco.net_of_pin:
            net = eco.net_of_pin[pin]
            driver = eco_rc.driver.get(net)
            source, _ = driver_input(net, eco_rc, eco)
            if driver not in drivers[0][0] or source is None:
                break
            output = max((after - before for before, after in zip(drivers[0][0][driver][2:4],
                                                                  drivers[1][0][driver][2:4])), key=abs)
            stages.append((driver, net, moved.get(source, math.nan), output, moved[pin]))
            pin = source
            if pin not in moved:
                break
        for driver, net, at_input, output, at_sink in reversed(stages):
            print(f"  {driver:<32} cell {output - at_input:+.3f}  {net:<26} wire {at_sink - output:+.3f}  "
                  f"total {at_sink:+.3f}  (load change {eco_rc.total[net] - base_rc.total[net]:+.3f} fF)")

    # Nets whose capacitance moved, with their neighbours and wiring
    changed = [net for net in order if abs(eco_rc.total[net] - base_rc.total[net]) > args.changed]
    print()
    print(f"Capacitance (fF) of the tree nets that changed by over {args.changed} fF")
    print(f"{'net':<28} {'total':>7} {'total':>7} {'ground':>7} {'ground':>7} {'coupl':>7} {'coupl':>7}")
    print(f"{'':<28} {'base':>7} {'eco':>7} {'base':>7} {'eco':>7} {'base':>7} {'eco':>7}")
    for net in changed:
        print(f"{net:<28} {base_rc.total[net]:>7.3f} {eco_rc.total[net]:>7.3f} {base_rc.ground[net]:>7.3f} "
              f"{eco_rc.ground[net]:>7.3f} {sum(base_rc.coupling[net].values()):>7.3f} "
              f"{sum(eco_rc.coupling[net].values()):>7.3f}")
    print()
    print("Largest coupling changes (fF)")
    for net in changed:
        changes = sorted(coupling_change(net).items(), key=lambda item: -abs(item[1]))
        for neighbour, delta in changes[:args.neighbours]:
            if abs(delta) < 1e-3:
                continue
            print(f"  {net:<28} {neighbour:<28} {kind(neighbour):<9} base "
                  f"{base_rc.coupling[net].get(neighbour, 0.0):6.3f} eco {eco_rc.coupling[net][neighbour]:6.3f} "
                  f"change {delta:+.3f}")

    # Geometry against every net whose wiring is new or changed
    suspects = [net for net in eco.routing if kind(net) != "unchanged"]
    suspect_wires = {net: segments(eco, net) for net in suspects}
    print()
    print(f"Wiring (um) of those nets, and runs of the {len(suspects)} new or changed nets beside them: same layer "
          f"within {args.near} um (with the nearest centre distance in nm) or on an adjacent layer above or below; "
          f"neighbours with a same-layer run under {args.shortest} um and no coupling change are only counted")
    totals = collections.Counter()
    for net in changed:
        base_wires, eco_wires = segments(base, net), segments(eco, net)
        same = "as in the base" if sorted(base_wires) == sorted(eco_wires) else "changed"
        print(f"  {net}: {layer_text(eco_wires)} ({same})")
        rows, quiet = [], 0
        for neighbour, wires in suspect_wires.items():
            if neighbour == net:
                continue
            runs, crossings = neighbourhood(eco_wires, wires, args.near)
            if not runs and not sum(crossings.values()):
                continue
            old_runs, _ = neighbourhood(base_wires, segments(base, neighbour), args.near)
            run_text = []
            for (layer, other), (length, distance) in sorted(runs.items()):
                before = old_runs.get((layer, other), [0.0])[0]
                run_text.append(f"{layer}/{other} {length:.2f}" + (f" at {distance * 1e3:.0f}" if layer == other else "")
                                + (f" (base {before:.2f})" if before else ""))
                totals[(kind(neighbour), layer, other)] += length - before
            cross_text = [f"{layer}x{other} {count}" for (layer, other), count in sorted(crossings.items()) if count]
            delta = coupling_change(net).get(neighbour, 0.0)
            beside = sum(length for (layer, other), (length, _) in runs.items() if layer == other)
            if beside < args.shortest and abs(delta) < 1e-3:
                quiet += 1
                continue
            rows.append((-(sum(length for length, _ in runs.values())), neighbour,
                         f"    {neighbour:<28} {kind(neighbour):<9} coupling {delta:+.3f}  runs "
                         f"{', '.join(run_text) or 'none'}; crossings {', '.join(cross_text) or 'none'}; "
                         f"its wiring {layer_text(wires)}"))
        for _, _, text in sorted(rows):
            print(text)
        if quiet:
            print(f"    and {quiet} more new or changed nets that only cross or run briefly beside it")
    print()
    print("Run length added beside those nets (um), by class of neighbour and layer pair (victim/neighbour)")
    for (name, layer, other), length in sorted(totals.items()):
        if abs(length) > 1e-3:
            print(f"  {name:<9} {layer}/{other} {length:+.2f}")

    if drivers:
        print()
        print("Clock cells that drive those nets at SS: load (fF), input and output slew (ps, rise), "
              "cell delay change (ps)")
        print(f"{'driver':<30} {'cell':<20} {'load':>7} {'load':>7} {'in slew':>7} {'in slew':>7} {'out slew':>8} "
              f"{'out slew':>8} {'delay':>7}")
        print(f"{'':<30} {'':<20} {'base':>7} {'eco':>7} {'base':>7} {'eco':>7} {'base':>8} {'eco':>8} {'change':>7}")
        for net in order:
            driver = eco_rc.driver.get(net)
            pin, _ = driver_input(net, eco_rc, eco)
            (base_out, base_in), (eco_out, eco_in) = drivers
            if driver not in base_out or pin not in base_in:
                continue
            before, after = base_out[driver], eco_out[driver]
            delay = (after[2] - eco_in[pin][0]) - (before[2] - base_in[pin][0])
            print(f"{driver:<30} {before[0]:<20} {before[1]:>7.3f} {after[1]:>7.3f} {base_in[pin][2]:>7.2f} "
                  f"{eco_in[pin][2]:>7.2f} {before[4]:>8.2f} {after[4]:>8.2f} {delay:>+7.3f}")


if __name__ == "__main__":
    main()
