#!/usr/bin/env python3
"""Difference between two syntheses of the top, as an estimate of what an ECO must change.

Registers are paired by name and given the same random contents, ports and macro outputs the same random values;
a register whose next state differs between the two netlists, or whose fan-in reaches a new register, is changed. Within the fan-in of the new and changed
registers, a gate of the new netlist whose function the old netlist lacks (as a net or its complement) counts as
added, and a gate of the old netlist whose function the new one lacks counts as removed. Nets to route are the
nets of those gates and the data nets of the changed registers.

usage: synthesis_difference.py OLD_NETLIST NEW_NETLIST LIBERTY_DIR
"""

import random
import sys
import zlib

from eco_patch import Netlist, read_functions

PATTERNS = 2048


def word(key):
    """A random word that depends on the key alone."""
    return random.Random(zlib.crc32(repr(key).encode())).getrandbits(PATTERNS)


def main():
    old_path, new_path, liberty_dir = sys.argv[1:4]
    functions = read_functions(liberty_dir)
    old = Netlist(old_path, functions)
    new = Netlist(new_path, functions)
    random.seed(2027)
    mask = (1 << PATTERNS) - 1

    # Register contents: QN of a register holds the complement of a shared random word
    contents = {}
    old_registers = old.registers()
    new_registers = new.registers()
    for register in old_registers | new_registers:
        contents[register] = word(register)

    # Register outputs hold the complement of the register's word. Other pins of registers, macros and kept
    # modules on nets that no gate drives, and the ports, get words keyed by instance and pin or by port name.
    def evaluate(netlist, nets):
        values = {}
        for cell, (master, pins) in netlist.cells.items():
            if not netlist.is_register_master(master):
                continue
            for pin, net in pins.items():
                net = net.lstrip("\\")
                if pin == "QN" and cell in contents:
                    values[net] = ~contents[cell] & mask
                elif net not in netlist.driver and net not in values and net not in ("1'b0", "1'b1"):
                    values[net] = word((cell, pin))
        for cell, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                net = net.lstrip("\\")
                if net not in netlist.driver and net not in values and net not in ("1'b0", "1'b1"):
                    values[net] = word(net)
        return netlist.evaluate(nets, values, mask)

    common = sorted(old_registers & new_registers)
    old_values = evaluate(old, [old.pin_net(register, "D") for register in common])
    new_values = evaluate(new, [new.pin_net(register, "D") for register in common + sorted(new_registers - old_registers)])
    added_registers = sorted(new_registers - old_registers)

    # A carry from a new register into a long word shows in few random patterns, so a register whose fan-in reaches a
    # new register counts as changed too
    changed = [register for register in common
               if old_values[old.pin_net(register, "D")] != new_values[new.pin_net(register, "D")]
               or set(added_registers) & new.cone([new.pin_net(register, "D")])[1]]
    removed_registers = sorted(old_registers - new_registers)

    # Gates of the fan-in of the new and changed registers, matched by function
    new_gates, _ = new.cone([new.pin_net(register, "D") for register in changed + added_registers])
    old_gates, _ = old.cone([old.pin_net(register, "D") for register in changed])
    new_all = evaluate(new, [net for cell in new_gates for pin, net in new.cells[cell][1].items()
                             if pin in new.outputs(new.cells[cell][0])])
    old_all = evaluate(old, [net for cell in old_gates for pin, net in old.cells[cell][1].items()
                             if pin in old.outputs(old.cells[cell][0])])
    old_functions = set()
    for value in old_all.values():
        old_functions.add(value)
        old_functions.add(~value & mask)
    new_functions = set()
    for value in new_all.values():
        new_functions.add(value)
        new_functions.add(~value & mask)

    def output_net(netlist, cell):
        master, pins = netlist.cells[cell]
        return next(net.lstrip("\\") for pin, net in pins.items() if pin in netlist.outputs(master))

    added = [cell for cell in new_gates if new_all[output_net(new, cell)] not in old_functions]
    removed = [cell for cell in old_gates if old_all[output_net(old, cell)] not in new_functions]
    nets = set()
    for netlist, cells in ((new, added), (old, removed)):
        for cell in cells:
            for pin, net in netlist.cells[cell][1].items():
                nets.add((id(netlist), net.lstrip("\\")))
    nets_to_route = len(nets) + len(changed) + 3 * len(added_registers)

    print(f"registers: {len(added_registers)} added {added_registers}, {len(removed_registers)} removed, "
          f"{len(changed)} changed")
    print(f"gates in the fan-in of new and changed registers: {len(new_gates)} new netlist, {len(old_gates)} old")
    print(f"cells added: {len(added) + len(added_registers)} ({len(added)} gates, {len(added_registers)} registers)")
    print(f"cells removed: {len(removed) + len(removed_registers)}")
    print(f"nets to route: {nets_to_route} (nets of added and removed gates, data nets of changed registers, "
          f"clock, scan and data nets of new registers)")


if __name__ == "__main__":
    main()
