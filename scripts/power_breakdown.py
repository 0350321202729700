#!/usr/bin/env python3
# Power of a sign-off run by SRAM, group, kind and unit, and stepping E0's power shares
import argparse
import csv
import types
import gzip
import json
import pathlib
import re
import sys
import tomllib
from collections import Counter, defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_chains import parse_netlist  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
TOLERANCE_MW = 0.01

# Stepping E0's targets
OWN_SHARE_LIMIT_MW = 22.6
CELL_SAVING = 0.10

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
GROUPS = [("clock", "clock network"), ("sequential", "registers"), ("combinational", "combinational")]
KINDS = ["internal", "switching", "leakage"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Units of each level, by the first part of an instance's name
UNITS = {
    "mrt_subtree": {
        "own": "up link and subtree logic",
        "rules": [
            ("entry queue", r"u_entry_queue"),
            ("nodes", r"u_level[34]_node\d*"),
            ("queue controllers", r"u_(level3|leaf)_queue\d+"),
            ("leaves", r"u_leaf\d+"),
            ("up link and subtree logic", r"u_(first|second)_flit_gate"),
        ],
    },
    "mrt": {
        "own": "top-level logic",
        "rules": [
            ("ingress path", r"u_ingress(_queue)?"),
            ("root and second-level nodes", r"u_(root|level2)_node\d*"),
            ("root queues", r"u_root_queue\d+"),
            ("register block", r"u_(csr_port|csr_core|regs|core_reset)"),
            ("entry buses", r"g_link\[\d+\]"),
            ("port buffer columns", r"port_buffer_\w+"),
        ],
    },
}
CLOCK_TREE = "clock tree"
SPARES = "spare cells"
UNASSIGNED = "unassigned"


class Failure(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


# Sign-off's files

def read_report(folder):
    path = need(folder / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: unparsed ({error})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path}: missing figure {', '.join(missing)}")
    power = report.get("checks", {}).get("power", {})
    totals = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    where = re.sub(r"^[\d.]+ mW ", "", totals[0]) if totals else "(no run named in report.json)"
    return {"name": report.get("name", folder.name), "top": report.get("top"), "figures": figures,
            "inputs": report.get("inputs", {}), "notes": power.get("notes", []), "where": where, "path": path}


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: unparsed header {header}")
        for number, line in enumerate(table, 2):
            if not line.endswith("\n"):
                raise Failure(f"{path}: unparsed line {number} (no line end, the file is cut short)")
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}: unparsed line {number}: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path}: line {number}: total is not the sum of its parts")
            rows.append({"name": fields[0], "cell": fields[1],
                         "internal": values[0] * 1e3, "switching": values[1] * 1e3,
                         "leakage": values[2] * 1e3, "total": values[3] * 1e3})
    if not rows:
        raise Failure(f"{path}: no instances")
    names = Counter(row["name"] for row in rows)
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        raise Failure(f"{path}: {len(repeated)} instances listed twice, such as {repeated[0]}")
    return rows


def read_groups(folder, names):
    path = need(folder / "power" / "clocks.log")
    groups = {}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "GROUP" and words[1] in ("clock", "sequential"):
            if groups.get(words[2], words[1]) != words[1]:
                raise Failure(f"{path}: {words[2]} is in both groups")
            groups[words[2]] = words[1]
        elif words and words[0] == "CLOCK":
            continue
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        elif line.strip():
            raise Failure(f"{path}: unparsed line {number}: {line[:80]}")
    if not finished:
        raise Failure(f"{path}: unfinished (no SCRIPT FINISHED)")
    strangers = [name for name in groups if name not in names]
    if strangers:
        raise Failure(f"{path}: {len(strangers)} instances are not in instances.tsv, such as {strangers[0]}")
    return groups


def read_macro_adders(report, limits):
    path = need(limits or ROOT / "signoff" / f"{report['top']}.limits.toml")
    try:
        table = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path}: unparsed ({error})")
    adders = table.get("power", {}).get("macro_mw")
    if not isinstance(adders, dict) or not adders:
        raise Failure(f"{path}: missing power.macro_mw")
    return {cell: float(value) for cell, value in adders.items()}, path


def build_root(folder):
    # Run folders stand in BUILD/signoff/NAME, and report inputs are named from build/
    return folder.resolve().parent.parent


def input_path(report, folder, pattern):
    found = [key for key in report["inputs"] if re.fullmatch(pattern, key)]
    if len(found) != 1:
        return None
    return build_root(folder) / found[0].split("/", 1)[1]


# One level's power, split as sign-off counts it

