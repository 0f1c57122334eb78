#!/usr/bin/env python3
"""Worst setup path into each register group"""

import re
import sys

# Register groups by endpoint pattern, in the order of the run records
GROUPS = [
    ("segment-sync SRAM read", r"^u_seg_sync\.g_phase\[\d\]\.read_word\["),
    ("delay SRAM read", r"^u_seg_delay\.old_word_[iq]\["),
    ("timing loop filter", r"^u_timing_loop\.(correction|integrator)\["),
    ("S1, NCOs and derotator", r"^u_derotator\.derot_[iq]\["),
    ("S2, Farrow coefficients", r"^u_farrow_[iq]\.c[0-3]\["),
    ("S3, first multiply-add", r"^u_farrow_[iq]\.v3\["),
    ("S4, second multiply-add", r"^u_farrow_[iq]\.v4\["),
    ("S5, last multiply-add", r"^u_farrow_[iq]\.y\["),
    ("clock gate enables", r"\.u_cell/GATE$"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: group_slack.py STA_TSV")
    worst = {}
    rows = 0
    for line in open(sys.argv[1]):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
            continue
        if len(fields) < 7:
            sys.exit("cannot read the slack row: " + line.strip())
        rows += 1
        slack = float(fields[4])
        endpoint, startpoint = fields[5], fields[6]
        for name, pattern in GROUPS:
            if re.search(pattern, endpoint) and (name not in worst or slack < worst[name][0]):
                worst[name] = (slack, startpoint, endpoint)
    if rows == 0:
        sys.exit("no setup slack rows in " + sys.argv[1])
    print("group\tslack_ns\tstartpoint\tendpoint")
    missing = []
    for name, pattern in GROUPS:
        if name not in worst:
            missing.append(name)
            continue
        slack, startpoint, endpoint = worst[name]
        print("%s\t%.3f\t%s\t%s" % (name, slack, startpoint, endpoint))
    if missing:
        sys.exit("no endpoint in: " + ", ".join(missing))


if __name__ == "__main__":
    main()
