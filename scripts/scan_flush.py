#!/usr/bin/env python3
# Scan flush

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_netlist import CellLibrary, Netlist, NetlistError, rvt_name, say  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
CLOCKS = ("core_clk", "ring_clk")
MARGIN = 128
WINDOW = 32


def family(master):
    base = rvt_name(master) or master
    match = re.match(r"^([A-Z0-9]+?)x\d", base)
    return match.group(1) if match else base


class Tracer:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.driver = {}
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.instances.items():
            outputs = library.output_pins(master)
            for pin, bits in pins.items():
                if pin in outputs:
                    for bit in bits:
                        self.driver[bit] = (name, pin)
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        if len(bits) != 1:
            raise NetlistError(f"{instance} has no single net on {pin}")
        return bits[0]

    def chain(self, index):
        """Walk back from scan_out through buffers, its gate, inverters and scan flops to scan_in."""
        net = f"scan_out[{index}]"
        flops = []
        inverters = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                raise NetlistError(f"chain {index}: tied to {net} behind {flops[-1] if flops else 'scan_out'}")
            source = self.driver.get(net)
            if source is None:
                raise NetlistError(f"chain {index}: net {net} has no driver")
            kind, pin = source
            if kind == "port":
                if pin != f"scan_in[{index}]":
                    raise NetlistError(f"chain {index}: reaches port {pin}, not scan_in[{index}]")
                break
            if kind == "assign":
                net = pin
                continue
            if kind in seen:
                raise NetlistError(f"chain {index}: loops through {kind}")
            seen.add(kind)
            master = self.netlist.instances[kind][0]
            cell = family(master)
            if cell == "SDFH" and pin == "QN":
                flops.append(kind)
                net = self.pin_net(kind, "SI")
            elif cell.startswith("BUF") or cell.startswith("HB"):
                net = self.pin_net(kind, "A")
            elif cell.startswith("INV"):
                inverters += 1
                net = self.pin_net(kind, "A")
            elif cell == "AND2" and not flops:
                # The gate at scan_out: one input from scan_en, the other the chain
                inputs = [self.pin_net(kind, name) for name in ("A", "B")]
                chain_side = [bit for bit in inputs if not self.from_port(bit, "scan_en")]
                if len(chain_side) != 1:
                    raise NetlistError(f"chain {index}: gate {kind} does not have exactly one input from scan_en")
                net = chain_side[0]
            else:
                raise NetlistError(f"chain {index}: net {net} is driven by {master} {kind} pin {pin}")
        flops.reverse()
        return flops, inverters

    def from_port(self, net, port):
        """Whether a net comes from an input port through buffers."""
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return False
            kind, pin = source
            if kind == "port":
                return pin == port
            if kind == "assign":
                net = pin
                continue
            if not family(self.netlist.instances[kind][0]).startswith(("BUF", "HB")):
                return False
            net = self.pin_net(kind, "A")
        return False

    def clock_root(self, instance):
        net = self.pin_net(instance, "CLK")
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            kind, pin = source
            if kind == "port":
                return pin
            if kind == "assign":
                net = pin
                continue
            cell = family(self.netlist.instances[kind][0])
            if cell == "ICG":
                net = self.pin_net(kind, "CLK")
            elif cell.startswith("BUF") or cell.startswith("INV") or cell.startswith("HB"):
                net = self.pin_net(kind, "A")
            else:
                return None
        return None


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            match = re.match(r"^chain (\d+) (\w+) (\d+) ", line)
            if match:
                current = int(match.group(1))
                chains[current] = (match.group(2), int(match.group(3)), [])
            elif line.startswith("  ") and current is not None:
                chains[current][2].append(line.strip().replace("\\", ""))
            else:
                raise NetlistError(f"{path}: cannot read line '{line.rstrip()}'")
    for index, (_, length, flops) in chains.items():
        if len(flops) != length:
            raise NetlistError(f"{path}: chain {index} is given as {length} flops and lists {len(flops)}")
    return chains


