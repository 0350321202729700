#!/usr/bin/env python3
# Spare cells of a level against its plan, read from the routed DEF
import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter

FILLER = re.compile(r"^FILLER")
TAP = re.compile(r"^TAPCELL")
REGISTER = re.compile(r"^(SDFH|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^BUF")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload)")
SCAN_IN_PORT = re.compile(r"^scan_in(\[\d+\])?$")
SCAN_OUT_PORT = re.compile(r"^scan_out(\[\d+\])?$")
SCAN_ENABLE_PORT = "scan_en"
FLIP_FLOP_KIND = "ff"
TIE_KIND = "tie"
COLUMN_ROW = "column_"
SWAPPED_ORIENTS = {"E", "W", "FE", "FW"}

# Link control buffers: by name, and by connectivity from the link ports
LINK_BUFFER_NAMES = {"mrt": re.compile(r"^port_buffer_eg_(valid|credit)_\d+$"), "mrt_subtree": None}
LINK_PORTS = {
    "mrt": re.compile(r"^(in_valid|in_credit)(\[\d+\])?$"),
    "mrt_subtree": re.compile(r"^(up_valid|up_credit)(\[\d+\])?$|^eg_(valid|credit)"),
}

# Shape of each plan key, so that Tcl writes lists and dicts as JSON
PLAN_SHAPE = """record {
  kinds {dict string}
  clusters {dict {list string}}
  sites {list {record {}}}
  column_sites {record {buffers {list string}}}
  channel_sites {record {pairs {list {list string}}}}
  reach_um {dict string}
}"""

# Tcl values carry no type, so the reader walks the plan by that shape
PLAN_READER = r"""
package require json::write
json::write indented 0
proc plan_json {value shape} {
  switch -- [lindex $shape 0] {
    list {
      set items {}
      foreach item $value {
        lappend items [plan_json $item [lindex $shape 1]]
      }
      return [json::write array {*}$items]
    }
    dict {
      set fields {}
      dict for {key item} $value {
        lappend fields $key [plan_json $item [lindex $shape 1]]
      }
      return [json::write object {*}$fields]
    }
    record {
      set fields {}
      dict for {key item} $value {
        set inner string
        if {[dict exists [lindex $shape 1] $key]} {
          set inner [dict get [lindex $shape 1] $key]
        }
        lappend fields $key [plan_json $item $inner]
      }
      return [json::write object {*}$fields]
    }
    default {
      return [json::write string $value]
    }
  }
}
source $env(SPARE_PLAN_FILE)
puts [plan_json $spare_plan $env(SPARE_PLAN_SHAPE)]
"""


class CheckError(Exception):
    pass


def read_plan(path):
    if not os.path.isfile(path):
        raise CheckError(f"no plan file {path}")
    environment = dict(os.environ, SPARE_PLAN_FILE=path, SPARE_PLAN_SHAPE=PLAN_SHAPE)
    try:
        result = subprocess.run(["tclsh"], input=PLAN_READER, capture_output=True, text=True,
                                env=environment, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"cannot run tclsh on the plan: {error}")
    if result.returncode != 0:
        message = (result.stderr.strip().splitlines() or ["no message"])[0]
        raise CheckError(f"cannot read the plan {path}: {message}")
    return json.loads(result.stdout)


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no LEF {path}")
        macro = None
        pin = None
        site = None
        properties = False
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                # Property definitions name MACRO too
                if words[0] == "PROPERTYDEFINITIONS":
                    properties = True
                if properties:
                    properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) > 1:
                        macro = Macro(words[1])
                        macros[macro.name] = macro
                    elif words[0] == "SITE" and len(words) > 1:
                        site = words[1]
                    elif site and words[0] == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif site and words[:2] == ["END", site]:
                        site = None
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION":
                        macro.pins[pin] = (words[1], macro.pins[pin][1])
                    elif words[0] == "USE":
                        macro.pins[pin] = (macro.pins[pin][0], words[1])
                    elif words[:2] == ["END", pin]:
                        pin = None
                    continue
                if words[0] == "CLASS":
                    macro.kind = words[1]
                elif words[0] == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = ("", "SIGNAL")
                elif words[:2] == ["END", macro.name]:
                    macro = None
    return macros, sites


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "width", "height")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.width = 0
        self.height = 0

    def centre(self, units):
        return (self.x + self.width / 2) / units, (self.y + self.height / 2) / units


class Row:
    def __init__(self, words):
        self.name = words[1]
        self.site = words[2]
        self.x = int(words[3])
        self.y = int(words[4])
        self.orient = words[5]
        self.sites = int(words[7])
        self.step = int(words[11])
        self.height = 0

    @property
    def end(self):
        return self.x + self.sites * self.step


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.fillers = 0
        self.ports = {}
        self.nets = {}
        self.pin_net = {}
        self.sections = {}