class Level:
    def __init__(self, folder, limits=None, partition_run=None):
        self.folder = pathlib.Path(folder)
        self.report = read_report(self.folder)
        self.rows = read_instances(self.folder)
        self.groups = read_groups(self.folder, {row["name"] for row in self.rows})
        self.adders, self.limits = read_macro_adders(self.report, limits)
        self.figures = self.report["figures"]
        self.name = self.report["name"]
        self.top = self.report["top"]
        self.sram_cells = set(self.adders)
        self.srams = [row for row in self.rows if row["cell"] in self.sram_cells]
        self.cells = []
        self.partitions = []
        for row in self.rows:
            if row["cell"] in self.sram_cells:
                continue
            if PHYSICAL.match(row["cell"]) and row["total"] == 0:
                continue
            row["group"] = self.groups.get(row["name"], "combinational")
            self.cells.append(row)
        self.partition_cells = self.find_partition_cells()
        for row in [row for row in self.cells if row["cell"] in self.partition_cells]:
            if row["total"] != 0:
                raise Failure(f"{self.name}: partition {row['name']} has power of its own in instances.tsv")
            self.partitions.append(row)
            self.cells.remove(row)
        self.sram_liberty = sum(row["total"] for row in self.srams)
        self.sram_adders = sum(self.adders[row["cell"]] for row in self.srams)
        self.by_group = {group: sum(row["total"] for row in self.cells if row["group"] == group)
                         for group, label in GROUPS}
        self.standard = sum(self.by_group.values())
        self.partition_power = {}
        self.partition_counted = 0.0
        if self.partitions:
            self.count_partitions(partition_run)
        self.checks = []
        self.compare()

    def find_partition_cells(self):
        # A hardened block is a cell of sign-off's macro Liberty that has no SRAM adder
        cells = set()
        for path in sorted((self.folder / "power").glob("macro*.lib")):
            for line in open(path):
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", line)
                if match and match.group(1) not in self.sram_cells:
                    cells.add(match.group(1))
        return cells

    def count_partitions(self, partition_run):
        # Sign-off counts each block with the power of its own run, inside macro_power_mw
        counted = self.figures["macro_power_mw"] - self.sram_liberty - self.sram_adders
        each = counted / len(self.partitions)
        self.partition_counted = counted
        run = pathlib.Path(partition_run) if partition_run else None
        if run is None:
            report = input_path(self.report, self.folder, r"build/signoff/[^/]+/report\.json")
            run = report.parent if report else None
        if run is None:
            raise Failure(f"{self.name}: no partition run named in report.json inputs; give --partition-run")
        self.partition_run = read_report(run)
        own = self.partition_run["figures"]["power_mw"]
        if abs(own * len(self.partitions) - counted) > TOLERANCE_MW:
            raise Failure(f"{self.name}: the partitions count {counted:.3f} mW in macro_power_mw, "
                          f"{len(self.partitions)} x {self.partition_run['name']}'s {own:.3f} mW "
                          f"is {own * len(self.partitions):.3f} mW")
        for note in self.report["notes"]:
            match = re.search(r"counts with the ([\d.]+) mW of its own run", note)
            if match and abs(float(match.group(1)) - each) > 0.005:
                raise Failure(f"{self.name}: report note gives {match.group(1)} mW a partition, "
                              f"macro_power_mw gives {each:.3f} mW")
        self.partition_power = {row["name"]: own for row in self.partitions}

    def kind(self, kind, rows):
        return sum(row[kind] for row in rows)

    def compare(self):
        total = self.standard + self.sram_liberty + self.sram_adders + sum(self.partition_power.values())
        macros = self.sram_liberty + self.sram_adders + sum(self.partition_power.values())
        pairs = [("power_mw", total), ("macro_power_mw", macros)]
        pairs += [(f"{group}_power_mw", self.by_group[group]) for group, label in GROUPS]
        pairs += [(f"{kind}_power_mw", self.kind(kind, self.cells) + self.kind(kind, self.srams))
                  for kind in KINDS]
        for figure, value in pairs:
            self.checks.append((figure, value, self.figures[figure],
                                abs(value - self.figures[figure]) <= TOLERANCE_MW))

    @property
    def own_share(self):
        return self.figures["power_mw"] - self.partition_counted


# SRAM Liberty and activity, for the split of each SRAM's internal power by pin

def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.\-+\[\]!]+|[(){}:;,]', text)
    position = 0

    def group():
        nonlocal position
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                children.append((name, value, None))
            elif position < len(tokens) and tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append((name, arguments, group()))
                    position += 1
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    children.append((name, arguments, None))
            elif name == ";":
                continue
            else:
                raise Failure(f"Liberty: unparsed near '{name}'")
        return children

    return group()


