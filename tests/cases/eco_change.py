#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_change.py  ECO change count on small good and bad rounds
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "eco_change.py")
ROW = re.compile(r"^(\d+|all)\s+(frozen|round \d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)$",
                 re.M)
KINDS = ("added", "removed", "resized", "swapped", "moved", "changed")


# ----------------------------------------------------------------------------
# Frozen database
# ----------------------------------------------------------------------------

def frozen_entries():
    """Two macros, 98 standard cells (30 of them SLVT), fill, tap and decap."""
    entries = [
        {"name": r"u_tint.g_table\[0\].u_ram.u_macro", "master": "fakeram_256x128",
         "status": "FIXED", "x": 2160, "y": 2160, "orient": "FN", "extra": "+ HALO 2160 2160 2160 2160"},
        {"name": r"u_tint.g_table\[1\].u_ram.u_macro", "master": "fakeram_256x128",
         "status": "FIXED", "x": 36180, "y": 2160, "orient": "N", "extra": ""},
    ]
    kinds = ["INVx1", "NAND2xp5", "BUFx2", "SDFHx1", "AO21x1", "HB1xp67"]
    for i in range(98):
        flavour = "SL" if i < 30 else "R" if i % 2 else "L"
        extra = "+ SOURCE TIMING" if i % 3 == 0 else "+ SOURCE NETLIST + WEIGHT 2" if i % 5 == 0 else ""
        entries.append({"name": rf"u_lane\[{i % 8}\].g_{i}", "master": f"{kinds[i % 6]}_ASAP7_75t_{flavour}",
                        "status": "PLACED", "x": 54000 + 216 * (i % 40), "y": 2160 + 270 * (i // 40),
                        "orient": "N" if (i // 40) % 2 else "FS", "extra": extra, "split": i % 7 == 0})
    entries[10]["status"] = "COVER"
    entries[11]["status"] = "UNPLACED"
    for i in range(20):
        entries.append({"name": f"FILLER_0_{i}", "master": "FILLER_ASAP7_75t_R", "status": "PLACED",
                        "x": 20000 + 108 * i, "y": 2160, "orient": "FS", "extra": "+ SOURCE DIST"})
    for i in range(4):
        entries.append({"name": f"TAP_{i}", "master": "TAPCELL_ASAP7_75t_R", "status": "FIXED",
                        "x": 19980, "y": 2160 + 270 * i, "orient": "N", "extra": "+ SOURCE DIST"})
    for i in range(3):
        entries.append({"name": f"DECAP_{i}", "master": "DECAPx2_ASAP7_75t_R", "status": "PLACED",
                        "x": 30000 + 432 * i, "y": 2430, "orient": "N", "extra": "+ SOURCE DIST"})
    return entries


def def_text(entries, declared=None, section=True):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN weidenbach_cmp ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 188784 134730 ) ;", ""]
    if section:
        lines.append(f"COMPONENTS {len(entries) if declared is None else declared} ;")
        for entry in entries:
            if entry["status"] == "UNPLACED":
                place = "+ UNPLACED"
            else:
                place = f"+ {entry['status']} ( {entry['x']} {entry['y']} ) {entry['orient']}"
            parts = [f"- {entry['name']} {entry['master']}"] + ([entry["extra"]] if entry["extra"] else []) + [place]
            if entry.get("split"):
                lines.append("    " + "\n      ".join(parts) + " ;")
            else:
                lines.append("    " + " ".join(parts) + " ;")
        lines.append("END COMPONENTS")
    lines += ["", "END DESIGN", ""]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Round edits
# ----------------------------------------------------------------------------

def find(entries, name):
    return next(entry for entry in entries if entry["name"] == name)


def cell(i):
    return rf"u_lane\[{i % 8}\].g_{i}"


def retype(entries, i, old, new):
    entry = find(entries, cell(i))
    entry["master"] = entry["master"].replace(old, new)


def move(entries, name, dx):
    find(entries, name)["x"] += dx


def flip(entries, name):
    entry = find(entries, name)
    entry["orient"] = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[entry["orient"]]


def add_buffer(entries):
    entries.append({"name": "eco_rebuffer_1", "master": "BUFx4_ASAP7_75t_L", "status": "PLACED",
                    "x": 60000, "y": 3240, "orient": "N", "extra": "+ SOURCE TIMING"})


def refill(entries, round_number):
    """Fill replaced under new names, as the refill of a round does."""
    kept = [entry for entry in entries if not entry["name"].startswith("FILLER")]
    for i in range(15):
        kept.append({"name": f"FILLER_{round_number}_{i}", "master": "FILLERxp5_ASAP7_75t_R",
                     "status": "PLACED", "x": 20000 + 54 * i, "y": 2160, "orient": "FS", "extra": "+ SOURCE DIST"})
    return kept


def good_rounds():
    """Four instances changed over two rounds, 31 SLVT cells in the last."""
    first = [dict(entry) for entry in frozen_entries()]
    retype(first, 40, "x1_", "x2_")
    move(first, cell(41), 216)
    add_buffer(first)
    first = refill(first, 1)

    # Cell 40 is resized again and the new buffer moved, so both count once
    second = [dict(entry) for entry in first]
    retype(second, 40, "75t_L", "75t_SL")
    move(second, "eco_rebuffer_1", -54)
    flip(second, cell(43))
    second = refill(second, 2)
    return first, second


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def build_cases(folder):
    frozen = write(folder, "frozen.def", def_text(frozen_entries()))
    first, second = good_rounds()
    round1 = write(folder, "round1.def", def_text(first))
    round2 = write(folder, "round2.def", def_text(second))

    wide = [dict(entry) for entry in frozen_entries()]
    for i in range(50, 55):
        move(wide, cell(i), 216)
    wide = write(folder, "wide.def", def_text(wide))

    # Cell 60 is resized in one round and restored in the next, which the
    # last round alone no longer shows
    detour = [dict(entry) for entry in second]
    retype(detour, 60, "x1_", "x2_")
    detour = write(folder, "detour.def", def_text(detour))

    swapped = [dict(entry) for entry in frozen_entries()]
    retype(swapped, 70, "75t_L", "75t_SL")
    retype(swapped, 72, "75t_L", "75t_SL")
    swapped = write(folder, "swapped.def", def_text(swapped))

    # The grade's budget: 25 of the 100 counted instances swapped, then 26
    quarter = [dict(entry) for entry in frozen_entries()]
    for i in range(73, 98):
        retype(quarter, i, "75t_R", "75t_L") if i % 2 else retype(quarter, i, "75t_L", "75t_R")
    over = [dict(entry) for entry in quarter]
    move(over, cell(72), 216)
    quarter = write(folder, "quarter.def", def_text(quarter))
    over = write(folder, "over.def", def_text(over))

    entries = frozen_entries()
    miscount = write(folder, "miscount.def", def_text(entries, declared=len(entries) + 1))
    no_section = write(folder, "no_section.def", def_text(entries, section=False))
    garbled = write(folder, "garbled.def", def_text(entries).replace(f"- {cell(45)} ", f"- {cell(45)} + ", 1))
    keyword = write(folder, "keyword.def", def_text(entries).replace("+ PLACED ( 54216 ", "+ PLACE ( 54216 ", 1))
    missing = os.path.join(folder, "missing.def")

    # Rows give the counts (added, removed, resized, Vt-swapped, moved,
    # changed) of a round against the frozen database or the round before
    return [
        ("frozen against itself", frozen, [frozen], 4, 0,
         [r"Changed instances, all rounds\s+0\.000 % \(0 of 100\).*pass", r"SLVT cells.*\(30 of 98\).*pass"],
         {("1", "frozen"): (0, 0, 0, 0, 0, 0), ("all", "frozen"): (0, 0, 0, 0, 0, 0)}),
        ("two good rounds at the limit", frozen, [round1, round2], 4, 0,
         [r"Changed instances, all rounds\s+4\.000 % \(4 of 100\).*pass", r"SLVT cells, round 2.*\(31 of 99\).*pass"],
         {("1", "frozen"): (1, 0, 1, 0, 1, 3), ("2", "round 1"): (0, 0, 0, 1, 2, 3),
          ("2", "frozen"): (1, 0, 1, 0, 2, 4), ("all", "frozen"): (1, 0, 1, 0, 2, 4)}),
        ("five cells moved", frozen, [wide], 4, 1,
         [r"Changed instances, all rounds\s+5\.000 %.*FAIL", r"SLVT cells.*pass"],
         {("all", "frozen"): (0, 0, 0, 0, 5, 5)}),
        ("resized and restored", frozen, [round1, detour, round2], 4, 1,
         [r"Changed instances, all rounds\s+5\.000 %.*FAIL"],
         {("3", "frozen"): (1, 0, 1, 0, 2, 4), ("all", "frozen"): (1, 0, 2, 0, 2, 5)}),
        ("SLVT over the limit", frozen, [swapped], 4, 1,
         [r"Changed instances.*pass", r"SLVT cells, round 1\s+32\.653 % \(32 of 98\).*FAIL"],
         {("1", "frozen"): (0, 0, 0, 2, 0, 2)}),
        ("grade budget, 25 swapped", frozen, [quarter], 25, 0,
         [r"Changed instances, all rounds\s+25\.000 % \(25 of 100\)\s+25 %\s+pass"],
         {("1", "frozen"): (0, 0, 0, 25, 0, 25)}),
        ("grade budget, one more moved", frozen, [over], 25, 1,
         [r"Changed instances, all rounds\s+26\.000 % \(26 of 100\)\s+25 %\s+FAIL"],
         {("1", "frozen"): (0, 0, 0, 25, 1, 26)}),
        ("count mismatch", frozen, [miscount], 4, 1, [r"COMPONENTS \d+ declared, \d+ entries found"], {}),
        ("no COMPONENTS section", frozen, [no_section], 4, 1, [r"no COMPONENTS section"], {}),
        ("missing master", frozen, [garbled], 4, 1, [r"garbled\.def:\d+: '\+' where the master name should be"], {}),
        ("unknown keyword", frozen, [keyword], 4, 1, [r"keyword\.def:\d+: unknown component keyword 'PLACE'"], {}),
        ("missing round", frozen, [missing], 4, 1, [r"cannot read .*missing\.def"], {}),
        ("missing frozen database", missing, [frozen], 4, 1, [r"cannot read .*missing\.def"], {}),
    ]


def run_case(folder, frozen, rounds, max_share, status, patterns, rows):
    report = os.path.join(folder, "report.rst")
    if os.path.exists(report):
        os.remove(report)
    command = [sys.executable, SCRIPT, "--frozen", frozen, "--max-share", str(max_share), "--max-slvt", "32",
               "--report", report]
    for path in rounds:
        command += ["--round", path]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr

    problems = []
    if result.returncode != status:
        problems.append(f"exit {result.returncode}, expected {status}")
    for pattern in patterns:
        if not re.search(pattern, output):
            problems.append(f"no line matches '{pattern}'")
    found = {(m.group(1), m.group(2)): tuple(int(m.group(i)) for i in range(3, 9)) for m in ROW.finditer(output)}
    for key, counts in rows.items():
        if found.get(key) != counts:
            problems.append(f"round {key[0]} against {key[1]}: {found.get(key)}, expected {counts} ({', '.join(KINDS)})")
    if not os.path.exists(report):
        problems.append("no report written")
    return problems, output


def main():
    failures = 0
    with tempfile.TemporaryDirectory(prefix="eco_change_") as folder:
        for title, frozen, rounds, max_share, status, patterns, rows in build_cases(folder):
            problems, output = run_case(folder, frozen, rounds, max_share, status, patterns, rows)
            verdict = "exit 0" if status == 0 else "exit 1"
            print(f"{'PASS' if not problems else 'FAIL'}  {title:<30} {verdict}" +
                  (f"; {problems[0]}" if problems else ""))
            if problems:
                failures += 1
                print(output)
    print(f"{'PASS' if failures == 0 else 'FAIL'}  eco_change cases: {failures} missed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
