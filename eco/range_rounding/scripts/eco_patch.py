#!/usr/bin/env python3
"""Netlist patch of the range rounding ECO.

Compares the released top's routed netlist with the synthesis of the patched RTL and writes the cells and
connections that turn the first into the second, as commands for the layout ECO. New registers get the fan-in
that synthesis gave them, less every gate whose function the released netlist already has. Registers whose next
state became the old one plus a new register's bit get an incrementer on their old inputs: bit i is XORed with
the carry-in ANDed with the propagate signals of bits below it, taken from the earliest released nets that serve.
The patched netlist is simulated against the synthesis before anything is written.

usage: eco_patch.py RELEASED_NETLIST PATCHED_NETLIST LIBERTY_DIR OUTPUT_TCL
"""

import glob
import gzip
import random
import re
import sys

TOP = "tpf_top"
FLAVOUR = "_ASAP7_75t_L"
FAST = "_ASAP7_75t_SL"
RANDOM_PATTERNS = 4096
SMALL_CONE = 12
CELL_PREFIX = "range_rounding_"


# Liberty functions of the output pins, by cell
def read_functions(liberty_dir):
    functions = {}
    for path in sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_*_SS_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            body = text[match.end():end]
            pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', body))
            outputs = {}
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin.start():pin_end]
                function = re.search(r'function\s*:\s*"([^"]+)"', pin_body)
                if function and re.search(r"direction\s*:\s*output", pin_body):
                    expression = function.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                    expression = re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)
                    outputs[pin.group(1)] = compile(expression, match.group(1), "eval")
            functions[match.group(1)] = outputs
    return functions


class Netlist:
    """The top module of a flat or lightly hierarchical gate netlist."""

    def __init__(self, path, functions):
        with open(path) as handle:
            text = handle.read()
        body = re.search(r"\bmodule\s+" + TOP + r"\s*\(.*?\bendmodule", text, re.S).group(0)
        self.functions = functions
        self.cells = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w[\w$]*)\s*\((.*?)\);", body, re.M | re.S):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                else:
                    pins[pin] = net
            self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in self.outputs(master):
                    self.driver[net.lstrip("\\")] = (name, pin)

    def outputs(self, master):
        if self.is_register_master(master):
            return ("QN", "Q")
        return self.functions.get(master, {}).keys()

    @staticmethod
    def is_register_master(master):
        return master.startswith(("DFF", "SDF", "DLL", "ICG", "fakeram", "tpf_"))

    def pin_net(self, cell, pin):
        return self.cells[cell][1][pin].lstrip("\\")

    def registers(self):
        return {name for name, (master, _) in self.cells.items()
                if master.startswith(("DFF", "SDF"))}

    def cone(self, nets):
        """Gates behind the nets, up to registers, and the registers reached."""
        gates, leaves, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            cell = self.driver[net][0]
            master, pins = self.cells[cell]
            if self.is_register_master(master):
                leaves.add(cell)
                continue
            if cell in gates:
                continue
            gates.add(cell)
            stack.extend(value.lstrip("\\") for pin, value in pins.items() if pin not in self.outputs(master))
        return gates, leaves

    def closed_nets(self, inputs):
        """Gate outputs that depend on the given nets alone."""
        loads = {}
        for cell, (master, pins) in self.cells.items():
            if self.is_register_master(master):
                continue
            for pin, net in pins.items():
                if pin not in self.outputs(master):
                    loads.setdefault(net.lstrip("\\"), []).append(cell)
        closed, stack = set(inputs), list(inputs)
        while stack:
            net = stack.pop()
            for cell in loads.get(net, []):
                master, pins = self.cells[cell]
                ins = [value.lstrip("\\") for pin, value in pins.items() if pin not in self.outputs(master)]
                if all(value in closed or value in ("1'b0", "1'b1") for value in ins):
                    for pin, value in pins.items():
                        value = value.lstrip("\\")
                        if pin in self.outputs(master) and value not in closed:
                            closed.add(value)
                            stack.append(value)
        return sorted(closed - set(inputs))

    def evaluate(self, nets, inputs, mask):
        """Values of nets, as bit-parallel integers, from the values of register outputs."""
        values = dict(inputs)

        def value(net):
            if net in values:
                return values[net]
            if net == "1'b0":
                return 0
            if net == "1'b1":
                return mask
            cell, pin = self.driver[net]
            master, pins = self.cells[cell]
            if self.is_register_master(master):
                raise KeyError(f"register output {net} of {cell} has no value")
            arguments = {name: value(other.lstrip("\\")) for name, other in pins.items()
                         if name not in self.outputs(master)}
            result = eval(self.functions[master][pin], {}, {"v": arguments}) & mask
            values[net] = result
            return result

        sys.setrecursionlimit(100000)
        for net in nets:
            value(net)
        return values


