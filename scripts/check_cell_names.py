#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_cell_names.py  Names that several designs' views define differently
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
import time
from collections import defaultdict
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

GDS_CELL = "GDS cell"
LEF_KINDS = {
    "MACRO":          "LEF macro",
    "VIA":            "LEF via",
    "VIARULE":        "LEF via rule",
    "SITE":           "LEF site",
    "LAYER":          "LEF layer",
    "NONDEFAULTRULE": "LEF nondefault rule",
}

# Blocks inside blocks, each closed by END and its own name (True), by a
# bare END (False) or by END and the keyword given
LEF_NESTED = {
    "MACRO":          {"PIN": True, "OBS": False, "DENSITY": False},
    "PIN":            {"PORT": False},
    "NONDEFAULTRULE": {"LAYER": True, "VIA": True, "SPACING": "SPACING"},
}
LEF_TOP_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s";]+')


class ViewError(Exception):
    pass


def parse_design(text):
    name, separator, files = text.partition("=")
    paths = files.split(",")
    if not separator or not name or len(paths) != 2 or not all(paths):
        raise argparse.ArgumentTypeError(f"expected NAME=LEF,GDS, got {text!r}")
    return name, Path(paths[0]), Path(paths[1])


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fail on a LEF or GDS name that two designs define differently.")
    parser.add_argument("--design", action="append", type=parse_design, required=True, metavar="NAME=LEF,GDS")
    parser.add_argument("--report", required=True)
    parser.add_argument("--jobs", type=int, default=2, help="designs read at once")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_tokens(path):
    tokens = []
    for line in path.read_text().splitlines():
        for token in LEF_TOKEN.findall(line):
            if token.startswith("#"):
                break
            tokens.append(token)
    return tokens


def read_lef(path):
    """Digest of every named definition, over its tokens with comments removed"""
    tokens = lef_tokens(path)
    definitions = {}
    duplicates = []
    position = 0

    def statement_end(start):
        index = start
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        if index == len(tokens):
            raise ViewError(f"{path}: statement at token {start} ({tokens[start]}) has no ';'")
        return index + 1

    def keyword_block_end(start, keyword):
        index = start + 1
        while index + 1 < len(tokens):
            if tokens[index] == "END" and tokens[index + 1] == keyword:
                return index + 2
            index += 1
        raise ViewError(f"{path}: {keyword} is not closed")

    def block_end(start, keyword, name):
        """Index after the END that closes the block opened at start"""
        stack = [(keyword, name)]
        index = start + (2 if name is not None else 1)
        while stack:
            if index >= len(tokens):
                raise ViewError(f"{path}: {keyword} {name} is not closed")
            token = tokens[index]
            frame, frame_name = stack[-1]
            nested = LEF_NESTED.get(frame, {})
            if token == "END":
                if frame_name is None:
                    index += 1
                else:
                    if index + 1 >= len(tokens) or tokens[index + 1] != frame_name:
                        found = tokens[index + 1] if index + 1 < len(tokens) else "end of file"
                        raise ViewError(f"{path}: END {found} inside {frame} {frame_name}")
                    index += 2
                stack.pop()
            elif token in nested:
                closing = nested[token]
                if closing is True:
                    stack.append((token, tokens[index + 1]))
                    index += 2
                elif closing:
                    stack.append((token, closing))
                    index += 1
                else:
                    stack.append((token, None))
                    index += 1
            else:
                index = statement_end(index)
        return index

    while position < len(tokens):
        token = tokens[position]
        if token == "END":
            if position + 1 < len(tokens) and tokens[position + 1] == "LIBRARY":
                break
            raise ViewError(f"{path}: END {tokens[position + 1:position + 2]} outside a block")
        if token in LEF_KINDS:
            if position + 1 >= len(tokens):
                raise ViewError(f"{path}: {token} without a name")
            name = tokens[position + 1]
            end = block_end(position, token, name)
            digest = hashlib.sha256(" ".join(tokens[position:end]).encode()).hexdigest()
            key = (LEF_KINDS[token], name)
            if key in definitions and definitions[key] != digest:
                duplicates.append(key)
            definitions[key] = digest
            position = end
        elif token in LEF_TOP_BLOCKS:
            position = keyword_block_end(position, token)
        elif token == "BEGINEXT":
            while position < len(tokens) and tokens[position] != "ENDEXT":
                position += 1
            position += 1
        else:
            position = statement_end(position)
    return definitions, duplicates


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def shape_record(shape):
    # A rectangle can stream as a BOX or as a BOUNDARY; both give the same
    # normalized polygon
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        record = f"polygon {shape.polygon}"
    elif shape.is_path():
        record = f"path {shape.path}"
    elif shape.is_text():
        record = (f"text {shape.text_string!r} {shape.text_trans} size={shape.text_size} "
                  f"font={shape.text_font} align={shape.text_halign},{shape.text_valign}")
    else:
        record = f"{shape.type()} {shape}"
    return record


