# ECO limits of a level, from its routed DEF before and after the ECO. A new base (footprint) is held
# to its start's macros, pins and grid alone; a metal-only change also to every cell and the clock wires.
import argparse
import re
import sys

TOUCHED_LIMIT_PCT = 3.0
MOVE_LIMIT_UM = 5.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def statements(lines):
    """DEF statements of a section, each as one string from '-' to ';'."""
    text = []
    for line in lines:
        stripped = line.strip()
        if not text and not stripped.startswith("-"):
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    sections = {"COMPONENTS": [], "PINS": [], "SPECIALNETS": [], "NETS": []}
    units = None
    current = None
    with open(path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections and len(words) > 1:
                    current = words[0]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                continue
            if words[:2] == ["END", current]:
                current = None
                continue
            sections[current].append(line)
    if units is None or not sections["COMPONENTS"]:
        raise ValueError(f"{path} has no units or no components")

    components = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if place is None:
            raise ValueError(f"{path}: unplaced component {words[1]}")
        components[words[1]] = {
            "master": words[2],
            "x": int(place.group(2)) / units,
            "y": int(place.group(3)) / units,
            "orient": place.group(4),
            "status": place.group(1),
        }

    pins = {}
    for statement in statements(sections["PINS"]):
        pins[statement.split()[1]] = statement

    nets = {}
    for statement in statements(sections["NETS"]):
        head = statement.split(" + ")[0]
        connections = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        nets[statement.split()[1]] = {"connections": connections, "clock": "+ USE CLOCK" in statement,
                                      "statement": statement}

    grid = " ".join(" ".join(line.split()) for line in sections["SPECIALNETS"])
    return components, pins, nets, grid


def check_footprint(start, start_pins, start_grid, final, final_pins, final_grid, check):
    """Macros and partitions, pins and the supply grid, unchanged."""
    def macros(components):
        return {name: cell for name, cell in components.items() if not STANDARD_CELL.search(cell["master"])}

    start_macros = macros(start)
    changed_macros = [name for name in set(start_macros) | set(macros(final))
                      if start_macros.get(name) != final.get(name)]
    check("macros unchanged", not changed_macros,
          f"{len(start_macros)} macros, {len(changed_macros)} changed {' '.join(sorted(changed_macros)[:10])}")

    changed_pins = [name for name in set(start_pins) | set(final_pins) if start_pins.get(name) != final_pins.get(name)]
    check("pins unchanged", not changed_pins,
          f"{len(start_pins)} pins, {len(changed_pins)} changed {' '.join(sorted(changed_pins)[:10])}")

    check("power grid unchanged", start_grid == final_grid,
          f"special nets of {len(start_grid)} characters {'equal' if start_grid == final_grid else 'differ'}")


def check_base_layers(start, final, check):
    """Every cell, fill and taps included, with the same master, place and orientation."""
    changed = sorted(name for name in set(start) | set(final) if start.get(name) != final.get(name))
    check("cells unchanged", not changed,
          f"{len(start)} components, {len(changed)} added, removed, resized or moved {' '.join(changed[:10])}")


def check_clock_wires(start_nets, final_nets, check):
    """Clock nets with the same pins and the same wires."""
    start_clocks = {name for name, net in start_nets.items() if net["clock"]}
    final_clocks = {name for name, net in final_nets.items() if net["clock"]}
    changed = sorted(name for name in start_clocks | final_clocks
                     if name not in start_nets or name not in final_nets
                     or start_nets[name]["statement"] != final_nets[name]["statement"])
    check("clock wires unchanged", bool(start_clocks) and not changed,
          f"{len(start_clocks)} clock nets, {len(changed)} with other pins or wires {' '.join(changed[:10])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="routed DEF of the start (A0)")
    parser.add_argument("final", help="routed DEF after the ECO (B0)")
    parser.add_argument("--mode", choices=["eco", "footprint", "metal"], default="eco",
                        help="eco: B0's limits; footprint: a new base against the released one; "
                             "metal: a metal-only change against its base")
    options = parser.parse_args()

    failures = []

    def check(name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            failures.append(name)

    try:
        start, start_pins, start_nets, start_grid = read_def(options.start)
        final, final_pins, final_nets, final_grid = read_def(options.final)
    except (OSError, ValueError) as error:
        print(f"FAIL no layout to compare: {error}")
        return 1

    def logic(components):
        return {name: cell for name, cell in components.items()
                if STANDARD_CELL.search(cell["master"]) and not PHYSICAL_ONLY.match(cell["master"])}

    if options.mode == "metal":
        check_base_layers(start, final, check)
    if options.mode != "eco":
        check_footprint(start, start_pins, start_grid, final, final_pins, final_grid, check)
    if options.mode == "metal":
        check_clock_wires(start_nets, final_nets, check)
    if options.mode != "eco":
        return 1 if failures else 0

    start_logic = logic(start)
    final_logic = logic(final)
    added = sorted(set(final_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(final_logic))
    kept = set(start_logic) & set(final_logic)
    resized = sorted(name for name in kept if start_logic[name]["master"] != final_logic[name]["master"])
    moves = {}
    for name in kept:
        before, after = start_logic[name], final_logic[name]
        if (before["x"], before["y"], before["orient"]) != (after["x"], after["y"], after["orient"]):
            moves[name] = abs(after["x"] - before["x"]) + abs(after["y"] - before["y"])

    # Cells touched: added, removed, resized and moved, each cell once
    touched = set(added) | set(removed) | set(resized) | set(moves)
    share = 100.0 * len(touched) / len(start_logic)
    print(f"FIGURE eco_cells_added {len(added)} removed {len(removed)} resized {len(resized)} moved {len(moves)} "
          f"touched {len(touched)} of {len(start_logic)} ({share:.3f}%)")
    check("cells touched", share <= TOUCHED_LIMIT_PCT,
          f"{len(touched)} of {len(start_logic)} cells, {share:.3f}% (at most {TOUCHED_LIMIT_PCT}%)")

    largest = max(moves.items(), key=lambda item: item[1], default=("none", 0.0))
    print(f"FIGURE eco_largest_move_um {largest[1]:.3f} ({largest[0]})")
    check("largest move", largest[1] <= MOVE_LIMIT_UM,
          f"{largest[1]:.3f} um, {largest[0]} (at most {MOVE_LIMIT_UM} um)")

    registers_added = [name for name in added if REGISTER.match(final_logic[name]["master"])]
    check("no register added", not registers_added,
          f"{len(registers_added)} added {' '.join(registers_added[:10])}")
    registers_changed = [name for name in set(removed) | set(resized) | set(moves)
                         if REGISTER.match(start_logic[name]["master"])]
    check("registers unchanged", not registers_changed,
          f"{len(registers_changed)} removed, resized or moved {' '.join(sorted(registers_changed)[:10])}")

    check_footprint(start, start_pins, start_grid, final, final_pins, final_grid, check)

    # Clock tree: the same clock nets with the same pins, and every cell on them unchanged
    start_clocks = {name for name, net in start_nets.items() if net["clock"]}
    final_clocks = {name for name, net in final_nets.items() if net["clock"]}
    changed_nets = sorted(name for name in start_clocks | final_clocks
                          if name not in start_nets or name not in final_nets
                          or start_nets[name] != final_nets[name])
    tree_cells = {instance for name in start_clocks for instance, _ in start_nets[name]["connections"]
                  if instance != "PIN"}
    changed_cells = sorted(name for name in tree_cells if start.get(name) != final.get(name))
    check("clock tree unchanged", not changed_nets and not changed_cells,
          f"{len(start_clocks)} clock nets and {len(tree_cells)} cells on them, {len(changed_nets)} nets and "
          f"{len(changed_cells)} cells changed {' '.join((changed_nets + changed_cells)[:10])}")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
