#!/usr/bin/env python3
"""Wires and tracks across the spine at the edges of its middle band, from the global route."""

import argparse
import re
import sys

VERTICAL_LAYERS = ["M1", "M3", "M5", "M7"]
RAM_BLOCKED = {"M1", "M2", "M3", "M4"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_floorplan(path, ram_width, ram_height):
    spine = None
    rams = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "spine_um":
            low, high = words[1].split("..")
            spine = (float(low), float(high))
        elif len(words) == 4 and "queue" in words[0]:
            rams[words[0]] = (float(words[2]), float(words[3]), float(words[2]) + ram_width, float(words[3]) + ram_height)
    if spine is None or len(rams) != 3:
        fail(f"{path} gives no spine or not three RAMs")
    return spine, rams


def read_tracks(path, dbu):
    tracks = {}
    for line in open(path):
        match = re.match(r"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
        if match and match.group(4) in VERTICAL_LAYERS:
            start, count, step = (int(match.group(i)) for i in (1, 2, 3))
            tracks[match.group(4)] = [(start + i * step) / dbu for i in range(count)]
        if line.startswith("COMPONENTS"):
            break
    if set(tracks) != set(VERTICAL_LAYERS):
        fail(f"{path} lacks vertical tracks on {sorted(set(VERTICAL_LAYERS) - set(tracks))}")
    return tracks


def crossings(path, cuts, x_range, dbu):
    """Nets with a vertical segment across each cut inside the spine, by layer."""
    found = {cut: {} for cut in cuts}
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
            continue
        if len(words) != 6:
            continue
        x0, y0, layer0, x1, y1, layer1 = words
        if layer0 != layer1 or x0 != x1 or y0 == y1:
            continue
        x = int(x0) / dbu
        low, high = sorted((int(y0) / dbu, int(y1) / dbu))
        if not x_range[0] <= x <= x_range[1]:
            continue
        for cut in cuts:
            if low < cut < high:
                found[cut].setdefault(layer0, set()).add(net)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--segments", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's report")
    parser.add_argument("--ram-size", nargs=2, type=float, default=(33.25, 46.8))
    parser.add_argument("--macro-halo", type=float, default=2.0)
    parser.add_argument("--dbu", type=int, default=1000)
    arguments = parser.parse_args()

    spine, rams = read_floorplan(arguments.floorplan, *arguments.ram_size)
    tracks = read_tracks(arguments.def_file, arguments.dbu)
    by_role = {role: box for name, box in rams.items() for role in ("root_queue0", "root_queue1") if role in name}
    if len(by_role) != 2:
        fail("no root queues in the floorplan report")
    cuts = {"root_queue0 south edge": by_role["root_queue0"][1], "root_queue1 north edge": by_role["root_queue1"][3]}
    found = crossings(arguments.segments, list(cuts.values()), spine, arguments.dbu)

    for name, cut in cuts.items():
        # The RAM that the cut touches blocks the lower layers over its body and halo
        ram = by_role["root_queue0" if "root_queue0" in name else "root_queue1"]
        blocked = (ram[0] - arguments.macro_halo, ram[2] + arguments.macro_halo)
        total_wires = len(set().union(*found[cut].values())) if found[cut] else 0
        total_tracks = 0
        parts = []
        for layer in VERTICAL_LAYERS:
            free = [x for x in tracks[layer] if spine[0] < x < spine[1]
                    and not (layer in RAM_BLOCKED and blocked[0] < x < blocked[1])]
            wires = len(found[cut].get(layer, ()))
            if layer != "M1":
                total_tracks += len(free)
                parts.append(f"{layer} {wires}/{len(free)}")
        print(f"cut {name} at y {cut:.3f}: {' '.join(parts)} (wires/tracks, before straps)")
        print(f"FIGURE cut_wires {name.replace(' ', '_')} {total_wires} of {total_tracks} tracks "
              f"({100.0 * total_wires / total_tracks:.0f}%)")
    print("PASS spine cuts")


if __name__ == "__main__":
    main()