def properties_record(layout, prop_id):
    if not prop_id:
        return ""
    pairs = sorted((repr(name), repr(value)) for name, value in layout.properties(prop_id))
    return " props=" + ";".join(f"{name}:{value}" for name, value in pairs)


def read_gds(path):
    """Per cell: digest of its own shapes and references, digest with all
    cells below it, and the names of its child cells"""
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ViewError(f"{path}: {error}")
    if layout.cells() == 0:
        raise ViewError(f"{path}: no cells")
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        raise ViewError(f"{path}: {len(tops)} top cells ({' '.join(tops[:5])}), one expected")

    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.append((index, f"{info.layer}/{info.datatype}"))
    names = {index: layout.cell_name(index) for index in range(layout.cells()) if layout.is_valid_cell_index(index)}
    if len(set(names.values())) != len(names):
        raise ViewError(f"{path}: a cell name is used twice")

    cells = {}
    full = {}
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        records = []
        for layer, label in layers:
            for shape in cell.shapes(layer).each():
                records.append(f"{label} {shape_record(shape)}{properties_record(layout, shape.prop_id)}")
        children = set()
        for instance in cell.each_inst():
            child = names[instance.cell_index]
            children.add(child)
            record = f"ref {child} {instance.cplx_trans}"
            if instance.is_regular_array():
                record += f" array {instance.a} {instance.b} {instance.na}x{instance.nb}"
            records.append(record + properties_record(layout, instance.prop_id))
        records.sort()
        own = hashlib.sha256("\n".join(records).encode()).hexdigest()

        # A cell whose children differ is a different cell, so each child's
        # whole content enters the parent's digest
        below = [own] + [f"{child} {full[child]}" for child in sorted(children)]
        full[names[index]] = hashlib.sha256("\n".join(below).encode()).hexdigest()
        cells[names[index]] = (own, full[names[index]], sorted(children))
    return {"dbu": layout.dbu, "top": tops[0], "cells": cells}


def read_view(design):
    name, lef_path, gds_path = design
    started = time.monotonic()
    for path, suffix in ((lef_path, ".lef"), (gds_path, ".gds")):
        if not path.is_file():
            raise ViewError(f"{path} is missing")
        if path.suffix.lower() != suffix:
            raise ViewError(f"{path} is not a {suffix} file")
    try:
        lef, duplicates = read_lef(lef_path)
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{lef_path}: {error}")
    gds = read_gds(gds_path)
    return {"name": name, "lef_path": lef_path, "gds_path": gds_path, "lef": lef,
            "duplicates": duplicates, "seconds": time.monotonic() - started, **gds}


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def definitions_of(view):
    found = {(GDS_CELL, name): values[1] for name, values in view["cells"].items()}
    found.update(view["lef"])
    return found


def differing_children(views, name):
    """Shared children below a cell whose content is not the same in every design"""
    children = set()
    for view in views:
        children.update(view["cells"][name][2])
    result = []
    for child in sorted(children):
        digests = {view["cells"][child][1] for view in views if child in view["cells"]}
        if len(digests) > 1:
            result.append(child)
    return result


def compare(views):
    by_key = defaultdict(dict)
    for view in views:
        for key, digest in definitions_of(view).items():
            by_key[key][view["name"]] = digest
    shared = {key: owners for key, owners in by_key.items() if len(owners) > 1}
    differences = []
    for key in sorted(shared):
        owners = shared[key]
        groups = defaultdict(list)
        for design, digest in owners.items():
            groups[digest].append(design)
        if len(groups) == 1:
            continue
        kind, name = key
        detail = ""
        if kind == GDS_CELL:
            holders = [view for view in views if name in view["cells"]]
            own = {view["cells"][name][0] for view in holders}
            if len(own) > 1:
                detail = "own shapes or references differ"
            else:
                children = differing_children(holders, name)
                detail = "same own content, cells below differ: " + " ".join(children[:8])
                if len(children) > 8:
                    detail += f" and {len(children) - 8} more"
        split = " | ".join(", ".join(sorted(group)) for group in sorted(groups.values()))
        differences.append((kind, name, split, detail))
    return shared, differences