def read_def(path):
    """Rows, components other than fillers, ports and net connections, streamed."""
    if not os.path.isfile(path):
        raise CheckError(f"no DEF {path}")
    layout = Layout()
    section = None
    statement = []
    port = None
    net = None
    in_connections = False
    with open(path) as channel:
        for line in channel:
            if section is None:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if head == "ROW":
                    layout.rows.append(Row(words))
                elif head == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                              "NONDEFAULTRULES", "FILLS", "GROUPS", "REGIONS", "PROPERTYDEFINITIONS"):
                    section = head
                    layout.sections[head] = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                continue
            stripped = line.lstrip()
            if stripped.startswith("END ") and stripped.split()[1:2] == [section]:
                section = None
                continue

            if section == "NETS":
                # Only the connections before the first '+' matter; routing is skipped
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = words[1]
                    layout.nets[net] = []
                    in_connections = True
                    words = words[2:]
                elif in_connections:
                    words = stripped.split()
                else:
                    continue
                connections = layout.nets[net]
                index = 0
                while index < len(words):
                    word = words[index]
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        instance, pin = words[index + 1], words[index + 2]
                        if instance != "*":
                            connections.append((instance, pin))
                            layout.pin_net[(instance, pin)] = net
                        index += 4
                        continue
                    if word in ("+", ";") or word.startswith("+"):
                        in_connections = False
                        break
                    index += 1
                continue

            if section == "COMPONENTS":
                statement.append(stripped)
                if not stripped.rstrip().endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if len(words) < 3 or words[0] != "-":
                    continue
                if FILLER.match(words[2]):
                    layout.fillers += 1
                    continue
                component = Component(words[1], words[2], None, None, None)
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                        component.x = int(words[index + 2])
                        component.y = int(words[index + 3])
                        component.orient = words[index + 5]
                        break
                layout.components[component.name] = component
                continue

            if section == "PINS":
                words = stripped.split()
                if words[:1] == ["-"]:
                    port = words[1]
                    layout.ports[port] = ""
                if port is not None and "DIRECTION" in words:
                    layout.ports[port] = words[words.index("DIRECTION") + 1]
                if stripped.rstrip().endswith(";"):
                    port = None
    if section is not None:
        raise CheckError(f"{path} ends inside its {section} section")

    # Each section read whole: as many statements as its head gives
    read = {"COMPONENTS": len(layout.components) + layout.fillers, "PINS": len(layout.ports), "NETS": len(layout.nets)}
    for needed, count in read.items():
        if needed not in layout.sections:
            raise CheckError(f"{path} has no {needed} section")
        if layout.sections[needed] is not None and layout.sections[needed] != count:
            raise CheckError(f"{path}: {count} of {layout.sections[needed]} statements read in {needed}")
    if layout.units is None or layout.die is None or not layout.rows:
        raise CheckError(f"{path} has no units, die area or rows")
    return layout


class Design:
    """The layout with its masters: drivers and loads of nets, cell sizes and places."""

    def __init__(self, layout, macros, sites):
        self.layout = layout
        self.macros = macros
        self.units = layout.units
        missing = Counter(component.master for component in layout.components.values()
                          if component.master not in macros)
        if missing:
            listed = ", ".join(f"{master} ({count})" for master, count in missing.most_common(5))
            raise CheckError(f"masters in no LEF: {listed}")
        for component in layout.components.values():
            macro = macros[component.master]
            width, height = round(macro.width * self.units), round(macro.height * self.units)
            if component.orient in SWAPPED_ORIENTS:
                width, height = height, width
            component.width, component.height = width, height
        for row in layout.rows:
            if row.site not in sites:
                raise CheckError(f"row {row.name} stands on site {row.site}, which is in no LEF")
            row.height = round(sites[row.site][1] * self.units)
            if row.step == 0:
                row.step = round(sites[row.site][0] * self.units)

    def master(self, instance):
        return self.macros[self.layout.components[instance].master]

    def is_driver(self, instance, pin):
        if instance == "PIN":
            return self.layout.ports.get(pin) in ("INPUT", "INOUT")
        direction = self.master(instance).pins.get(pin, ("", ""))[0]
        return direction in ("OUTPUT", "INOUT")

    def is_load(self, instance, pin):
        if instance == "PIN":
            return self.layout.ports.get(pin) in ("OUTPUT", "INOUT")
        direction = self.master(instance).pins.get(pin, ("", ""))[0]
        return direction in ("INPUT", "INOUT")

    def drivers(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, []) if self.is_driver(instance, pin)]

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, []) if self.is_load(instance, pin)]

    def net_of(self, instance, pin):
        return self.layout.pin_net.get((instance, pin))

    def describe(self, instance, pin):
        if instance == "PIN":
            return f"port {pin}"
        return f"{instance}/{pin} ({self.layout.components[instance].master})"

    def trace_back(self, net, passes):
        """Follows a net's driver back through the cells that passes() accepts: the cell or port reached."""
        seen = set()
        through = []
        while True:
            if net in seen:
                return "loop", net, through
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return "drivers", drivers, through
            instance, pin = drivers[0]
            if instance == "PIN" or not passes(instance):
                return "end", drivers[0], through
            inputs = [name for name in self.master(instance).inputs() if self.net_of(instance, name)]
            if len(inputs) != 1:
                return "end", drivers[0], through
            through.append(instance)
            net = self.net_of(instance, inputs[0])

    def loads_through_buffers(self, net):
        """The pins and ports that a net reaches, buffers followed."""
        ends = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads(net):
                if instance != "PIN" and BUFFER.match(self.layout.components[instance].master):
                    outputs = [self.net_of(instance, name) for name in self.master(instance).outputs()]
                    outputs = [output for output in outputs if output]
                    if outputs:
                        pending.extend(outputs)
                        continue
                ends.append((instance, pin))
        return ends


