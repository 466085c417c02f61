#!/usr/bin/env python3
"""Clock arrivals and clock cells of an ECO against its base, at the slow and fast corners."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import InputError, read_text, run_check

ARRIVALS_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrivals.tcl")
CORNERS = {"slow": "SS", "fast": "FF"}
ARRIVALS = ("late rise", "late fall", "early rise", "early fall")

# Clock wires are held through an ECO, but for the leaves that gain a new
# register, so arrivals can only move by the load of the new clock pins, the
# coupling of new neighbouring wires and rounding in the extraction. A
# picosecond is under 0.1% of the period and a tenth of the finest step of
# the tree's buffers.
TOLERANCE_PS = 1.0


def read_arrivals(path):
    """Clock pins with their four arrivals, and clock cells with master and place."""
    pins, cells = {}, {}
    for number, line in enumerate(read_text(path, "arrivals").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "pin" and len(fields) == 6:
            try:
                pins[fields[1]] = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"arrivals {path}: line {number} has a value that is not a number")
        elif fields[0] == "cell" and len(fields) == 6:
            cells[fields[1]] = tuple(fields[2:])
        else:
            raise InputError(f"arrivals {path}: line {number} not read: {line[:80]}")
    if not pins or not cells:
        raise InputError(f"arrivals {path}: no clock pins or no clock cells")
    return pins, cells


def compare(label, base_path, eco_path, tolerance, new_sinks=(), leaf=None, leaves=None):
    base_pins, base_cells = read_arrivals(base_path)
    eco_pins, eco_cells = read_arrivals(eco_path)
    faults = []

    # Clock pins of the ECO's new registers may join the tree, on a leaf
    # that the check below names. Every pattern must match one of them.
    added = sorted(set(eco_pins) - set(base_pins))
    allowed = [name for name in added if any(fnmatch.fnmatchcase(instance_of(name), pattern) for pattern in new_sinks)]
    for pattern in new_sinks:
        if not any(fnmatch.fnmatchcase(instance_of(name), pattern) for name in allowed):
            faults.append(f"no new clock pin of {pattern}")
    if leaf:
        faults += leaf(allowed, eco_pins, eco_cells)

    for name in sorted(set(base_cells) - set(eco_cells)):
        faults.append(f"clock cell {name} removed")
    for name in sorted(set(eco_cells) - set(base_cells)):
        faults.append(f"clock cell {name} added")
    for name in sorted(set(base_cells) & set(eco_cells)):
        (base_master, *base_place), (eco_master, *eco_place) = base_cells[name], eco_cells[name]
        if base_master != eco_master:
            faults.append(f"clock cell {name} resized from {base_master} to {eco_master}")
        if base_place != eco_place:
            faults.append(f"clock cell {name} moved from {' '.join(base_place)} to {' '.join(eco_place)}")
    for name in sorted((set(base_pins) ^ set(eco_pins)) - set(allowed)):
        faults.append(f"clock pin {name} {'lost' if name in base_pins else 'added'}")

    worst, worst_pin, worst_kind, over = 0.0, "", "", 0
    moved = {}
    for name in sorted(set(base_pins) & set(eco_pins)):
        changes = [eco - base for base, eco in zip(base_pins[name], eco_pins[name])]
        signed = max(changes, key=abs)
        largest, kind = abs(signed), ARRIVALS[changes.index(signed)]
        moved[name] = (signed, kind)
        if largest > worst:
            worst, worst_pin, worst_kind = largest, name, kind
        if largest > tolerance:
            over += 1
            if over <= 10:
                faults.append(f"clock pin {name}: {kind} arrival moved by {largest:.3f} ps")
    if over > 10:
        faults.append(f"{over - 10} more clock pins moved by over {tolerance} ps")

    print(f"eco_clocks {label}: {len(eco_pins)} clock pins, {len(eco_cells)} clock cells; largest change "
          f"{worst:.3f} ps" + (f" ({worst_kind} at {worst_pin})" if worst_pin else ""))
    if allowed:
        print(f"eco_clocks {label}: {len(allowed)} new clock pins allowed: {', '.join(allowed)}")
    for net, pins in (leaves or {}).items():
        own = [moved[pin] for pin in pins if pin in moved]
        new = [pin for pin in pins if pin in added]
        if own:
            signed, kind = max(own, key=lambda item: abs(item[0]))
            print(f"eco_clocks {label}: leaf {net}: {len(own)} pins of the base, largest change {signed:+.3f} ps "
                  f"({kind}); new {', '.join(new) or 'none'}")
    for fault in faults:
        print(f"eco_clocks {label}: {fault}")
    print(f"eco_clocks {label}: {'PASS' if not faults else 'FAIL'}, {over} pins over {tolerance} ps")
    return not faults


def clock_wiring(path):
    """The NETS entries of a DEF's clock nets, wiring included, by net name."""
    text = read_text(path, "DEF")
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise InputError(f"DEF {path}: no NETS section")
    entries = (chunk for chunk in re.split(r"(?m)^(?=    - )", section.group(1)) if chunk.strip())
    return {chunk.split()[1]: chunk for chunk in entries if "+ USE CLOCK" in chunk}


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


