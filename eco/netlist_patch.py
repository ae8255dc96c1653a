#!/usr/bin/env python3
"""Functional patch from two synthesized netlists.

The patch is Tcl for eco/apply.tcl. A net is given as 'new NAME' (made by the patch), 'pin INSTANCE
PIN' (the layout's net on a register, SRAM or clock gate output) or 'port NAME'.
"""
import argparse
import gzip
import hashlib
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\d+(?::\d+)?\]|\d+'[bhd][0-9a-fA-FxzXZ]+|[(),.;{}]")


def lef_directions(paths):
    """Direction of each pin of each master, from the LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat structural netlist: ports, and instances with their pin connections."""

    def __init__(self, path, directions):
        self.path = path
        self.ports = {}        # bit name -> direction
        self.instances = {}    # name -> (master, {pin: net})
        self.driver = {}       # net -> ("inst", name, pin) or ("port", bit)
        self.loads = defaultdict(list)
        self._read(Path(path).read_text(), directions)

    def _read(self, text, directions):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        widths = self.widths = {}
        statements = text.split(";")
        for statement in statements:
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                direction, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = clean(name.strip())
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                    widths[name] = (high, low)
            elif words[0] == "wire":
                match = re.match(r"\s*wire\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in match.group(4).split(","):
                    widths[clean(name.strip())] = (match.group(2), match.group(3))
            elif words[0] in ("module", "endmodule", "assign"):
                if words[0] == "assign":
                    raise SystemExit(f"FAIL netlist patch: {self.path} has an assign, which is not read")
                continue
            else:
                self._instance(statement, directions)
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)

    def _instance(self, statement, directions):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 3:
            return
        master, name = tokens[0], clean(tokens[1])
        pins = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                assert tokens[index + 2] == "(", statement
                index += 3
                parts = []
                while tokens[index] != ")":
                    parts.append(tokens[index])
                    index += 1
                bits = self._bits(parts, name, pin)
                if len(bits) == 1 and f"{pin}[0]" not in directions.get(master, {}):
                    pins[pin] = bits[0]
                elif bits:
                    for offset, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = net
            index += 1
        if master not in directions:
            raise SystemExit(f"FAIL netlist patch: {master} of {name} is in no LEF")
        self.instances[name] = (master, pins)
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"FAIL netlist patch: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in self.driver:
                    raise SystemExit(f"FAIL netlist patch: {net} has two drivers")
                self.driver[net] = ("inst", name, pin)
            else:
                self.loads[net].append((name, pin))

    def _bits(self, parts, name, pin):
        """Nets of a connection, most significant first: a net, a bit, a range or a concatenation."""
        if parts and parts[0] == "{":
            if parts[-1] != "}":
                raise SystemExit(f"FAIL netlist patch: unread connection on {name}/{pin}")
            items, current = [], []
            for part in parts[1:-1]:
                if part == ",":
                    items.append(current)
                    current = []
                else:
                    current.append(part)
            items.append(current)
            return [bit for item in items for bit in self._bits(item, name, pin)]
        if not parts:
            return []
        net = clean(parts[0])
        if len(parts) == 1:
            if net in self.widths and self.widths[net][0] is not None:
                high, low = int(self.widths[net][0]), int(self.widths[net][1])
                step = -1 if high >= low else 1
                return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
            return [net]
        if len(parts) == 2 and parts[1].startswith("["):
            match = re.match(r"\[(\d+)(?::(\d+))?\]", parts[1])
            if match.group(2) is None:
                return [f"{net}[{match.group(1)}]"]
            high, low = int(match.group(1)), int(match.group(2))
            step = -1 if high >= low else 1
            return [f"{net}[{bit}]" for bit in range(high, low + step, step)]
        raise SystemExit(f"FAIL netlist patch: unread connection {parts} on {name}/{pin}")

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def registers(self):
        return {name for name, (master, _) in self.instances.items() if re.match(r"^(DFF|SDF)", master)}