class Report:
    def __init__(self, open_rules=None):
        self.failed = False
        # A rule whose miss is listed in the pending file reads OPEN, with the row's key
        self.open_rules = open_rules or {}

    def figure(self, text):
        print(f"FIGURE {text}")

    def passed(self, text):
        print(f"PASS {text}")

    def fail(self, text):
        print(f"FAIL {text}")
        self.failed = True

    def rule(self, name, failures, summary, limit=25):
        if failures and name in self.open_rules:
            for text in failures[:limit]:
                print(f"OPEN {name}: {text} (pending as {self.open_rules[name]})")
            return
        for text in failures[:limit]:
            self.fail(f"{name}: {text}")
        if len(failures) > limit:
            self.fail(f"{name}: {len(failures) - limit} more failures")
        if not failures:
            self.passed(f"{name}: {summary}")


def plan_get(plan, *keys):
    value = plan
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise CheckError(f"plan has no {'.'.join(keys)}")
        value = value[key]
    return value


def plan_sites(plan, level):
    """Every site of the level: name to (cluster kinds, clock)."""
    clusters = plan_get(plan, "clusters")
    sites = {}

    def add(name, cluster, clock):
        if cluster not in clusters:
            raise CheckError(f"plan site {name} names cluster {cluster}, which the plan does not define")
        sites[name] = (clusters[cluster], clock)

    for site in plan_get(plan, "sites"):
        for key in ("name", "cluster"):
            if key not in site:
                raise CheckError(f"a plan site has no {key}")
        add(site["name"], site["cluster"], site.get("clock", ""))
    if level == "mrt" or "column_sites" in plan:
        cluster = plan_get(plan, "column_sites", "cluster")
        for group in range(int(plan_get(plan, "column_sites", "groups"))):
            add(f"column{group}", cluster, "")
    if level == "mrt" or "channel_sites" in plan:
        cluster = plan_get(plan, "channel_sites", "cluster")
        for index in range(len(plan_get(plan, "channel_sites", "pairs"))):
            add(f"channel{index}_spine", cluster, "")
            add(f"channel{index}_column", cluster, "")
    return sites


def name_spares(design, plan, sites):
    """Spare instances by name: instance to (site, kind), and the names that fit no site or kind."""
    prefix = plan_get(plan, "prefix")
    kinds = plan_get(plan, "kinds")
    if TIE_KIND not in kinds:
        raise CheckError(f"plan kinds have no {TIE_KIND}")
    site_names = sorted(sites, key=len, reverse=True)
    kind_names = sorted(kinds, key=len, reverse=True)
    spares = {}
    unnamed = []
    for name in design.layout.components:
        if not name.startswith(prefix):
            continue
        found = None
        for site in site_names:
            if not name.startswith(f"{prefix}{site}_"):
                continue
            rest = name[len(prefix) + len(site) + 1:]
            if rest == TIE_KIND:
                found = (site, TIE_KIND)
                break
            for kind in kind_names:
                if kind != TIE_KIND and rest.startswith(kind) and rest[len(kind):].isdigit():
                    found = (site, kind)
                    break
            if found:
                break
        if found:
            spares[name] = found
        else:
            unnamed.append(name)
    return spares, unnamed


