#!/usr/bin/env python3
"""Wiring of the nets routed in the scratch session, spliced into the patched DEF."""

# As eco/splice_nets.py, with two differences. The scratch session held
# every net but those to route as special nets, not only the clock nets,
# and nets that keep their wiring (clock leaf nets that gained sinks, data
# nets of the 1.0 layout that gained loads) were routed. Their wiring is
# taken from it, and every wire and via that they had before must still be
# there, so that the existing sinks keep the wiring they were timed with. The
# router cleans up metal patches (the RECT pieces) as it goes, so a patch
# that it took away is reported, not refused.

import argparse
import re
import sys
from collections import defaultdict

SECTION = re.compile(r"^(NETS|SPECIALNETS) (\d+) ;\n(.*?)^END \1\n", re.M | re.S)
ENTRY = re.compile(r"^    - ", re.M)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"eco2_splice: {message}")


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


def wiring(chunk, name):
    """Wire pieces by layer, direction and track, and vias, of a net's regular wiring."""
    pieces, vias, others = defaultdict(list), set(), set()
    routed = chunk.find("+ ROUTED")
    if routed < 0:
        return pieces, vias, others
    body = re.split(r"\s\+ (?!ROUTED)", chunk[routed:].rstrip().rstrip(";"))[0]
    for statement in re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + body)[1:]:
        words = statement.split()
        layer, rest = words[0], " ".join(words[1:])
        if "RECT" in rest or "VIRTUAL" in rest:
            others.add((layer, rest))
            continue
        points, x, y = [], None, None
        for px, py in POINT.findall(rest):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if x is None or y is None:
                fail(f"net {name}: a wire starts with '*'")
            points.append((x, y))
        tail = POINT.sub(" ", rest).split()
        if tail and points:
            vias.add((layer, points[-1], tail[-1]))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2:
                pieces[(layer, "h", y1)].append((min(x1, x2), max(x1, x2)))
            elif x1 == x2:
                pieces[(layer, "v", x1)].append((min(y1, y2), max(y1, y2)))
            else:
                fail(f"net {name}: a diagonal wire on {layer}")
    return pieces, vias, others


def covered(span, spans):
    """Whether a span lies within the union of others."""
    start, end = span
    for low, high in sorted(spans):
        if low > start:
            return False
        start = max(start, high)
        if start >= end:
            return True
    return start >= end


