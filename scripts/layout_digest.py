#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_digest.py  Content digests of the delivered layouts
# ----------------------------------------------------------------------------
# Writes one line per file: a SHA-256 digest and the file's name. A DEF or a
# netlist is hashed as it stands. A GDS stream stamps the time of writing
# into its library and structure headers (BGNLIB, BGNSTR), so two builds of
# the same layout differ there; its digest is taken over the whole record
# stream with those two date fields set to zero, every other byte included.
# With --compare FILE, the digests are checked against FILE, and the script
# exits 1 on any difference, a missing file or an unparsed stream. With
# --subset, FILE may list files that were not given.

import argparse
import hashlib
import sys
from pathlib import Path

BGNLIB = 0x0102
BGNSTR = 0x0502
DATE_BYTES = 24  # two dates of six 2-byte fields


def gds_digest(path):
    data = path.read_bytes()
    digest = hashlib.sha256()
    offset = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        kind = int.from_bytes(data[offset + 2:offset + 4], "big")
        if length == 0 and ended:
            # padding after ENDLIB
            digest.update(data[offset:offset + 2])
            offset += 2
            continue
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        record = bytearray(data[offset:offset + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{path}: header record of {length} bytes at byte {offset}")
            record[4:] = bytes(DATE_BYTES)
        if kind == 0x0400:  # ENDLIB
            ended = True
        digest.update(record)
        offset += length
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def file_digest(path):
    if path.suffix == ".gds":
        return gds_digest(path)
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path, help="NAME=PATH pairs, or paths")
    parser.add_argument("--compare", type=Path, help="digest file to check against")
    parser.add_argument("--subset", action="store_true",
                        help="compare the files given with their lines of --compare, which may list more")
    args = parser.parse_args()

    lines = []
    for item in args.files:
        text = str(item)
        name, _, path = text.partition("=") if "=" in text else (text, "", text)
        path = Path(path)
        if not path.is_file():
            print(f"FAIL layout digest: {path} is missing")
            return 1
        try:
            lines.append(f"{file_digest(path)}  {name}")
        except ValueError as error:
            print(f"FAIL layout digest: {error}")
            return 1
    print("\n".join(lines))

    if args.compare:
        if not args.compare.is_file():
            print(f"FAIL layout digest: {args.compare} is missing")
            return 1
        expected = {}
        for line in args.compare.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.split()
            if len(parts) != 2:
                print(f"FAIL layout digest: unparsed line in {args.compare}: {line}")
                return 1
            expected[parts[1]] = parts[0]
        actual = {line.split()[1]: line.split()[0] for line in lines}
        bad = [name for name in actual if expected.get(name) != actual[name]]
        missing = [] if args.subset else [name for name in expected if name not in actual]
        for name in bad:
            print(f"FAIL layout digest: {name} differs from {args.compare}"
                  f" ({expected.get(name, 'not listed')} expected)")
        for name in missing:
            print(f"FAIL layout digest: {name} is listed in {args.compare} but was not given")
        if bad or missing:
            return 1
        print(f"PASS layout digest: {len(actual)} files equal to {args.compare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