def trace(netlist, library, chain_list):
    tracer = Tracer(netlist, library)
    chains = {}
    failures = 0
    count = len([p for p in netlist.ports if p.startswith("scan_out[")])
    if count == 0 or count != len([p for p in netlist.ports if p.startswith("scan_in[")]):
        raise NetlistError("scan_in and scan_out ports are missing or differ in width")
    owner = {}
    for index in range(count):
        try:
            flops, inverters = tracer.chain(index)
        except NetlistError as error:
            print(f"FAIL trace: {error}")
            failures += 1
            continue
        roots = {tracer.clock_root(flop) for flop in flops}
        if len(roots) != 1 or next(iter(roots)) not in CLOCKS:
            print(f"FAIL trace: chain {index} is clocked from {sorted(str(r) for r in roots)}")
            failures += 1
            continue
        clock = roots.pop()
        for flop in flops:
            if flop in owner:
                print(f"FAIL trace: {flop} is on chains {owner[flop]} and {index}")
                failures += 1
            owner[flop] = index
        parity = (len(flops) + inverters) % 2
        chains[index] = (clock, flops, inverters, parity)
        say(f"chain {index} on {clock}: {len(flops)} flops, {inverters} inverters, "
            f"{'inverting' if parity else 'not inverting'}")

    # Every scan flop is on a chain
    scan_flops = [n for n, (m, _) in netlist.instances.items() if family(m) == "SDFH"]
    orphans = [n for n in scan_flops if n not in owner]
    if orphans:
        print(f"FAIL trace: {len(orphans)} of {len(scan_flops)} scan flops are on no chain, "
              f"first {', '.join(orphans[:3])}")
        failures += 1
    else:
        print(f"PASS trace: all {len(scan_flops)} scan flops are on the {len(chains)} chains")

    # Compare with the list that the stitch wrote
    if chain_list:
        listed = read_chain_list(chain_list)
        differences = 0
        if sorted(listed) != list(range(count)):
            print(f"FAIL list: {chain_list} names chains {sorted(listed)}, the netlist has {count}")
            differences += 1
        for index, (clock, flops, _, _) in sorted(chains.items()):
            if index not in listed:
                continue
            list_clock, list_length, list_flops = listed[index]
            if (list_clock, list_length) != (clock, len(flops)):
                print(f"FAIL list: chain {index} is {len(flops)} flops on {clock} in the netlist, "
                      f"{list_length} on {list_clock} in {chain_list}")
                differences += 1
            elif list_flops != flops:
                position = next(p for p, pair in enumerate(zip(list_flops, flops)) if pair[0] != pair[1])
                print(f"FAIL list: chain {index} has {flops[position]} at position {position + 1}, "
                      f"{chain_list} has {list_flops[position]}")
                differences += 1
        if differences:
            failures += differences
        else:
            print(f"PASS list: chains match {chain_list} flop for flop")
    else:
        say("no chain list given, so the order is not compared")
    return chains, failures


