#!/usr/bin/env python3
# Copies of a routed DEF, each with one fault in its spare cells, for scripts/spare_cells.py
import argparse
import os
from collections import Counter
import re
import sys

PREFIX = "spare_"
SPARE_FLOP = re.compile(rf"^{PREFIX}(\w+)_ff\d+$")
SPARE_GATE = re.compile(rf"^{PREFIX}(\w+)_nand2\d+$")


def connection(instance, pin):
    return f"( {instance} {pin} )"


def rows_by_y(rows):
    table = {}
    for row in rows:
        table.setdefault(row["y"], []).append(row)
    return table


def survey(path):
    """One pass over the DEF: spare flip-flops and gates, the nets of their pins, column rows and the cells in them."""
    found = {"flops": [], "gates": [], "pin_nets": {}, "column_rows": [], "cells": []}
    section = None
    net = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "ROW" and words[1].startswith("column_"):
                    x, y = int(words[3]), int(words[4])
                    found["column_rows"].append({"name": words[1], "x": x, "y": y, "orient": words[5],
                                                 "end": x + int(words[7]) * int(words[11])})
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    rows_at = rows_by_y(found["column_rows"])
                continue
            if words[:2] == ["END", section]:
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                if SPARE_FLOP.match(name) and master.startswith("SDFH"):
                    found["flops"].append(name)
                elif SPARE_GATE.match(name):
                    found["gates"].append(name)
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                        x, y = int(words[index + 2]), int(words[index + 3])
                        if name.startswith(PREFIX) or any(row["x"] <= x < row["end"] for row in rows_at.get(y, [])):
                            found["cells"].append((name, master, x, y))
                        break

            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    words = words[2:]
                elif words[0] in ("NEW", "+"):
                    net = None
                if net is None:
                    continue
                for instance, pin in re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split(" + ")[0]):
                    if instance.startswith(PREFIX):
                        found["pin_nets"][(instance, pin)] = net
                if "+" in words or words[-1] == ";":
                    net = None
    return found


def free_column_row(found, flop):
    """The column row nearest the flip-flop with nothing in it but its tap and fillers, and its first free x."""
    by_row = {row["name"]: [] for row in found["column_rows"]}
    rows_at = rows_by_y(found["column_rows"])
    for name, master, x, y in found["cells"]:
        for row in rows_at.get(y, []):
            if row["x"] <= x < row["end"]:
                by_row[row["name"]].append((name, master, x))
    flop_y = next(y for name, master, x, y in found["cells"] if name == flop)
    choices = []
    for row in found["column_rows"]:
        cells = by_row[row["name"]]
        if all(master.startswith(("TAPCELL", "FILLER")) for name, master, x in cells):
            fillers = [x for name, master, x in cells if master.startswith("FILLER")]
            choices.append((abs(row["y"] - flop_y), row["name"], row, min(fillers, default=row["x"])))
    if not choices:
        return None, None
    _, _, row, x = min(choices)
    return row, x


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", help="routed DEF with good spare cells")
    parser.add_argument("folder", help="where the bad DEFs go")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)

    found = survey(options.layout)
    if not found["flops"] or not found["gates"]:
        print(f"no spare flip-flop or NAND2 in {options.layout}")
        return 1
    pin_nets = found["pin_nets"]

    # Scan enable on the cluster's tie net, the one that D is on
    flop = sorted(found["flops"])[0]
    enable_net = pin_nets.get((flop, "SE"))
    if enable_net is None or (flop, "D") not in pin_nets:
        print(f"{flop} has no SE or D net")
        return 1
    tie_net = pin_nets[(flop, "D")]

    # A gate input off its tie net
    gate = sorted(found["gates"])[0]
    gate_pins = sorted(pin for (instance, pin), net in pin_nets.items()
                       if instance == gate and net.startswith(PREFIX) and net.endswith("_tie_low"))
    if not gate_pins:
        print(f"{gate} has no connected input")
        return 1
    gate_pin = gate_pins[0]
    gate_net = pin_nets[(gate, gate_pin)]

    # A flip-flop in a free column row, at the top only
    column_row, column_x = free_column_row(found, flop) if found["column_rows"] else (None, None)

    cases = {
        "ff_scan_enable_tied.def": f"{flop} SE moved from net {enable_net} to {tie_net}",
        "gate_input_floating.def": f"{gate} {gate_pin} removed from net {gate_net}",
    }
    if column_row:
        cases["column_flip_flop.def"] = (f"{flop} moved to ({column_x} {column_row['y']}) {column_row['orient']} "
                                         f"in row {column_row['name']}")
    outputs = {name: open(os.path.join(options.folder, name), "w") for name in cases}

    flop_line = re.compile(rf"^(\s*- {re.escape(flop)} \S+ .*?\b(?:PLACED|FIXED|FIRM|COVER) )\( -?\d+ -?\d+ \) \S+")
    edits = Counter()
    section = None
    net = None
    with open(options.layout) as channel:
        for line in channel:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if section == "NETS" and words[:1] == ["-"]:
                net = words[1]
            elif section == "NETS" and words[:1] in (["NEW"], ["+"]):
                net = None
            for name, output in outputs.items():
                text = line
                if name == "ff_scan_enable_tied.def" and net == enable_net:
                    text = text.replace(f" {connection(flop, 'SE')}", "")
                if name == "ff_scan_enable_tied.def" and net == tie_net and words[:2] == ["-", tie_net]:
                    text = text.replace(f"- {tie_net} ", f"- {tie_net} {connection(flop, 'SE')} ", 1)
                if name == "gate_input_floating.def" and net == gate_net:
                    text = text.replace(f" {connection(gate, gate_pin)}", "")
                if name == "column_flip_flop.def" and section == "COMPONENTS":
                    text = flop_line.sub(rf"\g<1>( {column_x} {column_row['y']} ) {column_row['orient']}", text)
                if text != line:
                    edits[name] += 1
                output.write(text)
            if section == "NETS" and net and line.rstrip().endswith(";"):
                net = None
    for output in outputs.values():
        output.close()

    # Each case is one edit, or two where a pin moves between nets
    wanted = {"ff_scan_enable_tied.def": 2, "gate_input_floating.def": 1, "column_flip_flop.def": 1}
    for name, what in cases.items():
        if edits[name] != wanted[name]:
            print(f"{name}: {edits[name]} lines edited, {wanted[name]} expected")
            return 1
        print(f"planted {name}: {what}")
    if not found["column_rows"]:
        print("no column rows in this layout: column_flip_flop.def not written")
    elif not column_row:
        print("no free column row: column_flip_flop.def not written")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
