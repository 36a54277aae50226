#!/usr/bin/env python3
# ============================================================================
# gaps_open.py -- are all failures of a metal gap report listed as pending?
# ============================================================================
#
# usage: gaps_open.py REPORT PENDING
#
# REPORT is the output of scripts/check_metal_gaps.py, PENDING the list of
# open items (signoff/pending). Each failing rule of the report, a line
# 'check_metal_gaps: FAIL RULE LAYER...: N places', is the item
# metal_gaps:LAYER:RULE. The script exits 0 and prints the items when the
# report failed and every item has a row in PENDING; it exits 1 when an
# item has none, or when the report holds no failing rule and no verdict
# of FAIL (a pass, an error or a cut-off report is never open).

import re
import sys

FAIL_LINE = re.compile(r"^check_metal_gaps: FAIL (\S+) (\S+?)[ :]")


def main():
    report_path, pending_path = sys.argv[1], sys.argv[2]
    with open(report_path) as report:
        lines = report.read().splitlines()
    items = []
    for line in lines:
        match = FAIL_LINE.match(line)
        if match:
            items.append(f"metal_gaps:{match.group(2)}:{match.group(1)}")
    verdict = [line for line in lines if re.match(r"^check_metal_gaps: FAIL, \d+ places fail$", line)]
    if not items or not verdict:
        print("gaps_open: the report names no failing rule or has no FAIL verdict")
        return 1
    with open(pending_path) as pending:
        keys = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}
    missing = [item for item in items if item not in keys]
    for item in missing:
        print(f"gaps_open: {item} has no row in {pending_path}")
    if missing:
        return 1
    print("gaps_open: open, " + " ".join(sorted(set(items))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
