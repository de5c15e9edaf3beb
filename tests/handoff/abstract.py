#!/usr/bin/env python3
"""The engine's LEF abstract against its GDS: outline, pins and obstructions."""

import argparse
import json
import pathlib
import re
import sys

import klayout.db as db


RECT = r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$"


class Unparsed(Exception):
    pass


def read_lef(path, macro):
    """Size, origin, foreign offset, pins and obstructions of one macro, in microns."""
    text = pathlib.Path(path).read_text()
    tokens = re.sub(r"#[^\n]*", "", text).replace(";", " ; ").split()
    found = {"size": None, "origin": (0.0, 0.0), "foreign": (0.0, 0.0), "pins": {}, "obs": {}}
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens) and not (tokens[position] == "MACRO" and tokens[position + 1] == macro):
        position += 1
    if position >= len(tokens):
        raise Unparsed(f"{path}: no MACRO {macro}")
    position += 2
    pin, layer, inside = None, None, None
    while position < len(tokens):
        word = tokens[position]
        if word == "END":
            name = tokens[position + 1] if position + 1 < len(tokens) else ""
            if inside == "port":
                inside, position = "pin", position + 1
            elif inside == "pin" and name == pin:
                inside, pin, position = None, None, position + 2
            elif inside == "obs":
                inside, position = None, position + 1
            elif inside is None and name == macro:
                break
            else:
                raise Unparsed(f"{path}: unexpected END {name}")
            layer = None
        elif inside is None and word == "PIN":
            pin, inside, position = tokens[position + 1], "pin", position + 2
            found["pins"][pin] = []
        elif inside == "pin" and word == "PORT":
            inside, position = "port", position + 1
        elif inside is None and word == "OBS":
            inside, position = "obs", position + 1
        elif inside in ("port", "obs") and word == "LAYER":
            layer = statement()[1]
        elif inside in ("port", "obs") and word == "RECT":
            words = statement()
            if layer is None or len(words) != 5:
                raise Unparsed(f"{path}: RECT {' '.join(words[1:])} outside a layer")
            box = tuple(float(value) for value in words[1:])
            if inside == "port":
                found["pins"][pin].append((layer, box))
            else:
                found["obs"].setdefault(layer, []).append(box)
        elif inside in ("port", "obs") and word in ("POLYGON", "VIA", "PATH"):
            raise Unparsed(f"{path}: {word} in {pin or 'OBS'} is not read by this check")
        elif inside is None and word == "SIZE":
            words = statement()
            found["size"] = (float(words[1]), float(words[3]))
        elif inside is None and word == "ORIGIN":
            words = statement()
            found["origin"] = (float(words[1]), float(words[2]))
        elif inside is None and word == "FOREIGN":
            words = statement()
            if len(words) >= 4:
                found["foreign"] = (float(words[2]), float(words[3]))
        else:
            statement()
    else:
        raise Unparsed(f"{path}: MACRO {macro} has no END")
    if found["size"] is None:
        raise Unparsed(f"{path}: MACRO {macro} has no SIZE")
    return found


def kit_layers(tech):
    """Layer names to (layer, datatype) from the kit's KLayout technology file."""
    text = pathlib.Path(tech).read_text()
    entries = [entry for found in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text)
               for entry in re.findall(r"'([^']+)'", found)]
    if not entries:
        raise Unparsed(f"{tech}: no layer map")
    layers = {}
    for entry in entries:
        name, _, numbers = entry.partition(":")
        layer, _, datatype = numbers.strip().partition("/")
        layers[name.strip()] = (int(layer), int(datatype))
    return layers


