#!/usr/bin/env python3
"""Wiring of the nets routed in the scratch session, spliced into the patched DEF."""

import argparse
import re
import sys

SECTION = re.compile(r"^(NETS|SPECIALNETS) (\d+) ;\n(.*?)^END \1\n", re.M | re.S)
ENTRY = re.compile(r"^    - ", re.M)


def fail(message):
    sys.exit(f"splice_nets: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def section(text, name, path):
    for match in SECTION.finditer(text):
        if match.group(1) == name:
            return match
    fail(f"{path}: no {name} section")


def entries(match, path):
    """The entries of a NETS or SPECIALNETS section, by net name, in order."""
    body = match.group(3)
    starts = [start.start() for start in ENTRY.finditer(body)]
    if body[:starts[0] if starts else len(body)].strip():
        fail(f"{path}: text before the first net")
    found = {}
    for index, start in enumerate(starts):
        chunk = body[start:starts[index + 1] if index + 1 < len(starts) else len(body)]
        if not chunk.rstrip().endswith(";"):
            fail(f"{path}: net entry not closed: {chunk[:80]}")
        found[chunk.split()[1]] = chunk
    if len(found) != int(match.group(2)):
        fail(f"{path}: {match.group(1)} declares {match.group(2)} nets and holds {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF after the edits, clock nets as regular nets")
    parser.add_argument("routed", help="DEF of the scratch session, clock nets as special nets")
    parser.add_argument("out", help="spliced DEF")
    parser.add_argument("--nets", help="file that gets the names of the spliced nets")
    parser.add_argument("--wanted", help="file of the nets, one a line, that the scratch session had to route")
    args = parser.parse_args()

    patched_text, routed_text = read(args.patched), read(args.routed)
    patched_section = section(patched_text, "NETS", args.patched)
    patched = entries(patched_section, args.patched)
    routed = entries(section(routed_text, "NETS", args.routed), args.routed)
    special = entries(section(routed_text, "SPECIALNETS", args.routed), args.routed)

    # Everything but the nets must have stayed as it was.
    outside = lambda text: SECTION.sub("", text)
    if outside(patched_text) != outside(routed_text):
        fail("the scratch session changed more than the wiring of nets")

    # The held nets are the patched DEF's clock nets. In the scratch DEF they
    # are special, and their entries under NETS keep only their connections.
    clocks = {name for name, chunk in patched.items() if "+ USE CLOCK" in chunk}
    if not clocks:
        fail(f"{args.patched}: no clock nets")
    if set(routed) != set(patched):
        fail(f"the two DEFs hold other nets, such as {sorted(set(routed) ^ set(patched))[:5]}")
    if not clocks <= set(special):
        fail(f"{len(clocks - set(special))} clock nets are not special in the scratch DEF")
    wired = sorted(name for name in clocks if "+ ROUTED" in routed[name])
    if wired:
        fail(f"{len(wired)} clock nets have regular wiring in the scratch DEF, such as {wired[:5]}")
    unrouted = sorted(name for name in set(routed) - clocks if "+ ROUTED" not in routed[name]
                      and "+ ROUTED" in patched[name])
    if unrouted:
        fail(f"{len(unrouted)} nets lost their wiring in the scratch session, such as {unrouted[:5]}")

    if args.wanted:
        wanted = read(args.wanted).split()
        unknown = sorted(set(wanted) - set(routed))
        if unknown:
            fail(f"{len(unknown)} nets to route are not in the DEF, such as {unknown[:5]}")
        bare = sorted(name for name in wanted if "+ ROUTED" not in routed[name])
        if bare:
            fail(f"{len(bare)} nets to route have no wiring in the scratch DEF, such as {bare[:5]}")

    changed = [name for name in patched if name not in clocks and routed[name] != patched[name]]
    spliced = "".join(chunk if name in clocks else routed[name] for name, chunk in patched.items())
    body_start, body_end = patched_section.start(3), patched_section.end(3)
    with open(args.out, "w") as handle:
        handle.write(patched_text[:body_start] + spliced + patched_text[body_end:])
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("".join(f"{name}\n" for name in changed))
    print(f"splice_nets: {len(changed)} nets spliced, {len(clocks)} clock nets kept as they were")


if __name__ == "__main__":
    main()
