import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import klayout.db as db
except ImportError as error:
    print(f"mask_diff: no klayout module in {sys.executable}: {error}", file=sys.stderr)
    sys.exit(2)

# Exit codes: 0 for a written report, 1 for a changed base layer under --base-unchanged. Every
# failure to compare exits 2, including an exception, so that it is never taken for a finding.
BASE_CHANGED = 1
ERROR = 2

# The cells' top metal. Every layer above it in the technology LEF is drawn by the router.
CELL_TOP_METAL = "M1"
TECH_LEF = "asap7_tech_1x_201209.lef"


class CompareError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS files")
    parser.add_argument("old", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the new layout")
    parser.add_argument("--report", required=True, help="report file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR")
                        or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--base-unchanged", action="store_true",
                        help="exit 1 if any base layer differs")
    return parser.parse_args()


# LAYER MAP
# The flow streams the DEF with the technology file's LEF/DEF layer map, and the cells bring the
# layers of the layer properties file that the technology file names. A name of the properties file
# is taken first, since it also holds the purpose (drawing, pin, label).
def read_layer_map(platform):
    technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
    if not os.path.isfile(technology_file):
        raise CompareError(f"no technology file {technology_file}")
    technology = ElementTree.parse(technology_file).getroot()
    properties_name = technology.findtext("layer-properties_file")
    if not properties_name:
        raise CompareError(f"{technology_file} names no layer properties file")
    properties_file = os.path.join(os.path.dirname(technology_file), properties_name.strip())
    if not os.path.isfile(properties_file):
        raise CompareError(f"no layer properties file {properties_file}")

    names = {}
    for element in ElementTree.parse(properties_file).getroot().iter():
        source = element.findtext("source")
        name = element.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", source or "")
        if match and name:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).strip()
            names.setdefault((int(match.group(1)), int(match.group(2))), label)

    layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise CompareError(f"no layer names in {properties_file} or {technology_file}")
    return names, [technology_file, properties_file]


# PROCESS STACK
# The order of the LAYER statements in the technology LEF, from the implants up to the pad.
def read_stack(platform):
    path = os.path.join(platform, "lef", TECH_LEF)
    if not os.path.isfile(path):
        raise CompareError(f"no technology LEF {path}")
    stack = []
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            stack.append(match.group(1))
    if CELL_TOP_METAL not in stack:
        raise CompareError(f"{path} has no layer {CELL_TOP_METAL}")
    return stack[stack.index(CELL_TOP_METAL) + 1:], path


def layer_class(name, routing):
    return "routing" if name.split()[0].split(".")[0] in routing else "base"


# LAYOUTS
def read_gds(path):
    if not os.path.isfile(path):
        raise CompareError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


# Flat counts come from the number of times each cell is placed under the top, so that no shape
# needs to be copied.
def flat_counts(layout, top):
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placed.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + count * instance.size()

    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = 0
        texts = 0
        for index, count in placed.items():
            cell_shapes = layout.cell(index).shapes(layer)
            shapes += count * cell_shapes.size()
            texts += count * sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        if shapes:
            key = (info.layer, info.datatype)
            old_shapes, old_texts = counts.get(key, (0, 0))
            counts[key] = (old_shapes + shapes, old_texts + texts)
    return counts


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return index if index is not None else layout.layer(*key)


def flat_texts(layout, top, key):
    texts = db.Texts(top.begin_shapes_rec(layer_index(layout, key)))
    return Counter((text.string, text.x, text.y) for text in texts.each())


