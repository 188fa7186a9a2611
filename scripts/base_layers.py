"""Base layers of two GDS files of one design, compared flat by XOR, layer by layer."""

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Routing metals and vias, every datatype of them. Cont and everything below it, and the marker
# layers, are base layers.
METALS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


class CompareError(Exception):
    pass


def layer_names(path):
    """Names of the kit's layers by (layer, datatype), from its KLayout layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
    if not names:
        raise CompareError(f"no layers in {path}")
    return names


def metal_numbers(names, map_path):
    """GDS layer numbers of the routing metals and vias, checked against the stream's layer map."""
    numbers = {}
    for (layer, _), name in names.items():
        base = name.split(".")[0]
        if base in METALS:
            numbers.setdefault(base, set()).add(layer)
    missing = [name for name in METALS if name not in numbers]
    if missing:
        raise CompareError(f"the layer properties name no {', '.join(missing)}")
    if any(len(layers) != 1 for layers in numbers.values()):
        raise CompareError(f"a metal has more than one layer number: {numbers}")
    numbers = {name: layers.pop() for name, layers in numbers.items()}

    mapped = {}
    with open(map_path) as text:
        for line in text:
            words = line.split()
            if len(words) == 4 and words[0] in METALS:
                mapped.setdefault(words[0], set()).add(int(words[2]))
    for name in METALS:
        if mapped.get(name) != {numbers[name]}:
            raise CompareError(f"{name} is layer {numbers[name]} in the layer properties and "
                               f"{sorted(mapped.get(name, []))} in {map_path}")
    return set(numbers.values())


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def count_shapes(layout, top, index, flags):
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = flags
    return sum(1 for _ in iterator.each())


def texts(layout, top, index):
    found = set()
    if index is None:
        return found
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    for item in iterator.each():
        text = item.shape().text.transformed(item.trans())
        found.add((text.string, text.x, text.y))
    return found


def xor_count(first, second, key, threads, tile):
    """Polygons that differ, after flattening both layouts' shapes on one layer."""
    out = db.Region()
    processor = db.TilingProcessor()
    empty = db.Region()
    for name, (layout, top) in (("a", first), ("b", second)):
        index = layout.find_layer(*key)
        if index is None:
            processor.input(name, empty)
        else:
            processor.input(name, top.begin_shapes_rec(index))
    processor.output("o", out)
    processor.dbu = first[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return out.count()


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    stream_map = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2", "sg13g2.map")
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--layers", default=kit, help="the kit's KLayout layer properties")
    parser.add_argument("--map", default=stream_map, help="layer map that streamed both files")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
    args = parser.parse_args()

    try:
        names = layer_names(args.layers)
        metals = metal_numbers(names, args.map)
        first = read_top(args.start)
        second = read_top(args.changed)
        if first[1].name != second[1].name:
            raise CompareError(f"top cells {first[1].name} and {second[1].name}")
        if abs(first[0].dbu - second[0].dbu) > 1e-12:
            raise CompareError(f"database units {first[0].dbu} and {second[0].dbu}")

        keys = set()
        for layout, _ in (first, second):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                keys.add((info.layer, info.datatype))
        print(f"base_layers: metal and via layers left out: {', '.join(str(n) for n in sorted(metals))}, every datatype")

        differing = 0
        compared = 0
        others = db.Shapes.SEdges | db.Shapes.SEdgePairs | db.Shapes.SPoints | db.Shapes.SUserObjects
        for key in sorted(keys):
            if key[0] in metals:
                continue
            for layout, top in (first, second):
                index = layout.find_layer(*key)
                if index is not None and count_shapes(layout, top, index, others):
                    raise CompareError(f"layer {key[0]}/{key[1]} holds shapes that are neither polygons nor texts")
            polygon_diff = xor_count(first, second, key, args.threads, args.tile)
            first_texts = texts(first[0], first[1], first[0].find_layer(*key))
            second_texts = texts(second[0], second[1], second[0].find_layer(*key))
            text_diff = len(first_texts ^ second_texts)
            name = names.get(key, "(unnamed)")
            print(f"{name:22} {key[0]:>3}/{key[1]:<3} {polygon_diff:>8} shapes and {text_diff} of "
                  f"{len(first_texts)} and {len(second_texts)} texts differ")
            compared += 1
            if polygon_diff or text_diff:
                differing += 1
    except (CompareError, OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"base_layers: {error}")
        return 1

    if not compared:
        print("base_layers: no base layer to compare")
        return 1
    if differing:
        print(f"base_layers: {differing} of {compared} base layers differ")
        return 1
    print(f"base_layers: all {compared} base layers equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
