#!/usr/bin/env python3
"""Scan chains of a flat ASAP7 netlist, traced from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = defaultdict(dict)
        self.readers = defaultdict(list)
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        body = text.split("endmodule")[0]
        for statement in body.split(";"):
            self.parse(statement)
        if not self.cells:
            raise SystemExit(f"trace: no cells in {path}")

    @staticmethod
    def net(name):
        return name.strip()

    def parse(self, statement):
        statement = re.sub(r"//[^\n]*", "", statement).strip()
        if not statement or statement.split()[0] in (
                "module", "input", "output", "inout", "wire", "reg"):
            return
        match = ASSIGN.match(statement)
        if match:
            self.aliases[self.net(match.group(2))] = self.net(match.group(1))
            return
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"trace: unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        self.cells[name] = cell
        for pin, net in CONNECTION.findall(connections):
            if net:
                net = self.net(net)
                self.pins[name][pin] = net
                self.readers[net].append((name, pin))

    def endpoints(self, net, inverted, seen):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found = []
        if net in self.aliases:
            found.append(("port", self.aliases[net], inverted, []))
        if PORT_BIT.match(net) and net.startswith("scan_out"):
            found.append(("port", net, inverted, []))
        for name, pin in self.readers.get(net, []):
            cell = self.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inverted, []))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                if name in seen:
                    raise SystemExit(f"trace: loop through {name}")
                seen.add(name)
                output = self.pins[name].get("Y")
                if output is None:
                    continue
                flip = inverted ^ bool(INVERTER.match(cell))
                for kind, target, parity, path in self.endpoints(output, flip, seen):
                    found.append((kind, target, parity, [name] + path))
        return found

    def clock_of(self, name):
        """The clock port behind a flop's CLK pin."""
        net = self.pins[name].get("CLK")
        for _ in range(256):
            if net is None:
                return None
            if net in ("clk", "clk_reg"):
                return net
            driver = self.driver(net)
            if driver is None:
                return None
            cell = self.cells[driver]
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[driver].get("A")
            elif CLOCK_GATE.match(cell):
                net = self.pins[driver].get("CLK")
            else:
                return None
        return None

    def driver(self, net):
        return self.drivers.get(net)

    def index_drivers(self):
        self.drivers = {}
        for name in self.cells:
            for pin in ("Y", "GCLK"):
                if pin in self.pins[name]:
                    self.drivers[self.pins[name][pin]] = name


# Each chain runs from scan_in[k] through buffers, inverters and SDFH flops to
# scan_out[k]. A fork, a loop, a wrong end or a flop in no chain stops the run.
def trace(netlist):
    netlist.index_drivers()
    chain_inputs = sorted(
        (int(PORT_BIT.match(net).group(2)), net)
        for net in netlist.readers if PORT_BIT.match(net) and net.startswith("scan_in"))
    if not chain_inputs:
        raise SystemExit("trace: no scan_in port drives the design")
    chains = []
    placed = set()
    for index, port in chain_inputs:
        flops = []
        inverters = 0
        net = port
        seen = set()
        while True:
            ends = netlist.endpoints(net, False, seen)
            if len(ends) != 1:
                where = flops[-1] if flops else port
                targets = ", ".join(target for _, target, _, _ in ends) or "nothing"
                raise SystemExit(f"trace: chain {index} after {where} reaches {targets}")
            kind, target, parity, path = ends[0]
            inverters += sum(1 for name in path if INVERTER.match(netlist.cells[name]))
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise SystemExit(f"trace: chain {index} ends on {target}")
                break
            if target in placed:
                raise SystemExit(f"trace: {target} is reached twice")
            placed.add(target)
            flops.append(target)
            net = netlist.pins[target].get("QN")
            if net is None:
                raise SystemExit(f"trace: {target} has no QN net")
        clocks = {netlist.clock_of(name) for name in flops}
        if len(clocks) != 1 or None in clocks:
            raise SystemExit(f"trace: chain {index} has flops on clocks {sorted(map(str, clocks))}")
        chains.append({
            "index": index,
            "clock": clocks.pop(),
            "length": len(flops),
            "inverters": inverters,
            "inverted": (len(flops) + inverters) % 2,
            "first": flops[0] if flops else "-",
            "last": flops[-1] if flops else "-",
            "flops": flops,
        })

    outside = [name for name, cell in netlist.cells.items()
               if SCAN_FLOP.match(cell) and name not in placed]
    if outside:
        raise SystemExit(f"trace: {len(outside)} scan flops are in no chain, {outside[0]} first")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        raise SystemExit("trace: scan_in indices are not contiguous from 0")
    return chains


def write_include(chains, path):
    def array(key):
        return ", ".join(str(chain[key]) for chain in chains)
    with open(path, "w") as handle:
        handle.write("// Generated by tests/scan/trace_chains.py from the netlist\n")
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{array('length')}}};\n")
        handle.write(f"localparam bit INVERTED [CHAINS] = '{{{array('inverted')}}};\n")
        on_reg = ", ".join("1" if chain["clock"] == "clk_reg" else "0" for chain in chains)
        handle.write(f"localparam bit ON_CLK_REG [CHAINS] = '{{{on_reg}}};\n")


def write_table(chains, path):
    with open(path, "w") as handle:
        handle.write("chain clock length inverters inverted first last\n")
        for chain in chains:
            handle.write("{index} {clock} {length} {inverters} {inverted} {first} {last}\n".format(**chain))


def compare_stitch_report(chains, path):
    """Differences between the traced chains and the stitcher's report."""
    stitched = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != ["chain", "domain", "flops", "first", "last"]:
        raise SystemExit(f"trace: {path} is not a chain report")
    for fields in lines[1:]:
        if len(fields) != 5:
            raise SystemExit(f"trace: unparsed line in {path}: {' '.join(fields)}")
        chain, domain, flops, first, last = fields
        stitched[int(chain)] = (domain, int(flops), first.replace("\\", ""), last.replace("\\", ""))
    differences = []
    if sorted(stitched) != [chain["index"] for chain in chains]:
        differences.append(f"chains {sorted(stitched)} stitched, {len(chains)} traced")
    for chain in chains:
        if chain["index"] not in stitched:
            continue
        traced = (chain["clock"], chain["length"], chain["first"].lstrip("\\"),
                  chain["last"].lstrip("\\"))
        if traced != stitched[chain["index"]]:
            differences.append(f"chain {chain['index']} traced {traced}, stitched {stitched[chain['index']]}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--include", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--stitch-report", help="scan_chains.rpt of the same layout run")
    args = parser.parse_args()
    chains = trace(Netlist(args.netlist))
    flops = sum(chain["length"] for chain in chains)
    print(f"trace: {len(chains)} chains, {flops} scan flops")
    if args.stitch_report:
        differences = compare_stitch_report(chains, args.stitch_report)
        for difference in differences:
            print(f"trace: {difference}")
        if differences:
            print(f"trace: FAIL, the netlist differs from {args.stitch_report}")
            return 1
        print(f"trace: every chain as in {args.stitch_report}")
    else:
        print("trace: no stitch report given, chains not compared with it")
    write_include(chains, args.include)
    write_table(chains, args.table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
