#!/usr/bin/env python3
"""Each ECO of revision B0 moves or resizes at most 500 existing instances."""

import re
import sys

LIMIT = 500
LINE = re.compile(r"^(eco\d): (\d+) cells added, (\d+) removed, (\d+) moved, (\d+) resized, (\d+) nets routed again$")


def main(paths):
    if not paths:
        print("usage: check_eco_counts.py COUNTS...", file=sys.stderr)
        return 2
    failed = 0
    for path in paths:
        try:
            with open(path) as handle:
                lines = [line.strip() for line in handle if line.strip()]
        except OSError as error:
            print(f"FAIL {path}: {error}")
            failed += 1
            continue
        if len(lines) != 1 or not LINE.match(lines[0]):
            print(f"FAIL {path}: no count line read")
            failed += 1
            continue
        tag, added, removed, moved, resized, rerouted = LINE.match(lines[0]).groups()
        touched = int(moved) + int(resized)
        ok = touched <= LIMIT
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'} {tag}: {touched} existing instances moved or resized (at most {LIMIT}), "
              f"{added} added, {removed} removed, {rerouted} nets routed again")
    print(f"{'FAIL' if failed else 'PASS'} check_eco_counts: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