def find(children, name):
    return [child for child in children if child[0] == name]


def sram_model(path, cell):
    top = liberty_groups(path.read_text())
    libraries = find(top, "library")
    if not libraries:
        raise Failure(f"{path}: no library group")
    library = libraries[0][2]
    attributes = {name: value for name, value, body in library if body is None}
    capacitance = [arguments for name, arguments, body in library if name == "capacitive_load_unit"]
    scales = {"ff": 1e-15, "pf": 1e-12}
    try:
        cap_unit = float(capacitance[0][0]) * scales[capacitance[0][1].lower()]
        volt_unit = float(re.match(r"([\d.]+)", attributes["voltage_unit"]).group(1))
        leak = re.match(r"([\d.]+)\s*(\w)W", attributes["leakage_power_unit"])
        leak_unit = float(leak.group(1)) * {"u": 1e-6, "n": 1e-9, "p": 1e-12, "m": 1e-3}[leak.group(2)]
    except (IndexError, KeyError, AttributeError, ValueError):
        raise Failure(f"{path}: units not found")
    energy_unit = cap_unit * volt_unit ** 2
    cells = [body for name, arguments, body in library if name == "cell" and arguments == [cell]]
    if not cells:
        raise Failure(f"{path}: no cell {cell}")
    model = {"pins": {}, "clock": None, "gated": False, "leakage_mw": None, "path": path}
    for name, value, body in cells[0]:
        if name == "cell_leakage_power":
            model["leakage_mw"] = float(value) * leak_unit * 1e3
        if name not in ("pin", "bus") or body is None:
            continue
        pin = value[0]
        settings = {key: item for key, item, inner in body if inner is None}
        if settings.get("direction") != "input":
            continue
        energies = []
        conditions = []
        for key, item, inner in body:
            if key != "internal_power" or inner is None:
                continue
            conditions += [entry for entry, text, deeper in inner if entry == "when"]
            for edge in ("rise_power", "fall_power"):
                for entry, arguments, deeper in find(inner, edge):
                    for row in find(deeper, "values"):
                        energies += [float(number) for text in row[1] for number in text.split(",")]
        if not energies:
            continue
        model["pins"][pin] = {"energy": sum(energies) / len(energies) * energy_unit,
                              "flat": max(energies) == min(energies), "bus": name == "bus"}
        if settings.get("clock") == "true":
            model["clock"] = pin
            model["gated"] = bool(conditions)
    if model["clock"] is None:
        raise Failure(f"{path}: no clock pin with internal power on {cell}")
    return model


def read_activity(folder, instances):
    path = need(folder / "activity" / "activity.tcl")
    prefixes = tuple(name + "." for name in instances)
    density = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        # The table is followed by the loop that applies it
        if line.startswith("foreach "):
            break
        match = pattern.match(line.strip())
        if not match:
            raise Failure(f"{path}: unparsed line {number}: {line.strip()[:80]}")
        name = match.group(1).replace("\\", "")
        if name.startswith(prefixes):
            density[name] = float(match.group(2))
    return density


def sram_split(level):
    libraries = sorted((level.folder / "power").glob("macro*.lib"))
    models = {}
    for cell in sorted({row["cell"] for row in level.srams}):
        defining = [path for path in libraries if re.search(rf"cell\s*\(\s*\"?{re.escape(cell)}\b", path.read_text())]
        if not defining:
            raise Failure(f"{level.folder / 'power'}: no Liberty of {cell}")
        models[cell] = sram_model(defining[0], cell)
    density = read_activity(level.folder, [row["name"] for row in level.srams])
    split = {}
    for row in level.srams:
        model = models[row["cell"]]
        parts = {"clock": 0.0, "pins": 0.0, "buses": 0.0}
        flat = True
        for pin, entry in model["pins"].items():
            bits = [value for name, value in density.items()
                    if name == f"{row['name']}.{pin}" or name.startswith(f"{row['name']}.{pin}[")]
            if not bits:
                raise Failure(f"{level.name}: no activity on {row['name']}/{pin}")
            part = "clock" if pin == model["clock"] else "buses" if entry["bus"] else "pins"
            parts[part] += entry["energy"] * sum(bits) * 1e3
            flat &= entry["flat"]
        # Find out whether sign-off's figure holds the energy of the bus pins
        tolerance = 1e-4 * row["internal"]
        parts["bus_counted"] = abs(row["internal"] - parts["clock"] - parts["pins"] - parts["buses"]) <= tolerance
        parts["bus_left"] = (not parts["bus_counted"]
                             and abs(row["internal"] - parts["clock"] - parts["pins"]) <= tolerance)
        counted = parts["buses"] if parts["bus_counted"] else 0.0
        parts["rest"] = row["internal"] - parts["clock"] - parts["pins"] - counted
        parts["counted_buses"] = counted
        parts["flat"] = flat
        split[row["name"]] = parts
    return split, models