def build(netlist, library, work, jobs):
    os.makedirs(work, exist_ok=True)
    files = library.write(netlist.masters(), os.path.join(work, "models"))
    netlist.write_ports(os.path.join(work, "ports.svh"))
    logic_copy = os.path.join(work, "logic.v")
    removed = netlist.write_logic_copy(logic_copy)
    say(f"simulating {logic_copy}, the netlist less {removed} unconnected physical cells")
    command = [
        "verilator", "--binary", "--timing", "--x-assign", "fast", "--x-initial", "unique",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
        "--top-module", "scan_flush_tb", "-j", str(jobs), "--build-jobs", str(jobs),
        "-CFLAGS", "-O0", "--Mdir", os.path.join(work, "obj"), "-o", "scan_flush_tb",
        "-I" + work, os.path.join(HERE, "scan_flush_tb.sv"), logic_copy,
    ] + files
    say(f"building the bench with Verilator, log in {work}/build.log")
    with open(os.path.join(work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise NetlistError(f"Verilator build failed, see {work}/build.log")
    return os.path.join(work, "obj", "scan_flush_tb")


def simulate(binary, work, cycles, seed):
    shift_log = os.path.join(work, "shift.txt")
    if os.path.exists(shift_log):
        os.remove(shift_log)
    command = [binary, f"+core_cycles={cycles['core_clk']}", f"+ring_cycles={cycles['ring_clk']}",
               f"+seed={seed}", f"+log={shift_log}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    say(f"shifting {cycles['core_clk']} core_clk and {cycles['ring_clk']} ring_clk cycles")
    with open(os.path.join(work, "sim.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(shift_log):
        raise NetlistError(f"simulation failed, see {work}/sim.log")
    streams = {clock: ([], []) for clock in CLOCKS}
    with open(shift_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or fields[0] not in streams:
                raise NetlistError(f"{shift_log}: cannot read line '{line.rstrip()}'")
            try:
                streams[fields[0]][0].append(int(fields[2], 16))
                streams[fields[0]][1].append(int(fields[3], 16))
            except ValueError:
                raise NetlistError(f"{shift_log}: unknown value in line '{line.rstrip()}'")
    for clock in CLOCKS:
        if len(streams[clock][0]) != cycles[clock]:
            raise NetlistError(f"{shift_log}: {len(streams[clock][0])} {clock} cycles, {cycles[clock]} expected")
    return streams


def observed(bits_in, bits_out):
    """Find a shift length and inversion that explain the output, for the failure message."""
    for delay in range(len(bits_in) - WINDOW):
        for parity in (0, 1):
            if all(bits_out[p] == bits_in[p - delay] ^ parity for p in range(delay, len(bits_in))):
                return delay + 1, parity
    return None


def check(chains, streams):
    failures = 0
    for index, (clock, flops, _, parity) in sorted(chains.items()):
        words_in, words_out = streams[clock]
        bits_in = [(w >> index) & 1 for w in words_in]
        bits_out = [(w >> index) & 1 for w in words_out]
        length = len(flops)
        wrong = [p for p in range(length - 1, len(bits_in)) if bits_out[p] != bits_in[p - length + 1] ^ parity]
        compared = len(bits_in) - length + 1
        if wrong:
            seen = observed(bits_in, bits_out)
            found = (f"it behaves as {seen[0]} flops, {'inverting' if seen[1] else 'not inverting'}"
                     if seen else "no shift explains its output")
            print(f"FAIL shift: chain {index} on {clock}: {len(wrong)} of {compared} bits wrong, "
                  f"first at cycle {wrong[0]}; {length} flops expected, {found}")
            failures += 1
        else:
            print(f"PASS shift: chain {index} on {clock}: {compared} bits out after {length} flops as expected")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift through every scan chain of a gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="build folder for the bench")
    parser.add_argument("--chain-list", default="", help="chain list written by the scan stitch")
    parser.add_argument("--macro-models", default="tb/models")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    failures = 0
    try:
        say(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        library = CellLibrary(args.macro_models, families=os.path.join(HERE, "scan_cells.v"))
        if args.chain_list and not os.path.isfile(args.chain_list):
            raise NetlistError(f"chain list {args.chain_list} is missing")
        chains, failures = trace(netlist, library, args.chain_list)
        if not chains:
            raise NetlistError("no chain could be traced")
        binary = build(netlist, library, args.work, args.jobs)
        cycles = {}
        for clock in CLOCKS:
            lengths = [len(c[1]) for c in chains.values() if c[0] == clock]
            cycles[clock] = max(lengths) + MARGIN if lengths else 0
        streams = simulate(binary, args.work, cycles, args.seed)
        failures += check(chains, streams)
    except NetlistError as error:
        print(f"FAIL: {error}")
        failures += 1
    elapsed = time.time() - start
    if failures:
        print(f"FAIL scan flush: {failures} failures in {elapsed:.0f} s")
        return 1
    print(f"PASS scan flush: {len(chains)} chains, {sum(len(c[1]) for c in chains.values())} flops "
          f"in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
