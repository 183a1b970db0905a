#!/usr/bin/env python3
# ------------------------------------------------------------------------
# finish_liberty.py
# Estimate notes and port check of a block timing model
# ------------------------------------------------------------------------

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path[:0] = [HERE, os.path.join(HERE, "..")]
from check_lef import netlist_ports  # noqa: E402
from layout_files import LayoutError  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--phy-ports", required=True, help="ports whose timing reaches the PHY, one a line")
    parser.add_argument("--source", required=True, help="what the model was written from")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    try:
        text = open(arguments.lib).read()
        ports = netlist_ports(arguments.netlist, arguments.top)
        phy_ports = [line.strip() for line in open(arguments.phy_ports) if line.strip()]
    except (OSError, LayoutError) as error:
        print("timing model             FAIL  %s" % error)
        return 1

    failures = []
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if cells != [arguments.top]:
        failures.append("cells %s, expected %s alone" % (", ".join(cells) or "none", arguments.top))
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M))
    missing = sorted(set(ports) - pins)
    if missing:
        failures.append("%d ports without a pin, first %s" % (len(missing), missing[0]))
    if not re.search(r"^\s*comment\s*:", text, re.M):
        failures.append("no library comment to hold the notes")
    if failures:
        for failure in failures:
            print("timing model             FAIL  %s" % failure)
        return 1

    # The PHY's figures come from the mixed-signal team and are not
    # characterized, so every arc that reaches its pins is an estimate.
    note = ("Block timing model of %s, %s. Arcs of the ports %s reach the PHY macro, whose views are "
            "estimates from the mixed-signal team's figures, so these arcs are estimates."
            % (arguments.top, arguments.source, ", ".join(phy_ports) if phy_ports else "(none)"))
    text = re.sub(r"^(\s*comment\s*:\s*)\"[^\"]*\"", lambda found: '%s"%s"' % (found.group(1), note), text,
                  count=1, flags=re.M)
    block = "/* Ports whose arcs rest on the PHY's views (estimates): %s */\n" % " ".join(phy_ports)
    text = re.sub(r"^([ \t]*cell\s*\()", lambda found: block + found.group(1), text, count=1, flags=re.M)
    open(arguments.out, "w").write(text)
    print("timing model             PASS  %d pins, %d ports marked as resting on the PHY" % (len(pins), len(phy_ports)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