# Units, by name and then by connectivity in the routed netlist

def pin_directions(folder, cells):
    script = need(folder / "power" / "power.tcl")
    match = re.search(r"set ::so::libs \[list (.*?)\]\n", script.read_text())
    if not match:
        raise Failure(f"{script}: no Liberty list")
    directions = defaultdict(dict)
    for library in re.findall(r'"([^"]+)"', match.group(1)):
        opener = gzip.open if library.endswith(".gz") else open
        cell = pin = None
        with opener(need(library), "rt") as channel:
            for line in channel:
                text = line.strip()
                found = re.match(r"cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text)
                if found:
                    pin = found.group(2).split("[")[0]
                    continue
                found = re.match(r"direction\s*:\s*(\w+)", text)
                if found and cell in cells and pin:
                    directions[cell].setdefault(pin, found.group(1))
    missing = sorted(cells - set(directions))
    if missing:
        raise Failure(f"no Liberty pin directions for {', '.join(missing[:5])}")
    return directions


def assign_units(level, netlist):
    if level.top not in UNITS:
        raise Failure(f"{level.name}: no unit table for {level.top}")
    table = UNITS[level.top]
    rules = [(unit, re.compile(pattern + "$")) for unit, pattern in table["rules"]]
    modules = parse_netlist(need(netlist))
    if level.top not in modules:
        raise Failure(f"{netlist}: no module {level.top}")
    module = modules[level.top]
    instances = {name: (master, pins) for master, name, pins in module.instances}
    listed = {row["name"] for row in level.rows}
    absent = sorted(name for name in listed if name not in instances)
    extra = sorted(name for name in instances if name not in listed)
    if absent or extra:
        example = (absent or extra)[0]
        raise Failure(f"{netlist}: not the netlist of {level.name}: {len(absent)} instances of "
                      f"instances.tsv are not in it and {len(extra)} of it are not in instances.tsv "
                      f"(such as {example})")

    directions = pin_directions(level.folder, {master for master, pins in instances.values()
                                               if not PHYSICAL.match(master)})
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if "'b" in net:
                continue
            direction = directions.get(master, {}).get(pin.split("[")[0])
            if direction == "output":
                drivers[net].append(name)
            elif direction == "input":
                loads[net].append(name)

    def unit_of_name(name):
        head = name.split(".")[0]
        for unit, pattern in rules:
            if pattern.match(head):
                return unit
        if "." not in name and "$" in name:
            return table["own"]
        return None

    unit = {}
    method = {}
    blocks = {row["name"] for row in level.partitions}
    for row in level.srams:
        unit[row["name"]] = unit_of_name(row["name"])
    for row in level.cells:
        name = row["name"]
        found = unit_of_name(name)
        if found:
            unit[name], method[name] = found, "name"
        elif name.startswith("spare_"):
            unit[name], method[name] = SPARES, "spare"
        elif row["group"] == "clock":
            unit[name], method[name] = CLOCK_TREE, "clock"

    def target(name):
        return unit.get(name) not in (None, CLOCK_TREE, SPARES) and name not in blocks

    outputs = defaultdict(list)
    inputs = defaultdict(list)
    for net, names in drivers.items():
        for name in names:
            outputs[name].append(net)
    for net, names in loads.items():
        for name in names:
            inputs[name].append(net)

    # Each round uses only the units known at its start, so that the result does not depend on order
    pending = [row["name"] for row in level.cells if row["name"] not in unit]
    shared = set()
    while pending:
        for side in ("loads", "drivers"):
            found = {}
            for name in pending:
                if side == "loads":
                    near = [other for net in outputs[name] for other in loads[net]]
                else:
                    near = [other for net in inputs[name] for other in drivers[net]]
                votes = Counter(unit[other] for other in near if target(other))
                if votes:
                    ranked = sorted(votes.items(), key=lambda item: (-item[1], item[0]))
                    found[name] = ranked[0][0]
                    if len(votes) > 1:
                        shared.add(name)
            if found:
                break
        if not found:
            break
        for name, value in found.items():
            unit[name], method[name] = value, side
        pending = [name for name in pending if name not in found]
    for name in pending:
        unit[name], method[name] = UNASSIGNED, "none"
    # Whether the unassigned cells lie only between partitions, ports, spares and one another
    isolated = all(unit.get(other) in (None, UNASSIGNED, SPARES) or other in blocks
                   for name in pending
                   for net in outputs[name] + inputs[name]
                   for other in loads[net] + drivers[net])
    level.isolated = isolated
    for row in level.cells:
        row["unit"] = unit[row["name"]]
        row["method"] = method[row["name"]]
        row["shared"] = row["name"] in shared
    order = [unit for unit, pattern in table["rules"]]
    return order + [table["own"]] * (table["own"] not in order)


# Tables

def fmt(value):
    return f"{value:.3f}"


def layout(rows, header, left=1):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[index]) if index < left else str(cell).rjust(widths[index])
                       for index, cell in enumerate(line)).rstrip() for line in [header] + rows]
    return [lines[0], "-" * len(lines[0])] + lines[1:]


