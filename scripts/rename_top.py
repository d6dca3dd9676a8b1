#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rename_top.py  Copy of a source folder with the top module renamed
# ----------------------------------------------------------------------------
# Usage: rename_top.py SOURCE TARGET --old NAME --new NAME [--check]
#
# Copies every file of the folder SOURCE (rtl or tb) to TARGET/SOURCE and
# renames the module OLD to NEW where it is declared ('module OLD') and where
# it is instantiated ('OLD name (' or 'OLD #('), and nowhere else: comments,
# strings, file names and other modules stay as they are. The copy is then
# compared with the source line by line, and the step fails unless both have
# the same files and line counts, every line that differs is its source line
# with that one word renamed on a declaration or an instance, and the copy
# holds the expected count of such lines (--declarations, --instances).
# --check compares an existing copy and writes nothing.

import argparse
import pathlib
import re
import shutil
import sys


def fail(message):
    print(f"FAIL rename_top: {message}")
    sys.exit(1)


def patterns(old):
    word = re.escape(old)
    declaration = re.compile(r"^(\s*module\s+)" + word + r"(?=[\s#(;])")
    instance = re.compile(r"^(\s*)" + word + r"(?=\s*#\s*\(|\s+[A-Za-z_]\w*\s*\()")
    return declaration, instance


def rename_line(line, old, new):
    declaration, instance = patterns(old)
    for kind, pattern in (("declaration", declaration), ("instance", instance)):
        renamed, count = pattern.subn(lambda m: m.group(1) + new, line, count=1)
        if count:
            return renamed, kind
    return line, None


def files_of(folder):
    return sorted(p.relative_to(folder) for p in folder.rglob("*") if p.is_file())


def copy(source, target, old, new):
    if target.exists():
        shutil.rmtree(target)
    for relative in files_of(source):
        destination = target / relative
        destination.parent.mkdir(parents=True, exist_ok=True)
        data = (source / relative).read_bytes()
        try:
            text = data.decode()
        except UnicodeDecodeError:
            destination.write_bytes(data)
            shutil.copymode(source / relative, destination)
            continue
        lines = text.split("\n")
        destination.write_text("\n".join(rename_line(line, old, new)[0] for line in lines))
        shutil.copymode(source / relative, destination)


def compare(source, target, old, new):
    source_files, target_files = files_of(source), files_of(target)
    if source_files != target_files:
        missing = sorted(set(source_files) - set(target_files))
        extra = sorted(set(target_files) - set(source_files))
        fail(f"files differ: missing {[str(p) for p in missing]}, extra {[str(p) for p in extra]}")
    counts = {"declaration": 0, "instance": 0}
    changed = []
    for relative in source_files:
        before = (source / relative).read_bytes()
        after = (target / relative).read_bytes()
        if before == after:
            continue
        try:
            old_lines, new_lines = before.decode().split("\n"), after.decode().split("\n")
        except UnicodeDecodeError:
            fail(f"{relative}: a binary file differs")
        if len(old_lines) != len(new_lines):
            fail(f"{relative}: {len(old_lines)} lines in the source, {len(new_lines)} in the copy")
        for number, (a, b) in enumerate(zip(old_lines, new_lines), start=1):
            if a == b:
                continue
            renamed, kind = rename_line(a, old, new)
            if kind is None or renamed != b:
                fail(f"{relative} line {number} differs beyond the rename: {b.strip()!r}")
            counts[kind] += 1
            changed.append(f"{relative}:{number} {kind}: {b.strip()}")
    return counts, changed


def main():
    parser = argparse.ArgumentParser(description="Copy a source folder with the top module renamed.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--declarations", type=int, default=0, help="declarations the copy must rename")
    parser.add_argument("--instances", type=int, default=0, help="instances the copy must rename")
    parser.add_argument("--check", action="store_true", help="compare an existing copy only")
    args = parser.parse_args()

    source = pathlib.Path(args.source)
    if not source.is_dir():
        fail(f"no folder {source}")
    target = pathlib.Path(args.target) / source.name
    if not args.check:
        copy(source, target, args.old, args.new)
    elif not target.is_dir():
        fail(f"no copy {target}")

    counts, changed = compare(source, target, args.old, args.new)
    for line in changed:
        print(f"  {line}")
    expected = {"declaration": args.declarations, "instance": args.instances}
    if counts != expected:
        fail(f"{counts['declaration']} declarations and {counts['instance']} instances renamed, "
             f"expected {expected['declaration']} and {expected['instance']}")
    print(f"PASS rename_top: {target} equals {source} but for {args.old} renamed to {args.new} "
          f"({counts['declaration']} declarations, {counts['instance']} instances)")


if __name__ == "__main__":
    main()
