#!/usr/bin/env python3
"""Wiring of each routing and via layer that differs between two DEFs, with the nets that changed."""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import InputError, read_text, run_check

LAYERS = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(1, 10)]
TECH_VIA = re.compile(r"^VIA(\d)(\d|Pad)$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOROUTE"}
# Net attributes without geometry, skipped up to the next '+'
ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "ESTCAP", "PATTERN", "ORIGINAL",
              "VOLTAGE", "FIXEDBUMP", "FREQUENCY", "XTALK", "SHIELDNET"}
SHOWN_NETS = 100


def via_layers(path, text):
    """Cut, lower and upper layer of every via that the VIAS section defines."""
    match = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS", text, re.M | re.S)
    vias = {}
    if not match:
        return vias
    entries = [entry for entry in match.group(2).split(";") if entry.strip()]
    for entry in entries:
        words = entry.split()
        if words[0] != "-" or len(words) < 2:
            raise InputError(f"DEF {path}: via entry not read: {' '.join(words[:6])}")
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
        if layers:
            lower, cut, upper = layers.groups()
        else:
            shapes = list(dict.fromkeys(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", entry)))
            cuts = [layer for layer in shapes if re.fullmatch(r"V\d+", layer)]
            metals = [layer for layer in shapes if layer not in cuts]
            if len(cuts) != 1 or len(metals) != 2:
                raise InputError(f"DEF {path}: via {words[1]} has no cut layer between two metals")
            cut, (lower, upper) = cuts[0], sorted(metals, key=metal_order)
        vias[words[1]] = (cut, lower, upper)
    if len(entries) != int(match.group(1)):
        raise InputError(f"DEF {path}: VIAS declares {match.group(1)} entries and holds {len(entries)}")
    return vias


def metal_order(layer):
    return 10 if layer == "Pad" else int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99


def via_of(name, vias, path):
    if name in vias:
        return vias[name]
    match = TECH_VIA.match(name)
    if match:
        lower, upper = match.groups()
        return f"V{lower}", f"M{lower}", "Pad" if upper == "Pad" else f"M{upper}"
    raise InputError(f"DEF {path}: via {name} is neither in VIAS nor a technology via")


def read_wiring(path):
    """Every wire segment, via and patch of the NETS and SPECIALNETS sections, counted by item.

    An item is (net, layer, kind, geometry, options), with the end points of a
    segment in sorted order, so the order of nets, statements and points
    does not matter."""
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"DEF {path}: no UNITS statement")
    vias = via_layers(path, text)
    items = collections.Counter()
    for name in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\b", text, re.M | re.S)
        if not match:
            if name == "NETS":
                raise InputError(f"DEF {path}: no NETS section")
            continue
        entries = match.group(2).split(";")
        if entries[-1].strip():
            raise InputError(f"DEF {path}: {name} ends inside an entry: {' '.join(entries[-1].split()[:6])}")
        for entry in entries[:-1]:
            read_net(entry.split(), name == "SPECIALNETS", vias, path, items)
        if len(entries) - 1 != int(match.group(1)):
            raise InputError(f"DEF {path}: {name} declares {match.group(1)} entries and holds {len(entries) - 1}")
    return int(units.group(1)), items


def read_net(tokens, special, vias, path, items):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"DEF {path}: net entry not read: {' '.join(tokens[:8])}")
    net = tokens[1].replace("\\", "")
    count = len(tokens)
    index = 2

    # Connections
    while index < count and tokens[index] != "+":
        if tokens[index] != "(":
            raise InputError(f"DEF {path}: net {net}: connection not read at '{tokens[index]}'")
        try:
            index = tokens.index(")", index) + 1
        except ValueError:
            raise InputError(f"DEF {path}: net {net}: connection not closed")

    # Wiring and attributes
    while index < count:
        token = tokens[index]
        if token == "NEW":
            index = read_path(tokens, index + 1, net, special, vias, path, items)
            continue
        keyword = tokens[index + 1] if token == "+" and index + 1 < count else None
        if keyword in ROUTE_STARTS:
            index = read_path(tokens, index + 2, net, special, vias, path, items)
        elif keyword == "SHIELD" and special:
            index = read_path(tokens, index + 3, net, special, vias, path, items)
        elif keyword in ("RECT", "POLYGON") and special:
            index = read_shape(tokens, index + 2, net, path, items)
        elif keyword in ATTRIBUTES:
            index += 2
            while index < count and tokens[index] != "+":
                index += 1
        else:
            raise InputError(f"DEF {path}: net {net}: not read at '{' '.join(tokens[index:index + 4])}'")


