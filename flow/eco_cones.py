#!/usr/bin/env python3
"""Fan-in cones of named registers in a mapped netlist."""

import argparse
import gzip
import re
import sys
from pathlib import Path

IDENTIFIER = r"(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + IDENTIFIER + r"\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\(\s*" + IDENTIFIER + r"?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+" + IDENTIFIER + r"\s*=\s*" + IDENTIFIER + r"\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            lines = stream.read().splitlines()
        for line in lines:
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    instances = {}
    for match in INSTANCE.finditer(body):
        master, name, pins = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin in CONNECTION.finditer(pins):
            if pin.group(2):
                connections[pin.group(1)] = clean(pin.group(2))
        instances[name] = (master, connections)
    aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return instances, aliases, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="regular expression on register names")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs = liberty_outputs(arguments.liberty)
    instances, aliases, ports = read_netlist(arguments.netlist)
    print(f"Cones: {len(instances)} instances, {len(aliases)} assigns, {len(ports)} port bits read")

    # Drivers of every net
    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in outputs:
            sys.exit(f"Cones: no Liberty cell {master} for {name}")
        for pin, net in connections.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)

    def sequential(master):
        return bool(re.search(r"DFF|SDF|DHL|DLL|ICG|fakeram", master))

    def driver_of(net):
        seen = set()
        while net in aliases and net not in drivers:
            if net in seen:
                break
            seen.add(net)
            net = aliases[net]
        return net, drivers.get(net)

    # Walk each register's data input back to registers, macros, ties and ports
    pattern = re.compile(arguments.registers)
    registers = sorted(name for name, (master, _) in instances.items() if pattern.search(name) and sequential(master))
    if not registers:
        sys.exit("Cones: no register matches " + arguments.registers)
    cone = {}
    boundary = {}
    roots = {}
    for register in registers:
        net, _ = driver_of(instances[register][1][arguments.data_pin])
        roots[register] = net
        stack = [net]
        while stack:
            net, driver = driver_of(stack.pop())
            if driver is None:
                if net not in ports:
                    sys.exit(f"Cones: net {net} has no driver and is no port")
                boundary[net] = ("port", net)
                continue
            name, pin = driver
            master = instances[name][0]
            if sequential(master) or master.startswith("TIE"):
                boundary[net] = (name, pin)
                continue
            if name in cone:
                continue
            cone[name] = net
            for input_pin, input_net in instances[name][1].items():
                if input_pin not in outputs[master]:
                    stack.append(input_net)

    # Write cells, their connections, the boundary nets' drivers and the roots
    with open(arguments.out, "w") as stream:
        for name in sorted(cone):
            master, connections = instances[name]
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(connections.items()))
            stream.write(f"cell\t{name}\t{master}\t{pins}\n")
        for net in sorted(boundary):
            driver, pin = boundary[net]
            stream.write(f"boundary\t{net}\t{driver}\t{pin}\n")
        for register in registers:
            stream.write(f"register\t{register}\t{arguments.data_pin}\t{roots[register]}\n")
    print(f"Cones: {len(registers)} registers, {len(cone)} cells, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
