#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence_job.py  eqcheck job and scan-free netlist copy
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

TOP = "weidenbach_cmp"


def strip_scan_outputs(text):
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equivalence job: no module {TOP} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if ports.count("scan_out") != 1:
        sys.exit("equivalence job: the netlist's port list holds no single scan_out")
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The chains still drive the net, which stays as a plain wire
    text, count = re.subn(r"^(\s*)output(\s+\[8:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
    if count != 1:
        sys.exit("equivalence job: no single declaration 'output [8:0] scan_out;' in the netlist")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("libraries", nargs="+")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    inputs = folder / "in"
    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "netlist.v").write_text(strip_scan_outputs(netlist))

    # The reference's boxes name the macros for both designs
    boxes = "in/reference.v.boxes"
    if not (inputs / "reference.v.boxes").exists():
        sys.exit("equivalence job: the reference has no boxes file")

    libraries = ", ".join(f"'{library}'" for library in args.libraries)
    clocks = ", ".join(args.clocks)
    job = [
        "input_paths:",
        f"  - ['in/reference.v', '{boxes}']",
        f"  - ['in/netlist.v', '{boxes}']",
        f"verilog_design1_top: {TOP}",
        f"verilog_design2_top: {TOP}",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "constants: {scan_en: 0}",
        "control_rule: off",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
