#!/usr/bin/env python3
# ======================================================================
# netlist_difference.py: cells and nets two synthesized netlists differ in
# ======================================================================

"""Compares two flat netlists by structure, since synthesis renumbers
every gate. A register, macro or port is known by its name, and a gate
by its cell type and the structure that drives its inputs. A net is
known by its driver and changes when a load is added or removed."""

import collections
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import check_chains  # noqa: E402

REGISTER = re.compile(r"sky130_fd_sc_hd__(s?dfx|s?dfr|s?dfs|dl|s?edf)\w*$|sky130_sram_")

sys.setrecursionlimit(100000)


class Structure:
    def __init__(self, path):
        self.netlist = check_chains.Netlist(Path(path).read_text())
        self.signatures = {}

    def is_register(self, cell):
        return bool(REGISTER.match(self.netlist.cells[cell][0]))

    def net_signature(self, net):
        if net is None:
            return "constant"
        net = self.netlist.find(net)
        drivers = self.netlist.drivers.get(net)
        if not drivers:
            return "net " + net
        cell, pin = drivers[0]
        return self.cell_signature(cell) + "/" + pin

    def cell_signature(self, cell):
        if cell in self.signatures:
            return self.signatures[cell]
        kind, pins = self.netlist.cells[cell]
        if self.is_register(cell):
            signature = "register " + cell
        else:
            self.signatures[cell] = "loop " + cell
            inputs = sorted((pin, self.net_signature(net)) for pin, net in pins.items()
                            if pin not in check_chains.OUTPUTS)
            text = ",".join(f"{pin}={source}" for pin, source in inputs)
            signature = kind + " " + hashlib.sha1(text.encode()).hexdigest()[:20]
        self.signatures[cell] = signature
        return signature

    def cells(self):
        return collections.Counter(self.cell_signature(cell) for cell in self.netlist.cells)

    def register_inputs(self):
        found = {}
        for cell, (kind, pins) in self.netlist.cells.items():
            if self.is_register(cell):
                inputs = sorted((pin, self.net_signature(net)) for pin, net in pins.items()
                                if pin not in check_chains.OUTPUTS)
                found[cell] = (kind, inputs)
        return found

    def nets(self):
        """Each driven net by its driver, with the loads that it reaches."""
        found = collections.Counter()
        for net, drivers in self.netlist.drivers.items():
            cell, pin = drivers[0]
            loads = sorted(self.cell_signature(load) + "/" + load_pin
                           for load, load_pin in self.netlist.loads.get(net, []))
            found[(self.cell_signature(cell) + "/" + pin, tuple(loads))] += 1
        return found


def change_cone(changed, added, registers):
    """Cells of the difference from the given registers' inputs back to
    released logic, with the nets that they drive or read."""
    spare = collections.Counter(added)
    cells, nets, waiting = set(), set(), list(registers)
    while waiting:
        cell = waiting.pop()
        if cell in cells:
            continue
        cells.add(cell)
        kind, pins = changed.netlist.cells[cell]
        for pin, net in pins.items():
            if net is None:
                continue
            net = changed.netlist.find(net)
            nets.add(net)
            if pin in check_chains.OUTPUTS or pin == "CLK":
                continue
            for driver, driver_pin in changed.netlist.drivers.get(net, []):
                signature = changed.cell_signature(driver)
                if not changed.is_register(driver) and spare[signature] > 0:
                    spare[signature] -= 1
                    waiting.append(driver)
    return cells, nets


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: netlist_difference.py RELEASED.v CHANGED.v [REGISTER ...]")
    released, changed = Structure(sys.argv[1]), Structure(sys.argv[2])

    old_cells, new_cells = released.cells(), changed.cells()
    added = new_cells - old_cells
    removed = old_cells - new_cells

    old_registers, new_registers = released.register_inputs(), changed.register_inputs()
    registers_added = sorted(set(new_registers) - set(old_registers))
    registers_removed = sorted(set(old_registers) - set(new_registers))
    registers_changed = sorted(name for name in set(new_registers) & set(old_registers)
                               if new_registers[name] != old_registers[name])

    old_nets, new_nets = released.nets(), changed.nets()
    nets_changed = sum((new_nets - old_nets).values())

    print(f"released netlist  {sys.argv[1]}: {len(released.netlist.cells)} cells")
    print(f"changed netlist   {sys.argv[2]}: {len(changed.netlist.cells)} cells")
    print()
    print(f"cells added       {sum(added.values())}")
    print(f"cells removed     {sum(removed.values())}")
    print(f"nets changed      {nets_changed}  (new nets, and nets with a load added or removed)")
    print(f"registers added   {len(registers_added)}  {' '.join(registers_added)}")
    print(f"registers removed {len(registers_removed)}  {' '.join(registers_removed)}")
    print(f"registers with another next state or scan input {len(registers_changed)}  {' '.join(registers_changed)}")
    print()
    by_type = collections.Counter()
    for signature, count in added.items():
        by_type[signature.split(" ")[0]] += count
    for kind, count in sorted(by_type.items()):
        print(f"added    {count:4d}  {kind}")
    by_type = collections.Counter()
    for signature, count in removed.items():
        by_type[signature.split(" ")[0]] += count
    for kind, count in sorted(by_type.items()):
        print(f"removed  {count:4d}  {kind}")
    print()
    print(f"twice the difference: cells {2 * sum(added.values())}, nets {2 * nets_changed}")

    # The part of the difference that the change itself needs: the new
    # registers and the named registers whose next state it changes,
    # back to logic that the released netlist has too
    targets = registers_added + [name for name in sys.argv[3:] if name in changed.netlist.cells]
    missing = [name for name in sys.argv[3:] if name not in changed.netlist.cells]
    if missing:
        sys.exit(f"registers not in {sys.argv[2]}: {' '.join(missing)}")
    cells, nets = change_cone(changed, added, targets)
    print(f"change cone       {len(cells)} cells, {len(nets)} nets, from {len(targets)} registers")
    print(f"ceiling cells_added    {2 * len(cells)}")
    print(f"ceiling nets_rerouted  {2 * len(nets)}")


if __name__ == "__main__":
    main()