def register_inputs(netlist, registers, stored):
    """Register output values from stored values; the scan and plain flops drive QN."""
    inputs = {}
    for register in registers:
        master, pins = netlist.cells[register]
        inputs[pins["QN"].lstrip("\\")] = ~stored[register] & MASK[0]
    return inputs


MASK = [0]


def odb_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


class Patch:
    def __init__(self):
        self.lines = []
        self.count = 0
        self.cells = 0

    def net(self):
        self.count += 1
        name = f"{CELL_PREFIX}net_{self.count}"
        self.lines.append(f"eco_net {name}")
        return name

    def cell(self, master, inputs, name=None):
        """A new gate on new nets; inputs map pin to net, and the output net is returned."""
        self.cells += 1
        name = name or f"{CELL_PREFIX}{self.cells}"
        output = self.net()
        self.lines.append(f"eco_cell {name} {master}")
        for pin, net in inputs.items():
            self.lines.append(f"eco_connect {name} {pin} {{{net}}}")
        self.lines.append(f"eco_connect {name} Y {output}")
        return output


def main():
    released_path, patched_path, liberty_dir, output_path = sys.argv[1:5]
    functions = read_functions(liberty_dir)
    released = Netlist(released_path, functions)
    patched = Netlist(patched_path, functions)
    random.seed(2026)

    # New registers, by name
    new_registers = sorted(patched.registers() - released.registers())
    print(f"new registers: {new_registers}")
    if not new_registers:
        sys.exit("no new register")
    patch = Patch()
    mapped = {}
    added = []

    for register in new_registers:
        gates, leaves = patched.cone([patched.pin_net(register, "D")])
        missing = [leaf for leaf in leaves if leaf not in released.cells]
        if missing or len(leaves) > 20:
            sys.exit(f"{register}: fan-in not comparable ({len(leaves)} registers, missing {missing})")
        patterns = 1 << len(leaves)
        MASK[0] = (1 << patterns) - 1
        ordered = sorted(leaves)
        stored = {}
        for index, leaf in enumerate(ordered):
            bits = 0
            for pattern in range(patterns):
                if (pattern >> index) & 1:
                    bits |= 1 << pattern
            stored[leaf] = bits

        # Released nets that depend on these registers alone
        released_inputs = register_inputs(released, ordered, stored)
        support_nets = released.closed_nets(set(released_inputs))
        released_values = released.evaluate(support_nets, released_inputs, MASK[0])
        known = {}
        for net, value in released_values.items():
            known.setdefault(value, net)

        patched_inputs = register_inputs(patched, ordered, stored)
        patched_values = patched.evaluate([patched.pin_net(register, "D")], patched_inputs, MASK[0])
        for leaf in ordered:
            mapped[patched.pin_net(leaf, "QN")] = released.pin_net(leaf, "QN")

        # Copy the gates whose function is new, depth first
        def build(net):
            if net in mapped:
                return mapped[net]
            value = patched_values[net]
            if value in known:
                mapped[net] = known[value]
                return mapped[net]
            if ~value & MASK[0] in known:
                mapped[net] = patch.cell(f"INVx1{FLAVOUR}", {"A": known[~value & MASK[0]]})
                return mapped[net]
            cell, pin = patched.driver[net]
            master, pins = patched.cells[cell]
            inputs = {name: build(other.lstrip("\\")) for name, other in pins.items() if name != pin}
            mapped[net] = patch.cell(master, inputs)
            return mapped[net]

        data = build(patched.pin_net(register, "D"))
        flop = odb_name(register)
        patch.lines.append(f"eco_cell {{{flop}}} SDFHx1{FLAVOUR}")
        patch.lines.append(f"eco_connect {{{flop}}} D {data}")
        output = patch.net()
        patch.lines.append(f"eco_connect {{{flop}}} QN {output}")
        mapped[patched.pin_net(register, "QN")] = output
        added.append((register, output))
        print(f"{register}: {len(gates)} gates in synthesis, {patch.cells} new gates")

    # Registers whose fan-in now reaches a new register
    changed = sorted(register for register in patched.registers() & released.registers()
                     if set(name for name, _ in added) & patched.cone([patched.pin_net(register, "D")])[1])
    print(f"changed registers: {len(changed)}")
    match = [re.match(r"(.*)\[(\d+)\](.*)$", name) for name in changed]
    if not all(match) or len({(m.group(1), m.group(3)) for m in match}) != 1 or len(added) != 1:
        sys.exit("changed registers are not one word behind one new register")
    word = sorted(changed, key=lambda name: int(re.match(r".*\[(\d+)\]", name).group(1)))
    width = len(word)
    carry_register, carry_output = added[0]

    # The flops drive QN alone
    carry_net = patch.cell(f"INVx1{FLAVOUR}", {"A": carry_output})

    # Random and carry-heavy patterns over the old fan-in of the word
    _, old_leaves = released.cone([released.pin_net(bit, "D") for bit in word])
    _, new_leaves = patched.cone([patched.pin_net(bit, "D") for bit in word])
    if new_leaves - old_leaves != {carry_register}:
        sys.exit("the word gained more than the new register")
    old_leaves = sorted(old_leaves)
    count = RANDOM_PATTERNS
    MASK[0] = (1 << count) - 1
    stored = {leaf: random.getrandbits(count) for leaf in old_leaves + [carry_register]}
    word_nets = [released.pin_net(bit, "D") for bit in word]

    def old_word(stored):
        return released.evaluate(word_nets, register_inputs(released, old_leaves, stored), MASK[0])

    # Carry-heavy patterns: in half of them, stored bits are flipped at random, and a flip is kept where it does
    # not shorten the run of ones at the bottom of the old word, until the run reaches a length drawn for each
    # pattern. The word is a sum of its fan-in, so such a walk gets there in a few hundred flips.
    def low_ones(values):
        runs, run = [], MASK[0]
        for net in word_nets:
            run &= values[net]
            runs.append(run)
        return runs

    walking = (1 << (count // 2)) - 1
    target_masks = [0] * (width + 1)
    for index in range(count):
        target_masks[random.randint(1, width)] |= 1 << index
    runs = low_ones(old_word(stored))
    for _ in range(6000):
        done = 0
        for length in range(1, width + 1):
            done |= target_masks[length] & runs[length - 1]
        active = walking & ~done
        if not active:
            break
        flips = {leaf: 0 for leaf in old_leaves}
        for index in range(count // 2):
            if (active >> index) & 1:
                flips[random.choice(old_leaves)] |= 1 << index
        trial = {leaf: stored[leaf] ^ flips[leaf] for leaf in old_leaves}
        trial_runs = low_ones(old_word(trial))
        keep = MASK[0]
        for old_run, new_run in zip(runs, trial_runs):
            keep &= ~old_run | new_run
        keep = (keep | random.getrandbits(count) & random.getrandbits(count) & random.getrandbits(count)) & active
        for leaf in old_leaves:
            stored[leaf] ^= flips[leaf] & keep
        runs = low_ones(old_word(stored))
    values = old_word(stored)
    sums = [sum(((values[net] >> index) & 1) << position for position, net in enumerate(word_nets))
            for index in range(count)]
    carries = [(stored[carry_register] >> index) & 1 for index in range(count)]

    # The synthesis of the patched RTL must be the old word plus the carry
    patched_values = patched.evaluate([patched.pin_net(bit, "D") for bit in word],
                                      register_inputs(patched, old_leaves + [carry_register], stored), MASK[0])
    for index in range(count):
        new = sum(((patched_values[patched.pin_net(bit, "D")] >> index) & 1) << position
                  for position, bit in enumerate(word))
        if new != (sums[index] + carries[index]) % (1 << width):
            sys.exit(f"pattern {index}: synthesis gives {new:#x}, not {sums[index]:#x} + {carries[index]}")
    long_runs = sum(1 for value in sums if (value + 1) % (1 << 12) == 0)
    print(f"patterns: {count}, {long_runs} with twelve or more low ones")

    # Propagate of each bit: the released net of fewest gates that, with the bits below all ones, is one exactly
    # when this bit is
    gates_behind = {}
    all_nets = set()
    for bit in word:
        gates, _ = released.cone([released.pin_net(bit, "D")])
        for cell in gates:
            master, pins = released.cells[cell]
            for pin, net in pins.items():
                if pin in released.outputs(master):
                    all_nets.add(net.lstrip("\\"))
    for leaf in old_leaves:
        all_nets.add(released.pin_net(leaf, "QN"))
    values = released.evaluate(sorted(all_nets), register_inputs(released, old_leaves, stored), MASK[0])
    for net in all_nets:
        gates_behind[net] = len(released.cone([net])[0])

    def bits_of(function):
        return sum(function(index) << index for index in range(count))

    propagate = []
    for position in range(width - 1):
        below = bits_of(lambda index: int((sums[index] + 1) % (1 << position) == 0))
        here = bits_of(lambda index: int((sums[index] + 1) % (1 << (position + 1)) == 0))
        best = None
        for net in all_nets:
            for inverted in (False, True):
                value = ~values[net] & MASK[0] if inverted else values[net]
                if below & value == here:
                    key = (gates_behind[net], inverted, net, net)
                    if best is None or key < best:
                        best = key
        if best is None or best[0] > SMALL_CONE:
            small = sorted(net for net in all_nets if gates_behind[net] <= SMALL_CONE)
            for first_index, first in enumerate(small):
                for second in small[first_index + 1:]:
                    value = values[first] ^ values[second]
                    for inverted in (False, True):
                        if below & (~value & MASK[0] if inverted else value) == here:
                            key = (gates_behind[first] + gates_behind[second] + 1, inverted, f"{first} {second}", (first, second))
                            if best is None or key < best:
                                best = key
        if best is None:
            sys.exit(f"no propagate for bit {position}")
        if bin(below).count("1") < 20:
            sys.exit(f"bit {position}: only {bin(below).count('1')} patterns with the bits below all ones")
        propagate.append((best[3], best[1]))
        print(f"bit {position}: propagate {'~' if best[1] else ''}{best[2]} ({best[0]} gates, "
              f"{bin(below).count('1')} patterns with the bits below all ones)")

    # Incrementer: the carry-in ANDed with the propagates below each bit. The propagates are ANDed four a group,
    # each group's carry-in ANDs the carry with the groups below in one gate where four inputs serve, and each bit
    # ANDs its group's carry-in with the propagates below it in the group. That is three gates from a propagate to
    # the last XOR; a chain of group carries made seven, and missed by 120 ps at SS. The incrementer is in SLVT,
    # because its XORs sit behind the old sum, the word's latest signal, and its gates drive two fins, since
    # the free sites nearest the multiplier lie tens of microns from it.
    signals = []
    for net, inverted in propagate:
        if isinstance(net, tuple):
            master = "XNOR2x2" if inverted else "XOR2x2"
            signals.append(patch.cell(f"{master}{FAST}", {"A": net[0], "B": net[1]}))
        elif inverted:
            signals.append(patch.cell(f"INVx1{FAST}", {"A": net}))
        else:
            signals.append(net)

    def and_gate(inputs):
        if len(inputs) == 1:
            return inputs[0]
        master = {2: "AND2x2", 3: "AND3x2", 4: "AND4x2"}[len(inputs)]
        return patch.cell(f"{master}{FAST}", dict(zip("ABCD", inputs)))

    groups = (width + 3) // 4
    group_all = [and_gate(signals[4 * group:4 * group + 4]) for group in range(groups - 1)]
    group_carry = [carry_net]
    for group in range(1, groups):
        inputs = [carry_net] + group_all[:group]
        if len(inputs) > 4:
            inputs = [group_carry[3]] + group_all[3:group]
        group_carry.append(and_gate(inputs))
    carry_in = []
    for position in range(width):
        group, offset = divmod(position, 4)
        carry_in.append(and_gate([group_carry[group]] + signals[4 * group:4 * group + offset]))
    for position, bit in enumerate(word):
        old = released.pin_net(bit, "D")
        new = patch.cell(f"XOR2x2{FAST}", {"A": old, "B": carry_in[position]})
        patch.lines.append(f"eco_connect {{{odb_name(bit)}}} D {new}")

    # The patched netlist simulated against synthesis
    check = Netlist.__new__(Netlist)
    check.functions = functions
    check.cells = {name: (master, dict(pins)) for name, (master, pins) in released.cells.items()}
    current = None
    for line in patch.lines:
        words = line.split(" ", 3)
        if words[0] == "eco_cell":
            current = words[1].strip("{}").replace("\\", "")
            check.cells[current] = (words[2], {})
        elif words[0] == "eco_connect":
            name = words[1].strip("{}").replace("\\", "")
            check.cells[name][1][words[2]] = words[3].strip("{}")
    check.driver = {}
    for name, (master, pins) in check.cells.items():
        for pin, net in pins.items():
            if pin in check.outputs(master):
                check.driver[net.lstrip("\\")] = (name, pin)
    targets = [check.pin_net(bit, "D") for bit in word] + [check.pin_net(carry_register, "D")]
    patched_targets = [patched.pin_net(bit, "D") for bit in word] + [patched.pin_net(carry_register, "D")]
    _, leaves = patched.cone(patched_targets)
    leaves = sorted(leaves - {carry_register})
    for trial in range(2):
        if trial == 0:
            stored_check = {leaf: stored.get(leaf, random.getrandbits(count)) for leaf in leaves}
            stored_check[carry_register] = stored[carry_register]
        else:
            stored_check = {leaf: random.getrandbits(count) for leaf in leaves + [carry_register]}
        got = check.evaluate(targets, register_inputs(check, leaves + [carry_register], stored_check), MASK[0])
        want = patched.evaluate(patched_targets, register_inputs(patched, leaves + [carry_register], stored_check),
                                MASK[0])
        for ours, theirs in zip(targets, patched_targets):
            if got[ours] != want[theirs]:
                wrong = bin(got[ours] ^ want[theirs]).count("1")
                sys.exit(f"patched netlist differs from synthesis at {theirs} in {wrong} of {count} patterns")
    print(f"patch: {patch.cells + len(added)} cells, checked against synthesis on {2 * count} patterns")

    with open(output_path, "w") as handle:
        handle.write("# Generated by scripts/eco_patch.py from the released top's routed netlist and the synthesis of "
                     "the patched RTL; do not edit\n")
        handle.write("\n".join(patch.lines) + "\n")


if __name__ == "__main__":
    main()
