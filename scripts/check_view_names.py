#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_view_names.py  Cell and design names in the hand-off views
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
VIEW_SUFFIXES = {".def", ".gds", ".lef", ".v", ".odb", ".lib", ".spef", ".sdc"}

DEF_DESIGN = re.compile(r"^\s*DESIGN\s+(\S+)\s*;")
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)\s*$")
LEF_END = re.compile(r"^\s*END\s+(\S+)\s*$")
LIB_LIBRARY = re.compile(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
SPEF_DESIGN = re.compile(r'^\*DESIGN\s+"([^"]*)"\s*$')
SDC_DESIGN = re.compile(r"^\s*current_design\s+(\S+)\s*$")
VERILOG_MODULE = re.compile(r"^\s*module\s+([A-Za-z_\\][^\s(;#]*)")


class ViewError(Exception):
    pass


def parse_design(text):
    label, separator, rest = text.partition("=")
    fields = rest.split(",")
    if not separator or not label or len(fields) != 3 or not all(fields):
        raise argparse.ArgumentTypeError(f"expected LABEL=CELL,FOLDER,ODB_NAME_FILE, got {text!r}")
    return label, fields[0], Path(fields[1]), Path(fields[2])


def parse_arguments():
    parser = argparse.ArgumentParser(description="Fail on a hand-off view that names another cell or design.")
    parser.add_argument("--design", action="append", type=parse_design, required=True,
                        metavar="LABEL=CELL,FOLDER,ODB_NAME_FILE")
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def expected_views(cell):
    views = {f"{cell}.{kind}": kind for kind in ("def", "gds", "lef", "v", "odb")}
    views.update({f"{cell}_{corner}.lib": "lib" for corner in CORNERS})
    views.update({f"{cell}_{corner}.spef": "spef" for corner in CORNERS})
    views.update({f"{cell}_{mode}.sdc": "sdc" for mode in MODES})
    return views


# ----------------------------------------------------------------------------
# Readers, each returning the names that the view gives itself
# ----------------------------------------------------------------------------

def matches(path, pattern, limit=None):
    found = []
    with path.open(errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if limit is not None and number > limit:
                break
            match = pattern.match(line)
            if match:
                found.append(match.group(1))
    return found


def one_name(path, names, what):
    if not names:
        raise ViewError(f"{path.name}: no {what} line")
    if len(names) != 1:
        raise ViewError(f"{path.name}: {len(names)} {what} lines ({' '.join(names[:4])}), one expected")
    return names[0]


def read_def(path):
    return {"design": one_name(path, matches(path, DEF_DESIGN), "DESIGN")}


def read_lef(path):
    macros = matches(path, LEF_MACRO)
    macro = one_name(path, macros, "MACRO")
    if macro not in matches(path, LEF_END):
        raise ViewError(f"{path.name}: MACRO {macro} has no END line")
    return {"macro": macro}


def read_liberty(path):
    text = path.read_text(errors="replace")
    body = re.sub(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"', "", text, flags=re.S)
    if body.count("{") != body.count("}") or "{" not in body:
        raise ViewError(f"{path.name}: braces do not balance, the library cannot be parsed")
    lines = text.splitlines()
    libraries = [match.group(1) for match in map(LIB_LIBRARY.match, lines) if match]
    cells = [match.group(1) for match in map(LIB_CELL.match, lines) if match]
    return {"library": one_name(path, libraries, "library"), "cell": one_name(path, cells, "cell")}


def read_spef(path):
    return {"design": one_name(path, matches(path, SPEF_DESIGN, limit=50), "*DESIGN")}


def read_sdc(path):
    designs = matches(path, SDC_DESIGN)
    if not designs:
        raise ViewError(f"{path.name}: no current_design line")
    return {"design": designs[0], "others": sorted(set(designs) - {designs[0]})}


def read_verilog(path):
    return {"module": one_name(path, matches(path, VERILOG_MODULE), "module")}


def read_gds(path):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ViewError(f"{path.name}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    return {"top": one_name(path, tops, "top cell"),
            "cells": {layout.cell_name(index) for index in range(layout.cells()) if layout.is_valid_cell_index(index)}}


def read_odb_name(path, odb_path):
    if not path.is_file():
        raise ViewError(f"{odb_path.name}: no block name file {path}")
    lines = path.read_text().split("\n")
    fields = lines[0].split() if lines else []
    if len(fields) != 2 or any(line.strip() for line in lines[1:]):
        raise ViewError(f"{odb_path.name}: block name file {path} cannot be parsed")
    if Path(fields[0]).resolve() != odb_path.resolve():
        raise ViewError(f"{odb_path.name}: block name file {path} is of {fields[0]}")
    return {"block": fields[1]}


# ----------------------------------------------------------------------------
# Names against the configuration's cell
# ----------------------------------------------------------------------------

def judge(file_name, kind, names, cell, foreign):
    wanted = {"library": f"{cell}_{file_name[len(cell) + 1:-len('.lib')]}"} if kind == "lib" else {}
    failures = []
    for key, value in names.items():
        if key == "cells":
            clashes = sorted(value & foreign)
            if clashes:
                failures.append(f"{file_name}: holds cell {' '.join(clashes)} of another configuration")
        elif key == "others":
            if value:
                failures.append(f"{file_name}: current_design also names {' '.join(value)}")
        elif value != wanted.get(key, cell):
            failures.append(f"{file_name}: {key} {value}, expected {wanted.get(key, cell)}")
    return failures


def check_design(label, cell, folder, odb_name_file, foreign):
    rows = []
    failures = []
    if not folder.is_dir():
        return rows, [f"{label}: no hand-off folder {folder}"]
    views = expected_views(cell)
    present = {path.name for path in folder.iterdir() if path.is_file() and path.suffix in VIEW_SUFFIXES}
    for name in sorted(present - set(views)):
        failures.append(f"{label}: {name}: a view that is not the configuration's own")
    for name, kind in views.items():
        path = folder / name
        try:
            if not path.is_file():
                raise ViewError(f"{name}: missing")
            if kind == "odb":
                names = read_odb_name(odb_name_file, path)
            else:
                names = {"def": read_def, "gds": read_gds, "lef": read_lef, "v": read_verilog,
                         "lib": read_liberty, "spef": read_spef, "sdc": read_sdc}[kind](path)
        except (ViewError, OSError) as error:
            failures.append(f"{label}: {error}")
            rows.append((name, "unread"))
            continue
        found = [f"{key} {value}" for key, value in names.items() if key not in ("cells", "others")]
        view_failures = judge(name, kind, names, cell, foreign - {cell})
        failures.extend(f"{label}: {failure}" for failure in view_failures)
        rows.append((name, ", ".join(found) + ("" if not view_failures else "  FAIL")))
    return rows, failures


def main():
    arguments = parse_arguments()
    foreign = {cell for _, cell, _, _ in arguments.design}
    lines = ["Cell and design names of the hand-off views", ""]
    failures = []
    for label, cell, folder, odb_name_file in arguments.design:
        rows, design_failures = check_design(label, cell, folder, odb_name_file, foreign)
        failures.extend(design_failures)
        lines.append(f"{label}: cell {cell}, folder {folder}")
        lines.extend(f"  {name:<40}{found}" for name, found in rows)
        lines.append("")
        verdict = "FAIL" if design_failures else "PASS"
        read = sum(1 for _, found in rows if found != "unread")
        print(f"{verdict} view names {label}: {read} of {len(expected_views(cell))} views read, "
              f"failures: {len(design_failures)}, cell {cell}")
    lines.extend(f"FAIL {failure}" for failure in failures)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL view names {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