def check_kinds(design, plan, sites, spares, unnamed, report):
    kinds = plan_get(plan, "kinds")
    failures = [f"{name} names no site and kind of the plan" for name in sorted(unnamed)]
    for name, (site, kind) in sorted(spares.items()):
        master = design.layout.components[name].master
        if master != kinds[kind]:
            failures.append(f"{name} is {master}, the plan gives {kinds[kind]} for {kind}")
    found = {site: Counter() for site in sites}
    for name, (site, kind) in spares.items():
        found[site][kind] += 1
    for site, (cluster, _) in sites.items():
        wanted = Counter(cluster)
        if found[site] != wanted:
            missing = wanted - found[site]
            extra = found[site] - wanted
            parts = []
            if missing:
                parts.append("missing " + " ".join(f"{kind} x{count}" for kind, count in sorted(missing.items())))
            if extra:
                parts.append("extra " + " ".join(f"{kind} x{count}" for kind, count in sorted(extra.items())))
            failures.append(f"site {site} ({sum(found[site].values())} spares): {', '.join(parts)}")

    # Share of the level's cells: standard cells less fillers and taps
    cells = sum(1 for component in design.layout.components.values()
                if design.macros[component.master].kind == "CORE" and not TAP.match(component.master))
    counts = Counter(kind for site, kind in spares.values())
    share = 100.0 * len(spares) / cells if cells else 0.0
    per_kind = " ".join(f"{kind} {counts[kind]}" for kind in plan_get(plan, "kinds"))
    report.figure(f"spare_cells {per_kind} total {len(spares)} of {cells} cells ({share:.2f}%)")
    report.rule("kinds", failures, f"{len(spares)} spares in {len(sites)} sites, each site as its cluster and "
                                   f"each spare of its kind's master")


def tie_driven(design, prefix, net):
    """Empty when the net's only driver is a spare tie cell, else what is wrong."""
    drivers = design.drivers(net)
    if not drivers:
        return f"floating: net {net} has no driver"
    if len(drivers) != 1:
        listed = ", ".join(design.describe(*driver) for driver in drivers) or "nothing"
        return f"net {net} is driven by {listed}"
    instance, pin = drivers[0]
    if instance == "PIN" or not instance.startswith(prefix) or not TIE.match(design.layout.components[instance].master):
        return f"net {net} is driven by {design.describe(instance, pin)}, not by a spare tie cell"
    return ""


def check_gates(design, plan, spares, used, report):
    prefix = plan_get(plan, "prefix")
    failures = []
    checked = 0

    def spare_input(instance, pin):
        return instance in spares and pin in design.master(instance).inputs()

    for name, (site, kind) in sorted(spares.items()):
        if kind == FLIP_FLOP_KIND or name in used:
            continue
        macro = design.master(name)
        checked += 1
        if kind == TIE_KIND:
            for pin in macro.outputs():
                net = design.net_of(name, pin)
                if net is None:
                    continue
                others = [(instance, load) for instance, load in design.layout.nets[net]
                          if (instance, load) != (name, pin) and not spare_input(instance, load)]
                if others:
                    listed = ", ".join(design.describe(*other) for other in others[:4])
                    failures.append(f"{name} (cluster tie) output {pin} net {net} drives more than spare inputs: "
                                    f"{listed}")
            continue
        for pin in macro.inputs():
            net = design.net_of(name, pin)
            if net is None:
                failures.append(f"{name} input {pin} is floating: on no net")
                continue
            wrong = tie_driven(design, prefix, net)
            if wrong:
                failures.append(f"{name} input {pin}: {wrong}")
        for pin in macro.outputs():
            net = design.net_of(name, pin)
            if net is None:
                continue
            others = [other for other in design.layout.nets[net] if other != (name, pin)]
            if others:
                listed = ", ".join(design.describe(*other) for other in others[:4])
                what = "open output" if kind == "tiehi" else "output"
                failures.append(f"{name} {what} {pin} is on net {net} with {listed}")
    if not checked:
        failures.append("no spare gates found")
    report.rule("gate rule", failures, f"{checked} unused spare gates and ties: inputs on spare ties, outputs open")


