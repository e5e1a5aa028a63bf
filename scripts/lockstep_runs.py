#!/usr/bin/env python3
"""Runs of the lockstep check: every run of a design's bench (design.json) and of the extra benches of its
sign-off configuration, each printed as the files to add after the bench's own, --, and its plusargs."""

import json
import sys
import tomllib


def main(arguments):
    if len(arguments) < 3:
        print("usage: lockstep_runs.py DESIGN_JSON CONFIG FILE...", file=sys.stderr)
        return 2
    design_path, config_path, files = arguments[0], arguments[1], arguments[2:]
    with open(design_path) as handle:
        design = json.load(handle)
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    runs = list(design["bench"]["plusargs"])
    for bench in config.get("extra_bench", []):
        runs += bench.get("plusargs", [])
    if not design["bench"]["plusargs"]:
        print("lockstep_runs: %s has no bench runs" % design_path, file=sys.stderr)
        return 1
    for run in runs:
        print(" ".join(files), "--", " ".join(run.split()))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
