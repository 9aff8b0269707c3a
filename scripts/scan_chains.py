#!/usr/bin/env python3
"""Follows the scan chains of a routed netlist and writes what the scan shift bench expects of each one."""
import argparse
import glob
import math
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:=#]")

BUFFERS = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF[HL]x")
LATCHES = re.compile(r"^D[HL]Lx")
CLOCK_GATES = re.compile(r"^ICGx")
CLOCK_MUXES = re.compile(r"^AO22x")


class ChainError(Exception):
    pass


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb) or (direction, None, None)
        self.port_order = []
        self.instances = {}    # name -> (master, {pin: [bit nets, msb first]})
        self.assigns = []      # (left bits, right bits)
        self.buses = {}        # wire or port name -> (msb, lsb)


def parse_netlist(path):
    tokens = tokens_of(path)
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise ChainError("%s: '%s' where '%s' was expected" % (path, token, expected))
        position += 1
        return token

    def peek():
        return tokens[position]

    def plain(name):
        return name[1:] if name.startswith("\\") else name

    def expression(module):
        # Bits of an expression, most significant first
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if "'" in token:
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            if token.split("'")[1][0] in "bB" and len(digits) == width:
                return ["1'b" + digit for digit in digits]
            value = int(digits, {"h": 16, "d": 10, "o": 8}.get(token.split("'")[1][0].lower(), 2))
            return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
        name = plain(token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            take("]")
            return ["%s[%d]" % (name, high)]
        if name in module.buses:
            high, low = module.buses[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(plain(take()))
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                token = take()
                if token != ",":
                    module.port_order.append(plain(token))
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire", "reg"):
                high = low = None
                if peek() == "[":
                    take("[")
                    high = int(take())
                    take(":")
                    low = int(take())
                    take("]")
                while True:
                    name = plain(take())
                    if high is not None:
                        module.buses[name] = (high, low)
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = (keyword, high, low)
                    if take() == ";":
                        break
            elif keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                master = plain(keyword)
                if peek() == "#":
                    depth = 0
                    while True:
                        token = take()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                name = plain(take())
                take("(")
                pins = {}
                while peek() != ")":
                    if take() == ",":
                        continue
                    pin = plain(take())
                    take("(")
                    pins[pin] = [] if peek() == ")" else expression(module)
                    take(")")
                take(")")
                take(";")
                module.instances[name] = (master, pins)
        take("endmodule")
    return modules


def cell_directions(model_folder):
    directions = {}
    for path in glob.glob(model_folder + "/*_RVT_*.v"):
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    pins[name.strip()] = kind
            directions[match.group(1)] = pins
    return directions


def rvt_twin(master):
    return re.sub(r"_(L|SL)$", "_R", master)


class Netlist:
    """Connectivity of one module: every net's driver and loads, with assigns merged into their nets."""

    def __init__(self, module, directions, blocks):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.drivers = {}
        self.loads = {}
        self.pins = {}
        for name, (kind, high, low) in module.ports.items():
            for bit in self.port_bits(name):
                net = self.find(bit)
                if kind == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for name, (master, pins) in module.instances.items():
            self.pins[name] = {}
            if master in blocks:
                for pin, nets in pins.items():
                    if pin not in blocks[master].ports:
                        raise ChainError("%s has no port %s" % (master, pin))
                    kind, high, low = blocks[master].ports[pin]
                    bits = block_port_bits(pin, high, low)
                    if len(bits) != len(nets):
                        raise ChainError("%s/%s has %d bits, not %d" % (name, pin, len(nets), len(bits)))
                    for bit, net in zip(bits, nets):
                        self.connect(name, bit, kind, net)
                continue
            kinds = directions.get(rvt_twin(master))
            for pin, nets in pins.items():
                if len(nets) != 1:
                    continue
                kind = kinds.get(pin) if kinds else None
                self.connect(name, pin, kind, nets[0])

    def port_bits(self, name):
        kind, high, low = self.module.ports[name]
        return block_port_bits(name, high, low)

    def union(self, a, b):
        self.parent[self.find(a)] = self.find(b)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def connect(self, instance, pin, kind, net):
        net = self.find(net)
        self.pins[instance][pin] = net
        if kind == "output":
            self.drivers[net] = (instance, pin)
        elif kind == "input":
            self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        return self.pins[instance].get(pin)


def block_port_bits(name, high, low):
    if high is None:
        return [name]
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


class Chains:
    """Chain elements of a level, in order, each with the edge or phase that moves a bit through it."""

    def __init__(self, netlist, blocks, shift_clocks, block_chains=None):
        self.netlist = netlist
        self.blocks = blocks
        self.shift_clocks = shift_clocks
        self.block_chains = block_chains or {}
        self.clock_cache = {}

    def clock_of(self, net, seen=()):
        # Shift clock port above a clock pin, and whether it arrives inverted
        if net in self.clock_cache:
            return self.clock_cache[net]
        if net is None or net in seen:
            raise ChainError("clock loop or open clock at %s" % net)
        driver = self.netlist.drivers.get(net)
        if driver is None:
            raise ChainError("nothing drives clock net %s" % net)
        instance, pin = driver
        if instance == "port":
            if pin not in self.shift_clocks:
                raise ChainError("clock net %s comes from port %s, not a shift clock" % (net, pin))
            result = (pin, False)
        else:
            master = self.netlist.master(instance)
            seen = seen + (net,)
            if BUFFERS.match(master):
                result = self.clock_of(self.netlist.net(instance, "A"), seen)
            elif INVERTERS.match(master):
                port, inverted = self.clock_of(self.netlist.net(instance, "A"), seen)
                result = (port, not inverted)
            elif CLOCK_GATES.match(master):
                result = self.clock_of(self.netlist.net(instance, "CLK"), seen)
            elif CLOCK_MUXES.match(master):
                # In shift the select is 1, so exactly one input of the mux leads to a shift clock
                found = []
                for pin_name in ("A1", "A2", "B1", "B2"):
                    try:
                        found.append(self.clock_of(self.netlist.net(instance, pin_name), seen))
                    except ChainError:
                        pass
                if len(found) != 1:
                    raise ChainError("clock mux %s passes %d shift clocks" % (instance, len(found)))
                result = found[0]
            else:
                raise ChainError("clock net %s is driven by %s (%s)" % (net, instance, master))
        self.clock_cache[net] = result
        return result

    def next_elements(self, net):
        # Chain elements that a net reaches through buffers and inverters, each with the inversion on the way
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inverted))
                    continue
                master = self.netlist.master(instance)
                if master in self.blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", (instance, pin), inverted))
                elif SCAN_FLOPS.match(master):
                    if pin == "SI":
                        found.append(("flop", instance, inverted))
                elif LATCHES.match(master):
                    if pin == "D":
                        found.append(("latch", instance, inverted))
                elif BUFFERS.match(master) and pin == "A":
                    queue.append((self.netlist.net(instance, "Y"), inverted))
                elif INVERTERS.match(master) and pin == "A":
                    queue.append((self.netlist.net(instance, "Y"), not inverted))
        return found

    def follow(self, bit):
        """Elements of the chain from scan_in[bit] to scan_out[bit]: (kind, name, clock port, phase)."""
        elements = []
        inverted = False
        net = self.netlist.find("scan_in[%d]" % bit)
        where = "scan_in[%d]" % bit
        seen = set()
        while True:
            found = self.next_elements(net)
            if len(found) != 1:
                kind = "forks" if found else "breaks"
                raise ChainError("chain %d %s after %s" % (bit, kind, where))
            kind, item, on_the_way = found[0]
            inverted ^= on_the_way
            if kind == "port":
                if item != "scan_out[%d]" % bit:
                    raise ChainError("chain %d ends on %s" % (bit, item))
                return elements, inverted
            if item in seen:
                raise ChainError("chain %d meets %s twice" % (bit, item))
            seen.add(item)
            if kind == "block":
                instance, pin = item
                inner = self.block_chains[self.netlist.master(instance)][pin]
                for inner_kind, name, port, phase in inner["elements"]:
                    lane_port = self.netlist.net(instance, port)
                    top_port, top_inverted = self.clock_of(lane_port)
                    elements.append((inner_kind, instance + "/" + name, top_port, phase ^ top_inverted))
                inverted ^= inner["inverts"]
                net = self.netlist.net(instance, pin.replace("scan_in", "scan_out"))
                where = instance + "/" + pin.replace("scan_in", "scan_out")
                continue
            master = self.netlist.master(item)
            port, clock_inverted = self.clock_of(self.netlist.net(item, "CLK"))
            if kind == "flop":
                # Phase 0 moves on the rising edge of the shift clock, 1 on the falling edge
                phase = (master.startswith("SDFL")) ^ clock_inverted
                inverted ^= True
                net = self.netlist.net(item, "QN")
            else:
                # Phase 0 opens on the falling edge, as a DLL on a plain clock does
                phase = (master.startswith("DHL")) ^ clock_inverted
                net = self.netlist.net(item, "Q")
            elements.append((kind, item, port, phase))
            where = item