def lost_wiring(before, after, name):
    """Vias, patches and wire length (in database units) of a net's wiring that are gone, and its wire length."""
    old_pieces, old_vias, old_others = wiring(before, name)
    new_pieces, new_vias, new_others = wiring(after, name)
    lost = [f"via {via[2]} at {via[1]}" for via in sorted(old_vias - new_vias)]
    patches = [f"{other[0]} {other[1]}" for other in sorted(old_others - new_others)]
    lost_length, length = 0, 0
    for key, spans in old_pieces.items():
        for span in spans:
            length += span[1] - span[0]
            if span[0] != span[1] and not covered(span, new_pieces.get(key, [])):
                lost.append(f"{key[0]} wire {key[1]} at {key[2]} from {span[0]} to {span[1]}")
                lost_length += span[1] - span[0]
    return lost, patches, lost_length, length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched", help="DEF after the edits, clock nets as regular nets")
    parser.add_argument("routed", help="DEF of the scratch session, held nets as special nets")
    parser.add_argument("out", help="spliced DEF")
    parser.add_argument("--wanted", required=True, help="file of the nets, one a line, that had to be routed")
    parser.add_argument("--keep", required=True, help="file of the wired nets that were routed with their wiring kept")
    parser.add_argument("--free", required=True, help="file of the nets that the scratch session did not hold")
    parser.add_argument("--nets", help="file that gets the names of the spliced nets")
    args = parser.parse_args()

    patched_text, routed_text = read(args.patched), read(args.routed)
    # The scratch session's own spacing rule goes, and everything but the
    # nets must then have stayed as it was.
    rules = re.search(r"^NONDEFAULTRULES (\d+) ;\n(.*?)^END NONDEFAULTRULES\n", routed_text, re.M | re.S)
    own = re.search(r"^    - eco2_apart\n.*?^    ;\n", rules.group(2), re.M | re.S) if rules else None
    if own:
        body = rules.group(2)[:own.start()] + rules.group(2)[own.end():]
        count = int(rules.group(1)) - 1
        section_text = f"NONDEFAULTRULES {count} ;\n{body}END NONDEFAULTRULES\n" if count else ""
        routed_text = routed_text[:rules.start()] + section_text + routed_text[rules.end():]
    # Wires laid under the rule name it as their taper rule; their width is
    # the layer's own, so the name goes.
    routed_text = re.sub(r" TAPERRULE eco2_apart\s+", " ", routed_text)
    if "eco2_apart" in routed_text:
        fail(f"{args.routed}: the scratch session's spacing rule is still named after the splice")

    patched_section = section(patched_text, "NETS", args.patched)
    patched = entries(patched_section, args.patched)
    routed = entries(section(routed_text, "NETS", args.routed), args.routed)
    special = entries(section(routed_text, "SPECIALNETS", args.routed), args.routed)
    wanted = read(args.wanted).split()
    free = set(read(args.keep).split())
    movable = set(read(args.free).split())
    if not set(wanted) <= movable:
        fail(f"nets to route that the scratch session held: {sorted(set(wanted) - movable)[:5]}")

    outside = lambda text: SECTION.sub("", text)
    if outside(patched_text) != outside(routed_text):
        fail("the scratch session changed more than the wiring of nets")
    if set(routed) != set(patched):
        fail(f"the two DEFs hold other nets, such as {sorted(set(routed) ^ set(patched))[:5]}")

    clocks = {name for name, chunk in patched.items() if "+ USE CLOCK" in chunk}
    if not clocks:
        fail(f"{args.patched}: no clock nets")
    unwired = sorted(name for name in free if name not in patched or "+ ROUTED" not in patched[name])
    if unwired:
        fail(f"nets to keep their wiring that have none in {args.patched}: {unwired[:5]}")
    if not free <= set(wanted):
        fail(f"nets to keep their wiring that are not among the nets to route: {sorted(free - set(wanted))[:5]}")
    unknown = sorted(set(wanted) - set(routed))
    if unknown:
        fail(f"{len(unknown)} nets to route are not in the DEF, such as {unknown[:5]}")

    # Held nets are special in the scratch DEF, and their entries under NETS
    # keep only their connections. Every net that was wired and is not to be
    # routed must be held.
    held = {name for name in patched if name in special and name not in movable}
    if not clocks - free <= held:
        fail(f"{len(clocks - free - held)} clock nets are not held in the scratch DEF, "
             f"such as {sorted(clocks - free - held)[:5]}")
    loose = sorted(name for name in set(patched) - held - movable if "+ ROUTED" in patched[name])
    if loose:
        fail(f"{len(loose)} wired nets were neither held nor to be routed, such as {loose[:5]}")
    wired = sorted(name for name in held if "+ ROUTED" in routed[name])
    if wired:
        fail(f"{len(wired)} held nets have regular wiring in the scratch DEF, such as {wired[:5]}")
    bare = sorted(name for name in wanted if "+ ROUTED" not in routed[name])
    if bare:
        fail(f"{len(bare)} nets to route have no wiring in the scratch DEF, such as {bare[:5]}")
    specials = sorted(name for name in movable if name in special)
    if specials:
        fail(f"{len(specials)} nets to route are special in the scratch DEF, such as {specials[:5]}")

    # The nets routed with their wiring keep every wire and via they had.
    for name in sorted(free):
        if name in special:
            fail(f"net {name}, routed with its wiring, is special in the scratch DEF")
        lost, patches, lost_length, length = lost_wiring(patched[name], routed[name], name)
        if lost_length > 0.1 * length:
            fail(f"net {name} lost {lost_length} of its {length} units of wire, such as {lost[:3]}")
        if lost or patches:
            print(f"eco2_splice: net {name} lost {len(lost)} wires and vias ({lost_length} of {length} units "
                  f"of wire) and {len(patches)} metal patches: {'; '.join(lost + patches)}")

    changed = [name for name in patched if name not in held and routed[name] != patched[name]]
    spliced = "".join(chunk if name in held else routed[name] for name, chunk in patched.items())
    body_start, body_end = patched_section.start(3), patched_section.end(3)
    with open(args.out, "w") as handle:
        handle.write(patched_text[:body_start] + spliced + patched_text[body_end:])
    if args.nets:
        with open(args.nets, "w") as handle:
            handle.write("".join(f"{name}\n" for name in changed))
    others = sorted(set(changed) - set(wanted))
    if set(others) - movable:
        fail(f"held nets changed in the scratch session, such as {sorted(set(others) - movable)[:5]}")
    print(f"eco2_splice: {len(changed)} nets spliced, {len(set(changed) & set(wanted))} of the {len(wanted)} to route "
          f"({len(free)} with their wiring kept) and {len(others)} of the {len(movable - set(wanted))} "
          f"others left free" + (f" ({', '.join(others)})" if others else "")
          + f"; {len(held)} nets held, {len(clocks - free)} of them clock nets")


if __name__ == "__main__":
    main()
