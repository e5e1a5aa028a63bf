#!/usr/bin/env python3
"""Group the failing endpoints that flow/endpoint_slack.tcl lists into classes: the endpoint's register
or port name with every index and cell suffix taken out, and the class of its worst path's startpoint."""

import argparse
import re
import sys


def name_class(name):
    """g_lane[2].u_lane.hrow[13][6]$_DFF_P_/D -> g_lane[*].u_lane.hrow[*][*]/D"""
    pin = ""
    if "/" in name:
        name, pin = name.rsplit("/", 1)
        pin = "/" + pin
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    name = re.sub(r"_\d+_$", "", name)
    return name + pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tsv")
    parser.add_argument("--top", type=int, default=60, help="classes to print")
    args = parser.parse_args()
    classes = {}
    rows = 0
    with open(args.tsv) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["endpoint", "slack_ps", "startpoint"]:
            sys.exit("endpoint_classes: %s has no endpoint table header" % args.tsv)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                sys.exit("endpoint_classes: cannot read line: %r" % line)
            end, slack, start = fields[0], float(fields[1]), fields[2]
            key = name_class(end)
            entry = classes.setdefault(key, {"count": 0, "worst": slack, "start": start, "starts": {}})
            entry["count"] += 1
            entry["starts"][name_class(start)] = entry["starts"].get(name_class(start), 0) + 1
            if slack < entry["worst"]:
                entry["worst"], entry["start"] = slack, start
            rows += 1
    print("%d failing endpoints in %d classes" % (rows, len(classes)))
    print("%6s %8s  %-60s %s" % ("count", "worst", "endpoint class", "worst path's startpoint (start classes)"))
    for key, entry in sorted(classes.items(), key=lambda item: item[1]["worst"])[: args.top]:
        starts = ", ".join("%s x%d" % (s, n) for s, n in sorted(entry["starts"].items(), key=lambda i: -i[1])[:3])
        print("%6d %8.1f  %-60s %s (%s)" % (entry["count"], entry["worst"], key, entry["start"], starts))


if __name__ == "__main__":
    main()