def breakdown_tables(level, split, models, order):
    tables = []
    records = []

    def add(title, header, rows, notes=(), left=1):
        tables.append((title, header, rows, list(notes), left))
        for line in rows:
            for column, value in zip(header[1:], line[1:]):
                records.append((level.name, title, line[0], column, value))

    # SRAMs
    rows = []
    totals = Counter()
    for row in level.srams:
        parts = split[row["name"]]
        adder = level.adders[row["cell"]]
        values = [adder, parts["clock"], parts["pins"], parts["counted_buses"], parts["rest"], row["switching"],
                  row["leakage"], row["total"], adder + row["total"]]
        rows.append([row["name"]] + [fmt(value) for value in values])
        for index, value in enumerate(values):
            totals[index] += value
    rows.append([f"SRAMs ({len(level.srams)})"] + [fmt(totals[index]) for index in range(9)])
    notes = []
    for cell, model in sorted(models.items()):
        clock = model["pins"][model["clock"]]["energy"] * 1e12
        scalars = [pin for pin, entry in model["pins"].items() if pin != model["clock"] and not entry["bus"]]
        buses = [pin for pin, entry in model["pins"].items() if entry["bus"]]
        notes.append(f"{cell}: Liberty charges {clock:.3f} pJ on each {model['clock']} transition"
                     + (" under a when condition" if model["gated"]
                        else " with no when condition, so whether or not the chip enable is set")
                     + f"; leakage {model['leakage_mw']:.4f} mW ({model['path'].name})")
        notes.append(f"other pins: {', '.join(scalars)}; buses: {', '.join(buses)}; each at its Liberty energy "
                     "times the run's toggle rate; rest is internal power that these do not give")
    omitted = [parts for parts in split.values() if parts["bus_left"]]
    if omitted:
        notes.append(f"on {len(omitted)} of {len(split)} SRAMs, sign-off's internal power equals clock pin and "
                     f"other pins alone; the buses' Liberty energy, {fmt(sum(parts['buses'] for parts in omitted))} "
                     "mW at the run's toggle rates, is not in it")
    odd = [name for name, parts in split.items() if not parts["bus_counted"] and not parts["bus_left"]]
    if odd:
        notes.append(f"on {len(odd)} SRAMs the pins do not reproduce the internal power (see rest)")
    if not all(parts["flat"] for parts in split.values()):
        notes.append("some pin energies depend on slew or state, so the pin split is a mean of the tables")
    notes.append("switching is the read-data nets' own")
    add("SRAMs (mW)", ["instance", "adder", "clock pin", "other pins", "buses", "rest", "switching", "leakage",
                       "Liberty", "total"], rows, notes)

    # Groups and kinds
    rows = []
    for group, label in GROUPS:
        members = [row for row in level.cells if row["group"] == group]
        rows.append([label, len(members)] + [fmt(level.kind(kind, members)) for kind in KINDS]
                    + [fmt(level.by_group[group]), fmt(level.figures[f"{group}_power_mw"])])
    rows.append(["standard cells", len(level.cells)] + [fmt(level.kind(kind, level.cells)) for kind in KINDS]
                + [fmt(level.standard), ""])
    rows.append(["SRAM Liberty", len(level.srams)] + [fmt(level.kind(kind, level.srams)) for kind in KINDS]
                + [fmt(level.sram_liberty), ""])
    rows.append(["Liberty total", len(level.cells) + len(level.srams)]
                + [fmt(level.kind(kind, level.cells) + level.kind(kind, level.srams)) for kind in KINDS]
                + [fmt(level.standard + level.sram_liberty), ""])
    rows.append(["report.json", ""] + [fmt(level.figures[f"{kind}_power_mw"]) for kind in KINDS] + ["", ""])
    add("Standard cells by group and kind (mW)",
        ["group", "cells", "internal", "switching", "leakage", "total", "report.json"], rows,
        ["groups are sign-off's own (power/clocks.log); the rest are combinational"])

    # Units
    rows = []
    units = order + [CLOCK_TREE, SPARES, UNASSIGNED]
    for unit in units:
        members = [row for row in level.cells if row["unit"] == unit]
        if not members and unit != UNASSIGNED:
            continue
        by_group = [sum(row["total"] for row in members if row["group"] == group) for group, label in GROUPS]
        total = sum(by_group)
        rows.append([unit, len(members)] + [fmt(value) for value in by_group]
                    + [fmt(total), f"{100 * total / level.standard:.1f}%"])
    rows.append(["standard cells", len(level.cells)] + [fmt(level.by_group[group]) for group, label in GROUPS]
                + [fmt(level.standard), "100.0%"])
    for row in level.partitions:
        rows.append([f"{row['name']} (partition)", "", "", "", "", fmt(level.partition_power[row["name"]]), ""])
    methods = Counter(row["method"] for row in level.cells)
    power = Counter()
    for row in level.cells:
        power[row["method"]] += row["total"]
    shared = [row for row in level.cells if row["shared"]]
    notes = [f"by name: {methods['name']} cells, {fmt(power['name'])} mW "
             "(the first part of the instance name, or a register of the level's own module)",
             f"by the unit that its output nets reach: {methods['loads']} cells, {fmt(power['loads'])} mW",
             f"by the unit that drives its inputs: {methods['drivers']} cells, {fmt(power['drivers'])} mW "
             "(cells that reach only ports, partitions or other such cells)",
             f"clock tree: {methods['clock']} cells of sign-off's clock group with no unit in their name, "
             f"{fmt(power['clock'])} mW",
             f"spare cells: {methods['spare']} cells, {fmt(power['spare'])} mW, by name, since they hold "
             "no function of any unit",
             f"unassigned: {methods['none']} cells, {fmt(power['none'])} mW"
             + (", which reach only partitions, ports, spare cells and one another"
                if methods["none"] and level.isolated else ""),
             f"{len(shared)} cells ({fmt(sum(row['total'] for row in shared))} mW) reach more than one unit "
             "and went to the one with most pins"]
    if level.partitions:
        notes.append(f"partitions count {fmt(level.partition_counted / len(level.partitions))} mW each, "
                     f"from {level.partition_run['name']}")
    add("Standard cells by unit (mW)",
        ["unit", "cells", "clock", "registers", "combinational", "total", "share"], rows, notes)

    # Shares that the design can change: all but the adders and the partitions
    shares = [(unit, sum(row["total"] for row in level.cells if row["unit"] == unit)) for unit in units]
    scalars = sorted({pin for model in models.values() for pin, entry in model["pins"].items()
                      if pin != model["clock"] and not entry["bus"]})
    buses = sorted({pin for model in models.values() for pin, entry in model["pins"].items() if entry["bus"]})
    for key, label in (("clock", "SRAM clock pins"), ("pins", f"SRAM {', '.join(scalars)}"),
                       ("counted_buses", f"SRAM {', '.join(buses)}"), ("rest", "SRAM rest of internal")):
        shares.append((label, sum(parts[key] for parts in split.values())))
    shares.append(("SRAM read-data switching", sum(row["switching"] for row in level.srams)))
    shares.append(("SRAM leakage", sum(row["leakage"] for row in level.srams)))
    shares = [item for item in shares if abs(item[1]) >= 0.0005]
    changeable = sum(value for label, value in shares)
    rows = [[str(rank), label, fmt(value), f"{100 * value / changeable:.1f}%"]
            for rank, (label, value) in enumerate(sorted(shares, key=lambda item: -item[1]), 1)]
    rows.append(["", "all that can change", fmt(changeable), "100.0%"])
    rows.append(["", "SRAM adders", fmt(level.sram_adders), ""])
    add("Shares that can change (mW)", ["rank", "share", "power", "of all"], rows, left=2)
    return tables, records


