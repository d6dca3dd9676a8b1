#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# citations.py  Failing cases of the citation check
# ----------------------------------------------------------------------------

import argparse
import pathlib
import subprocess
import sys

PROJECT = "Weidenbach-CMP"

# Each case is a file with one good citation split over comment lines and one
# bad one, the line of the bad one and the message that the check must print
CASES = {
    "unknown_title": (
        "case.tcl",
        [f"# placed as in ({PROJECT} Floorplan,", "# Section 9) and", f"# ({PROJECT} Architecture, Section 16)"],
        3, f"no document titled '{PROJECT} Architecture'",
    ),
    "missing_section": (
        "case.sv",
        [f"// read ({PROJECT} Block", "// Implementation Specification, Section 18) and",
         f"// ({PROJECT} Floorplan,", "// Section 99)"],
        3, f"'{PROJECT} Floorplan' (floorplan.rst) has no section 99",
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name, (file_name, lines, line, message) in CASES.items():
        path = folder / f"{name}_{file_name}"
        path.write_text("\n".join(lines) + "\n", encoding="utf-8")
        run = subprocess.run([sys.executable, "scripts/check_citations.py", str(path)], capture_output=True, text=True)
        problems = [line.strip() for line in run.stdout.splitlines() if line.startswith("  ")]
        expected = [f"{path}:{line}: {message}"]
        if run.returncode == 1 and problems == expected and "FAIL citation check: 1 of 2" in run.stdout:
            print(f"PASS citation case {name}: {message}")
        else:
            print(run.stdout, end="")
            print(f"FAIL citation case {name}: the check did not fail on that citation alone")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
