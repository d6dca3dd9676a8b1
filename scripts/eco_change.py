#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_change.py  Instances changed by the ECO rounds, and SLVT share
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Fill, tap and decap cells are redrawn by every round and are not counted
UNCOUNTED_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)")
# Masters without the kit's suffix are macros
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
SLVT_CELL = re.compile(r"_ASAP7_75t_SL$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# A quoted string, a comment, a delimiter or a word, in which a backslash
# escapes the next character
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|#[^\n]*|[();]|(?:\\.|[^\s();"\\])+')
INTEGER = re.compile(r"-?\d+$")


class InputError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# ----------------------------------------------------------------------------
# DEF components
# ----------------------------------------------------------------------------

class Entry:
    """Tokens of one COMPONENTS statement, with positions for messages."""

    def __init__(self, path, text, tokens):
        self.path, self.text, self.tokens, self.index = path, text, tokens, 0

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][1]
        raise InputError(f"{self.path}:{line_of(self.text, position)}: {message}")

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self, what):
        if self.index >= len(self.tokens):
            self.fail(f"component entry ends before its {what}")
        word = self.tokens[self.index][0]
        self.index += 1
        if word in ("+", "(", ")", ";"):
            self.index -= 1
            self.fail(f"'{word}' where the {what} should be")
        return word

    def expect(self, word):
        if self.peek() != word:
            self.fail(f"'{word}' expected, found '{self.peek()}'")
        self.index += 1

    def integer(self, what):
        word = self.take(what)
        if not INTEGER.match(word):
            self.index -= 1
            self.fail(f"{what} '{word}' is not an integer")
        return int(word)


def parse_entry(entry):
    """Name, master and location (x, y, orientation, or None) of one entry."""
    entry.expect("-")
    name = entry.take("instance name")
    master = entry.take("master name")
    location, placements = None, 0
    while entry.peek() is not None:
        entry.expect("+")
        keyword = entry.take("keyword")
        if keyword in ("PLACED", "FIXED", "COVER"):
            entry.expect("(")
            x = entry.integer("x coordinate")
            y = entry.integer("y coordinate")
            entry.expect(")")
            orientation = entry.take("orientation")
            if orientation not in ORIENTATIONS:
                entry.index -= 1
                entry.fail(f"unknown orientation '{orientation}'")
            location = (x, y, orientation)
            placements += 1
        elif keyword == "UNPLACED":
            placements += 1
        elif keyword in ("SOURCE", "EEQMASTER", "REGION", "MASKSHIFT"):
            entry.take(f"{keyword} value")
        elif keyword == "WEIGHT":
            entry.integer("weight")
        elif keyword == "HALO":
            if entry.peek() == "SOFT":
                entry.index += 1
            for side in ("left", "bottom", "right", "top"):
                entry.integer(f"{side} halo")
        elif keyword == "ROUTEHALO":
            entry.integer("route halo distance")
            entry.take("bottom layer")
            entry.take("top layer")
        elif keyword == "PROPERTY":
            entry.take("property name")
            entry.take("property value")
            while entry.peek() not in (None, "+"):
                entry.take("property name")
                entry.take("property value")
        else:
            entry.index -= 1
            entry.fail(f"unknown component keyword '{keyword}'")
    if placements > 1:
        entry.fail(f"{name} has more than one placement")
    return name, master, location


def read_components(path):
    """Counted components of a DEF as name: (master, location)."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")

    starts = list(re.finditer(r"^[ \t]*COMPONENTS[ \t]+(\d+)[ \t]*;", text, re.M))
    ends = list(re.finditer(r"^[ \t]*END[ \t]+COMPONENTS\b", text, re.M))
    if not starts:
        raise InputError(f"{path}: no COMPONENTS section")
    if len(starts) > 1 or len(ends) != 1 or ends[0].start() < starts[0].end():
        raise InputError(f"{path}: {len(starts)} COMPONENTS headers and {len(ends)} END COMPONENTS lines")
    declared = int(starts[0].group(1))

    components, entries, tokens = {}, 0, []
    for match in TOKEN.finditer(text, starts[0].end(), ends[0].start()):
        word = match.group()
        if word[0] == "#":
            continue
        if word != ";":
            tokens.append((word, match.start()))
            continue
        if not tokens:
            raise InputError(f"{path}:{line_of(text, match.start())}: empty component entry")
        name, master, location = parse_entry(Entry(path, text, tokens))
        entries += 1
        tokens = []
        if not UNCOUNTED_MASTER.match(master):
            if name in components:
                raise InputError(f"{path}: instance {name} is listed twice")
            components[name] = (master, location)
    if tokens:
        Entry(path, text, tokens).fail("component entry without a closing ';'")
    if entries != declared:
        raise InputError(f"{path}: COMPONENTS {declared} declared, {entries} entries found")
    return components


# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

def is_vt_swap(old, new):
    """Same cell and drive in another threshold voltage."""
    return bool(VT_SUFFIX.search(old) and VT_SUFFIX.search(new)) and \
        VT_SUFFIX.sub("", old) == VT_SUFFIX.sub("", new)


KINDS = ("added", "removed", "resized", "swapped", "moved")


def compare(reference, design):
    """Instance names added, removed, resized, Vt-swapped and moved from reference to design."""
    common = reference.keys() & design.keys()
    remastered = {name for name in common if reference[name][0] != design[name][0]}
    swapped = {name for name in remastered if is_vt_swap(reference[name][0], design[name][0])}
    return {
        "added": design.keys() - reference.keys(),
        "removed": reference.keys() - design.keys(),
        "resized": remastered - swapped,
        "swapped": swapped,
        "moved": {name for name in common if reference[name][1] != design[name][1]},
    }


def changed(changes):
    return set().union(*changes.values())


def share(count, total):
    return 100.0 * count / total


def slvt_share(components):
    cells = [master for master, _ in components.values() if STANDARD_CELL.search(master)]
    if not cells:
        raise InputError("no standard cells in the last round")
    return sum(1 for master in cells if SLVT_CELL.search(master)), len(cells)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows, right):
    """reStructuredText simple table, right-aligning the columns listed in right."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if i in right else str(value).ljust(width)
                 for i, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def change_row(label, against, changes, total):
    count = len(changed(changes))
    return [label, against] + [len(changes[kind]) for kind in KINDS] + [count, f"{share(count, total):.3f}"]