def check_flip_flops(design, plan, sites, spares, used, report):
    prefix = plan_get(plan, "prefix")
    components = design.layout.components
    failures = []
    checked = 0

    def clock_tree_cell(instance):
        return bool(BUFFER.match(components[instance].master) or INVERTER.match(components[instance].master)
                    or CLOCK_TREE_NAME.match(instance))

    def buffer_cell(instance):
        return bool(BUFFER.match(components[instance].master))

    for name, (site, kind) in sorted(spares.items()):
        if kind != FLIP_FLOP_KIND:
            continue
        checked += 1
        clock = sites[site][1]
        macro = design.master(name)
        for pin in ("CLK", "D", "SE", "SI", "QN"):
            if pin not in macro.pins:
                failures.append(f"{name} master {macro.name} has no pin {pin}")
        nets = {pin: design.net_of(name, pin) for pin in ("CLK", "D", "SE", "SI", "QN")}
        for pin, net in nets.items():
            if net is None:
                failures.append(f"{name} {pin} is floating: on no net")

        # D on a spare tie, or on logic where the flip-flop is used
        if nets["D"] and name not in used:
            wrong = tie_driven(design, prefix, nets["D"])
            if wrong:
                failures.append(f"{name} D: {wrong}")
        elif nets["D"]:
            drivers = design.drivers(nets["D"])
            if len(drivers) != 1 or not tie_driven(design, prefix, nets["D"]):
                failures.append(f"{name} is listed as used, but its D net {nets['D']} is not driven by logic")

        # CLK on the ungated tree of the site's clock
        if nets["CLK"]:
            if not clock:
                failures.append(f"{name} stands in site {site}, which has no clock in the plan")
            else:
                how, reached, _ = design.trace_back(nets["CLK"], clock_tree_cell)
                domain = f"not on the ungated tree of its domain {clock}"
                if how != "end":
                    failures.append(f"{name} CLK net {nets['CLK']} has no single driver: {domain}")
                elif reached[0] != "PIN" and CLOCK_GATE.match(components[reached[0]].master):
                    failures.append(f"{name} CLK passes through clock gate {design.describe(*reached)}: {domain}")
                elif reached != ("PIN", clock):
                    failures.append(f"{name} CLK traces back to {design.describe(*reached)}: {domain}")

        # SE from the scan enable port through buffers
        if nets["SE"]:
            how, reached, _ = design.trace_back(nets["SE"], buffer_cell)
            if not (how == "end" and reached == ("PIN", SCAN_ENABLE_PORT)):
                if how == "end" and reached[0] != "PIN" and TIE.match(components[reached[0]].master):
                    failures.append(f"{name} SE is tied: net {nets['SE']} is driven by {design.describe(*reached)}, "
                                    f"not by port {SCAN_ENABLE_PORT}")
                elif how == "end":
                    failures.append(f"{name} SE traces back to {design.describe(*reached)}, "
                                    f"not to port {SCAN_ENABLE_PORT}")
                else:
                    failures.append(f"{name} SE net {nets['SE']} has no single driver")

        # SI from a scan flip-flop or a scan input, through buffers
        if nets["SI"]:
            how, reached, _ = design.trace_back(nets["SI"], buffer_cell)
            if how != "end":
                failures.append(f"{name} SI net {nets['SI']} has no single driver")
            elif reached[0] == "PIN":
                if not SCAN_IN_PORT.match(reached[1]):
                    failures.append(f"{name} SI traces back to port {reached[1]}, not to a scan input")
            elif not (SCAN_FLOP.match(components[reached[0]].master) and reached[1] == "QN"):
                failures.append(f"{name} SI traces back to {design.describe(*reached)}, "
                                f"not to a scan flip-flop's QN or a scan input")

        # QN on the next scan input or the chain's end; a used flip-flop's QN has its own loads beside
        if nets["QN"]:
            ends = design.loads_through_buffers(nets["QN"])
            if name in used:
                ends = [end for end in ends if end[0] == "PIN" or end[1] == "SI"]
            good = len(ends) == 1 and (
                (ends[0][0] == "PIN" and SCAN_OUT_PORT.match(ends[0][1]))
                or (ends[0][0] != "PIN" and ends[0][1] == "SI" and SCAN_FLOP.match(components[ends[0][0]].master)))
            if not good:
                listed = ", ".join(design.describe(*end) for end in ends[:4]) or "nothing"
                failures.append(f"{name} QN reaches {listed}, not exactly one scan input or scan output")
    if not checked:
        failures.append("no spare flip-flops found")
    report.rule("flip-flop rule", failures, f"{checked} spare flip-flops: D tied, CLK on the ungated tree of its "
                                            f"domain, SE from {SCAN_ENABLE_PORT}, SI and QN in a scan chain")