def clock_connections(path):
    """Instance pins on each clock net of a DEF, by net name."""
    nets = {}
    for name, entry in clock_wiring(path).items():
        head = re.split(r"\s\+ ", entry, maxsplit=1)[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
    return nets


def leaf_check(base_def, eco_def, reference=None, tree=False):
    """A check that each new clock pin is on a leaf net of the base, and of a REFERENCE register if one is given.

    A leaf net is one whose only clock cell is its driver. With TREE, the
    leaf may be any leaf below the same clock gate or port as a REFERENCE
    register's, up through the buffers of the tree. The clock cells, and
    which of their pins are inputs, are those of the ECO's arrival file."""
    base_nets, eco_nets = clock_connections(base_def), clock_connections(eco_def)
    net_of = {f"{instance}/{pin}": name for name, pins in eco_nets.items() for instance, pin in pins}
    base_net_of = {f"{instance}/{pin}": name for name, pins in base_nets.items() for instance, pin in pins}

    def root(net, clock_pins, clock_cells):
        for _ in range(len(base_nets)):
            drivers = [instance for instance, pin in base_nets[net]
                       if instance in clock_cells and f"{instance}/{pin}" not in clock_pins]
            if len(drivers) != 1 or not clock_cells[drivers[0]][0].startswith("BUF"):
                return net
            inputs = [name for name in clock_pins if instance_of(name) == drivers[0] and name in base_net_of]
            if len(inputs) != 1:
                return net
            net = base_net_of[inputs[0]]
        raise InputError(f"DEF {base_def}: the clock nets form a loop at {net}")

    def check(new_pins, clock_pins, clock_cells):
        faults = []
        roots = None
        for pin in new_pins:
            net = net_of.get(pin)
            if net is None:
                faults.append(f"new clock pin {pin} is on no clock net of {eco_def}")
                continue
            if net not in base_nets:
                faults.append(f"new clock pin {pin} is on {net}, which the base does not have")
                continue
            base_instances = {instance for instance, _ in base_nets[net]}
            drivers = sorted({instance for instance, _ in eco_nets[net]} & set(clock_cells))
            base_drivers = sorted(base_instances & set(clock_cells))
            leaf = len(drivers) == 1 and drivers == base_drivers
            if not leaf:
                faults.append(f"new clock pin {pin} is on {net}, which is no leaf of the base "
                              f"(clock cells {', '.join(drivers) or 'none'})")
            if reference is None:
                joined, where = True, ""
            elif tree:
                if roots is None:
                    roots = {root(name, clock_pins, clock_cells) for name, pins in base_nets.items()
                             if any(fnmatch.fnmatchcase(instance, reference) for instance, _ in pins)}
                top = root(net, clock_pins, clock_cells)
                joined = top in roots
                where = f" in the tree of {top} with {reference}"
                if not joined:
                    faults.append(f"new clock pin {pin} is on {net}, in the tree of {top}, which clocks no "
                                  f"{reference} register")
            else:
                joined = any(fnmatch.fnmatchcase(instance, reference) for instance in base_instances)
                where = f" with {reference}"
                if not joined:
                    faults.append(f"new clock pin {pin} is on {net}, which clocks no {reference} register")
            if leaf and joined:
                print(f"eco_clocks: new clock pin {pin} on leaf {net}{where}, driven by {drivers[0]}")
        return faults

    return check


def leaf_sinks(eco_def, path):
    """Clock pins of the leaf nets named in PATH, one a line, as the ECO's DEF connects them."""
    nets = clock_connections(eco_def)
    leaves = {}
    for name in read_text(path, "leaf nets").split():
        if name not in nets:
            raise InputError(f"DEF {eco_def}: no clock net {name}, which {path} lists")
        leaves[name] = [f"{instance}/{pin}" for instance, pin in nets[name]]
    return leaves


def dump(def_file, sdc, spef, corner, platform, out_path):
    for path in (def_file, sdc, spef):
        if not os.path.exists(path):
            raise InputError(f"{path}: no such file")
    env = dict(os.environ, MRE_DEF=def_file, MRE_SDC=sdc, MRE_SPEF=spef, MRE_CORNER=corner,
               PLATFORM_DIR=platform, MRE_ARRIVALS=out_path)
    command = ["openroad", "-no_init", "-threads", "2", "-exit", ARRIVALS_SCRIPT]
    log_path = out_path[:-4] + ".log"
    with open(log_path, "w") as log:
        try:
            return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env), log_path
        except OSError as error:
            raise InputError(f"openroad: {error.strerror}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def")
    parser.add_argument("--base-sdc")
    parser.add_argument("--base-spef", nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--eco-def")
    parser.add_argument("--eco-sdc")
    parser.add_argument("--eco-spef", nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--work", help="folder for the arrival files and logs")
    parser.add_argument("--arrivals", nargs=2, metavar=("BASE", "ECO"),
                        help="compare two arrival files as written by clock_arrivals.tcl, and run nothing")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS, help="largest change in ps")
    parser.add_argument("--new-sinks", nargs="+", default=[], metavar="PATTERN",
                        help="instances whose clock pins the ECO adds; each must join an existing leaf net")
    parser.add_argument("--leaf-of", metavar="PATTERN",
                        help="register that the leaf net of every new clock pin must clock too")
    parser.add_argument("--leaf-nets", metavar="FILE",
                        help="clock nets that gained sinks, one a line, to report the change on each")
    parser.add_argument("--tree", action="store_true",
                        help="let a new clock pin join any leaf below the gate or port that clocks the "
                             "--leaf-of register")
    args = parser.parse_args()

    def check():
        leaf, leaves = None, None
        if (args.leaf_of or args.tree) and not args.new_sinks:
            raise InputError("--leaf-of and --tree need --new-sinks")
        if args.tree and not args.leaf_of:
            raise InputError("--tree needs --leaf-of")
        if args.new_sinks:
            if not (args.base_def and args.eco_def):
                raise InputError("--new-sinks needs --base-def and --eco-def")
            leaf = leaf_check(args.base_def, args.eco_def, args.leaf_of, args.tree)
        if args.leaf_nets:
            if not args.eco_def:
                raise InputError("--leaf-nets needs --eco-def")
            leaves = leaf_sinks(args.eco_def, args.leaf_nets)
        if args.arrivals:
            return compare("arrivals", *args.arrivals, args.tolerance, args.new_sinks, leaf, leaves)
        needed = ("base_def", "base_sdc", "base_spef", "eco_def", "eco_sdc", "eco_spef", "work")
        missing = [name for name in needed if getattr(args, name) is None]
        if missing:
            raise InputError("missing " + ", ".join("--" + name.replace("_", "-") for name in missing))
        os.makedirs(args.work, exist_ok=True)
        passed = True

        # Wiring is reported, not judged: a route that moves a clock wire
        # without moving an arrival meets the aim.
        base_wiring, eco_wiring = clock_wiring(args.base_def), clock_wiring(args.eco_def)
        same = sum(eco_wiring.get(name) == entry for name, entry in base_wiring.items())
        print(f"eco_clocks: {len(base_wiring)} clock nets in the base, {same} of them wired exactly as before")
        for index, (corner, kit_corner) in enumerate(CORNERS.items()):
            runs = {}
            for side, def_file, sdc, spefs in (("base", args.base_def, args.base_sdc, args.base_spef),
                                               ("eco", args.eco_def, args.eco_sdc, args.eco_spef)):
                out_path = os.path.join(args.work, f"{side}_{corner}.tsv")
                if os.path.exists(out_path):
                    os.remove(out_path)
                runs[side] = (*dump(def_file, sdc, spefs[index], kit_corner, args.platform, out_path), out_path)
            for side, (process, log_path, out_path) in runs.items():
                if process.wait() != 0 or not os.path.exists(out_path):
                    raise InputError(f"clock arrivals of the {side} at the {corner} corner failed, see {log_path}")
            passed = compare(corner, runs["base"][2], runs["eco"][2], args.tolerance, args.new_sinks, leaf,
                             leaves) and passed
        return passed

    run_check("eco_clocks", check)


if __name__ == "__main__":
    main()
