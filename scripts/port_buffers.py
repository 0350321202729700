#!/usr/bin/env python3
"""Every top port that switches meets a buffer: in the top, or as the partition's own port buffer."""
import argparse
import re
import sys

from scan_chains import BUFFER, INVERTER, parse_netlist

STATIC = re.compile(r"^(clk|reg_clk|scan_en|test_mode)$")


def ports(module):
    names = []
    for table in (module.inputs, module.outputs):
        for name, width in table.items():
            names += [f"{name}[{bit}]" for bit in range(width)] if width else [name]
    return names


def connections(module, net):
    # One index of every net's cells per module, since a top has thousands of ports to look up
    if not hasattr(module, "net_cells"):
        module.net_cells = {}
        for master, name, pins in module.instances:
            for pin, value in pins.items():
                module.net_cells.setdefault(value, []).append((master, name, pin))
    return module.net_cells.get(net, [])


def buffered(module, net):
    """The cells on a net, less the port itself, are all buffers or inverters."""
    cells = connections(module, net)
    return bool(cells) and all(BUFFER.match(master) or INVERTER.match(master) for master, name, pin in cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    modules = {}
    for path in arguments.netlists:
        modules.update(parse_netlist(path))
    top = modules[arguments.top]
    top_buffered = 0
    partition_buffered = 0
    misses = []
    for port in ports(top):
        if STATIC.match(port.split("[")[0]):
            continue
        net = top.alias.get(port, port)
        cells = connections(top, net)
        if not cells:
            continue
        if buffered(top, net):
            top_buffered += 1
            continue
        blocks = [(master, name, pin) for master, name, pin in cells if master in modules]
        if len(blocks) == len(cells) == 1 and buffered(modules[blocks[0][0]], blocks[0][2]):
            partition_buffered += 1
            continue
        misses.append(f"{port}: {', '.join(f'{name}/{pin} ({master})' for master, name, pin in cells)}")
    print(f"FIGURE port_buffers top {top_buffered} partition {partition_buffered} missing {len(misses)}")
    for miss in misses[:20]:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)
    print("PASS port buffers")


if __name__ == "__main__":
    main()
