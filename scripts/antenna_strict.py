#!/usr/bin/env python3
# ------------------------------------------------------------------------
# antenna_strict.py
# Kit antenna deck with diodes counted layer by layer
# ------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck flags a net as protected when any diffusion joins it in
# the finished layout, so a gate whose driver is reached only through a
# higher metal counts as protected on the lower layers too. This copy
# asks at each layer whether diffusion is already joined up to that layer,
# and judges every ratio against the rule without a diode.
EDITS = [
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
]


def strict_deck(kit_deck, out_path):
    text = open(kit_deck).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise SystemExit("antenna deck: expected one '%s' in %s" % (old, kit_deck))
        text = text.replace(old, new)
    folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^(\s*)script_dir = .*$", r"\1script_dir = '%s'" % folder, text, flags=re.M)
    if count != 1:
        raise SystemExit("antenna deck: expected one script_dir line in %s" % kit_deck)
    with open(out_path, "w") as out:
        out.write(text)


def markers(report):
    tree = ElementTree.parse(report)
    found = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        found.setdefault(category, []).append(values)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "antenna_strict.drc")
    report = os.path.abspath(os.path.join(args.work, "antenna_strict.lyrdb"))
    strict_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=%s" % os.path.abspath(args.gds),
               "-rd", "topcell=%s" % args.top, "-rd", "report=%s" % report, "-rd", "threads=%d" % args.threads]
    with open(os.path.join(args.work, "klayout.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        print("antenna (strict)             FAIL  the deck did not finish (exit %d)" % result.returncode)
        return 1
    found = markers(report)
    total = sum(len(items) for items in found.values())
    for category, items in sorted(found.items()):
        print("  %-24s %d markers" % (category, len(items)))
    print("antenna (strict)             %s  %d markers" % ("FAIL" if total else "PASS", total))
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