def check(lef, layout, layers, routing, macro):
    """FAIL lines and a summary for one LEF against the layout."""
    faults = []
    summary = {"pins": [], "layers": {}}
    top = layout.cell(macro)
    dbu = layout.dbu
    shift_x, shift_y = lef["foreign"]

    def index(name):
        if name not in layers:
            raise Unparsed(f"layer {name} is not in the kit's layer map")
        return layout.find_layer(*layers[name])

    def to_box(box):
        x0, y0, x1, y1 = box
        return db.DBox(x0 - shift_x, y0 - shift_y, x1 - shift_x, y1 - shift_y).to_itype(dbu)

    # outline
    outline = index("DIEAREA")
    shapes = [] if outline is None else [shape.polygon for shape in top.shapes(outline).each()]
    if len(shapes) != 1 or not shapes[0].is_box():
        faults.append(f"outline: the layout's top cell has {len(shapes)} DIEAREA shapes, not one box")
    else:
        die = shapes[0].bbox().to_dtype(dbu)
        width, height = lef["size"]
        origin_x, origin_y = lef["origin"]
        expected = db.DBox(-origin_x - shift_x, -origin_y - shift_y,
                           -origin_x - shift_x + width, -origin_y - shift_y + height)
        summary["outline"] = [str(die), str(expected)]
        if die.to_itype(dbu) != expected.to_itype(dbu):
            faults.append(f"outline: LEF SIZE {width:g} BY {height:g} at ORIGIN {origin_x:g} {origin_y:g} "
                          f"is {expected}, the layout's DIEAREA is {die}")

    # pins
    # The GDS carries a pin shape and a label for every port, on the kit's
    # .PIN and .LABEL layers, so the pins are judged against the layout itself
    # and not against the database the LEF was written from. Only the top
    # cell's own are read, because each slice carries pins of the same names.
    named = {}
    pin_shapes = {}
    labels = set()
    for layer in sorted({layer for rects in lef["pins"].values() for layer, box in rects}
                        | {name[:-4] for name in layers if name.endswith(".PIN")}):
        if f"{layer}.PIN" not in layers or f"{layer}.LABEL" not in layers:
            continue
        drawn = index(f"{layer}.PIN")
        texts = index(f"{layer}.LABEL")
        polygons = [] if drawn is None else [shape.polygon for shape in top.shapes(drawn).each() if not shape.is_text()]
        pin_shapes[layer] = polygons
        for shape in ([] if texts is None else top.shapes(texts).each()):
            if not shape.is_text():
                continue
            labels.add(shape.text_string)
            point = shape.text_pos
            for number, polygon in enumerate(polygons):
                if polygon.bbox().contains(point) and polygon.inside(point):
                    named.setdefault((layer, number), set()).add(shape.text_string)
    for name in sorted(named.values(), key=sorted):
        if len(name) > 1:
            faults.append(f"pins: one layout pin shape carries the labels {' '.join(sorted(name))}")

    for pin, rects in sorted(lef["pins"].items()):
        problems = []
        labelled = False
        if pin not in labels:
            problems.append("no label of this name in the layout")
        if not rects:
            problems.append("no PORT rectangle")
        for layer, box in rects:
            rect = to_box(box)
            hits = []
            for number, polygon in enumerate(pin_shapes.get(layer, [])):
                if polygon.bbox().overlaps(rect) and not (db.Region(polygon) & db.Region(rect)).is_empty():
                    hits.append(named.get((layer, number), set()))
            where = f"{layer} ({' '.join(f'{value:g}' for value in box)})"
            if not hits:
                problems.append(f"RECT on {where} overlaps no layout pin shape on {layer}")
                continue
            others = sorted({other for names in hits for other in names if other != pin})
            if others:
                problems.append(f"RECT on {where} overlaps the layout pin shape of {' '.join(others)}")
            if any(pin in names for names in hits):
                labelled = True
        if rects and not labelled:
            problems.append("no RECT overlaps the layout pin shape labelled with its name")
        if problems:
            summary["pins"].append(pin)
            faults += [f"pin {pin}: {problem}" for problem in problems]
    for name in sorted(labels - set(lef["pins"])):
        faults.append(f"pin {name}: labelled in the layout but not in the LEF")
    summary["pin_count"] = len(lef["pins"])
    summary["label_count"] = len(labels)

    # routing shapes against OBS and pins
    # Only the shapes that reach outside the allowed area are flattened. The
    # rest are counted through the hierarchy, which is much cheaper than
    # flattening some nine million shapes on M1.
    multiplicity = {top.cell_index(): 1}
    for parent in layout.each_cell_top_down():
        if parent not in multiplicity:
            continue
        for instance in layout.cell(parent).each_inst():
            child = instance.cell_index
            multiplicity[child] = multiplicity.get(child, 0) + multiplicity[parent] * instance.cell_inst.size()
    rows = []
    for layer in routing:
        number = index(layer)
        allowed = db.Region([to_box(box) for box in lef["obs"].get(layer, [])])
        allowed += db.Region([to_box(box) for rects in lef["pins"].values() for name, box in rects if name == layer])
        allowed.merge()
        if number is None:
            total, outside = 0, db.Region()
        else:
            total = sum(count * db.Region(layout.cell(cell).shapes(number)).count()
                        for cell, count in multiplicity.items())
            reach = db.Region(top.bbox_per_layer(number)) - allowed
            outside = db.Region()
            if not reach.is_empty():
                candidates = db.Region(db.RecursiveShapeIterator(layout, top, number, reach, True))
                candidates.merged_semantics = False
                outside = candidates.not_inside(allowed)
        count = outside.count()
        summary["layers"][layer] = {"shapes": total, "outside": count}
        rows.append((layer, total, count, outside))
        if not lef["obs"].get(layer):
            faults.append(f"{layer}: the LEF has no OBS on this layer")
        if count:
            spread = outside.bbox().to_dtype(dbu)
            first = sorted(outside.each(), key=lambda polygon: (polygon.bbox().bottom, polygon.bbox().left))[0]
            faults.append(f"{layer}: {count} of {total} shapes lie outside the LEF's OBS and pins, "
                          f"within {spread}, the lowest at {first.bbox().to_dtype(dbu)}")
    return faults, summary, rows