def numbers(tokens, index, size, net, path):
    """The values between '(' at index and its ')', and the index after it."""
    if tokens[index] != "(" or len(tokens) < index + size + 2 or tokens[index + size + 1] != ")":
        raise InputError(f"DEF {path}: net {net}: point not read at '{' '.join(tokens[index:index + 5])}'")
    return tokens[index + 1:index + size + 1], index + size + 2


def read_shape(tokens, index, net, path, items):
    layer = tokens[index]
    index += 1
    options = ()
    if tokens[index] == "+" and tokens[index + 1] in PATH_OPTIONS:
        options = (tokens[index + 1], tokens[index + 2])
        index += 3
    points = []
    while index < len(tokens) and tokens[index] == "(":
        values, index = numbers(tokens, index, 2, net, path)
        points.append((int(values[0]), int(values[1])))
    if len(points) < 2:
        raise InputError(f"DEF {path}: net {net}: shape on {layer} with {len(points)} points")
    items[(net, layer, "shape", tuple(points), options)] += 1
    return index


def read_path(tokens, index, net, special, vias, path, items):
    """One routed path: a layer, its options, then points, vias and patches until NEW, '+' or the end."""
    count = len(tokens)
    if index >= count:
        raise InputError(f"DEF {path}: net {net}: path without a layer")
    layer = tokens[index]
    index += 1
    options = []
    if special:
        options.append(tokens[index])
        index += 1
    while index < count:
        token = tokens[index]
        if token == "+" and index + 1 < count and tokens[index + 1] in PATH_OPTIONS:
            options += tokens[index + 1:index + 3]
            index += 3
        elif token == "TAPER":
            options.append(token)
            index += 1
        elif token in ("TAPERRULE", "STYLE"):
            options += tokens[index:index + 2]
            index += 2
        else:
            break
    options = tuple(options)

    point, joined, mask, last_via = None, False, None, None
    while index < count:
        token = tokens[index]
        if token == "NEW" or token == "+":
            break
        if token == "(":
            size = 3 if index + 4 < count and tokens[index + 4] == ")" else 2
            values, index = numbers(tokens, index, size, net, path)
            x = point[0] if values[0] == "*" and point else int(values[0])
            y = point[1] if values[1] == "*" and point else int(values[1])
            extension = values[2] if size == 3 else None
            if joined:
                ends = tuple(sorted([point, (x, y, extension)], key=lambda end: end[:2]))
                items[(net, layer, "wire", ends, options, mask)] += 1
                mask = None
            point, joined, last_via = (x, y, extension), True, None
        elif token == "MASK":
            mask = tokens[index + 1]
            index += 2
        elif token == "RECT":
            values, index = numbers(tokens, index + 1, 4, net, path)
            if point is None:
                raise InputError(f"DEF {path}: net {net}: RECT before a point")
            x0, y0, x1, y1 = (int(value) for value in values)
            items[(net, layer, "patch", (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1), mask)] += 1
            mask, last_via = None, None
        elif token == "VIRTUAL":
            values, index = numbers(tokens, index + 1, 2, net, path)
            point, joined, last_via = (int(values[0]), int(values[1]), None), True, None
        elif token == "DO" and last_via:
            if index + 7 > count or tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                raise InputError(f"DEF {path}: net {net}: via array not read")
            last_via = extend_via(items, last_via, tokens[index:index + 7])
            index += 7
        elif token in ORIENTATIONS and last_via:
            last_via = extend_via(items, last_via, [token])
            index += 1
        else:
            if point is None:
                raise InputError(f"DEF {path}: net {net}: via {token} before a point")
            cut, lower, upper = via_of(token, vias, path)
            last_via = (net, cut, "via", token, point[:2], (mask,))
            items[last_via] += 1
            layer = upper if layer == lower else lower
            index += 1
            mask = None
    return index