def check_used(design, plan, spares, used, report):
    """Spares that a metal-only change used: each in the plan, wired in, and counted by kind."""
    prefix = plan_get(plan, "prefix")
    failures = []
    for name in sorted(used):
        if name not in spares:
            failures.append(f"{name} is listed as used but is no spare of the plan")
            continue
        site, kind = spares[name]
        master = design.layout.components[name].master
        if master != used[name]:
            failures.append(f"{name} is {master}, listed as {used[name]}")
        macro = design.master(name)
        for pin in macro.inputs():
            net = design.net_of(name, pin)
            if net is None:
                failures.append(f"{name} input {pin} is floating: on no net")
            elif not design.drivers(net):
                failures.append(f"{name} input {pin} is floating: net {net} has no driver")
        if kind == FLIP_FLOP_KIND:
            continue
        outputs = [design.net_of(name, pin) for pin in macro.outputs()]
        loads = [load for net in outputs if net for load in design.loads(net)]
        if not loads:
            failures.append(f"{name} is listed as used, but its output drives nothing")
        if macro.inputs() and all(design.net_of(name, pin) and not tie_driven(design, prefix, design.net_of(name, pin))
                                    for pin in macro.inputs()):
            failures.append(f"{name} is listed as used, but every input is still on a spare tie")
    counts = Counter(spares[name][1] for name in used if name in spares)
    left = Counter(kind for name, (site, kind) in spares.items() if name not in used)
    kinds = plan_get(plan, "kinds")
    report.figure("spare_cells_used " + " ".join(f"{kind} {counts[kind]}" for kind in kinds if counts[kind])
                  + f" total {sum(counts.values())}")
    report.figure("spare_cells_left " + " ".join(f"{kind} {left[kind]}" for kind in kinds)
                  + f" total {sum(left.values())}")
    for name in sorted(used):
        if name in spares:
            print(f"USED {spares[name][1]} {name} {used[name]}")
    report.rule("used", failures, f"{len(used)} spares used by the change, each wired in")


def read_used(path):
    """The change's list of used spares: a header, then one instance and master per line."""
    used = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["spare", "master"]:
        raise CheckError(f"{path} does not start with the line 'spare master'")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 2:
            raise CheckError(f"{path} line {number} is not an instance and a master: {line!r}")
        used[words[0]] = words[1]
    if not used:
        raise CheckError(f"{path} lists no spare")
    return used


def check_rows(design, level, spares, report):
    units = design.units
    layout = design.layout
    rows_by_y = {}
    for row in layout.rows:
        rows_by_y.setdefault(row.y, []).append(row)

    def row_of(component):
        rows = rows_by_y.get(component.y, [])
        for row in rows:
            if row.x <= component.x < row.end:
                return row
        for row in rows:
            if component.x < row.end and component.x + component.width > row.x:
                return row
        return None

    # What stands in each column row, fillers aside
    column_rows = [row for row in layout.rows if row.name.startswith(COLUMN_ROW)]
    occupants = {row.name: [] for row in column_rows}
    column_ys = {row.y for row in column_rows}
    for component in layout.components.values():
        if component.y in column_ys and design.macros[component.master].kind == "CORE":
            row = row_of(component)
            if row is not None and row.name in occupants:
                occupants[row.name].append(component)

    failures = []
    in_columns = []
    for name, (site, kind) in sorted(spares.items()):
        component = layout.components[name]
        if component.x is None:
            failures.append(f"{name} is not placed")
            continue
        place = f"({component.x / units:.3f}, {component.y / units:.3f}) {component.orient}"
        row = row_of(component)
        if row is None:
            failures.append(f"{name} at {place} stands in no row")
            continue
        column = row.name in occupants
        if column and kind == FLIP_FLOP_KIND:
            failures.append(f"{name} at {place} is a flip-flop in column row {row.name}, "
                            f"which holds cells up to the width beside its tap")
        if component.height != row.height or component.x < row.x or component.x + component.width > row.end:
            failures.append(f"{name} at {place}, {component.width / units:.3f} um wide, is not wholly inside row "
                            f"{row.name} ({row.x / units:.3f} to {row.end / units:.3f})")
        elif (component.x - row.x) % row.step:
            failures.append(f"{name} at {place} is off the site grid of row {row.name}")
        if component.orient != row.orient:
            failures.append(f"{name} at {place} has orientation {component.orient}, row {row.name} is {row.orient}")
        if column:
            in_columns.append(component)
            taken = sum(other.width for other in occupants[row.name] if other is not component)
            free = row.end - row.x - taken
            if component.width > free:
                failures.append(f"{name} ({component.width / units:.3f} um) does not fit in column row {row.name}: "
                                f"{free / units:.3f} um free beside the other cells")

    # Column rows: the width left by the tap and port buffers
    if column_rows:
        frees = sorted((row.end - row.x - sum(other.width for other in occupants[row.name] if other.name not in spares),
                        row.name) for row in column_rows)
        widest = max(in_columns, key=lambda component: component.width, default=None)
        widest_text = f"{widest.width / units:.3f} ({widest.name})" if widest else "none"
        report.figure(f"column_row_free_width_um least {frees[0][0] / units:.3f} ({frees[0][1]}) most "
                      f"{frees[-1][0] / units:.3f} ({frees[-1][1]}) over {len(column_rows)} column rows; "
                      f"{len(in_columns)} spares in them, widest {widest_text}")
    elif level == "mrt":
        failures.append("the top has no column rows")
    report.rule("rows", failures, f"{len(spares)} spares inside one row each, on its site grid and orientation"
                                  + (", column spares within the free width" if column_rows else ""))