def main():
    arguments = parse_arguments()
    designs = arguments.design
    lines = ["Cell names shared by several designs", ""]
    failures = []

    names = [design[0] for design in designs]
    if len(set(names)) != len(names):
        failures.append("a design name is given twice")
    if len(designs) < 2:
        failures.append("fewer than two designs given, nothing to compare")

    views = []
    shared = {}
    if not failures:
        with ProcessPoolExecutor(max_workers=max(1, min(arguments.jobs, len(designs)))) as pool:
            futures = [pool.submit(read_view, design) for design in designs]
            for design, future in zip(designs, futures):
                try:
                    views.append(future.result())
                except ViewError as error:
                    failures.append(f"{design[0]} not read: {error}")
                except Exception as error:
                    failures.append(f"{design[0]} not read: {type(error).__name__}: {error}")

    for view in views:
        if not view["cells"]:
            failures.append(f"{view['name']}: {view['gds_path']} yields no cells")
        if not any(kind == "LEF macro" for kind, _ in view["lef"]):
            failures.append(f"{view['name']}: {view['lef_path']} holds no MACRO")
        if ("LEF macro", view["top"]) not in view["lef"]:
            failures.append(f"{view['name']}: GDS top cell {view['top']} is not a MACRO of {view['lef_path']}")
        for kind, name in view["duplicates"]:
            failures.append(f"{view['name']}: {kind} {name} is defined twice, differently, in {view['lef_path']}")

    # Coordinates are compared in database units
    units = {view["dbu"] for view in views}
    if len(units) > 1:
        failures.append("GDS database units differ: " + ", ".join(f"{view['name']} {view['dbu']}" for view in views))

    if views and len(views) == len(designs) and len(units) == 1:
        shared, differences = compare(views)

        lines.append("Files read:")
        for view in views:
            lines.append(f"  {view['name']:<12}{view['lef_path']}")
            lines.append(f"  {'':<12}{view['gds_path']}")
        lines.append("")
        lines.append("Designs and their definitions:")
        kinds = [GDS_CELL] + sorted({kind for view in views for kind, _ in view["lef"]})
        header = f"  {'design':<12}{'top':<28}" + "".join(f"{kind:>22}" for kind in kinds) + f"{'read (s)':>10}"
        lines.append(header)
        for view in views:
            counts = defaultdict(int)
            for kind, _ in definitions_of(view):
                counts[kind] += 1
            lines.append(f"  {view['name']:<12}{view['top']:<28}" + "".join(f"{counts[kind]:>22}" for kind in kinds)
                         + f"{view['seconds']:>10.1f}")
        lines.append("")

        different = defaultdict(int)
        for kind, *_ in differences:
            different[kind] += 1
        lines.append("Names defined by more than one design:")
        lines.append(f"  {'kind':<22}{'shared':>8}{'equal':>8}{'different':>11}")
        for kind in kinds:
            total = sum(1 for key in shared if key[0] == kind)
            lines.append(f"  {kind:<22}{total:>8}{total - different[kind]:>8}{different[kind]:>11}")
        lines.append("")
        lines.append("GDS cells are compared on every shape by layer and datatype (polygons, boxes, paths,")
        lines.append("texts with string, placement and size), every reference (child name, transformation,")
        lines.append("array) and their properties, and on the content of every cell below them. LEF")
        lines.append("definitions are compared on their tokens with comments and white space removed.")
        lines.append("")

        for kind, name, split, detail in differences:
            failures.append(f"{kind} {name} differs: {split} ({detail})" if detail else f"{kind} {name} differs: {split}")
        if not differences:
            lines.append(f"All {len(shared)} shared names are defined alike.")
            lines.append("")
    else:
        lines.append("No names were compared.")
        lines.append("")

    lines += [f"FAIL cell names: {failure}" for failure in failures]
    if not failures:
        lines.append(f"PASS cell names: {len(shared)} names shared by {', '.join(names)}, all defined alike")
    text = "\n".join(lines) + "\n"
    report = Path(arguments.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