def split_spares(components, prefix, path, reference=None):
    """The counted instances without the spare cells, which must stay as they are."""
    spares = {name: value for name, value in components.items() if name.startswith(prefix)}
    if reference is not None and spares != reference:
        moved = sorted(name for name in set(spares) | set(reference) if spares.get(name) != reference.get(name))
        raise InputError(f"{path}: {len(moved)} spare entries differ from the frozen database, "
                         f"such as {moved[0]}")
    return {name: value for name, value in components.items() if not name.startswith(prefix)}, spares


def measure(args):
    frozen, spares = split_spares(read_components(args.frozen), args.spares, args.frozen) \
        if args.spares else (read_components(args.frozen), {})
    total = len(frozen)
    if total == 0:
        raise InputError(f"{args.frozen}: no counted instances")
    macros = sum(1 for master, _ in frozen.values() if not STANDARD_CELL.search(master))

    rows = []
    union = {kind: set() for kind in KINDS}
    previous = frozen
    for number, path in enumerate(args.round, start=1):
        design = read_components(path)
        if args.spares:
            design = split_spares(design, args.spares, path, spares)[0]
        if number > 1:
            rows.append(change_row(str(number), f"round {number - 1}", compare(previous, design), total))
        against_frozen = compare(frozen, design)
        rows.append(change_row(str(number), "frozen", against_frozen, total))
        for kind in union:
            union[kind] |= against_frozen[kind]
        previous = design
    rows.append(change_row("all", "frozen", union, total))
    slvt, cells = slvt_share(previous)

    count = len(changed(union))
    share_passed = count * 100 <= args.max_share * total
    slvt_passed = slvt * 100 <= args.max_slvt * cells
    last = len(args.round)
    checks = [
        ["Changed instances, all rounds", f"{share(count, total):.3f} % ({count} of {total})",
         f"{args.max_share:g} %", "pass" if share_passed else "FAIL"],
        [f"SLVT cells, round {last}", f"{share(slvt, cells):.3f} % ({slvt} of {cells})",
         f"{args.max_slvt:g} %", "pass" if slvt_passed else "FAIL"],
    ]

    text = "\n".join([
        f"The frozen database contains {total} counted instances ({macros} macros and {total - macros} "
        "standard cells, without fill, tap and decap cells"
        + (f" and without its {len(spares)} spare and tie cells, which every round keeps as they are"
           if args.spares else "")
        + "). Each row compares the counted instances "
        "of a round with the previous round or with the frozen database. A Vt swap keeps the cell and "
        "its drive in another threshold voltage, and any other change of master counts as resized. "
        "Changed counts each instance once, whether it is added, removed, resized, Vt-swapped or "
        "moved, and in the last row an instance changed in several rounds also counts once.",
        "",
        table(["Round", "Against", "Added", "Removed", "Resized", "Vt-swapped", "Moved", "Changed",
               "Share (%)"], rows, right={2, 3, 4, 5, 6, 7, 8}),
        "",
        "The change limit applies to all rounds together and the SLVT limit to the standard cells "
        "of the last round.",
        "",
        table(["Check", "Figure", "Limit", "Result"], checks, right=set()),
        "",
    ])
    return text, share_passed and slvt_passed, union


def main():
    parser = argparse.ArgumentParser(description="Count the instances that the timing ECO rounds change "
                                                 "against the frozen database, and the SLVT share.")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen database")
    parser.add_argument("--round", action="append", required=True, help="DEF of one round, in round order")
    parser.add_argument("--max-share", type=float, required=True, help="limit on changed instances, percent")
    parser.add_argument("--max-slvt", type=float, required=True, help="limit on SLVT cells, percent")
    parser.add_argument("--report", required=True, help="reStructuredText report to write")
    parser.add_argument("--list", help="file of the changed instances, a kind and a name a line")
    parser.add_argument("--spares", help="name prefix of spare cells, left out of the count and held unchanged")
    args = parser.parse_args()

    union = {}
    try:
        text, passed, union = measure(args)
        verdict = "PASS" if passed else "FAIL"
    except InputError as error:
        text = f"The ECO change count could not be made: {error}\n"
        passed, verdict = False, "FAIL"
    print(text)
    try:
        with open(args.report, "w") as handle:
            handle.write(text)
        if args.list:
            with open(args.list, "w") as handle:
                for kind in union:
                    for name in sorted(union[kind]):
                        handle.write(f"{kind} {name}\n")
    except OSError as error:
        print(f"FAIL  cannot write {error.filename}: {error}")
        return 1
    rounds = f"{len(args.round)} round" + ("s" if len(args.round) > 1 else "")
    print(f"{verdict}  eco_change: {rounds} against {args.frozen}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
