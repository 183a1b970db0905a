#!/usr/bin/env python3
# ------------------------------------------------------------------------
# drc_markers.py
# Counts a KLayout DRC report's markers by rule and cell
# ------------------------------------------------------------------------

import collections
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drc_markers.py REPORT.lyrdb")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print("report                   FAIL  %s" % error)
        sys.exit(1)
    if "<report-database>" not in text:
        print("report                   FAIL  %s is not a DRC report" % sys.argv[1])
        sys.exit(1)

    counts = collections.Counter()
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        rule = re.search(r"<category>'?([^<']*)'?</category>", item)
        cell = re.search(r"<cell>([^<]*)</cell>", item)
        counts[(rule.group(1) if rule else "?", cell.group(1) if cell else "?")] += 1

    for (rule, cell), count in counts.most_common():
        print("%-40s %-30s %d" % (rule, cell, count))
    total = sum(counts.values())
    print("DRC MARKERS %d %s" % (total, "PASS" if total == 0 else "FAIL"))
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
