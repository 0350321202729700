#!/usr/bin/env python3
"""Copy of C1's netlist whose bit 1 read term skips the read clear, the failing case of review row 29."""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
pattern = re.compile(r"(spare_ingress_queue_ao210 \([^;]*?\.A2\()c1_read_clear_n(\))", re.S)
text, count = pattern.subn(r"\1c1_one\2", text)
if count != 1:
    sys.exit(f"the read term's gate was found {count} times")
open(target, "w").write(text)
print("planted: the read term of bit 1 is gated by a constant one instead of the inverse of the read clear")