def render(level, tables):
    lines = [f"Power of {level.name} ({level.top}): {fmt(level.figures['power_mw'])} mW {level.report['where']}", ""]
    for title, header, rows, notes, left in tables:
        lines.append(title)
        lines += layout([[str(cell) for cell in row] for row in rows], header, left)
        lines += [f"  {note}" for note in notes]
        lines.append("")
    return lines


def checks_lines(level):
    lines = []
    for figure, value, reported, good in level.checks:
        verdict = "PASS" if good else "FAIL"
        words = "agrees with" if good else "disagrees with"
        lines.append(f"{verdict} {level.name} {figure}: {fmt(value)} mW from the tables {words} "
                     f"report.json's {fmt(reported)} mW")
    return lines


def breakdown(arguments):
    folder = pathlib.Path(arguments.run)
    level = Level(folder, arguments.limits, arguments.partition_run)
    netlist = arguments.netlist
    if netlist is None:
        grade = level.name[len(level.top) + 1:] if level.name.startswith(level.top + "-") else ""
        definition = input_path(level.report, folder, rf"build/{grade + '/' if grade else ''}"
                                                      rf"{level.top}/pnr/8_finish\.def")
        if definition is None:
            raise Failure(f"{level.name}: no routed DEF in report.json inputs; give --netlist")
        netlist = definition.with_suffix(".v")
    order = assign_units(level, netlist)
    split, models = sram_split(level)
    tables, records = breakdown_tables(level, split, models, order)
    lines = render(level, tables)
    lines.insert(1, f"run folder {folder}, netlist {netlist}, adders from {level.limits}")
    checks = checks_lines(level)
    print("\n".join(lines + checks))
    if arguments.text:
        pathlib.Path(arguments.text).write_text("\n".join(lines + checks) + "\n")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as channel:
            writer = csv.writer(channel)
            writer.writerow(["run", "table", "item", "quantity", "value"])
            writer.writerows(records)
    failed = [check for check in level.checks if not check[3]]
    return 1 if failed else 0


