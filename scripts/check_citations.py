#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_citations.py  Citations of the project's documents
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import subprocess
import sys

PROJECT = "Weidenbach-CMP"
UNDERLINE = re.compile(r"^([=\-~^\"'`#*+])\1{2,}\s*$")
HEADING = re.compile(r"^(\d+(?:\.\d+)*)\s+\S")

# A comment mark or a diff column at the start of a line
LINE_MARK = re.compile(r"^\s*(?:[-+ ](?=\s*(?://|#|\*|--)))?\s*(?://+|#+|\*+|--+|;+|%+)?\s?")

# Title words start upper case; a section is one number or several joined
# by commas, "and" or "to"
CITATION = re.compile(
    PROJECT + r"\s+((?:[A-Z][\w-]*\s+)*[A-Z][\w-]*),\s+[Ss]ections?\s+"
    r"(\d+(?:\.\d+)*(?:(?:\s*,\s*|\s+and\s+|\s+to\s+)\d+(?:\.\d+)*)*)")

# A whole document cited in parentheses, with no section
WHOLE = re.compile(r"\(" + PROJECT + r"\s+((?:[A-Z][\w-]*\s+)*[A-Z][\w-]*)\)")


def read_documents(folder):
    documents = {}
    for path in sorted(pathlib.Path(folder).glob("*.rst")):
        lines = path.read_text(encoding="utf-8").splitlines()
        title = None
        sections = set()
        for index, line in enumerate(lines):
            above = lines[index - 1] if index else ""
            below = lines[index + 1] if index + 1 < len(lines) else ""
            if not line.strip() or UNDERLINE.match(line) or not UNDERLINE.match(below):
                continue
            if len(below.rstrip()) < len(line.rstrip()):
                continue
            if title is None and UNDERLINE.match(above):
                title = line.strip()
                continue
            match = HEADING.match(line.strip())
            if match:
                sections.add(match.group(1))
        if title is None:
            raise SystemExit(f"FAIL citation check: {path} has no title")
        if title in documents:
            raise SystemExit(f"FAIL citation check: two documents are titled {title}")
        documents[title] = (path, sections)

        # a title that goes on after a comma is cited by its first part too
        short = title.split(",")[0]
        if short != title:
            documents.setdefault(short, (path, sections))
    if not documents:
        raise SystemExit(f"FAIL citation check: no document in {folder}")
    return documents


def tracked_files(root):
    result = subprocess.run(["git", "-C", str(root), "ls-files", "-z"], capture_output=True, check=True)
    return [root / name for name in result.stdout.decode().split("\0") if name]


def joined_text(path):
    """The file's lines without comment marks, joined with their line numbers."""
    try:
        raw = path.read_bytes()
    except OSError as error:
        raise SystemExit(f"FAIL citation check: cannot read {path}: {error}")
    if b"\0" in raw:
        return None, []
    text = raw.decode("utf-8", errors="replace")
    pieces = []
    starts = []
    offset = 0
    for number, line in enumerate(text.splitlines(), start=1):
        stripped = LINE_MARK.sub("", line, count=1).strip()
        starts.append((offset, number))
        pieces.append(stripped)
        offset += len(stripped) + 1
    return " ".join(pieces), starts


def line_of(starts, position):
    number = 1
    for offset, line in starts:
        if offset > position:
            break
        number = line
    return number


def section_numbers(text):
    numbers = re.findall(r"\d+(?:\.\d+)*", text)
    if re.search(r"\bto\b", text) and len(numbers) == 2 and "." not in "".join(numbers):
        return [str(n) for n in range(int(numbers[0]), int(numbers[1]) + 1)]
    return numbers


def check(paths, documents):
    citations = 0
    problems = []
    for path in paths:
        text, starts = joined_text(path)
        if text is None or PROJECT not in text:
            continue
        for match in CITATION.finditer(text):
            citations += 1
            title = f"{PROJECT} {match.group(1)}"
            where = f"{path}:{line_of(starts, match.start())}"
            if title not in documents:
                problems.append(f"{where}: no document titled '{title}'")
                continue
            document, sections = documents[title]
            for number in section_numbers(match.group(2)):
                if number not in sections:
                    problems.append(f"{where}: '{title}' ({document.name}) has no section {number}")
        for match in WHOLE.finditer(text):
            citations += 1
            title = f"{PROJECT} {match.group(1)}"
            if title not in documents:
                problems.append(f"{path}:{line_of(starts, match.start())}: no document titled '{title}'")
    return citations, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--docs", default="doc")
    parser.add_argument("--root", default=".")
    parser.add_argument("files", nargs="*", help="files to read in place of the tracked files")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    documents = read_documents(root / args.docs)
    paths = [pathlib.Path(name) for name in args.files] if args.files else tracked_files(root)
    citations, problems = check(paths, documents)

    for problem in problems:
        print(f"  {problem}")
    count = len({path for path, _ in documents.values()})
    label = f"{citations} citations in {len(paths)} files against {count} documents"
    if problems:
        print(f"FAIL citation check: {len(problems)} of {label} do not resolve")
        return 1
    if citations == 0:
        print(f"FAIL citation check: no citation found in {len(paths)} files")
        return 1
    print(f"PASS citation check: {label}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
