#!/usr/bin/env python3
"""Inputs of C1's two equivalence jobs (tools/equivalence.mk).

The patched RTL holds write data bit 1 in a flip-flop behind the register port's clock gate, where C1
holds it in a spare flip-flop on the ungated register clock behind a multiplexer. eqcheck's ladder
proves gated registers only against gated registers, so the proof goes in two steps: the patched RTL
against a bridge netlist, which is C1's with that spare flip-flop clocked as the RTL's register and
loading the write data directly, then the bridge against C1's netlist itself. The first job's hints
are synthesis's stages of the patched RTL with its register map (ladder.txt) pointing the flag and
write data bit 1 at the spare flip-flops that hold them.
"""
import argparse
import pathlib
import re
import shutil
import sys


def instance_block(text, name):
    """Start and end of one instance statement, found by its instance name."""
    pattern = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"c1_equivalence: {len(matches)} instances named {name}")
    start = matches[0].start()
    end = text.index(");", start) + 2
    return start, end


def pin_net(block, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", block)
    if not found:
        sys.exit(f"c1_equivalence: no pin {pin} in {block[:80]}")
    return found.group(1).strip()


def escaped(name):
    """A netlist instance name as written in Verilog."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="C1's netlist, scan outputs taken off")
    parser.add_argument("--bridge", required=True, help="the bridge netlist to write")
    parser.add_argument("--stages", required=True, help="synthesis stages of the patched RTL")
    parser.add_argument("--hints", required=True, help="folder of the first job's hints to write")
    parser.add_argument("--held", required=True, help="spare flip-flop that holds write data bit 1")
    parser.add_argument("--held-data", required=True, help="net of write data bit 1 at its multiplexer")
    parser.add_argument("--gated-like", required=True, help="a flip-flop on the register port's gated clock")
    parser.add_argument("--map", action="append", default=[], help="RTL_REGISTER=SPARE_INSTANCE")
    options = parser.parse_args()

    # Bridge netlist: the holding flip-flop on the gated clock, loading the write data
    text = pathlib.Path(options.netlist).read_text()
    start, end = instance_block(text, escaped(options.gated_like).rstrip())
    gated_clock = pin_net(text[start:end], "CLK")
    start, end = instance_block(text, escaped(options.held).rstrip())
    block = text[start:end]
    old_clock = pin_net(block, "CLK")
    old_data = pin_net(block, "D")
    block = re.sub(r"\.CLK\([^()]*\)", f".CLK({gated_clock})", block, count=1)
    block = re.sub(r"\.D\([^()]*\)", f".D({options.held_data})", block, count=1)
    pathlib.Path(options.bridge).write_text(text[:start] + block + text[end:])
    print(f"c1_equivalence: bridge {options.held} CLK {old_clock} -> {gated_clock}, D {old_data} -> {options.held_data}")

    # Hints: the stages with the register map pointing at the spares
    hints = pathlib.Path(options.hints)
    if hints.exists():
        shutil.rmtree(hints)
    shutil.copytree(options.stages, hints)
    ladder = hints / "ladder.txt"
    lines = ladder.read_text().splitlines()
    for pair in options.map:
        register, spare = pair.split("=")
        hits = [number for number, line in enumerate(lines) if line.split("\t")[:2] == [register, "kept"]]
        if len(hits) != 1:
            sys.exit(f"c1_equivalence: {len(hits)} kept entries for {register} in {ladder}")
        fields = lines[hits[0]].split("\t")
        print(f"c1_equivalence: map {register} {fields[2]} -> {spare}")
        fields[2] = spare
        lines[hits[0]] = "\t".join(fields)
    ladder.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