def liberty_functions(paths):
    """Boolean function of each output pin of each cell, from the Liberty files."""
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def python_expression(text):
    """A Liberty function as a Python expression over the dict v, with ~ for negation."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(text)
            result = f"({inner})"
        elif token in ("0", "1"):
            result = "0" if token == "0" else "(-1)"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({t})" for t in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({t})" for t in terms)

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return expression


# Registers keep their names through synthesis and layout, while gates and nets do not, so a
# register's next-state logic is compared by simulation: the cone boundary (register, SRAM and
# clock gate outputs and input ports) takes the same random words in both netlists, by name.
class Simulator:

    WIDTH = 1 << 16

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.functions = functions
        self.seed = seed
        self.memo = {}
        self.compiled = {}
        self.mask = (1 << self.WIDTH) - 1

    def boundary(self, name):
        digest = hashlib.sha512(f"{self.seed}|{name}".encode()).digest()
        value, counter = 0, 0
        while value.bit_length() < self.WIDTH:
            value = (value << 512) | int.from_bytes(
                hashlib.sha512(digest + counter.to_bytes(4, "big")).digest(), "big")
            counter += 1
        return value & self.mask

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions.get(master, {}).get(pin)
            if text is None:
                raise SystemExit(f"FAIL netlist patch: no function for {master}/{pin}")
            self.compiled[key] = eval("lambda v: " + python_expression(text))
        return self.compiled[key]

    def net(self, net):
        stack = [(net, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = 0
            elif driver[0] == "port":
                self.memo[current] = self.boundary(f"port {driver[1]}")
            elif self.netlist.sequential(driver[1]):
                self.memo[current] = self.boundary(f"pin {driver[1]} {driver[2]}")
            else:
                master, pins = self.netlist.instances[driver[1]]
                outputs = self.functions.get(master, {})
                inputs = {pin: other for pin, other in pins.items() if pin not in outputs}
                if not expanded:
                    if current in active:
                        raise SystemExit(f"FAIL netlist patch: combinational loop through {driver[1]}")
                    active.add(current)
                    stack.append((current, True))
                    for other in inputs.values():
                        if other not in self.memo:
                            if other in active:
                                raise SystemExit(f"FAIL netlist patch: combinational loop through {driver[1]}")
                            stack.append((other, False))
                    continue
                active.discard(current)
                values = {pin: self.memo[other] for pin, other in inputs.items()}
                self.memo[current] = self.function(master, driver[2])(values) & self.mask
        return self.memo[net]


def cone(netlist, nets):
    """Gates between the given nets and the boundary."""
    gates, stack = set(), list(nets)
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port" or netlist.sequential(driver[1]) or driver[1] in gates:
            continue
        gates.add(driver[1])
        master, pins = netlist.instances[driver[1]]
        stack.extend(pins.values())
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="base level's synthesized netlist")
    parser.add_argument("--new", required=True, help="patched RTL's synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the cells")
    parser.add_argument("--seed", default="eco", help="seed of the random boundary words")
    parser.add_argument("--prefix", required=True, help="prefix of the patch's gate and net names")
    parser.add_argument("--expect", help="file of register name patterns that the change may add or alter")
    parser.add_argument("--out", required=True, help="patch, as Tcl")
    parser.add_argument("--summary", required=True, help="figures, as JSON")
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    base = Netlist(args.base, directions)
    new = Netlist(args.new, directions)
    functions = liberty_functions(args.lib)
    base_sig = Simulator(base, functions, args.seed)
    new_sig = Simulator(new, functions, args.seed)

    base_registers, new_registers = base.registers(), new.registers()
    removed = sorted(base_registers - new_registers)
    added = sorted(new_registers - base_registers)
    changed = []
    for name in sorted(base_registers & new_registers):
        for pin in ("D", "CLK"):
            b = base.instances[name][1].get(pin)
            n = new.instances[name][1].get(pin)
            if (b is None) != (n is None) or (b is not None and base_sig.net(b) != new_sig.net(n)):
                changed.append(name)
                break
    outputs = sorted(bit for bit, direction in new.ports.items() if direction == "output"
                     and base_sig.net(bit) != new_sig.net(bit))
    if set(base.ports) != set(new.ports):
        raise SystemExit("FAIL netlist patch: the ports differ")

    failures = []
    if removed:
        failures.append(f"{len(removed)} registers removed: {removed[:5]}")
    if args.expect:
        patterns = [line.strip() for line in Path(args.expect).read_text().splitlines()
                    if line.strip() and not line.startswith("#")]
        regexes = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in patterns]
        unexpected = [name for name in added + changed if not any(r.match(name) for r in regexes)]
        if unexpected:
            failures.append(f"{len(unexpected)} registers outside the plan's list: {unexpected[:8]}")
        unmatched = [p for p, r in zip(patterns, regexes) if not any(r.match(n) for n in added + changed)]
        if unmatched:
            failures.append(f"patterns of the plan that match no added or changed register: {unmatched}")
    if outputs:
        failures.append(f"output ports with a changed cone: {outputs[:8]} (not carried by this script)")

    # The gates to carry: cones of the added registers' data and of the changed ones'
    roots = []
    for name in added + changed:
        roots.append(new.instances[name][1]["D"])
    gates = cone(new, roots)

    # Buffers of the new netlist are not carried: their loads read the buffer's input, and the
    # layout's repair buffers the new nets where their loads need it
    alias = {}
    for gate in sorted(gates):
        master, pins = new.instances[gate]
        if re.match(r"^BUFx", master):
            alias[pins["Y"]] = pins["A"]
    buffers = {gate for gate in gates if re.match(r"^BUFx", new.instances[gate][0])}
    gates -= buffers

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    def layout_name(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    # Boundary nets that the patch reads, given as the layout names them
    def reference(net):
        net = resolve(net)
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"FAIL netlist patch: {net} has no driver in {args.new}")
        if driver[0] == "port":
            return f"port {{{driver[1]}}}"
        if driver[1] in gates:
            return f"new {{{args.prefix}{net}}}"
        if new.sequential(driver[1]):
            if driver[1] not in base.instances and driver[1] not in added:
                raise SystemExit(f"FAIL netlist patch: boundary {driver[1]} is in neither netlist")
            if driver[1] in added:
                return f"new {{{args.prefix}{net}}}"
            return f"pin {{{layout_name(driver[1])}}} {driver[2]}"
        raise SystemExit(f"FAIL netlist patch: {net} is driven from outside the cone by {driver[1]}")

    lines = [f"# Functional patch written by eco/netlist_patch.py from {args.base} and {args.new}; do not edit"]
    new_nets = set()
    for gate in sorted(gates):
        master, pins = new.instances[gate]
        lines.append(f"eco_gate {{{args.prefix}{gate}}} {master}")
        for pin, net in sorted(pins.items()):
            if directions[master][pin] == "OUTPUT":
                new_nets.add(net)
                lines.append(f"eco_connect {{{args.prefix}{gate}}} {pin} new {{{args.prefix}{net}}}")
            else:
                lines.append(f"eco_connect {{{args.prefix}{gate}}} {pin} {reference(net)}")
    for name in added:
        master, pins = new.instances[name]
        clock_driver = new.driver[pins["CLK"]]
        if clock_driver[0] == "port":
            clock = f"port {{{clock_driver[1]}}}"
        elif new.sequential(clock_driver[1]) and clock_driver[1] in base.instances:
            clock = f"pin {{{layout_name(clock_driver[1])}}} {clock_driver[2]}"
        else:
            raise SystemExit(f"FAIL netlist patch: the clock of {name} comes from {clock_driver}, "
                             f"which the layout does not have")
        lines.append(f"eco_register {{{layout_name(name)}}} {master} {{{clock}}} {{{reference(pins['D'])}}} "
                     f"new {{{args.prefix}{pins['QN']}}}")
        new_nets.add(pins["QN"])
    for name in changed:
        master, pins = new.instances[name]
        if new.instances[name][1]["CLK"] and base_sig.net(base.instances[name][1]["CLK"]) != \
                new_sig.net(pins["CLK"]):
            raise SystemExit(f"FAIL netlist patch: the clock of {name} changed, which is not carried")
        lines.append(f"eco_reconnect {{{layout_name(name)}}} D {reference(pins['D'])}")
    Path(args.out).write_text("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for gate in gates:
        masters[new.instances[gate][0]] += 1
    summary = {
        "base_cells": len(base.instances), "new_cells": len(new.instances),
        "registers_added": added, "registers_changed": changed, "registers_removed": removed,
        "outputs_changed": outputs, "gates": len(gates), "buffers_left_out": len(buffers),
        "cells_added": len(gates) + len(added),
        "masters": dict(sorted(masters.items())), "failures": failures,
    }
    Path(args.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"netlist patch: {len(added)} registers added, {len(changed)} changed, {len(removed)} removed, "
          f"{len(outputs)} outputs changed; {len(gates)} gates carried ({len(buffers)} buffers left out), "
          f"{len(gates) + len(added)} cells in all")
    for failure in failures:
        print(f"FAIL netlist patch: {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
