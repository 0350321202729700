#!/usr/bin/env python3
"""Traces the scan chains of a routed netlist and writes the shift testbench that flushes them."""
import argparse
import pathlib
import random
import re
import sys

PATTERN_BITS = 128
ALTERNATING_BITS = 32
SCAN_FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_S?L$")
BUFFER = re.compile(r"(BUFx\w+|HB\dxp67)_ASAP7_75t_S?L$")
INVERTER = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_S?L$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "scan_out"}

# Each module's chains, traced once: (module, scan input) to (port, length, inversions, first, last, flops)
module_traces = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = {}
        self.outputs = {}
        self.instances = []
        self.alias = {}
        self.loads = {}


def unescape(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def parse_netlist(path):
    modules = {}
    module = None
    text = re.sub(r"//.*", "", pathlib.Path(path).read_text())
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        words = statement.split(" ", 2)
        if words[0] == "module":
            module = Module(words[1].split("(")[0])
            modules[module.name] = module
        elif module is None:
            raise ValueError(f"{path}: statement outside a module: {statement[:80]}")
        elif words[0] in ("input", "output"):
            match = re.match(r"(input|output) (?:\[(\d+):(\d+)\] )?(.+)", statement)
            if not match:
                raise ValueError(f"{path}: unparsed port: {statement[:80]}")
            width = int(match.group(2)) + 1 if match.group(2) else 0
            for name in match.group(4).split(","):
                getattr(module, match.group(1) + "s")[unescape(name)] = width
        elif words[0] in ("wire", "inout", "supply0", "supply1"):
            continue
        elif words[0] == "assign":
            match = re.match(r"assign (\S+) = (\S+)$", statement)
            if not match:
                raise ValueError(f"{path}: unparsed assign: {statement[:80]}")
            module.alias[unescape(match.group(1))] = unescape(match.group(2))
        else:
            match = re.match(r"(\S+) (\\\S+|\S+) ?\((.*)\)$", statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement: {statement[:80]}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)", match.group(3)):
                if net.startswith("{"):
                    bits = [unescape(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = unescape(net)
            module.instances.append((match.group(1), unescape(match.group(2)), pins))
    for module in modules.values():
        for master, name, pins in module.instances:
            for pin, net in pins.items():
                if pin.split("[")[0] not in OUTPUT_PINS:
                    module.loads.setdefault(net, []).append((master, name, pin))
        for port, net in module.alias.items():
            module.loads.setdefault(net, []).append(("port", port, ""))
    return modules


def successors(module, modules, net):
    """Scan inputs, block scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, parity = pending.pop()
        if net in module.output_bits and net.startswith("scan_out"):
            found.append(("port", net, parity, net))
        for master, name, pin in module.loads.get(net, []):
            if master == "port" and name.startswith("scan_out"):
                found.append(("port", name, parity, net))
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, parity, net))
            elif master in modules and pin.startswith("scan_in"):
                found.append(("block", name, parity, net))
            elif BUFFER.match(master) or INVERTER.match(master):
                output = module.by_name[name][1]["Y"]
                pending.append((output, parity ^ bool(INVERTER.match(master))))
    return found


def chain_from(module, modules, start, visited):
    """Follows one chain from a net to an output port: (port, length, inversions, first, last)."""
    net = start
    length = 0
    inversions = 0
    first = last = None
    while True:
        found = successors(module, modules, net)
        if len(found) != 1:
            names = ", ".join(name for kind, name, parity, reached in found) or "nothing"
            raise ValueError(f"{module.name}: net {net} after {length} flip-flops reaches {names}")
        kind, name, parity, reached = found[0]
        inversions += parity
        if kind == "port":
            return name, length, inversions, first, last
        if name in visited:
            raise ValueError(f"{module.name}: {name} is reached twice")
        visited.add(name)
        master, pins = module.by_name[name]
        if kind == "flop":
            length += 1
            inversions += 1
            first = first or name
            last = name
            net = pins["QN"]
        else:
            scan_pin = next(pin for pin, value in pins.items() if value == reached and pin.startswith("scan_in"))
            inner = modules[master]
            port, inner_length, inner_inversions, _, _ = trace_module(inner, modules, scan_pin)
            length += inner_length
            inversions += inner_inversions
            first = first or f"{name}/{scan_pin}"
            last = f"{name}/{port}"
            net = pins[port]


def trace_module(module, modules, scan_in):
    key = (module.name, scan_in)
    if key not in module_traces:
        visited = set()
        module_traces[key] = chain_from(module, modules, scan_in, visited) + (visited,)
    return module_traces[key][:5]


def index_module(module):
    module.by_name = {name: (master, pins) for master, name, pins in module.instances}
    module.output_bits = set()
    for name, width in module.outputs.items():
        module.output_bits |= {f"{name}[{bit}]" for bit in range(width)} if width else {name}


def read_report(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$", line)
        if not match:
            raise ValueError(f"{path}: unparsed line: {line}")
        chains[int(match.group(1))] = (int(match.group(3)), match.group(4).replace("\\", ""),
                                       match.group(5).replace("\\", ""))
    return chains


def write_testbench(path, top, inputs, chains):
    count = len(chains)
    patterns = []
    for chain in range(count):
        generator = random.Random(chain + 1)
        bits = [(chain + i) % 2 for i in range(ALTERNATING_BITS)]
        bits += [generator.randint(0, 1) for _ in range(PATTERN_BITS - ALTERNATING_BITS)]
        patterns.append("".join(str(bit) for bit in reversed(bits)))
    connections = [".scan_out(scan_out)"]
    for port, width in inputs.items():
        if port in ("clk", "reg_clk"):
            connections.append(f".{port}(clk)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        else:
            connections.append(f".{port}({max(width, 1)}'d0)")
    longest = max(length for length, inverted in chains)
    lines = [
        "// Generated by scripts/scan_chains.py: shift test of every scan chain",
        "`timescale 1ns/1ps",
        "module scan_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {longest + PATTERN_BITS + 2};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length, inverted in chains)}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{', '.join(str(int(inverted)) for length, inverted in chains)}}};",
        f"  localparam logic [{PATTERN_BITS - 1}:0] PATTERN [CHAINS] = '{{{', '.join(f'{PATTERN_BITS}' + chr(39) + 'b' + p for p in patterns)}}};",
        "  logic clk = 1'b0;",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        "  int errors [CHAINS];",
        "  int checked [CHAINS];",
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  // Bit n enters before rising edge n and leaves LENGTH edges later",
        "  function automatic logic pattern_bit(int chain, int n);",
        f"    return (n >= 1 && n <= {PATTERN_BITS}) ? PATTERN[chain][n - 1] : 1'b0;",
        "  endfunction",
        "",
        "  initial begin",
        "    for (int n = 1; n <= CYCLES; n++) begin",
        "      @(negedge clk);",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        int bit_index;",
        "        logic expected;",
        "        bit_index = n - LENGTH[k];",
        f"        if (bit_index >= 1 && bit_index <= {PATTERN_BITS}) begin",
        "          expected = pattern_bit(k, bit_index) ^ INVERTS[k];",
        "          checked[k]++;",
        "          if (scan_out[k] !== expected) begin",
        "            if (errors[k] < 4) $display(\"scan: chain %0d bit %0d read %b, expected %b\", k, bit_index, scan_out[k], expected);",
        "            errors[k]++;",
        "          end",
        "        end",
        "        scan_in[k] = pattern_bit(k, n);",
        "      end",
        "    end",
        "    for (int k = 0; k < CHAINS; k++) begin",
        f"      $display(\"scan: chain %0d length %0d inverts %0d: %0d of %0d bits wrong\", k, LENGTH[k], INVERTS[k], errors[k], checked[k]);",
        f"      if (errors[k] != 0 || checked[k] != {PATTERN_BITS}) $error(\"scan: chain %0d fails\", k);",
        "    end",
        "    $display(\"FIGURE scan_chains_failing %0d\", errors.sum() with (int'(item != 0)));",
        "    if (errors.sum() == 0) $display(\"SCAN PASS\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", help="the layout flow's chain report, whose lengths the test expects")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for netlist in args.netlists:
        modules.update(parse_netlist(netlist))
    for module in modules.values():
        index_module(module)
    if args.top not in modules:
        sys.exit(f"scan: no module {args.top} in {', '.join(args.netlists)}")
    top = modules[args.top]
    count = top.inputs.get("scan_in", 0)
    if count == 0:
        sys.exit(f"scan: {args.top} has no scan_in bus")

    faults = []
    traced = []
    for chain in range(count):
        try:
            port, length, inversions, first, last = trace_module(top, modules, f"scan_in[{chain}]")
            if port != f"scan_out[{chain}]":
                faults.append(f"chain {chain} ends at {port}")
            print(f"scan: chain {chain} traced length {length} inverts {inversions % 2} first {first} last {last}")
            traced.append((length, inversions % 2, first, last))
        except ValueError as error:
            faults.append(f"chain {chain}: {error}")
            traced.append((0, 0, None, None))

    # Every scan flip-flop of each traced module, the top's and each partition's, is on one of its chains
    total = 0
    for name in sorted({module_name for module_name, port in module_traces}):
        module = modules[name]
        flops = {inst for master, inst, pins in module.instances if SCAN_FLOP.match(master)}
        reached = set().union(*(trace[5] for key, trace in module_traces.items() if key[0] == name))
        copies = 1 if module is top else sum(master == name for master, inst, pins in top.instances)
        total += copies * len(flops)
        if flops - reached:
            faults.append(f"{name}: {len(flops - reached)} scan flip-flops on no chain, such as {sorted(flops - reached)[0]}")

    # The flow's report gives the lengths it stitched, which the simulation then expects
    expected = [(length, inverted) for length, inverted, first, last in traced]
    if args.report:
        report = read_report(args.report)
        for chain in range(count):
            if chain not in report:
                continue
            length, first, last = report[chain]

            # A chain that could not be traced is taken to invert once per flip-flop
            expected[chain] = (length, expected[chain][1] if traced[chain][0] else length % 2)
            if (length, first, last) != traced[chain][0:1] + traced[chain][2:4]:
                faults.append(f"chain {chain}: report gives length {length} from {first} to {last}")
    write_testbench(args.testbench, args.top, top.inputs, expected)

    for fault in faults:
        print(f"scan: {fault}")
    print(f"FIGURE scan_flops {total} chains {count}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
