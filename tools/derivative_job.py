#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# derivative_job.py  eqcheck job for a derivative's own top
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import equivalence_job  # noqa: E402

# The job and the scan-free copy are those of the block, written for --top
parser = argparse.ArgumentParser(add_help=False)
parser.add_argument("--top", required=True)
args, rest = parser.parse_known_args()
equivalence_job.TOP = args.top
sys.argv = [sys.argv[0]] + rest
equivalence_job.main()