def report(name, faults, summary, rows):
    lines = [f"Abstract {name}", "",
             f"{'layer':6} {'shapes':>10} {'outside':>8}"]
    lines += [f"{layer:6} {total:10d} {count:8d}" for layer, total, count, outside in rows]
    lines += ["", f"LEF pins {summary.get('pin_count', 0)}, layout pin labels {summary.get('label_count', 0)}, "
              f"pins with faults {len(summary['pins'])}"]
    if "outline" in summary:
        lines.append(f"outline: layout DIEAREA {summary['outline'][0]}, LEF {summary['outline'][1]}")
    lines.append("")
    for fault in faults[:40]:
        lines.append(f"FAIL  {fault}")
    if len(faults) > 40:
        lines.append(f"FAIL  ... {len(faults) - 40} more")
    lines.append(f"abstract {name}: {'FAIL' if faults else 'PASS'}")
    return "\n".join(lines)


def break_lef(source, recipe, target):
    """Apply a case's move_pin and shrink_obs lines to a copy of the LEF."""
    lines = pathlib.Path(source).read_text().splitlines()
    steps = [line.split() for line in pathlib.Path(recipe).read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    for step in steps:
        if step[0] == "move_pin":
            pin, delta_x, delta_y = step[1], float(step[2]), float(step[3])
            start = lines.index(f"  PIN {pin}")
            end = lines.index(f"  END {pin}", start)
            moved = 0
            for number in range(start, end):
                match = re.match(RECT, lines[number])
                if match:
                    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
                    lines[number] = (f"{match.group(1)}{x0 + delta_x:g} {y0 + delta_y:g} "
                                     f"{x1 + delta_x:g} {y1 + delta_y:g}{match.group(6)}")
                    moved += 1
            if not moved:
                raise Unparsed(f"{recipe}: pin {pin} has no RECT")
        elif step[0] == "shrink_obs":
            layer, amount = step[1], float(step[2])
            start = lines.index("  OBS")
            number = lines.index(f"    LAYER {layer} ;", start) + 1
            match = re.match(RECT, lines[number])
            if not match:
                raise Unparsed(f"{recipe}: OBS on {layer} has no RECT")
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            lines[number] = f"{match.group(1)}{x0:g} {y0:g} {x1 - amount:g} {y1:g}{match.group(6)}"
        else:
            raise Unparsed(f"{recipe}: unknown step {step[0]}")
    pathlib.Path(target).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--macro", default="pqe_engine")
    parser.add_argument("--routing", nargs="+", default=[f"M{number}" for number in range(1, 8)])
    parser.add_argument("--out", required=True)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--cases", nargs="*", default=[], help="bad-case recipes, for the self-test")
    options = parser.parse_args()
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        if options.selftest and not options.cases:
            raise Unparsed("no bad-case recipes for the self-test")
        for path in (options.lef, options.gds, options.tech, *options.cases):
            if not pathlib.Path(path).is_file():
                raise Unparsed(f"missing input {path}")
        layers = kit_layers(options.tech)
        layout = db.Layout()
        layout.read(options.gds)
        if not layout.has_cell(options.macro):
            raise Unparsed(f"{options.gds}: no cell {options.macro}")
        lef = read_lef(options.lef, options.macro)
        faults, summary, rows = check(lef, layout, layers, options.routing, options.macro)
    except (Unparsed, RuntimeError, ValueError, OSError, IndexError) as error:
        print(f"FAIL  abstract: the check could not run: {error}")
        sys.exit(1)
    text = report(options.lef, faults, summary, rows)
    (out / "abstract.txt").write_text(text + "\n")
    (out / "abstract.json").write_text(json.dumps({"faults": faults, **summary}, indent=1) + "\n")
    if not options.selftest:
        print(text)
        sys.exit(1 if faults else 0)

    # self-test: each case must fail on what its expect lines name, in words
    # that the clean abstract does not give
    print(f"clean abstract: {len(faults)} faults")
    wrong = 0
    for case in options.cases:
        recipe = pathlib.Path(case)
        expects = re.findall(r"^# expect: (.+)$", recipe.read_text(), re.M)
        target = out / f"{recipe.stem}.lef"
        try:
            if not expects:
                raise Unparsed(f"{case} has no '# expect:' line")
            break_lef(options.lef, case, target)
            bad, bad_summary, bad_rows = check(read_lef(target, options.macro), layout, layers,
                                              options.routing, options.macro)
        except (Unparsed, ValueError, OSError, IndexError) as error:
            print(f"{recipe.stem}: could not run: {error}")
            wrong += 1
            continue
        (out / f"{recipe.stem}.txt").write_text(report(target, bad, bad_summary, bad_rows) + "\n")
        fresh = [fault for fault in bad if fault not in faults]
        for expect in expects:
            hits = [fault for fault in fresh if expect in fault]
            if not bad:
                print(f"{recipe.stem}: the check passed a bad LEF")
                wrong += 1
            elif not hits:
                print(f"{recipe.stem}: no new FAIL line with '{expect}'")
                print("\n".join(f"  {fault}" for fault in fresh[:6]))
                wrong += 1
            else:
                print(f"{recipe.stem}: failed as expected: FAIL  {hits[0]}")
    if wrong:
        print(f"FAIL  abstract self-test: {wrong} expectations not met")
        sys.exit(1)
    print(f"abstract self-test: {len(options.cases)} cases failed as expected")


if __name__ == "__main__":
    main()
