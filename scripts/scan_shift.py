#!/usr/bin/env python3
"""Scan chains of a placed netlist, traced for the shift simulation."""

import argparse
import os
import pathlib
import re
import sys

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")
TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S))", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
SI_CONNECTION = re.compile(r"\.SI\s*\([^()]*\)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped[1:], match.start(1)))
        elif word is not None:
            tokens.append(("id", word, match.start(2)))
        elif number is not None:
            tokens.append(("num", number, match.start(3)))
        elif other is not None:
            tokens.append(("op", other, match.start(4)))
    return tokens


def blank_comments(text):
    return COMMENT.sub(lambda match: re.sub(r"[^\n]", " ", match.group(0)), text)


def constant_bits(literal):
    size, _, value = literal.partition("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [("const", bit) for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        kind, value, offset = self.tokens[self.position]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected '{expected}' at offset {offset}, found '{value}'")
        self.position += 1
        return value

    def offset(self):
        return self.tokens[self.position][2]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_bounds(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value, _ = self.tokens[self.position]
        self.position += 1
        if kind == "num":
            return constant_bits(value if "'" in value else f"32'd{value}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(value, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(value, high)]
        if value in module.ranges:
            msb, lsb = module.ranges[value]
            step = -1 if msb >= lsb else 1
            return [(value, index) for index in range(msb, lsb + step, step)]
        return [(value, None)]

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            start = self.offset()
            if word in ("input", "output", "inout", "wire"):
                self.take()
                bounds = self.range_bounds() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if word != "wire":
                        module.directions[name] = word
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if self.take() == ";":
                        break
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns.append((target, source))
            else:
                cell = self.take()
                if self.peek() == "#":
                    raise SyntaxError(f"parameters of {cell} at offset {start} are not read")
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(cell, name, pins, (start, self.tokens[self.position - 1][2] + 1)))


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    parser = Parser(tokenize(blank_comments(text)))
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.skip_statement()
    return text, modules


def cell_outputs(model_files):
    """Output pins of every kit cell, by cell name without its flavor."""
    outputs = {}
    for path in model_files:
        text = blank_comments(pathlib.Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            name = KIT_SUFFIX.sub("", match.group(1))
            pins = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+reg)?([^;]*);", match.group(3)):
                pins.update(word for word in re.findall(r"[A-Za-z_]\w*", declaration.group(1)) if word != "reg")
            outputs[name] = pins
    return outputs


def bit_of(pin_bits, module, port, index):
    msb, lsb = module.ranges.get(port, (0, 0))
    position = msb - index if msb >= lsb else index - msb
    return pin_bits[position]


def kit_kind(cell):
    base = KIT_SUFFIX.sub("", cell)
    if base.startswith("SDF"):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    return None


class Tracer:
    """Chains of one module, traced back from each scan output."""

    def __init__(self, module, modules, outputs, chains_of, scan_in, scan_out):
        self.module = module
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.drivers = {}
        self.chains_of = chains_of
        for instance in module.instances:
            if KIT_SUFFIX.search(instance.cell):
                pins = outputs.get(KIT_SUFFIX.sub("", instance.cell))
                if pins is None:
                    raise ValueError(f"no model of the cell {instance.cell}")
                for pin, bits in instance.pins.items():
                    if pin in pins and bits:
                        self.drivers[bits[0]] = (instance, pin, None)
            elif instance.cell in modules:
                child = modules[instance.cell]
                for pin, bits in instance.pins.items():
                    if child.directions.get(pin) == "output":
                        msb, lsb = child.ranges.get(pin, (0, 0))
                        step = -1 if msb >= lsb else 1
                        for index, bit in zip(range(msb, lsb + step, step), bits):
                            self.drivers[bit] = (instance, pin, index)
        for target, source in module.assigns:
            for bit, driver in zip(target, source):
                self.drivers[bit] = ("assign", driver, None)

    def trace(self, chain):
        """Length, inversion and flops of a chain, from its output port back to its input port."""
        port = self.module.directions
        bit = bit_of(self.expand(self.scan_out), self.module, self.scan_out, chain)
        length = 0
        inversion = 0
        flops = []
        seen = set()
        while True:
            if bit == (self.scan_in, chain):
                flops.reverse()
                return length, inversion, flops
            if bit[0] == self.scan_in or (bit[0] in port and port[bit[0]] == "input"):
                raise ValueError(f"chain {chain} starts at the port {net_name(bit)}")
            if bit in seen:
                raise ValueError(f"chain {chain} loops at the net {net_name(bit)}")
            seen.add(bit)
            driver = self.drivers.get(bit)
            if driver is None:
                raise ValueError(f"chain {chain} is cut: nothing drives the net {net_name(bit)}")
            source, pin, index = driver
            if source == "assign":
                bit = pin
                continue
            kind = kit_kind(source.cell) if KIT_SUFFIX.search(source.cell) else "partition"
            if kind == "flop" and pin == "QN":
                length += 1
                inversion ^= 1
                flops.append(("", source.name))
                bit = self.single(source, "SI", chain)
            elif kind == "buffer":
                bit = self.single(source, "A", chain)
            elif kind == "inverter":
                inversion ^= 1
                bit = self.single(source, "A", chain)
            elif kind == "partition" and pin == self.scan_out and (source.cell, index) in self.chains_of:
                inner_length, inner_inversion, inner_flops = self.chains_of[(source.cell, index)]
                length += inner_length
                inversion ^= inner_inversion
                flops.extend((source.name, name) for _, name in reversed(inner_flops))
                bit = bit_of(source.pins[self.scan_in], self.modules[source.cell], self.scan_in, index)
            else:
                raise ValueError(f"chain {chain} passes through {source.name} ({source.cell}) pin {pin}")

    def single(self, instance, pin, chain):
        bits = instance.pins.get(pin)
        if not bits:
            raise ValueError(f"chain {chain} is cut: {instance.name} pin {pin} is open")
        if bits[0][0] == "const":
            raise ValueError(f"chain {chain} is cut: {instance.name} pin {pin} is tied to {bits[0][1]}")
        return bits[0]

    def expand(self, port):
        msb, lsb = self.module.ranges.get(port, (0, 0))
        step = -1 if msb >= lsb else 1
        return [(port, index) for index in range(msb, lsb + step, step)]

    def scan_flops(self):
        return [instance.name for instance in self.module.instances if kit_kind(instance.cell) == "flop"]


def net_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def trace_level(modules, top, outputs, chains_of, scan_in, scan_out):
    module = modules[top]
    tracer = Tracer(module, modules, outputs, chains_of, scan_in, scan_out)
    msb, lsb = module.ranges[scan_out]
    table = {}
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        table[chain] = tracer.trace(chain)
    on_chains = {name for _, _, flops in table.values() for owner, name in flops if not owner}
    outside = [name for name in tracer.scan_flops() if name not in on_chains]
    return table, outside


def flop_name(flop):
    owner, name = flop
    return f"{owner}/{name}" if owner else name


def summary(top, table):
    lengths = sorted(length for length, _, _ in table.values())
    counts = ", ".join(f"{length} x{lengths.count(length)}" for length in sorted(set(lengths)))
    return f"{top}: {len(table)} chains, {sum(lengths)} flops, lengths {counts}"


def kit_flavor_to_models(text):
    """The kit's models come in one flavor only, and the flavors differ only in timing."""
    return re.sub(r"(_ASAP7_75t_)(?:SL|L)\b", r"\1R", text)


def cut_link(text, instance):
    start, end = instance.span
    statement = text[start:end]
    cut, count = SI_CONNECTION.subn(".SI(1'b0)", statement)
    if count != 1:
        raise ValueError(f"no single SI connection on {instance.name}")
    return text[:start] + cut + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a hardened partition that the level instantiates")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--cut", type=int, help="chain of the level whose middle link is cut in the copy")
    parser.add_argument("--out", required=True, help="folder of the chain table and the netlist copies")
    args = parser.parse_args()

    outputs = cell_outputs(args.models)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Partitions first, so that the level can walk through their chains
    chains_of = {}
    copies = []
    partitions = {}
    for path in args.partition:
        text, modules = read_netlist(path)
        partitions.update(modules)
        for name, module in modules.items():
            if args.scan_out not in module.ranges:
                continue
            table, outside = trace_level(modules, name, outputs, {}, args.scan_in, args.scan_out)
            if outside:
                raise SystemExit(f"{len(outside)} scan flops of {name} are on no chain, such as {outside[:3]}")
            print(summary(name, table))
            for chain, entry in table.items():
                chains_of[(name, chain)] = entry
        copy = out / f"{pathlib.Path(path).stem}.partition.v"
        copy.write_text(kit_flavor_to_models(text))
        copies.append(copy)

    text, modules = read_netlist(args.netlist)
    modules = {**partitions, **modules}
    table, outside = trace_level(modules, args.top, outputs, chains_of, args.scan_in, args.scan_out)
    if outside:
        raise SystemExit(f"{len(outside)} scan flops of {args.top} are on no chain, such as {outside[:3]}")

    with open(out / "chains.txt", "w") as report:
        report.write("chain length inversion first last\n")
        for chain, (length, inversion, flops) in table.items():
            report.write(f"{chain} {length} {inversion} {flop_name(flops[0])} {flop_name(flops[-1])}\n")
    with open(out / "chains.hex", "w") as memory:
        for chain, (length, inversion, _) in table.items():
            memory.write(f"{inversion << 16 | length:05x}\n")
    print(summary(args.top, table))

    # The expected table stays that of the whole netlist, so the cut copy must fail in simulation
    if args.cut is not None:
        local = [name for owner, name in table[args.cut][2] if not owner]
        if not local:
            raise SystemExit(f"chain {args.cut} has no flop of {args.top} to cut")
        victim = local[len(local) // 2]
        instance = next(instance for instance in modules[args.top].instances if instance.name == victim)
        text = cut_link(text, instance)
        print(f"cut: the scan input of {victim} on chain {args.cut} is tied low")

    level = out / f"{pathlib.Path(args.netlist).stem}.level.v"
    level.write_text(kit_flavor_to_models(text))
    with open(out / "netlists.f", "w") as listing:
        for path in copies + [level]:
            listing.write(f"{os.path.abspath(path)}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, SyntaxError) as error:
        sys.exit(f"scan: {error}")
