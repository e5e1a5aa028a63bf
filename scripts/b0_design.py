#!/usr/bin/env python3
"""Write the design.json of revision B0 (or C0) for sign-off from the root, with its sources in the patched copy.

For C0, --period-ns gives clk's period, which every bench run then gets as +period_ns, and --sdc-dir the
folder of its constraints."""

import json
import os
import sys

# Folders that make copies into the B0 source tree. Other paths (the plan, the Makefile) stay at the root.
COPIED = ("rtl/", "model/", "tests/", "tb/", "constraints/")


def main(arguments):
    period = None
    sdc_dir = None
    sweeps = {}
    while arguments[:1] in (["--period-ns"], ["--sdc-dir"], ["--sweep"]) and len(arguments) > 1:
        if arguments[0] == "--period-ns":
            period = float(arguments[1])
        elif arguments[0] == "--sdc-dir":
            sdc_dir = arguments[1].rstrip("/")
        else:
            test, _, span = arguments[1].partition("=")
            first, _, last = span.partition(":")
            if not (test and first.isdigit() and last.isdigit()):
                print("b0_design.py: --sweep takes TEST=FIRST:LAST, not %s" % arguments[1], file=sys.stderr)
                return 2
            sweeps[test] = (int(first), int(last))
        arguments = arguments[2:]
    if len(arguments) != 2:
        print("usage: b0_design.py [--period-ns NS] [--sdc-dir DIR] [--sweep TEST=FIRST:LAST] SOURCE_DIR OUTPUT"
              "   (SOURCE_DIR relative to the project's root)", file=sys.stderr)
        return 2
    source, output = arguments
    source = source.rstrip("/")
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    errors = []

    def moved(path):
        if path.startswith(COPIED):
            path = source + "/" + path
        if not os.path.exists(path):
            errors.append("missing " + path)
        return path

    def moved_list(paths):
        return [moved(path) for path in paths or []]

    # Design sources
    design["files"] = moved_list(design["files"])
    design["inc"] = moved_list(design["inc"])
    if design.get("verilog"):
        design["verilog"] = moved_list(design["verilog"])
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    design["flow"]["config"] = moved(design["flow"]["config"])
    if sdc_dir:
        design["flow"]["sdc"] = [sdc_dir + "/" + os.path.basename(path) for path in design["flow"]["sdc"]]
    design["flow"]["sdc"] = moved_list(design["flow"]["sdc"])

    # Bench, which runs from the root and so needs the copy's cases named in every run
    bench = design["bench"]
    bench["files"] = moved_list(bench["files"])
    bench["inc"] = moved_list(bench["inc"])
    bench["data"] = moved_list(bench["data"])
    case_root = "+case_root=%s/tests/cases" % source
    if any("+case_root=" in run for run in bench["plusargs"]):
        errors.append("a run of %s already names its case_root" % source)
    bench["plusargs"] = ["%s %s" % (run, case_root) for run in bench["plusargs"]]

    # Clock period of another speed grade, in the clocks and in every bench run
    if period is not None:
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            errors.append("no single clock on port clk")
        for clock in clocks:
            clock["period_ns"] = period
            clock["target_ns"] = period
        if any("+period_ns=" in run for run in bench["plusargs"]):
            errors.append("a run of %s already names its period" % source)
        bench["plusargs"] = ["%s +period_ns=%.3f" % (run, period) for run in bench["plusargs"]]

    # Sweep ranges of single runs, for a transfer that takes more clk cycles at another period
    for test, (first, last) in sweeps.items():
        matched = [index for index, run in enumerate(bench["plusargs"]) if ("+test=%s" % test) in run.split()]
        if len(matched) != 1:
            errors.append("%d runs of test %s, expected one" % (len(matched), test))
            continue
        words = [word for word in bench["plusargs"][matched[0]].split() if not word.startswith(("+sweep_first=", "+sweep_last="))]
        bench["plusargs"][matched[0]] = " ".join(words + ["+sweep_first=%d" % first, "+sweep_last=%d" % last])

    if errors:
        for error in errors:
            print("b0_design.py: " + error, file=sys.stderr)
        return 1

    os.makedirs(os.path.dirname(output) or ".", exist_ok=True)
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
