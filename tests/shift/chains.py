#!/usr/bin/env python3
"""Trace the scan chains of a gate-level ppmrx netlist and write the bench's chain parameters."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
MACROS = 12
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of the netlist")
        return self.items[self.index]

    def take(self, value=None):
        item = self.peek()
        if value is not None and item[1] != value:
            raise NetlistError(f"expected '{value}', found '{item[1]}' at token {self.index}")
        self.index += 1
        return item[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    # one bit or a list of bits: name, name[3], constant, {a, b}
    def expression(self):
        kind, value = self.peek()
        if value == ")":
            return []
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return ["const:" + value]
        if kind != "name":
            raise NetlistError(f"unexpected '{value}' in a connection at token {self.index}")
        self.take()
        if self.index < len(self.items) and self.peek()[1] == "[":
            self.take("[")
            high = self.take()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                step = 1 if int(high) >= int(low) else -1
                return [f"{value}[{bit}]" for bit in range(int(high), int(low) - step, -step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return [value]


def read_netlist(path, top):
    with open(path) as handle:
        parser = Parser(handle.read())
    ports = {}
    buses = {}
    instances = {}
    aliases = []
    found = False
    while parser.index < len(parser.items):
        if parser.take() != "module":
            continue
        name = parser.take()
        if name != top:
            parser.skip_to("endmodule")
            continue
        found = True
        parser.skip_to(";")
        while True:
            keyword = parser.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                if parser.peek()[1] == "[":
                    parser.take("[")
                    high = int(parser.take())
                    parser.take(":")
                    low = int(parser.take())
                    parser.take("]")
                    width = (high, low)
                while True:
                    net = parser.take()
                    if keyword != "wire":
                        ports[net] = keyword
                        if width:
                            buses[net] = width
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                left = parser.expression()
                parser.take("=")
                right = parser.expression()
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                aliases.extend(zip(left, right))
            else:
                cell = keyword
                instance = parser.take()
                parser.take("(")
                pins = {}
                while parser.peek()[1] != ")":
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = parser.expression()
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                if instance in instances:
                    raise NetlistError(f"instance {instance} appears twice")
                instances[instance] = (cell, pins)
        break
    if not found:
        raise NetlistError(f"no module {top} in {path}")
    return ports, buses, instances, aliases


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            module = body.group(1)
            for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)",
                                     body.group(2)):
                for pin in re.split(r"\s*,\s*", match.group(2)):
                    directions[module][pin] = match.group(1)
    return directions


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_latch(cell):
    return re.match(r"sg13g2_dl[lh]", cell) is not None


class Design:
    def __init__(self, path, top, directions):
        self.ports, self.buses, self.instances, aliases = read_netlist(path, top)
        self.root = {}
        for left, right in aliases:
            self.root[self.find(left)] = self.find(right)
        self.driver = {}
        missing = set()
        for name, (cell, pins) in self.instances.items():
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, bits in pins.items():
                if directions[cell].get(pin) == "output":
                    for bit in bits:
                        self.driver[self.find(bit)] = (name, pin)
        if missing:
            raise NetlistError("no model for cells " + ", ".join(sorted(missing)))
        self.clock_cache = {}

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def pin(self, instance, pin):
        bits = self.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError(f"{instance} has no single-bit connection on {pin}")
        return self.find(bits[0])

    def port_bit(self, name, bit):
        return self.find(f"{name}[{bit}]" if name in self.buses else name)

    # clock port behind a clock pin, through buffers, inverters and clock gates
    def clock_of(self, net):
        net = self.find(net)
        seen = []
        while net not in self.clock_cache:
            seen.append(net)
            if net in self.ports:
                self.clock_cache[net] = net
                break
            if net not in self.driver:
                self.clock_cache[net] = "undriven"
                break
            instance, _ = self.driver[net]
            cell = self.instances[instance][0]
            if is_buffer(cell) or is_inverter(cell):
                net = self.pin(instance, "A")
            elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
                net = self.pin(instance, "CLK")
            else:
                self.clock_cache[net] = f"{cell} {instance}"
                break
        for item in seen:
            self.clock_cache[item] = self.clock_cache[net]
        return self.clock_cache[net]

    # the TAP's test_mode flop, through buffers
    def is_test_mode(self, net):
        while net in self.driver:
            instance, pin = self.driver[net]
            cell = self.instances[instance][0]
            if not is_buffer(cell):
                return pin == "Q" and instance.startswith("u_tap.test_mode")
            net = self.pin(instance, "A")
        return False

    # walk back from scan_out to scan_in; each element is (instance, kind, detail)
    def trace(self, chain):
        start = self.port_bit("scan_in", chain)
        net = self.port_bit("scan_out", chain)
        elements = []
        inverted = False
        visited = set()
        while net != start:
            if net in visited:
                raise NetlistError(f"chain {chain} loops at net {net}")
            visited.add(net)
            if net not in self.driver:
                raise NetlistError(f"chain {chain} ends at undriven net {net}, not at scan_in[{chain}]")
            instance, pin = self.driver[net]
            cell = self.instances[instance][0]
            if is_scan_flop(cell):
                if pin != "Q":
                    raise NetlistError(f"chain {chain} leaves {instance} on {pin}")
                elements.append((instance, "flop", self.clock_of(self.pin(instance, "CLK"))))
                net = self.pin(instance, "SCD")
            elif is_latch(cell):
                gate = "GATE_N" if "GATE_N" in self.instances[instance][1] else "GATE"
                elements.append((instance, "latch", self.clock_of(self.pin(instance, gate))))
                net = self.pin(instance, "D")
            elif is_buffer(cell):
                net = self.pin(instance, "A")
            elif is_inverter(cell):
                inverted = not inverted
                net = self.pin(instance, "A")
            elif cell.startswith("sg13g2_and2_"):
                inputs = [self.pin(instance, "A"), self.pin(instance, "B")]
                gated = [self.is_test_mode(bit) for bit in inputs]
                if gated.count(True) != 1:
                    raise NetlistError(f"chain {chain} passes through {cell} {instance}, not gated by test_mode")
                net = inputs[gated.index(False)]
            else:
                raise NetlistError(f"chain {chain} passes through {cell} {instance}")
        elements.reverse()
        return elements, inverted


def read_chain_order(path):
    order = defaultdict(list)
    with open(path) as handle:
        line = handle.readline()
        while line.startswith("#"):
            line = handle.readline()
        header = line.rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "flop"]:
            raise NetlistError(f"{path} does not start with the chain order header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise NetlistError(f"{path}:{number}: cannot read '{line.strip()}'")
            order[int(fields[0])].append(fields[2].replace("\\", ""))
    return [order[chain] for chain in range(CHAINS)]


# The SCD of the flop in the middle of the chain is moved to the net ahead of its predecessor,
# which leaves the chain one flop short.
def break_chain(netlist, output, elements):
    flops = [element for element in elements if element[1] == "flop"]
    victim = flops[len(flops) // 2][0]
    skipped = flops[len(flops) // 2 - 1][0]
    with open(netlist) as handle:
        text = handle.read()

    def statement(instance):
        written = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance + " "
        match = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
        if not match:
            raise NetlistError(f"cannot find instance {instance} in the netlist text")
        return match.start(), text.index(";", match.end())

    start, end = statement(skipped)
    source = re.search(r"\.SCD\s*\((.*?)\)\s*[,)]", text[start:end], flags=re.S)
    start, end = statement(victim)
    target = re.search(r"\.SCD\s*\((.*?)\)\s*[,)]", text[start:end], flags=re.S)
    if not source or not target:
        raise NetlistError("cannot find the SCD connections to rewrite")
    text = (text[:start + target.start(1)] + source.group(1) + text[start + target.end(1):])
    with open(output, "w") as handle:
        handle.write(text)
    return victim, skipped


def main():
    options = argparse.ArgumentParser(description=__doc__)
    options.add_argument("netlist")
    options.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    options.add_argument("--chain-order", help="chain order view (chain, position, flop, clock, lockup)")
    options.add_argument("--include", required=True, help="bench parameters to write")
    options.add_argument("--break-copy", help="write a copy of the netlist with one chain cut")
    options.add_argument("--break-chain", type=int, default=5)
    options.add_argument("--top", default="ppmrx")
    args = options.parse_args()

    failures = []
    try:
        design = Design(args.netlist, args.top, read_directions(args.models))
        for port in ("scan_in", "scan_out", "scan_en", "clk", "hclk", "tck"):
            if port not in design.ports:
                raise NetlistError(f"{args.top} has no port {port}")
        flops = sorted(name for name, (cell, _) in design.instances.items() if is_scan_flop(cell))
        macros = sorted(name for name, (cell, _) in design.instances.items() if cell.startswith("RM_IHPSG13_"))
        traces = [design.trace(chain) for chain in range(CHAINS)]
    except (NetlistError, OSError, ValueError) as error:
        print(f"SHIFT FAIL: {args.netlist}: {error}")
        return 2

    print(f"netlist {args.netlist}: {len(design.instances)} instances, {len(flops)} scan flops, {len(macros)} macros")
    if len(macros) != MACROS:
        print(f"SHIFT FAIL: {len(macros)} SRAM macros, {MACROS} expected")
        return 2

    # expected lengths
    if args.chain_order:
        try:
            order = read_chain_order(args.chain_order)
        except (NetlistError, OSError, ValueError) as error:
            print(f"SHIFT FAIL: {error}")
            return 2
        lengths = [len(names) for names in order]
        source = args.chain_order
    else:
        order = None
        lengths = [len(flops) // CHAINS + (chain < len(flops) % CHAINS) for chain in range(CHAINS)]
        source = f"{len(flops)} scan flops over {CHAINS} chains"
    print(f"expected lengths from {source}: {' '.join(map(str, lengths))}")
    if sum(lengths) != len(flops):
        failures.append(f"chain lengths add up to {sum(lengths)}, the netlist has {len(flops)} scan flops")

    # structure of each chain
    on_chain = set()
    for chain, (elements, inverted) in enumerate(traces):
        segments = []
        for instance, kind, clock in elements:
            if kind == "latch":
                segments.append(["lockup", 0])
                continue
            on_chain.add(instance)
            last = segments[-1] if segments else None
            if last and last[0] == clock:
                last[1] += 1
                continue
            if last and last[0] != "lockup":
                failures.append(f"chain {chain} passes from {last[0]} to {clock} without a lockup latch")
            segments.append([clock, 1])
        flop_count = sum(1 for element in elements if element[1] == "flop")
        described = ", ".join("lockup" if clock == "lockup" else f"{count} {clock}" for clock, count in segments)
        print(f"chain {chain}: {flop_count} flops ({described}){', inverted' if inverted else ''}")
        if inverted:
            failures.append(f"chain {chain} inverts")
        if flop_count != lengths[chain]:
            failures.append(f"chain {chain} traces to {flop_count} flops, {lengths[chain]} expected")
        if order:
            names = [instance for instance, kind, _ in elements if kind == "flop"]
            moved = sum(1 for ours, theirs in zip(names, order[chain]) if ours != theirs)
            if moved:
                failures.append(f"chain {chain}: {moved} positions differ from the chain order view")
    off_chain = len(flops) - len(on_chain)
    if off_chain:
        failures.append(f"{off_chain} scan flops are on no chain")

    if args.break_copy:
        try:
            victim, skipped = break_chain(args.netlist, args.break_copy, traces[args.break_chain][0])
        except (NetlistError, OSError) as error:
            print(f"SHIFT FAIL: {error}")
            return 2
        print(f"break: chain {args.break_chain}, SCD of {victim} now bypasses {skipped}")

    with open(args.include, "w") as handle:
        handle.write(f"// Generated by tests/shift/chains.py from {args.netlist}\n")
        handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam int MACRO_COUNT = {len(macros)};\n")
        references = ", ".join(f"dut.\\{name} .A_BIST_EN" for name in reversed(macros))
        handle.write(f"wire [MACRO_COUNT-1:0] macro_bist_enable = {{{references}}};\n")

    for failure in failures:
        print(f"STRUCTURE FAIL: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
