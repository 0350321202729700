#!/usr/bin/env python3
# Copies of a placed top's DEF, each with one floorplan fault, for scripts/check_floorplan.tcl
import argparse
import os
import re
import sys


def turned_ram(lines, role):
    """The RAM of a role turned back to R0, so that its read data face away from its reader."""
    pattern = re.compile(rf"^(\s*- \S*{role}\S* fakeram7_64x256 \+ FIXED \( -?\d+ -?\d+ \) )(\S+)( ;)")
    out = []
    changed = 0
    for line in lines:
        match = pattern.match(line)
        if match and match.group(2) != "N":
            line = f"{match.group(1)}N{match.group(3)}\n"
            changed += 1
        out.append(line)
    return out, changed


def missing_column_strap(lines):
    """The first M6 strap of VDD across the west port buffer column taken out."""
    out = []
    changed = 0
    net = None
    in_special = False
    for line in lines:
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            in_special = False
        elif in_special and words[:1] == ["-"]:
            net = words[1]
        if (in_special and net == "VDD" and not changed and " M6 " in line and "SHAPE STRIPE ( 0 " in line
                and words[0] == "NEW"):
            changed += 1
            continue
        out.append(line)
    return out, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    arguments = parser.parse_args()
    lines = open(arguments.def_file).readlines()
    os.makedirs(arguments.out_dir, exist_ok=True)
    cases = {
        "ram_turned": turned_ram(lines, "root_queue1"),
        "column_strap_missing": missing_column_strap(lines),
    }
    for name, (text, changed) in cases.items():
        if changed != 1:
            sys.exit(f"plant_floorplan_faults: {name} changed {changed} places, expected 1")
        with open(os.path.join(arguments.out_dir, f"{name}.def"), "w") as channel:
            channel.writelines(text)
        print(f"{name}: written")


if __name__ == "__main__":
    main()