# The figures of a level that the shares check compares with, kept in a file of their own
REFERENCE_FIELDS = ("name", "figures", "partitions", "partition_counted", "own_share", "sram_adders",
                    "sram_liberty", "standard", "by_group")


def reference_record(level):
    record = {field: getattr(level, field) for field in REFERENCE_FIELDS}
    record["partitions"] = [row["name"] for row in level.partitions]
    record["figures"] = {key: value for key, value in level.figures.items() if key.endswith("_mw")}
    return record


def read_reference(path, key):
    data = json.loads(need(pathlib.Path(path)).read_text())
    if key not in data:
        raise Failure(f"{path}: no {key} level")
    record = data[key]
    missing = [field for field in REFERENCE_FIELDS if field not in record]
    if missing:
        raise Failure(f"{path}: {key} lacks {', '.join(missing)}")
    return types.SimpleNamespace(**record)


def reference(arguments):
    partition = Level(pathlib.Path(arguments.partition), arguments.partition_limits)
    top = Level(pathlib.Path(arguments.top), arguments.top_limits, arguments.partition)
    failed = [line for level in (partition, top) for line in checks_lines(level) if line.startswith("FAIL")]
    if failed:
        print("\n".join(failed))
        return 1
    data = {"generated_by": f"scripts/power_breakdown.py reference from the sign-off runs {partition.name} "
                            f"and {top.name}",
            "partition": reference_record(partition), "top": reference_record(top)}
    pathlib.Path(arguments.out).write_text(json.dumps(data, indent=1, sort_keys=True) + "\n")
    print(f"PASS reference figures of {partition.name} and {top.name} written to {arguments.out}")
    return 0


