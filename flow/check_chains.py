#!/usr/bin/env python3
# ======================================================================
# check_chains.py: scan chain trace of a flat netlist
# ======================================================================

import re
import sys

OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
CHAINS = 8
CLOCK_CHAINS = 7


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def statements(words):
    statement = []
    for word in words:
        statement.append(word)
        if word in (";", "endmodule"):
            yield statement
            statement = []


def net_name(words):
    if len(words) == 4 and words[1] == "[" and words[3] == "]":
        return f"{words[0]}[{words[2]}]"
    if len(words) == 1 and not words[0][0].isdigit():
        return words[0]
    return None


class Netlist:
    def __init__(self, text):
        self.parent = {}
        self.widths = {}
        self.cells = {}
        for statement in statements(tokens(text)):
            head = statement[0]
            if head in ("module", "endmodule"):
                continue
            if head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                equals = statement.index("=")
                self.join(statement[1:equals], statement[equals + 1:-1])
            elif len(statement) > 3 and statement[2] == "(":
                pins = {}
                for match in re.finditer(r"\. (\S+) \( ([^()]*?) \)", " ".join(statement[3:])):
                    pins[match.group(1)] = net_name(match.group(2).split())
                self.cells[statement[1]] = (head, pins)
        self.drivers, self.loads = {}, {}
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                table = self.drivers if pin in OUTPUTS else self.loads
                table.setdefault(self.find(net), []).append((name, pin))

    def declare(self, statement):
        width, names = 1, statement[1:-1]
        if names[0] == "[":
            width = abs(int(names[1]) - int(names[3])) + 1
            names = names[5:]
        for word in names:
            if word != ",":
                self.widths[word] = width

    def join(self, left, right):
        pairs = [(net_name(left), net_name(right))]
        if len(left) == 1 and len(right) == 1 and self.widths.get(left[0], 1) > 1:
            pairs = [(f"{left[0]}[{bit}]", f"{right[0]}[{bit}]") for bit in range(self.widths[left[0]])]
        for first, second in pairs:
            if first and second:
                self.parent[self.find(first)] = self.find(second)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def net(self, cell, pin):
        name = self.cells[cell][1].get(pin)
        return self.find(name) if name else None

    def reach(self, net):
        """Loads on a net and behind the buffers and inverters that it feeds, and the nets passed."""
        loads, nets, waiting = [], {net}, [(net, 0)]
        while waiting:
            net, inverted = waiting.pop()
            for cell, pin in self.loads.get(net, []):
                kind = self.cells[cell][0]
                if BUFFER.match(kind):
                    output = "Y" if "Y" in self.cells[cell][1] else "X"
                    nets.add(self.net(cell, output))
                    waiting.append((self.net(cell, output), inverted ^ (output == "Y")))
                else:
                    loads.append((cell, pin, inverted))
        return loads, nets

    def source(self, net, through):
        """The port or cell behind a net, looking through buffers and the given pins."""
        while net in self.drivers:
            cell = self.drivers[net][0][0]
            kind, pins = self.cells[cell]
            if not (BUFFER.match(kind) or CLOCK_GATE.match(kind)):
                return cell
            net = self.find(pins[through if through in pins else "A"])
        return net


def main(path):
    netlist = Netlist(open(path).read())
    flops = {name for name, (cell, pins) in netlist.cells.items() if "SCD" in pins}
    plain = [name for name, (cell, pins) in netlist.cells.items()
             if re.search(r"__e?df\w+_\d+$", cell) and "SCD" not in pins]
    failures = [f"{name} is not a scan flop" for name in plain]
    seen, lengths = {}, []
    for index in range(CHAINS):
        clock = "clk" if index < CLOCK_CHAINS else "aclk"
        net, chain, inversions = netlist.find(f"scan_in[{index}]"), [], 0
        while True:
            reached, nets = netlist.reach(net)
            loads = [(cell, inverted) for cell, pin, inverted in reached if pin == "SCD" and cell in flops]
            if len(loads) != 1:
                break
            cell, inverted = loads[0]
            inversions += inverted
            if cell in seen:
                failures.append(f"{cell} is in chains {seen[cell]} and {index}")
                break
            seen[cell] = index
            chain.append(cell)
            root = netlist.source(netlist.net(cell, "CLK"), "CLK")
            if root != clock:
                failures.append(f"chain {index}: {cell} is clocked from {root}")
            if netlist.source(netlist.net(cell, "SCE"), "A") != "scan_en":
                failures.append(f"chain {index}: {cell} has no scan enable")
            net = netlist.net(cell, "Q")
        if len(loads) > 1:
            failures.append(f"chain {index} forks after {len(chain)} flops")
        if netlist.find(f"scan_out[{index}]") not in nets:
            failures.append(f"chain {index} does not reach scan_out[{index}]")
        if chain:
            driver = netlist.drivers.get(netlist.net(chain[-1], "D"), [("", "")])[0][0]
            if driver and "conb" in netlist.cells[driver][0]:
                failures.append(f"chain {index} ends on the synchroniser first stage {chain[-1]}")
        lengths.append(len(chain))
        print(f"chain {index}  {clock:<4}  {len(chain):6d} flops  {inversions} inversions")
    failures += [f"{name} is in no chain" for name in sorted(flops - seen.keys())]
    gates = [name for name, (cell, pins) in netlist.cells.items() if CLOCK_GATE.match(cell)]
    for name in gates:
        if netlist.source(netlist.net(name, "SCE"), "A") != "scan_en":
            failures.append(f"clock gate {name} has no test enable from scan_en")
    if max(lengths[:CLOCK_CHAINS]) - min(lengths[:CLOCK_CHAINS]) > 1:
        failures.append(f"clk chains are unbalanced: {lengths[:CLOCK_CHAINS]}")
    for failure in failures:
        print("FAIL", failure)
    print(f"{len(gates)} clock gates with their test enable checked")
    print(f"{len(seen)} of {len(flops)} scan flops in {CHAINS} chains:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
