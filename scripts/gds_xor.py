#!/usr/bin/env python3
"""Layer-by-layer XOR of a revision's GDS against its base's, standard cells flattened into the top."""

import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import STANDARD_CELL, InputError, run_check

PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
MAP_ENTRY = re.compile(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'")
LYP_NAME = re.compile(r"^\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*$")
LYP_SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")
VIA_CELL = re.compile(r"^VIA_")
MAX_THREADS = 4


# Layer names
def platform_layer_files():
    roots = [os.environ.get("PLATFORM_DIR", "")]
    roots.append(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    for root in roots:
        if root:
            files = sorted(glob.glob(os.path.join(root, "KLayout", "*.lyp")))
            files += sorted(glob.glob(os.path.join(root, "KLayout", "*.lyt")))
            if files:
                return files
    raise InputError("no .lyp or .lyt file under $PLATFORM_DIR/KLayout or the flow's asap7 platform; "
                     "give --layer-names")


def lyp_names(path):
    """Names from a layer properties file, as M1 for drawing and M1.pin for the other purposes."""
    try:
        tree = xml.etree.ElementTree.parse(path)
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise InputError(f"layer properties {path}: {error}")
    names = {}
    for entry in tree.iter("properties"):
        source, title = entry.findtext("source"), entry.findtext("name")
        if not source or not title:
            continue
        numbers = LYP_SOURCE.match(source.strip())
        if not numbers:
            continue
        key = (int(numbers.group(1)), int(numbers.group(2)))
        named = LYP_NAME.match(title)
        words = (named.group(3) if named else title).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name = words[0] if words[-1].lower() == "drawing" else f"{' '.join(words[:-1])}.{words[-1].lower()}"
        else:
            name = " ".join(words)
        names.setdefault(key, name)
    return names


def lyt_names(path):
    """Names from the layer map of a technology file, such as 'M1.PIN : 19/251'."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"technology file {path}: {error.strerror}")
    names = {}
    for layer_map in re.findall(r"<layer-map>(.*?)</layer-map>", text, re.S):
        for name, layer, datatype in MAP_ENTRY.findall(layer_map):
            base, _, purpose = name.partition(".")
            names.setdefault((int(layer), int(datatype)), f"{base}.{purpose.lower()}" if purpose else base)
    return names


def layer_names(files):
    names = {}
    for path in files:
        found = lyp_names(path) if path.endswith(".lyp") else lyt_names(path)
        for key, name in found.items():
            names.setdefault(key, name)
    if not names:
        raise InputError(f"no layer names in {', '.join(files)}")
    return names


def selects(pattern, name):
    """A name given to --expect-same covers the layer and its other purposes (M9 covers M9.pin)."""
    return name == pattern or name.split(".")[0] == pattern


# GDS reading
def read_gds(db, path, top_name):
    if not os.path.isfile(path):
        raise InputError(f"GDS {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"GDS {path}: not read: {str(error).splitlines()[0]}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"GDS {path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"GDS {path}: {len(tops)} top cells ({', '.join(cell.name for cell in tops[:6])}), "
                             f"give --top")
        top = tops[0]
    return layout, top


def placements(layout, top):
    """How many times each cell is placed in the top, at any depth."""
    called = set(top.called_cells()) | {top.cell_index()}
    counts = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if index in called:
            for instance in layout.cell(index).each_inst():
                counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def flat_counts(db, layout, counts, layer_index):
    """Shapes and texts of a layer over the flattened top."""
    shapes = texts = 0
    for index, count in counts.items():
        held = layout.cell(index).shapes(layer_index)
        if count and not held.is_empty():
            shapes += held.size() * count
            texts += sum(1 for _ in held.each(db.Shapes.STexts)) * count
    return shapes, texts


def flat_texts(db, layout, top, layer_index):
    shapes = top.begin_shapes_rec(layer_index)
    shapes.shape_flags = db.Shapes.STexts
    texts = collections.Counter()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def macro_cells(layout, top, counts):
    """Cells placed in the top that are neither standard cells nor vias, with the layers that they hold."""
    macros = {}
    for index, count in counts.items():
        cell = layout.cell(index)
        if index == top.cell_index() or STANDARD_CELL.search(cell.name) or VIA_CELL.match(cell.name):
            continue
        held = [layout.get_info(layer) for layer in layout.layer_indexes()
                if not cell.begin_shapes_rec(layer).at_end()]
        macros[cell.name] = (count, [(info.layer, info.datatype) for info in held])
    return macros


# XOR
def xor_layers(db, base, revision, keys, threads, tile_um):
    """Polygons and area only in the base and only in the revision, for each layer, in tiles."""
    dbu = base[0].dbu
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    outputs = {}
    for number, key in enumerate(keys):
        for side, (_, top, layers) in (("a", base), ("b", revision)):
            if key in layers:
                processor.input(f"{side}{number}", top.begin_shapes_rec(layers[key]))
            else:
                processor.input(f"{side}{number}", db.Region())
        outputs[key] = (db.Region(), db.Region())
        processor.output(f"gone{number}", outputs[key][0])
        processor.output(f"new{number}", outputs[key][1])
        processor.queue(f"_output(gone{number}, a{number} - b{number}); _output(new{number}, b{number} - a{number})")
    try:
        processor.execute("gds_xor")
    except RuntimeError as error:
        raise InputError(f"XOR did not run: {str(error).splitlines()[0]}")
    results = {}
    for key, (gone, new) in outputs.items():
        gone, new = gone.merged(), new.merged()
        results[key] = (gone.count(), gone.area() * dbu ** 2, new.count(), new.area() * dbu ** 2)
    return results


# Report text
def table(headers, rows):
    cells = [[str(value) for value in headers]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()

    return [rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule, ""]


def heading(title, mark):
    return [title, mark * len(title), ""]


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def macro_lines(names, base_macros, revision_macros):
    rows = []
    for cell in sorted(set(base_macros) | set(revision_macros)):
        entries = []
        for macros in (base_macros, revision_macros):
            count, held = macros.get(cell, (0, []))
            entries.append((count, held))
        held = sorted(set(entries[0][1]) | set(entries[1][1]))
        rows.append([cell, entries[0][0], entries[1][0],
                     ", ".join(names.get(key, f"{key[0]}/{key[1]}") for key in held) if held else "nothing"])
    if not rows:
        return ["Neither GDS places a cell other than standard cells and vias.", ""]
    empty = [row[0] for row in rows if row[3] == "nothing"]
    if len(empty) == len(rows):
        text = ("Every macro cell is an empty stub in both files, with no shapes on any layer, so the XOR "
                "covers none of the macros' contents.")
    else:
        text = (f"{plural(len(rows) - len(empty), 'macro cell')} hold shapes, which the XOR compares as any other, "
                f"and {plural(len(empty), 'cell')} are empty stubs, whose contents are not compared.")
    return [text, ""] + table(["cell", "placed in base", "placed in revision", "shapes on"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("revision", help="GDS of the revision")
    parser.add_argument("--top", help="top cell, by default the single top cell of each file")
    parser.add_argument("--expect-same", nargs="+", default=[], metavar="LAYER",
                        help="layers that must not differ, such as M8 (which covers M8.pin and M8.label)")
    parser.add_argument("--layer-names", nargs="+", metavar="FILE",
                        help="KLayout .lyp or .lyt files naming the GDS layers, by default the platform's")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help=f"XOR threads, at most {MAX_THREADS}")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--out", help="reStructuredText report to write")
    args = parser.parse_args()
    if not 1 <= args.threads <= MAX_THREADS:
        parser.error(f"--threads must be 1 to {MAX_THREADS}")
    if args.tile <= 0:
        parser.error("--tile must be positive")

    def check():
        try:
            import klayout.db as db
        except ImportError:
            raise InputError(f"no klayout module in {sys.executable}; run with $PYTHON_EXE")
        name_files = args.layer_names or platform_layer_files()
        names = layer_names(name_files)
        started = time.time()
        layout_a, top_a = read_gds(db, args.base, args.top)
        layout_b, top_b = read_gds(db, args.revision, args.top)
        if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
            raise InputError(f"database units differ: {layout_a.dbu} um in {args.base}, {layout_b.dbu} um in "
                             f"{args.revision}")
        layers_a, layers_b = layers_of(layout_a), layers_of(layout_b)
        keys = sorted(set(layers_a) | set(layers_b))
        counts_a, counts_b = placements(layout_a, top_a), placements(layout_b, top_b)

        results = xor_layers(db, (layout_a, top_a, layers_a), (layout_b, top_b, layers_b), keys, args.threads,
                             args.tile)
        rows, changed, tally = [], [], {}
        for key in keys:
            shapes_a, texts_a = flat_counts(db, layout_a, counts_a, layers_a[key]) if key in layers_a else (0, 0)
            shapes_b, texts_b = flat_counts(db, layout_b, counts_b, layers_b[key]) if key in layers_b else (0, 0)
            gone, gone_area, new, new_area = results[key]
            if texts_a or texts_b:
                labels_a = flat_texts(db, layout_a, top_a, layers_a[key]) if key in layers_a else collections.Counter()
                labels_b = flat_texts(db, layout_b, top_b, layers_b[key]) if key in layers_b else collections.Counter()
                gone += sum((labels_a - labels_b).values())
                new += sum((labels_b - labels_a).values())
            name = names.get(key, f"{key[0]}/{key[1]}")
            verdict = "changed" if gone or new else "unchanged"
            if gone or new:
                changed.append(name)
            tally[name] = verdict
            rows.append([name, f"{key[0]}/{key[1]}", shapes_a, shapes_b, gone, f"{gone_area:.4f}", new,
                         f"{new_area:.4f}", verdict])
        elapsed = time.time() - started

        problems = []
        for pattern in args.expect_same:
            covered = [name for name in tally if selects(pattern, name)]
            if not covered:
                problems.append(f"{pattern} expected the same, but neither file has it")
            else:
                differing = [name for name in covered if tally[name] == "changed"]
                if differing:
                    problems.append(f"{pattern} expected the same, but {', '.join(differing)} "
                                    + ("differs" if len(differing) == 1 else "differ"))

        base_macros = macro_cells(layout_a, top_a, counts_a)
        revision_macros = macro_cells(layout_b, top_b, counts_b)
        lines = heading(f"GDS XOR of {os.path.basename(args.revision)} against its base", "=")
        lines += [f"The revision {args.revision} (top {top_b.name}) was compared with the base {args.base} "
                  f"(top {top_a.name}) layer by layer, with every cell flattened into the top, so the standard "
                  f"cells' own shapes count as the routing does. The XOR ran in tiles of {args.tile:g} um on "
                  f"{plural(args.threads, 'thread')} and took {elapsed:.0f} s.", "",
                  f"Shapes are counted over the flattened layout, texts included. A polygon only in one file is a "
                  f"merged piece of the XOR, and its area is in um2. Texts are compared by string and position "
                  f"and counted with the polygons. A layer without a name in "
                  f"{', '.join(name_files)} is given by its GDS numbers.", ""]
        lines += heading("Layers", "-")
        lines += table(["layer", "GDS", "shapes base", "shapes revision", "only base", "area only base",
                        "only revision", "area only revision", "verdict"], rows)
        lines += heading("Macros", "-")
        lines += macro_lines(names, base_macros, revision_macros)
        lines += heading("Findings", "-")
        if args.expect_same:
            lines += [f"Expected the same: {', '.join(args.expect_same)}. A name covers the layer and its pin, "
                      f"label, net and blockage purposes.", ""]
        lines += [f"- {problem}" for problem in problems] + [""] if problems else ["No problems were found.", ""]

        text = "\n".join(lines).rstrip() + "\n"
        if args.out:
            try:
                with open(args.out, "w") as handle:
                    handle.write(text)
            except OSError as error:
                raise InputError(f"report {args.out}: {error.strerror}")
        else:
            print(text)
        print(f"gds_xor: {plural(len(keys), 'layer')} compared in {elapsed:.0f} s, "
              + (f"{plural(len(changed), 'layer')} changed ({', '.join(changed)})" if changed else "none changed"))
        for problem in problems:
            print(f"gds_xor: {problem}")
        print(f"gds_xor: {'FAIL' if problems else 'PASS'}, "
              + (plural(len(problems), "problem") if problems else "no problems")
              + (f", report in {args.out}" if args.out else ""))
        return not problems

    run_check("gds_xor", check)


if __name__ == "__main__":
    main()