def shares(arguments):
    partition = Level(pathlib.Path(arguments.partition), arguments.partition_limits)
    top = Level(pathlib.Path(arguments.top), arguments.top_limits, arguments.partition)
    if arguments.reference:
        reference_partition = read_reference(arguments.reference, "partition")
        reference_top = read_reference(arguments.reference, "top")
    elif arguments.reference_partition and arguments.reference_top:
        reference_partition = Level(pathlib.Path(arguments.reference_partition), arguments.partition_limits)
        reference_top = Level(pathlib.Path(arguments.reference_top), arguments.top_limits,
                              arguments.reference_partition)
    else:
        raise Failure("shares needs --reference, or --reference-partition and --reference-top")
    for level in (partition, reference_partition):
        if level.partitions:
            raise Failure(f"{level.name} holds partitions, so it is not a partition's run")
    for level in (top, reference_top):
        if not level.partitions:
            raise Failure(f"{level.name} holds no partitions, so it is not a top's run")
    results = []
    for level in (partition, top, reference_partition, reference_top):
        if isinstance(level, Level):
            results += [line for line in checks_lines(level) if line.startswith("FAIL")]

    def block(level, reference, title):
        lines = [[title, level.name, f"{reference.name} (reference)", "change"]]
        items = [("power_mw", level.figures["power_mw"], reference.figures["power_mw"])]
        if level.partitions:
            items.append((f"partitions ({len(level.partitions)})", level.partition_counted,
                          reference.partition_counted))
            items.append(("own share", level.own_share, reference.own_share))
        items += [("SRAMs", level.sram_adders + level.sram_liberty,
                   reference.sram_adders + reference.sram_liberty),
                  ("  adders", level.sram_adders, reference.sram_adders),
                  ("  Liberty", level.sram_liberty, reference.sram_liberty)]
        items.append(("standard cells", level.standard, reference.standard))
        items += [(f"  {label}", level.by_group[group], reference.by_group[group]) for group, label in GROUPS]
        for label, value, base in items:
            change = f"{100 * (value - base) / base:+.1f}%" if base else ""
            lines.append([label, fmt(value), fmt(base), change])
        return layout(lines[1:], lines[0])

    print("\n".join(block(partition, reference_partition, "partition (mW)")))
    print()
    print("\n".join(block(top, reference_top, "top (mW)")))
    print()

    share = top.own_share
    good = share <= OWN_SHARE_LIMIT_MW
    results.append(f"{'PASS' if good else 'FAIL'} top's own share: {top.name} {fmt(share)} mW "
                   f"({fmt(top.figures['power_mw'])} less its partitions' {fmt(top.partition_counted)}), "
                   f"at most {OWN_SHARE_LIMIT_MW} mW")
    for level, reference, label in ((partition, reference_partition, "partition"), (top, reference_top, "top's own")):
        limit = (1 - CELL_SAVING) * reference.standard
        good = level.standard <= limit
        saving = 100 * (reference.standard - level.standard) / reference.standard
        results.append(f"{'PASS' if good else 'FAIL'} {label} standard-cell power: {level.name} "
                       f"{fmt(level.standard)} mW, {saving:.1f}% below {reference.name}'s "
                       f"{fmt(reference.standard)} mW (at least {100 * CELL_SAVING:.0f}%, so at most {fmt(limit)} mW)")
    # A miss listed in the pending file under its key stays a FAIL line's twin, marked OPEN
    pending = read_pending(arguments.pending) if arguments.pending else {}
    keys = {"top's own share": "own_share", "partition standard-cell power": "partition_standard_cells",
            "top's own standard-cell power": "top_standard_cells"}
    for index, line in enumerate(results):
        for label, key in keys.items():
            name = f"e0:power_shares:{key}"
            if line.startswith(f"FAIL {label}:") and name in pending:
                results[index] = f"OPEN {line[5:]} (pending as {name})"
    print("\n".join(results))
    return 1 if any(line.startswith("FAIL") for line in results) else 0


def read_pending(path):
    rows = {}
    for line in open(need(pathlib.Path(path))):
        if line.strip():
            key, _, reason = line.strip().partition(" ")
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    modes = parser.add_subparsers(dest="mode", required=True)
    one = modes.add_parser("breakdown")
    one.add_argument("run", help="sign-off run folder")
    one.add_argument("--netlist", help="routed netlist (default: the run's build/GRADE/LEVEL/pnr/8_finish.v)")
    one.add_argument("--limits", help="limits file with power.macro_mw (default: signoff/TOP.limits.toml)")
    one.add_argument("--partition-run", help="the partitions' own run folder (default: from report.json inputs)")
    one.add_argument("--csv", help="write the tables as CSV")
    one.add_argument("--text", help="write the tables as text")
    two = modes.add_parser("shares")
    two.add_argument("--partition", required=True)
    two.add_argument("--top", required=True)
    two.add_argument("--reference", help="reference figures written by the reference mode")
    two.add_argument("--reference-partition")
    two.add_argument("--reference-top")
    two.add_argument("--partition-limits")
    two.add_argument("--top-limits")
    two.add_argument("--pending", help="pending file whose e0:power_shares rows mark listed misses OPEN")
    three = modes.add_parser("reference")
    three.add_argument("--partition", required=True)
    three.add_argument("--top", required=True)
    three.add_argument("--out", required=True)
    three.add_argument("--partition-limits")
    three.add_argument("--top-limits")
    arguments = parser.parse_args()
    try:
        mode = {"breakdown": breakdown, "shares": shares, "reference": reference}[arguments.mode]
        return mode(arguments)
    except (Failure, OSError) as failure:
        print(f"FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