# XOR
# One pass of the tiling processor takes every layer. Pieces of a difference that cross a tile edge
# are merged afterwards, so the polygon count does not depend on the tile size.
def xor_layers(old, new, keys, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = old[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    # The iterators are kept until the run ends, since the processor holds no reference to them.
    iterators = []
    results = {}
    script = []
    for position, key in enumerate(keys):
        for prefix, (layout, top) in (("a", old), ("b", new)):
            iterator = top.begin_shapes_rec(layer_index(layout, key))
            iterators.append(iterator)
            processor.input(f"{prefix}{position}", iterator)
        results[key] = db.Region()
        processor.output(f"x{position}", results[key])
        script.append(f"_output(x{position}, a{position} ^ b{position});")
    processor.queue(" ".join(script))
    processor.execute("mask XOR")
    return {key: region.merged() for key, region in results.items()}


def number(value):
    return f"{value:,}"


def compare(options):
    started = time.time()
    for path in (options.old, options.new):
        if not os.path.isfile(path):
            raise CompareError(f"no file {path}")
    names, map_files = read_layer_map(options.platform)
    routing, tech_lef = read_stack(options.platform)
    old = read_gds(options.old)
    new = read_gds(options.new)
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        raise CompareError(f"database units differ: {old[0].dbu} um in {options.old}, {new[0].dbu} um in {options.new}")
    old_counts = flat_counts(*old)
    new_counts = flat_counts(*new)
    keys = sorted(set(old_counts) | set(new_counts))

    # A layer outside the map cannot be classed, so the comparison stops.
    unmapped = [key for key in keys if key not in names]
    if unmapped:
        for key in unmapped:
            where = [path for path, counts in ((options.old, old_counts), (options.new, new_counts)) if key in counts]
            print(f"mask_diff: layer {key[0]}/{key[1]} is not in the layer map, shapes in {' and '.join(where)}",
                  file=sys.stderr)
        raise CompareError("layers not in the layer map: " + " ".join(f"{key[0]}/{key[1]}" for key in unmapped))

    xor = xor_layers(old, new, keys, options.tile, options.threads)
    rows = []
    for key in keys:
        old_shapes, old_texts = old_counts.get(key, (0, 0))
        new_shapes, new_texts = new_counts.get(key, (0, 0))
        region = xor[key]
        polygons = region.count()
        area = region.area() * old[0].dbu ** 2
        labels = 0
        if old_texts or new_texts:
            old_labels = flat_texts(*old, key)
            new_labels = flat_texts(*new, key)
            labels = sum(((old_labels - new_labels) + (new_labels - old_labels)).values())
        box = region.bbox().to_dtype(old[0].dbu) if polygons else None
        # A mask is judged by its geometry. A router via on M1 that lies inside a cell pin adds a
        # shape and no area, so another shape count alone is reported and changes no mask.
        if polygons or labels:
            result = "differs"
        elif old_shapes != new_shapes:
            result = "same, count differs"
        else:
            result = "same"
        rows.append({"key": key, "name": names[key], "class": layer_class(names[key], routing),
                     "old": old_shapes, "new": new_shapes, "polygons": polygons, "labels": labels,
                     "area": area, "box": box, "result": result, "differs": result == "differs"})
    elapsed = time.time() - started

    # REPORT
    lines = [
        "Layer-by-layer comparison of two GDS files",
        "",
        f"old: {options.old} (top {old[1].name}, {old[0].cells()} cells)",
        f"new: {options.new} (top {new[1].name}, {new[0].cells()} cells)",
        f"layer map: {' and '.join(map_files)}",
        f"process stack: {tech_lef}",
        f"base layers: {CELL_TOP_METAL} and every layer below it in the stack, and every layer that the "
        "technology LEF does not list",
        f"routing layers: {' '.join(routing)} (all datatypes)",
        f"XOR of the flattened top cells in tiles of {options.tile:g} um on {options.threads} threads; "
        "labels compared by text and position",
        f"run time: {elapsed:.1f} s",
        "",
    ]
    header = ["layer", "name", "class", "old shapes", "new shapes", "XOR polygons", "labels changed", "XOR area (um2)", "result"]
    table = [header]
    for row in rows:
        table.append([f"{row['key'][0]}/{row['key'][1]}", row["name"], row["class"], number(row["old"]),
                      number(row["new"]), number(row["polygons"]), number(row["labels"]), f"{row['area']:.4f}",
                      row["result"]])
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for line in table:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append("")

    changed = [row for row in rows if row["differs"]]
    if changed:
        lines.append(f"changed layers: {len(changed)} of {len(rows)}")
        for row in changed:
            where = f", within {row['box']}" if row["box"] else ""
            lines.append(f"  {row['key'][0]}/{row['key'][1]} {row['name']} ({row['class']}): {number(row['old'])} and "
                         f"{number(row['new'])} shapes, {number(row['polygons'])} XOR polygons of "
                         f"{row['area']:.4f} um2, {number(row['labels'])} labels changed{where}")
    else:
        lines.append(f"changed layers: none of {len(rows)}")
    recounted = [row for row in rows if row["result"] == "same, count differs"]
    if recounted:
        lines.append("same geometry, other shape count: " + ", ".join(
            f"{row['key'][0]}/{row['key'][1]} {row['name']} ({row['class']}, {number(row['old'])} and {number(row['new'])})"
            for row in recounted))
    base_changed = [row for row in changed if row["class"] == "base"]
    if base_changed:
        lines.append("base layers changed: " + ", ".join(f"{row['key'][0]}/{row['key'][1]} {row['name']}"
                                                        for row in base_changed))
    else:
        lines.append("base layers unchanged")

    with open(options.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"mask_diff: wrote {options.report}")
    return bool(base_changed)


def main():
    options = arguments()
    # A report left by an earlier run must not stand for this one.
    if os.path.exists(options.report):
        os.remove(options.report)
    try:
        base_changed = compare(options)
    except CompareError as error:
        print(f"mask_diff: {error}", file=sys.stderr)
        sys.exit(ERROR)
    except Exception as error:
        print(f"mask_diff: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(ERROR)
    if options.base_unchanged and base_changed:
        print("mask_diff: a base layer differs", file=sys.stderr)
        sys.exit(BASE_CHANGED)


if __name__ == "__main__":
    main()
