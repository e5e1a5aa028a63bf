#!/usr/bin/env python3
"""Rename a netlist's registers from the packed arrays of the RTL back to the element names of release 1.0.

    register_names.py NETLIST_IN NETLIST_OUT

Release 1.0 declared these stores as unpacked arrays, which synthesis names by element and bit
(buffer_data[1][3]). Packed, they are named by the bit of the whole vector (buffer_data[67]), and the
filters' carry-save words now count from bit 0. The renamed netlist can then be compared with release
1.0's RTL, using that release's synthesis stages as hints.
"""
import re
import sys

# name: (scope pattern, element width)
ARRAYS = {
    "job_entry": (r"g_lane\[\d+\]\.u_lane\.", 51),
    "buffer_data": (r"g_lane\[\d+\]\.u_lane\.", 64),
    "buffer_tag": (r"g_lane\[\d+\]\.u_lane\.", 7),
    "pq_pred": (r"g_lane\[\d+\]\.u_lane\.", 40),
    "pq_group": (r"g_lane\[\d+\]\.u_lane\.", 2),
    "row_buffer_n": (r"g_lane\[\d+\]\.u_lane\.", 256),
    "rows": (r"u_satd\.g_ctx\[\d+\]\.", 160),
}
FILTER_LOW_BITS = {"u_hfilt": 2, "u_vfilt": 6}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    counts = {}

    def packed(match):
        name = match.group(2)
        width = ARRAYS[name][1]
        bit = int(match.group(3))
        counts[name] = counts.get(name, 0) + 1
        return f"{match.group(1)}{name}[{bit // width}][{bit % width}]"

    for name, (scope, _) in ARRAYS.items():
        pattern = re.compile(r"(\\" + scope + r")(" + name + r")\[(\d+)\](?!\[)")
        text = pattern.sub(packed, text)

    def filtered(match):
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
        low = FILTER_LOW_BITS[match.group(2)]
        return f"{match.group(1)}{match.group(2)}.{match.group(3)}[{match.group(4)}][{int(match.group(5)) + low}]"

    pattern = re.compile(r"(\\g_lane\[\d+\]\.u_lane\.)(u_hfilt|u_vfilt)\.(sum_q|carry_q)\[(\d+)\]\[(\d+)\]")
    text = pattern.sub(filtered, text)

    expected = list(ARRAYS) + list(FILTER_LOW_BITS)
    missing = [name for name in expected if counts.get(name, 0) == 0]
    if missing:
        sys.exit(f"register_names: no register of {', '.join(missing)} in {sys.argv[1]}")
    open(sys.argv[2], "w").write(text)
    print("register_names: " + ", ".join(f"{name} {counts[name]}" for name in expected))


if __name__ == "__main__":
    main()
