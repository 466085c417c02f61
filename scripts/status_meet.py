#!/usr/bin/env python3
"""Drop flags of STATUS where a drop meets the clearing write in the same cycle, in the status test with its monitor."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checks_common import ROOT, InputError, read_text, run_check, simulate

MONITOR = os.path.join(ROOT, "tb", "mre_status_meet.sv")
PERIOD_NS = "1.111"
QUADS = 4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", default=os.path.join(ROOT, "tb", "mre_tb.f"), help="the bench's file list")
    parser.add_argument("--replace", nargs=2, metavar=("FILE", "WITH"), action="append", default=[],
                        help="a file of the list taken from elsewhere, as for a planted fault")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    args = parser.parse_args()

    def check():
        listed = [line.strip() for line in read_text(args.files, "file list").splitlines() if line.strip()]
        files = [os.path.join(ROOT, path) for path in listed]
        for name, other in args.replace:
            matches = [index for index, path in enumerate(listed) if path == name]
            if not matches:
                raise InputError(f"file list {args.files}: no {name} to replace")
            files[matches[0]] = os.path.abspath(other)
        status, output, log = simulate("mre_tb", files + [MONITOR], args.work, "status_meet",
                                       plusargs=["+test=status", f"+period_ns={PERIOD_NS}"])
        verdicts = re.findall(r"^BENCH (PASS|FAIL)\b.*$", output, re.M)
        if not verdicts:
            raise InputError(f"simulation ended without a verdict (exit {status}), see {log}")
        meetings = re.findall(r"^NOTE quadrant (\d), clearing write, flag after offsets .*: (\S+)$", output, re.M)
        met = sorted({int(quad) for quad, flags in meetings if "M" in flags})
        passed = status == 0 and verdicts == ["PASS"] and met == list(range(QUADS))
        for line in re.findall(r"^BENCH FAIL.*$", output, re.M):
            print(line)
        print(f"status_meet: {'PASS' if passed else 'FAIL'}, drop met its clearing write in quadrants "
              f"{', '.join(map(str, met)) or 'none'}, bench {verdicts[-1]} (exit {status})")
        return passed

    run_check("status_meet", check)


if __name__ == "__main__":
    main()