def shift_cycles(elements):
    """Shift cycles from a bit driven on scan_in to its sample on scan_out.

    Time runs in half periods: the shift clock rises at even ticks and falls at odd ones. The bench drives scan_in
    at tick 0.4 and samples scan_out at tick 2n + 1.8 of cycle n. A flop takes a bit at the first edge of its own
    after the bit arrives. A latch passes a bit at once while open, and otherwise when it next opens.
    """
    arrival = 0.4
    for kind, name, port, phase in elements:
        if kind == "flop":
            arrival = math.floor(arrival) + 1
            if arrival % 2 != phase:
                arrival += 1
        else:
            opening = 1 - phase
            if math.floor(arrival) % 2 != opening:
                arrival = math.floor(arrival) + 1
    return int(math.floor((arrival - 1.8) / 2)) + 1


def wrappers(masters, directions):
    lines = []
    for master in sorted(masters):
        if rvt_twin(master) == master:
            continue
        pins = directions[rvt_twin(master)]
        lines.append("module %s (%s);" % (master, ", ".join(pins)))
        lines += ["    %s %s;" % (kind, pin) for pin, kind in pins.items()]
        lines.append("    %s twin (%s);" % (rvt_twin(master), ", ".join(".%s(%s)" % (pin, pin) for pin in pins)))
        lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bench_include(module, chains, shift_clocks):
    # Shift clocks take the scan clock, scan_en and scan_mode are 1 and resets are held off. Every other input is
    # 0, which stops the functional clocks behind their muxes.
    width = len(block_port_bits("scan_in", *module.ports["scan_in"][1:]))
    lines = ["localparam int SCAN_PORTS = %d;" % width,
             "localparam int CHAINS = %d;" % len(chains),
             "localparam int CHAIN_BIT [CHAINS] = '{%s};" % ", ".join(str(bit) for bit, _, _, _ in chains),
             "localparam int CHAIN_CYCLES [CHAINS] = '{%s};" % ", ".join(str(cycles) for _, cycles, _, _ in chains),
             "localparam bit CHAIN_INVERTS [CHAINS] = '{%s};" % ", ".join(
                 "1'b%d" % inverts for _, _, inverts, _ in chains),
             "localparam int LONGEST = %d;" % max(cycles for _, cycles, _, _ in chains),
             "",
             "`define SCAN_DUT \\"]
    connections = []
    for port in module.port_order:
        kind = module.ports[port][0]
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif kind != "input":
            value = ""
        elif port in shift_clocks:
            value = "scan_clk"
        elif port in ("scan_en", "scan_mode") or port.endswith("rst_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append("        .%s(%s)" % (port, value))
    lines.append("    %s dut ( \\" % module.name)
    lines.append(", \\\n".join(connections) + " \\")
    lines.append("    );")
    return "\n".join(lines) + "\n"


def level_chains(module, directions, blocks, shift_clocks, block_chains=None):
    netlist = Netlist(module, directions, blocks)
    chains = Chains(netlist, blocks, shift_clocks, block_chains)
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise ChainError("%s has no scan_in or scan_out port" % module.name)
    width = len(block_port_bits("scan_in", *module.ports["scan_in"][1:]))
    found = {}
    failures = []
    for bit in range(width):
        try:
            elements, inverts = chains.follow(bit)
            found["scan_in[%d]" % bit] = {"elements": elements, "inverts": inverts}
        except ChainError as error:
            failures.append(str(error))
    return found, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="NETLIST:MODULE of a hardened block")
    parser.add_argument("--shift-clocks", default="scan_clk")
    parser.add_argument("--block-shift-clocks", default="scan_clk,core_clk")
    parser.add_argument("--models", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    directions = cell_directions(arguments.models)
    if not directions:
        sys.exit("scan chains: no cell models in %s" % arguments.models)

    masters = set()
    block_modules = {}
    block_chains = {}
    report = []
    try:
        for entry in arguments.block:
            path, name = entry.split(":")
            modules = parse_netlist(path)
            if name not in modules:
                raise ChainError("no module %s in %s" % (name, path))
            block_modules[name] = modules[name]
            masters |= {master for master, _ in modules[name].instances.values()}
            found, failures = level_chains(modules[name], directions, {}, arguments.block_shift_clocks.split(","))
            if failures:
                raise ChainError("%s: %s" % (name, "; ".join(failures)))
            block_chains[name] = found
        modules = parse_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise ChainError("no module %s in %s" % (arguments.top, arguments.netlist))
        top = modules[arguments.top]
        masters |= {master for master, _ in top.instances.values()}
        found, failures = level_chains(top, directions, block_modules, arguments.shift_clocks.split(","),
                                       block_chains)
    except ChainError as error:
        print("SCAN CHAINS FAIL: %s" % error)
        sys.exit(1)
    if failures:
        for failure in failures:
            print("SCAN CHAINS FAIL: %s" % failure)
        sys.exit(1)

    chains = []
    report.append("%-6s %7s %8s %8s %7s  %s" % ("chain", "flops", "latches", "inverts", "cycles", "first .. last"))
    for pin in sorted(found, key=lambda name: int(name[8:-1])):
        bit = int(pin[8:-1])
        elements = found[pin]["elements"]
        flops = [name for kind, name, _, _ in elements if kind == "flop"]
        latches = len(elements) - len(flops)
        cycles = shift_cycles(elements)
        inverts = int(found[pin]["inverts"])
        chains.append((bit, cycles, inverts, len(flops)))
        report.append("%-6d %7d %8d %8s %7d  %s .. %s" % (bit, len(flops), latches, "yes" if inverts else "no", cycles,
                                                          flops[0] if flops else "-", flops[-1] if flops else "-"))
    if not chains:
        print("SCAN CHAINS FAIL: no chains in %s" % arguments.netlist)
        sys.exit(1)

    # Spare flops have their clock and scan input tied and their output open, so no chain reaches them; they are
    # counted by name for the report, and the spare check verifies their pins
    spare = re.compile(r"spare_g\d+_dff_\d+$")
    spares = {arguments.top: sorted(name for name in top.instances if spare.match(name))}
    for name, module in block_modules.items():
        spares[name] = sorted(instance for instance in module.instances if spare.match(instance))
    for level, names in spares.items():
        report.append("%s: %d spare flops (spare_g*_dff_*) left out, unclocked and on no chain" % (level, len(names)))

    unknown = sorted(master for master in masters
                     if master not in block_modules and rvt_twin(master) not in directions
                     and not master.startswith("fakeram"))
    if unknown:
        print("SCAN CHAINS FAIL: no cell model for %s" % ", ".join(unknown[:5]))
        sys.exit(1)
    open(arguments.cells, "w").write(wrappers({m for m in masters if rvt_twin(m) in directions}, directions))
    open(arguments.include, "w").write(bench_include(top, chains, arguments.shift_clocks.split(",")))
    open(arguments.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
