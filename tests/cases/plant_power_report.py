#!/usr/bin/env python3
# Copies of a partition's and a top's sign-off power files, each with one fault, for scripts/power_breakdown.py
import argparse
import json
import os
import pathlib
import re
import shutil
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import power_breakdown

SRAM = "fakeram7_64x256"
PARTITION = "mrt_subtree"
PARTITIONS = 4
GROUP_FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                 "combinational": "combinational_power_mw"}
KIND_FIGURES = ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]

# Standard-cell power of each level as a fraction of the reference's, and the top's own share in mW,
# per case. The first case meets every target, so that the check is seen to pass as well.
CASES = {
    "targets_met": {"partition_cells": 0.85, "top_cells": 0.85, "own_share": 22.0},
    "own_share": {"partition_cells": 0.85, "top_cells": 0.85, "own_share": 23.2},
    "cell_saving": {"partition_cells": 0.95, "top_cells": 0.85, "own_share": 22.0},
    "truncated": {},
    "group_mismatch": {},
    "missing_figure": {},
}


def groups(folder):
    table = {}
    for line in open(folder / "power" / "clocks.log"):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP":
            table[words[2]] = words[1]
    return table


def scaled_rows(folder, cells, srams):
    """Rows of instances.tsv with standard cells and SRAM internal power scaled, and the change of each figure."""
    group_of = groups(folder)
    change = dict.fromkeys(list(GROUP_FIGURES.values()) + KIND_FIGURES + ["macro_power_mw", "power_mw"], 0.0)
    lines = []
    with open(folder / "power" / "instances.tsv") as table:
        lines.append(table.readline())
        for line in table:
            name, cell, *values = line.rstrip("\n").split("\t")
            internal, switching, leakage, total = (float(value) for value in values)
            if cell == SRAM:
                new = [internal * srams, switching, leakage]
                change["macro_power_mw"] += (new[0] - internal) * 1e3
            elif cell == PARTITION or total == 0:
                lines.append(line)
                continue
            else:
                new = [internal * cells, switching * cells, leakage * cells]
                figure = GROUP_FIGURES[group_of.get(name, "combinational")]
                change[figure] += (sum(new) - total) * 1e3
            for figure, old, value in zip(KIND_FIGURES, (internal, switching, leakage), new):
                change[figure] += (value - old) * 1e3
            change["power_mw"] += (sum(new) - total) * 1e3
            lines.append("\t".join([name, cell] + [repr(value) for value in new + [sum(new)]]) + "\n")
    return lines, change


def link(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    os.symlink(source.resolve(), target)


def copy_run(source, target, rows=None, report=None):
    """A run folder with the files that the breakdown reads; unchanged ones are links to the source."""
    if target.exists():
        shutil.rmtree(target)
    (target / "power").mkdir(parents=True)
    for path in sorted((source / "power").glob("macro*.lib")) + [source / "power" / "clocks.log"]:
        link(path, target / "power" / path.name)
    link(source / "activity" / "activity.tcl", target / "activity" / "activity.tcl")
    script = (source / "power" / "power.tcl").read_text()
    (target / "power" / "power.tcl").write_text(script.replace(str(source.resolve()), str(target.resolve())))
    if rows is None:
        link(source / "power" / "instances.tsv", target / "power" / "instances.tsv")
    else:
        (target / "power" / "instances.tsv").write_text("".join(rows))
    (target / "report.json").write_text(json.dumps(report, indent=1) + "\n")


def apply(report, change, name):
    report = json.loads(json.dumps(report))
    report["name"] = name
    for figure, value in change.items():
        report["figures"][figure] += value
        power = report["checks"]["power"]["figures"]
        if figure in power:
            power[figure]["value"] = report["figures"][figure]
    return report


def plant(case, settings, partition, top, out, reference):
    folder = out / case / "signoff"
    partition_name = f"{PARTITION}-{case}"
    top_name = f"mrt-{case}"
    partition_report = json.loads((partition / "report.json").read_text())
    top_report = json.loads((top / "report.json").read_text())

    if settings:
        # Scales that bring each level's standard cells to the case's fraction of the reference and the
        # top's own share to the case's figure, the rest of that share taken up by its SRAMs' internal power
        source_partition = power_breakdown.Level(partition)
        source_top = power_breakdown.Level(top, partition_run=partition)
        cells = settings["partition_cells"] * reference["partition"]["standard"] / source_partition.standard
        top_cells = settings["top_cells"] * reference["top"]["standard"] / source_top.standard
        sram_internal = sum(row["internal"] for row in source_top.srams)
        rest = source_top.own_share - source_top.standard - sram_internal
        srams = (settings["own_share"] - top_cells * source_top.standard - rest) / sram_internal
        if srams <= 0:
            sys.exit(f"{case}: no SRAM scale gives an own share of {settings['own_share']} mW")
        rows, change = scaled_rows(partition, cells, 1.0)
        partition_report = apply(partition_report, change, partition_name)
        top_rows, top_change = scaled_rows(top, top_cells, srams)
        for figure in ("macro_power_mw", "power_mw"):
            top_change[figure] += PARTITIONS * change["power_mw"]
    else:
        rows, change, top_rows, top_change = None, {}, None, {}
        partition_report = apply(partition_report, change, partition_name)
    top_report = apply(top_report, top_change, top_name)

    # The top counts the planted partition, as sign-off would have
    each = partition_report["figures"]["power_mw"]
    notes = top_report["checks"]["power"]["notes"]
    top_report["checks"]["power"]["notes"] = [re.sub(r"counts with the [\d.]+ mW", f"counts with the {each:.2f} mW",
                                                     note) for note in notes]
    top_report["inputs"] = {re.sub(r"^build/signoff/[^/]+/report\.json$",
                                   f"build/signoff/{partition_name}/report.json", key): value
                            for key, value in top_report["inputs"].items()}

    if case == "truncated":
        text = (partition / "power" / "instances.tsv").read_text()
        rows = [text[:len(text) // 2]]
    elif case == "group_mismatch":
        partition_report["figures"]["clock_power_mw"] += 0.05
    elif case == "missing_figure":
        del partition_report["figures"]["sequential_power_mw"]

    copy_run(partition, folder / partition_name, rows, partition_report)
    copy_run(top, folder / top_name, top_rows, top_report)
    figures = partition_report["figures"]
    print(f"{case}: {folder / partition_name} {figures.get('power_mw', 0):.3f} mW, "
          f"{folder / top_name} {top_report['figures']['power_mw']:.3f} mW")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="partition's sign-off run folder")
    parser.add_argument("--top", required=True, help="top's sign-off run folder")
    parser.add_argument("--reference", required=True, help="reference figures of the shares check")
    parser.add_argument("out")
    arguments = parser.parse_args()
    partition, top, out = (pathlib.Path(path) for path in (arguments.partition, arguments.top, arguments.out))
    for folder in (partition, top):
        for name in ("report.json", "power/instances.tsv", "power/clocks.log", "power/power.tcl",
                     "activity/activity.tcl"):
            if not (folder / name).is_file():
                sys.exit(f"missing {folder / name}")
    reference = json.loads(pathlib.Path(arguments.reference).read_text())
    for case, settings in CASES.items():
        plant(case, settings, partition, top, out, reference)


if __name__ == "__main__":
    main()
