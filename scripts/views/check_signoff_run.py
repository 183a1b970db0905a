#!/usr/bin/env python3
# ------------------------------------------------------------------------
# check_signoff_run.py
# Sign-off run against the routed database in hand
# ------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--root", required=True, help="folder that the report's paths count from")
    parser.add_argument("--file", action="append", required=True, help="input that must be the one signed off")
    arguments = parser.parse_args()

    # The views take the sign-off run's parasitics, which are only good for
    # the database that run read.
    try:
        report = json.load(open(arguments.report))
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print("sign-off run             FAIL  %s: %s" % (arguments.report, error))
        return 1
    failures = 0
    for path in arguments.file:
        key = os.path.relpath(os.path.abspath(path), os.path.abspath(arguments.root))
        if key not in inputs:
            print("sign-off input           FAIL  %s was not read by the run" % key)
            failures += 1
        elif not os.path.isfile(path) or digest(path) != inputs[key]:
            print("sign-off input           FAIL  %s changed since the run" % key)
            failures += 1
        else:
            print("sign-off input           PASS  %s is the file signed off" % key)
    print("sign-off run             INFO  %s, verdict %s" % (report.get("name"), report.get("verdict")))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
