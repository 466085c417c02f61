#!/usr/bin/env python3
"""Clock arrivals of the release 1.1 ECO against its start, at the slow and fast corners."""

# The arrivals come from scripts/clock_arrivals.tcl in OpenROAD, one session
# for each side and corner, each on its own extracted SPEF. Every clock pin
# of the start must keep its arrival within the tolerance, every clock cell
# its master and place, and the only new clock pins are those of the new
# registers (eco2_*).

import argparse
import os
import re
import subprocess
import sys

ARRIVALS_SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts",
                               "clock_arrivals.tcl")
CORNERS = {"slow": "SS", "fast": "FF"}
ARRIVALS = ("late rise", "late fall", "early rise", "early fall")
NEW_PIN = re.compile(r"^eco2_[^/]*/CLK$")


def fail(message):
    print(f"eco2_clocks: FAIL, cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def read_arrivals(path):
    pins, cells = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "pin" and len(fields) == 6:
                pins[fields[1]] = [float(value) for value in fields[2:]]
                continue
        except ValueError:
            pass
        if fields[0] == "cell" and len(fields) == 6:
            cells[fields[1]] = tuple(fields[2:])
        else:
            fail(f"{path}: line {number} not read: {line[:80]}")
    if not pins or not cells:
        fail(f"{path}: no clock pins or no clock cells")
    return pins, cells


def net_sinks(def_path, names):
    """Instance pins of the named nets in a DEF's NETS section."""
    wanted, sinks = set(names), {}
    text = open(def_path).read()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{def_path}: no NETS section")
    for chunk in re.split(r"(?m)^(?=    - )", section.group(1)):
        words = chunk.split()
        if len(words) > 1 and words[1] in wanted:
            head = re.split(r"\s\+ ", chunk, maxsplit=1)[0]
            sinks[words[1]] = [f"{inst}/{pin}" for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    missing = wanted - set(sinks)
    if missing:
        fail(f"{def_path}: no net {sorted(missing)[0]}")
    return sinks


def compare(label, base_path, eco_path, tolerance, leaves):
    base_pins, base_cells = read_arrivals(base_path)
    eco_pins, eco_cells = read_arrivals(eco_path)
    faults = []
    for name in sorted(set(base_cells) ^ set(eco_cells)):
        faults.append(f"clock cell {name} {'removed' if name in base_cells else 'added'}")
    for name in sorted(set(base_cells) & set(eco_cells)):
        if base_cells[name] != eco_cells[name]:
            faults.append(f"clock cell {name} changed from {' '.join(base_cells[name])} to {' '.join(eco_cells[name])}")
    for name in sorted(set(base_pins) - set(eco_pins)):
        faults.append(f"clock pin {name} lost")
    added = sorted(set(eco_pins) - set(base_pins))
    for name in added:
        if not NEW_PIN.match(name):
            faults.append(f"clock pin {name} added, and it is no new register's")

    changes = {}
    for name in set(base_pins) & set(eco_pins):
        moved = [eco - base for base, eco in zip(base_pins[name], eco_pins[name])]
        largest = max(moved, key=abs)
        changes[name] = (largest, ARRIVALS[moved.index(largest)])
    ranked = sorted(changes.items(), key=lambda item: -abs(item[1][0]))
    over = [name for name, (change, _) in ranked if abs(change) > tolerance]
    for name in over[:10]:
        faults.append(f"clock pin {name}: {changes[name][1]} arrival moved by {changes[name][0]:+.3f} ps")
    if len(over) > 10:
        faults.append(f"{len(over) - 10} more clock pins moved by over {tolerance} ps")

    print(f"eco2_clocks {label}: {len(base_pins)} clock pins of the start, {len(added)} new "
          f"({', '.join(added)}); {len(eco_cells)} clock cells")
    for name, (change, kind) in ranked[:5]:
        print(f"eco2_clocks {label}:   {change:+.3f} ps {kind} at {name}")
    for net, pins in leaves.items():
        own = [changes[pin] for pin in pins if pin in changes]
        new = [pin for pin in pins if pin in added]
        if own:
            change, kind = max(own, key=lambda item: abs(item[0]))
            print(f"eco2_clocks {label}: leaf {net}: {len(own)} pins of the start, largest change {change:+.3f} ps "
                  f"({kind}); new {', '.join(new) or 'none'}")
    for fault in faults:
        print(f"eco2_clocks {label}: {fault}")
    print(f"eco2_clocks {label}: {'PASS' if not faults else 'FAIL'}, largest change "
          f"{abs(ranked[0][1][0]) if ranked else 0:.3f} ps, {len(over)} pins over {tolerance} ps")
    return not faults


def run(side, def_path, sdc, spef, corner, platform, work):
    out_path = os.path.join(work, f"{side}_{corner}.tsv")
    if os.path.exists(out_path):
        os.remove(out_path)
    env = dict(os.environ, MRE_DEF=def_path, MRE_SDC=sdc, MRE_SPEF=spef, MRE_CORNER=CORNERS[corner],
               PLATFORM_DIR=platform, MRE_ARRIVALS=out_path)
    log_path = out_path[:-4] + ".log"
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(["openroad", "-no_init", "-threads", "2", "-exit", ARRIVALS_SCRIPT],
                                       stdout=log, stderr=subprocess.STDOUT, env=env)
        except OSError as error:
            fail(f"openroad: {error.strerror}")
    return process, log_path, out_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-spef", required=True, nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-spef", required=True, nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--sdc", required=True, help="functional constraints of the revision")
    parser.add_argument("--leaf-nets", required=True, help="file of the clock nets that gained sinks")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest change in ps")
    args = parser.parse_args()

    for path in (args.base_def, args.eco_def, args.sdc, args.leaf_nets, *args.base_spef, *args.eco_spef):
        if not os.path.exists(path):
            fail(f"{path}: no such file")
    os.makedirs(args.work, exist_ok=True)
    leaves = net_sinks(args.eco_def, open(args.leaf_nets).read().split())
    passed = True
    for index, corner in enumerate(CORNERS):
        runs = {"base": run("base", args.base_def, args.sdc, args.base_spef[index], corner, args.platform, args.work),
                "eco": run("eco", args.eco_def, args.sdc, args.eco_spef[index], corner, args.platform, args.work)}
        for side, (process, log_path, out_path) in runs.items():
            if process.wait() != 0 or not os.path.exists(out_path):
                fail(f"clock arrivals of the {side} at the {corner} corner failed, see {log_path}")
        passed = compare(corner, runs["base"][2], runs["eco"][2], args.tolerance, leaves) and passed
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