class Routes:
    """Distance along routable paths: Manhattan, or at the top by way of the crossings past the partitions."""

    def __init__(self, design, plan, level):
        self.sides = None
        if level != "mrt":
            return
        units = design.units
        layout = design.layout
        boxes = []
        pairs = plan_get(plan, "channel_sites", "pairs")
        for pair in pairs:
            pair_boxes = []
            for name in pair:
                component = layout.components.get(name)
                if component is None or design.macros[component.master].kind != "BLOCK" or component.x is None:
                    raise CheckError(f"partition {name} of the plan's channel pairs is no placed block in the layout")
                box = (component.x / units, component.y / units, (component.x + component.width) / units,
                       (component.y + component.height) / units)
                pair_boxes.append(box)
            boxes.append(pair_boxes)
        die = [value / units for value in layout.die]
        middle = (die[0] + die[2]) / 2
        all_boxes = [box for pair in boxes for box in pair]
        west = [box for box in all_boxes if (box[0] + box[2]) / 2 < middle]
        east = [box for box in all_boxes if (box[0] + box[2]) / 2 >= middle]
        if not west or not east:
            raise CheckError("the top's partitions are not on both sides of the spine")
        self.west_outer = min(box[0] for box in west)
        self.east_outer = max(box[2] for box in east)

        # Crossing heights on each side: the channels of its pairs and the margins at the die edges
        self.sides = {}
        for side, side_boxes in (("west", west), ("east", east)):
            crossings = []
            for pair in boxes:
                if all(box in side_boxes for box in pair):
                    low, high = sorted(pair, key=lambda box: box[1])
                    if high[1] > low[3]:
                        crossings.append((low[3] + high[1]) / 2)
            top = max(box[3] for box in side_boxes)
            bottom = min(box[1] for box in side_boxes)
            if die[3] > top:
                crossings.append(die[3] - (die[3] - top) / 2)
            if bottom > die[1]:
                crossings.append(die[1] + (bottom - die[1]) / 2)
            self.sides[side] = crossings

    def region(self, x):
        if self.sides is None:
            return "core"
        if x <= self.west_outer:
            return "west"
        if x >= self.east_outer:
            return "east"
        return "spine"

    def distance(self, start, start_region, end, end_region):
        # Between regions the path crosses a partition's width at some height, so the horizontal part
        # is the plain x distance and only the vertical part depends on the crossing
        (x0, y0), (x1, y1) = start, end
        if start_region == end_region:
            return abs(x0 - x1) + abs(y0 - y1)
        if start_region == "spine" or end_region == "spine":
            side = end_region if start_region == "spine" else start_region
            return abs(x0 - x1) + min(abs(y0 - y) + abs(y - y1) for y in self.sides[side])
        return abs(x0 - x1) + min(abs(y0 - west) + abs(west - east) + abs(east - y1)
                                  for west in self.sides[start_region] for east in self.sides[end_region])


def link_buffers(design, level):
    """Link control buffers: the top's column port buffers by name, and the buffers on the link ports' nets."""
    layout = design.layout
    found = {}
    failures = []
    pattern = LINK_BUFFER_NAMES[level]
    if pattern is not None:
        named = [name for name in layout.components if pattern.match(name)]
        if not named:
            failures.append(f"no link buffer named like {pattern.pattern}")
        for name in named:
            found[name] = "column port buffer"
    ports = [port for port in layout.ports if LINK_PORTS[level].match(port)]
    if not ports:
        failures.append(f"no link port like {LINK_PORTS[level].pattern}")
    for port in sorted(ports):
        net = design.net_of("PIN", port)
        buffers = [instance for instance, pin in layout.nets.get(net, [])
                   if instance != "PIN" and BUFFER.match(layout.components[instance].master)] if net else []
        if not buffers:
            failures.append(f"no buffer on the net of link port {port}")
        for instance in buffers:
            found.setdefault(instance, f"buffer of port {port}")
    return found, failures


