#!/usr/bin/env python3
# ------------------------------------------------------------------------
# spare_bad_def.py
# Copy of a DEF with one pin moved to another net
# ------------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--pin", required=True, help="INSTANCE/PIN to move")
    target = parser.add_mutually_exclusive_group(required=True)
    target.add_argument("--net", help="net that takes the pin")
    target.add_argument("--driven-by", help="cell master whose first output net takes the pin")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.def_path).read()
    inst, pin = args.pin.rsplit("/", 1)
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end].split(";")
    connection = "( %s %s )" % (inst, pin)
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[text.index("\nCOMPONENTS "):start], re.M))

    source = [index for index, entry in enumerate(nets) if connection in entry]
    if len(source) != 1:
        sys.exit("%s is on %d nets" % (connection, len(source)))
    if args.net:
        wanted = [index for index, entry in enumerate(nets) if re.match(r"\s*-\s+%s\s" % re.escape(args.net), entry)]
    else:
        wanted = []
        for index, entry in enumerate(nets):
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", entry, maxsplit=1)[0])
            if any(masters.get(name) == args.driven_by and pin_name in ("GCLK", "X", "Y", "Q") for name, pin_name in pins):
                wanted.append(index)
                break
    if len(wanted) != 1 or wanted[0] == source[0]:
        sys.exit("no single other net to move %s to" % connection)

    nets[source[0]] = nets[source[0]].replace(connection, "", 1)
    head, tail = re.split(r"(?=\s\+\s)", nets[wanted[0]], maxsplit=1) if " + " in nets[wanted[0]] else (nets[wanted[0]], "")
    nets[wanted[0]] = head + " " + connection + tail
    open(args.output, "w").write(text[:start] + ";".join(nets) + text[end:])


if __name__ == "__main__":
    main()
