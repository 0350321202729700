#!/usr/bin/env python3
"""Sort the endpoint lists of scripts/path_classes.tcl into the plan's classes of paths.

Usage: path_classes.py LIST.tsv [LIST.tsv ...]; prints one table row per list and class with the
worst slack and the count of endpoints under 0 ps and within the list's bound.
"""
import re
import sys

# First match wins, so the narrower classes come first
CLASSES = [
    ("scan ports", r"(^|/)scan_(in|out)\["),
    ("reset", r"rst_n|u_core_reset\.|/rst_n$"),
    ("register port crossing", r"u_csr_(port|core)\.|^csr_"),
    ("statistics counters", r"u_regs\."),
    ("SRAM read data", r"u_macro/rd_out"),
    ("SRAM write data", r"u_macro/wd_in"),
    ("node admission, credit loop and SRAM controls", r"u_macro/(ce_in|we_in|addr_in)|_node\d?\.|u_ingress\.|_queue\d?\.(credits|read|write|count)"),
    ("second-level buses and credit return", r"u_link_out\.|(^|/)up_(valid|data|credit)"),
    ("egress column", r"(^|/)eg_(valid|data|credit)|u_leaf\d\."),
]


def classify(start, end):
    for point in (end, start):
        for name, pattern in CLASSES:
            if re.search(pattern, point):
                return name
    return "other"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: path_classes.py LIST.tsv [LIST.tsv ...]")
    print("list\tclass\tworst_ps\tendpoints_below_0\tendpoints_listed\tworst_endpoint")
    for path in sys.argv[1:]:
        rows = {}
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["slack_ps", "startpoint", "endpoint"]:
                sys.exit(f"{path}: unexpected header {header}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: unparsed line")
                slack = float(fields[0])
                name = classify(fields[1], fields[2])
                worst, below, count, endpoint = rows.get(name, (slack, 0, 0, fields[2]))
                if slack <= worst:
                    worst, endpoint = slack, fields[2]
                rows[name] = (worst, below + (slack < 0), count + 1, endpoint)
        for name, (worst, below, count, endpoint) in sorted(rows.items(), key=lambda item: item[1][0]):
            print(f"{path.rsplit('/', 1)[-1]}\t{name}\t{worst:.1f}\t{below}\t{count}\t{endpoint}")


if __name__ == "__main__":
    main()