def check_reach(design, plan, level, spares, report):
    units = design.units
    layout = design.layout
    routes = Routes(design, plan, level)

    # The cluster tie holds its cluster's inputs, so it is no spare to reach for
    kinds = [kind for kind in plan_get(plan, "kinds") if kind != TIE_KIND]

    by_kind = {kind: [] for kind in kinds}
    for name, (site, kind) in spares.items():
        if kind in by_kind and layout.components[name].x is not None:
            place = layout.components[name].centre(units)
            by_kind[kind].append((name, place, routes.region(place[0])))

    origins = {}
    for name, component in layout.components.items():
        if name not in spares and REGISTER.match(component.master) and design.macros[component.master].kind == "CORE":
            origins[name] = "register"
    buffers, failures = link_buffers(design, level)
    origins.update(buffers)

    worst = {kind: None for kind in kinds}
    for name, role in sorted(origins.items()):
        if layout.components[name].x is None:
            failures.append(f"{name} ({role}) is not placed")
            continue
        place = layout.components[name].centre(units)
        region = routes.region(place[0])
        for kind in kinds:
            nearest = min(((routes.distance(place, region, spare_place, spare_region), spare)
                           for spare, spare_place, spare_region in by_kind[kind]), default=None)
            if nearest is None:
                continue
            if worst[kind] is None or nearest[0] > worst[kind][0]:
                worst[kind] = (nearest[0], name, role, place, nearest[1])
    for kind in kinds:
        if not by_kind[kind]:
            failures.append(f"no spare of kind {kind} to measure reach to")
        elif worst[kind] is None:
            failures.append(f"no register or link buffer to measure {kind} reach from")
        else:
            reach, name, role, place, spare = worst[kind]
            report.figure(f"spare_reach_um {kind} {reach:.1f} from {name} ({role}, {layout.components[name].master}) "
                          f"at ({place[0]:.3f}, {place[1]:.3f}) to {spare}")

    bounds = plan.get("reach_um")
    if bounds is None:
        for text in failures:
            report.fail(f"reach: {text}")
        return "plan gives no reach bounds"
    for kind in kinds:
        if worst[kind] is None:
            continue
        if kind not in bounds:
            failures.append(f"plan gives no reach bound for {kind}")
            continue
        reach, name, role, place, spare = worst[kind]
        if reach > float(bounds[kind]):
            failures.append(f"{kind} reach {reach:.1f} um from {name} at ({place[0]:.3f}, {place[1]:.3f}) "
                            f"is above the bound {float(bounds[kind]):.1f} um")
    report.rule("reach", failures, f"{len(origins)} registers and link buffers within the plan's reach of each kind")
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["mrt", "mrt_subtree"])
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="list of the spares that a metal-only change used")
    parser.add_argument("--pending", help="pending file; with --open, that rule's listed miss reads OPEN")
    parser.add_argument("--open", action="append", default=[], metavar="RULE=KEY",
                        help="a rule and the pending row that lists its miss")
    options = parser.parse_args()
    open_rules = {}
    if options.open:
        listed = set()
        if options.pending and os.path.isfile(options.pending):
            listed = {line.split()[0] for line in open(options.pending) if line.strip()}
        for item in options.open:
            rule, _, key = item.partition("=")
            if key not in listed:
                print(f"FAIL {key} is not a row of {options.pending}")
                return 1
            open_rules[rule] = key
    report = Report(open_rules)

    try:
        plan = read_plan(options.plan)
        sites = plan_sites(plan, options.level)
        macros, lef_sites = read_lefs(options.lef)
        design = Design(read_def(options.layout), macros, lef_sites)
        spares, unnamed = name_spares(design, plan, sites)
        used = read_used(options.used) if options.used else {}
    except (CheckError, ValueError, KeyError, IndexError) as error:
        report.fail(f"spare check cannot run: {error}")
        return 1
    if not spares:
        report.fail(f"no spare cells named {plan.get('prefix')}* in {options.layout}")
        return 1

    closing = ""
    steps = [
        ("kinds", lambda: check_kinds(design, plan, sites, spares, unnamed, report)),
        ("gate rule", lambda: check_gates(design, plan, spares, used, report)),
        ("flip-flop rule", lambda: check_flip_flops(design, plan, sites, spares, used, report)),
        ("rows", lambda: check_rows(design, options.level, spares, report)),
        ("reach", lambda: check_reach(design, plan, options.level, spares, report)),
    ]
    if options.used:
        steps.append(("used", lambda: check_used(design, plan, spares, used, report)))
    for name, step in steps:
        try:
            closing = step() or closing
        except (CheckError, ValueError, KeyError, IndexError) as error:
            report.fail(f"{name}: cannot run: {error}")

    # Asked for last, so that the bounds can be set from the figures above
    if closing:
        report.fail(closing)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
