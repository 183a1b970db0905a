#!/usr/bin/env python3
# ------------------------------------------------------------------------
# flat_timing.py
# Flat timing of both levels against the partition budgets
# ------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CORNERS = ("slow", "fast")

# Sign-off corner of each timing corner, as its parasitics are named
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Partition pin budgets in ns, counted from the mean clock arrival
BUDGETS = (
    ("north inputs", r"^(bus_|map_|cfg_sel|cfg_write|cfg_addr|cfg_wdata)", 3.6, 1.6),
    ("out_data",     r"^out_data",                                        1.0, 0.8),
    ("cfg_rdata",    r"^cfg_rdata",                                       4.5, 1.0),
)


def fail(message):
    print(message)
    return False


def estimate(arguments, level, def_path, lefs, netlist, spef):
    environment = dict(os.environ, ESTIMATE_LEFS=" ".join(lefs), ESTIMATE_LIBS=" ".join(arguments.libs_slow),
                       ESTIMATE_DEF=def_path, ESTIMATE_RC=arguments.rc, ESTIMATE_SPEF=spef,
                       ESTIMATE_NETLIST=netlist)
    log = os.path.join(arguments.work, "estimate_%s.log" % level)
    with open(log, "w") as output:
        run = subprocess.run(shlex.split(arguments.estimator) + [os.path.join(HERE, "estimate_parasitics.tcl")],
                             env=environment, stdout=output, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.isfile(spef) or not os.path.isfile(netlist):
        print("estimate %-15s FAIL  see %s" % (level, log))
        return False
    print("estimate %-15s INFO  placement parasitics from %s" % (level, def_path))
    return True


# The flow's SPEF is one nominal extraction, read alike at both corners. Each
# corner is timed instead on the sign-off command's own extraction of the
# level at that corner (max RC slow, min RC fast), which lies in the
# signoff/parasitics folder of the level's build, above the flow's results.
def signoff_spef(level, flow_spef, corner):
    name = "%s.spef" % SIGNOFF_CORNERS[corner]
    folder = os.path.dirname(os.path.abspath(flow_spef))
    while True:
        path = os.path.join(folder, "signoff", "parasitics", name)
        if os.path.isfile(path):
            with open(path) as spef:
                head = spef.read(4096)
            match = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
            if not match or match.group(1) != level:
                raise ValueError("%s holds no parasitics of %s" % (path, level))
            return path
        if os.path.dirname(folder) == folder:
            return None
        folder = os.path.dirname(folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--port-netlist")
    parser.add_argument("--port-spef")
    parser.add_argument("--estimated", action="store_true", help="placed DEFs with placement parasitics")
    parser.add_argument("--top-def")
    parser.add_argument("--port-def")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--port-lef")
    parser.add_argument("--rc")
    parser.add_argument("--libs-slow", nargs="+", required=True)
    parser.add_argument("--libs-fast", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--instances", default="u_port0 u_port1 u_port2 u_port3")
    parser.add_argument("--timer", default="sta -no_init -exit")
    parser.add_argument("--estimator", default="openroad -no_init -exit -threads 2")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    label = "FLAT TIMING (ESTIMATED PARASITICS, NOT SIGN-OFF)" if arguments.estimated else "FLAT TIMING"

    # Inputs
    needed = [arguments.sdc] + arguments.libs_slow + arguments.libs_fast
    if arguments.estimated:
        needed += [arguments.top_def, arguments.port_def, arguments.port_lef, arguments.rc] + arguments.lef
    else:
        needed += [arguments.top_netlist, arguments.port_netlist]
    missing = [path for path in needed if not path or not os.path.isfile(path)]
    if not arguments.estimated:
        for level, path in (("bhs_top", arguments.top_spef), ("bhs_port", arguments.port_spef)):
            if not path or not os.path.isfile(path):
                print("parasitics               FAIL  no SPEF for %s (%s)" % (level, path))
                missing.append(path)
    for path in missing:
        if path and path not in (arguments.top_spef, arguments.port_spef):
            print("input                    FAIL  cannot read %s" % path)
    if missing:
        print("%s FAIL" % label)
        return 1

    # Placement estimates
    if arguments.estimated:
        print("parasitics               INFO  estimated from placement, clocks ideal")
        arguments.top_netlist = os.path.join(arguments.work, "bhs_top_placed.v")
        arguments.top_spef = os.path.join(arguments.work, "bhs_top_placed.spef")
        arguments.port_netlist = os.path.join(arguments.work, "bhs_port_placed.v")
        arguments.port_spef = os.path.join(arguments.work, "bhs_port_placed.spef")
        if not (estimate(arguments, "bhs_port", arguments.port_def, arguments.lef, arguments.port_netlist,
                         arguments.port_spef)
                and estimate(arguments, "bhs_top", arguments.top_def, arguments.lef + [arguments.port_lef],
                             arguments.top_netlist, arguments.top_spef)):
            print("%s FAIL" % label)
            return 1

    # Sign-off parasitics of each level at each corner
    parasitics = {}
    for corner in CORNERS:
        if arguments.estimated:
            parasitics[corner] = (arguments.top_spef, arguments.port_spef)
            continue
        found = []
        for level, flow_spef in (("bhs_top", arguments.top_spef), ("bhs_port", arguments.port_spef)):
            path = signoff_spef(level, flow_spef, corner)
            if path is None:
                print("parasitics               FAIL  no sign-off SPEF of %s at %s above %s"
                      % (level, corner, flow_spef))
            else:
                print("parasitics %-13s INFO  %s %s" % (corner, level, path))
            found.append(path)
        parasitics[corner] = tuple(found)
    if None in sum(parasitics.values(), ()):
        print("%s FAIL" % label)
        return 1

    # One timer session per corner
    runs = {}
    for corner in CORNERS:
        results = os.path.join(arguments.work, "results_%s.txt" % corner)
        if os.path.exists(results):
            os.remove(results)
        environment = dict(os.environ,
                           FLAT_LIBS=" ".join(arguments.libs_slow if corner == "slow" else arguments.libs_fast),
                           FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_TOP_SPEF=parasitics[corner][0],
                           FLAT_PORT_NETLIST=arguments.port_netlist, FLAT_PORT_SPEF=parasitics[corner][1],
                           FLAT_INSTANCES=arguments.instances, FLAT_SDC=os.path.abspath(arguments.sdc),
                           FLAT_CORNER=corner, FLAT_RESULTS=results, FLAT_REPORTS=arguments.work,
                           FLAT_PARASITICS="estimated" if arguments.estimated else "extracted")
        log = open(os.path.join(arguments.work, "timing_%s.log" % corner), "w")
        runs[corner] = (subprocess.Popen(shlex.split(arguments.timer) + [os.path.join(HERE, "flat_timing.tcl")],
                                         env=environment, stdout=log, stderr=subprocess.STDOUT), results, log)

    figures = {}
    good = True
    for corner, (process, results, log) in runs.items():
        code = process.wait()
        log.close()
        text = open(results).read() if os.path.isfile(results) else ""
        errors = [line for line in open(log.name) if re.match(r"^(Error|\[ERROR)", line)]
        if code != 0 or errors or "mean_arrival" not in text:
            good = fail("timing %-16s FAIL  exit %d, %s" % (corner, code, (errors or ["see " + log.name])[0].strip()))
            continue
        figures[corner] = [line.split() for line in text.splitlines() if line.strip()]

    # Whole design
    for corner in CORNERS:
        if corner not in figures:
            continue
        values = dict((row[0], float(row[2])) for row in figures[corner] if row[0] in ("wns", "tns", "hold", "htns"))
        if corner == "slow":
            state = "PASS" if values["wns"] >= 0 else "FAIL"
            good &= state == "PASS"
            print("setup %-18s %s  WNS %.3f ns, TNS %.3f ns" % (corner, state, values["wns"], values["tns"]))
        else:
            print("setup %-18s INFO  WNS %.3f ns, TNS %.3f ns" % (corner, values["wns"], values["tns"]))
        state = "PASS" if values["hold"] >= 0 else "FAIL"
        good &= state == "PASS"
        print("hold  %-18s %s  worst %.3f ns, total %.3f ns" % (corner, state, values["hold"], values["htns"]))
        for row in figures[corner]:
            if row[0] in ("unconstrained", "unparsed"):
                good = fail("pin %-20s FAIL  %s at %s" % (row[2], row[0], corner))
            elif row[0] == "unused":
                print("pin %-20s INFO  no timing path, nothing behind it" % row[2])
            elif row[0] == "boundary":
                print("boundary %-5s %-9s INFO  slack %s ns, %s to %s" % (row[2], corner, row[3], row[4], row[5]))
            elif row[0] == "mean_arrival":
                print("mean arrival %-11s INFO  %s ns over %s port registers" % (corner, row[2], row[3]))

    # Partition budgets at the slow corner
    if "slow" in figures:
        pins = [row for row in figures["slow"] if row[0] == "pin"]
        for instance in arguments.instances.split():
            for group, pattern, top_budget, inside_budget in BUDGETS:
                rows = [row for row in pins if row[2] == instance and re.match(pattern, row[3])]
                if not rows:
                    good = fail("%s %-14s FAIL  no paths found" % (instance, group))
                    continue
                top = max(rows, key=lambda row: float(row[4]))
                inside = max(rows, key=lambda row: float(row[5]))
                state = "PASS" if float(top[4]) <= top_budget and float(inside[5]) <= inside_budget else "FAIL"
                good &= state == "PASS"
                print("%s %-14s %s  top %s of %.1f ns (%s), inside %s of %.1f ns (%s)"
                      % (instance, group, state, top[4], top_budget, top[3], inside[5], inside_budget, inside[3]))

    print("%s %s" % (label, "PASS" if good and len(figures) == len(CORNERS) else "FAIL"))
    return 0 if good and len(figures) == len(CORNERS) else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, subprocess.SubprocessError, KeyError, ValueError, IndexError) as error:
        print("flat timing              FAIL  %s" % error)
        print("FLAT TIMING FAIL")
        sys.exit(1)