def extend_via(items, key, words):
    """Moves one via to a key that also holds its orientation or array."""
    items[key] -= 1
    if not items[key]:
        del items[key]
    key = key[:-1] + (key[-1] + tuple(words),)
    items[key] += 1
    return key


def layer_order(layer):
    return LAYERS.index(layer) if layer in LAYERS else len(LAYERS)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("revision", help="DEF of the revision")
    parser.add_argument("--expect-same", nargs="+", default=[], metavar="LAYER",
                        help="layers whose wiring must not differ, such as the base layers of a metal-only revision")
    args = parser.parse_args()

    def check():
        base_units, base = read_wiring(args.base)
        revision_units, revision = read_wiring(args.revision)
        if base_units != revision_units:
            raise InputError(f"DEF units differ: {base_units} in {args.base}, {revision_units} in {args.revision}")
        only_base, only_revision = base - revision, revision - base
        layers = LAYERS + sorted({key[1] for key in base | revision} - set(LAYERS))
        unknown = [layer for layer in args.expect_same if layer not in layers]
        if unknown:
            raise InputError(f"--expect-same: no layer {', '.join(unknown)} in the layer list or either DEF")

        totals = collections.defaultdict(lambda: [0, 0, 0, 0])
        changes = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0]))
        for side, counter in enumerate((base, revision)):
            for key, count in counter.items():
                totals[key[1]][side] += count
        for side, counter in enumerate((only_base, only_revision)):
            for key, count in counter.items():
                totals[key[1]][side + 2] += count
                changes[key[0]][key[1]][side] += count
        changed_layers = collections.defaultdict(set)
        for net, by_layer in changes.items():
            for layer in by_layer:
                changed_layers[layer].add(net)

        print(f"{'layer':<7}{'base':>10}{'revision':>10}{'only base':>11}{'only rev':>10}{'nets':>7}  wiring")
        for layer in layers:
            in_base, in_revision, gone, new = totals[layer]
            state = "differs" if gone or new else "same"
            print(f"{layer:<7}{in_base:>10}{in_revision:>10}{gone:>11}{new:>10}{len(changed_layers[layer]):>7}  "
                  f"{state}")

        names = sorted(changes)
        print(f"mask_diff: {len(names)} {'net' if len(names) == 1 else 'nets'} changed" + (":" if names else ""))
        for net in names[:SHOWN_NETS]:
            print(f"  {net}: " + ", ".join(f"{layer} -{gone} +{new}"
                                           for layer, (gone, new) in sorted(changes[net].items(),
                                                                            key=lambda item: layer_order(item[0]))))
        if len(names) > SHOWN_NETS:
            print(f"  ... and {len(names) - SHOWN_NETS} more")

        differing = [layer for layer in layers if changed_layers[layer]]
        broken = [layer for layer in args.expect_same if changed_layers[layer]]
        passed = not broken
        if broken:
            verdict = f"FAIL, {', '.join(broken)} expected the same, but " + ("it differs" if len(broken) == 1
                                                                              else "they differ")
        else:
            verdict = "PASS, " + (f"{', '.join(args.expect_same)} the same" if args.expect_same
                                   else "no layer expected the same")
        spread = f"{len(differing)} layer differs" if len(differing) == 1 else f"{len(differing)} layers differ"
        print(f"mask_diff: {verdict}; {spread}" + (f" ({', '.join(differing)})" if differing else ""))
        return passed

    run_check("mask_diff", check)


if __name__ == "__main__":
    main()
