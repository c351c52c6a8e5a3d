#!/usr/bin/env python3
# One clock's registers taking the other domain's reset assertion as data

import json
import sys
from collections import defaultdict

CLOCK_GATE = "sg13g2_slgcp_1"
FUNCTIONAL = {"test_mode": 0, "scan_en": 0}

# Enable and asynchronous pins by register type
FLOPS = {
    "$dff": ([], []),
    "$dffe": (["EN"], []),
    "$adff": ([], ["ARST"]),
    "$adffe": (["EN"], ["ARST"]),
    "$aldff": ([], ["ALOAD"]),
    "$aldffe": (["EN"], ["ALOAD"]),
    "$sdff": (["SRST"], []),
    "$sdffe": (["EN", "SRST"], []),
    "$sdffce": (["EN", "SRST"], []),
    "$dffsr": ([], ["SET", "CLR"]),
    "$dffsre": (["EN"], ["SET", "CLR"]),
}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos"}
PREFIX = {"$add", "$sub", "$mul", "$neg"}
WHOLE = {"$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
         "$logic_and", "$logic_or", "$logic_not",
         "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
         "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$div", "$mod"}


class CheckError(Exception):
    pass


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def report(message):
    print(f"reset_data: {message}", flush=True)


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        if top not in modules:
            raise CheckError(f"no module {top} in {path}")
        module = modules[top]
        self.blackboxes = {name for name, body in modules.items()
                           if str(body.get("attributes", {}).get("blackbox", "0")).strip("0") != ""}
        self.cells = module["cells"]
        self.inputs = {}
        self.driver = {}

        # Map every net bit to its driver
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                self.inputs[name] = port["bits"]
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][pin]):
                        self.driver[bit] = ("cell", name, pin, index)

        # Name each register after the net that it drives
        self.flops = {}
        self.flop_of_q = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in FLOPS:
                label = name.rsplit("$", 1)[0] if not name.startswith("$") else name
                self.flops[name] = label
                for index, bit in enumerate(cell["connections"]["Q"]):
                    self.flop_of_q[bit] = (name, index)
            elif kind not in BITWISE | PREFIX | WHOLE | {"$mux", "$bwmux", "$pmux", "$bmux", "$demux",
                                                         "$memrd_v2", "$meminit_v2", "$meminit"} \
                    and kind not in self.blackboxes:
                raise CheckError(f"cell {name} has the unknown type {kind}")
            if kind == "$memrd_v2" and int(cell["parameters"]["CLK_ENABLE"], 2):
                raise CheckError(f"memory read port {name} is clocked")

    def bit_name(self, flop_bit):
        name, index = flop_bit
        width = len(self.cells[name]["connections"]["Q"])
        return self.flops[name] + (f"[{index}]" if width > 1 else "")

    # Find the value of a bit in functional mode, or None
    def value(self, bit):
        while True:
            if bit in ("0", "1"):
                return int(bit)
            source = self.driver.get(bit)
            if source is None:
                return None
            if source[0] == "port":
                return FUNCTIONAL.get(source[1]) if len(self.inputs[source[1]]) == 1 else None
            cell = self.cells[source[1]]
            pins = cell["connections"]
            if cell["type"] in ("$not", "$logic_not") and len(pins["A"]) == 1:
                inner = self.value(pins["A"][0])
                return None if inner is None else 1 - inner
            if cell["type"] == "$pos" and source[3] < len(pins["A"]):
                bit = pins["A"][source[3]]
            elif cell["type"] == "$mux":
                select = self.value(pins["S"][0])
                if select is None:
                    return None
                bit = pins["B" if select else "A"][source[3]]
            else:
                return None

    # Follow a clock pin back to its port
    def clock_root(self, bit, owner):
        while True:
            source = self.driver.get(bit)
            if source is None:
                raise CheckError(f"clock of {owner} is undriven")
            if source[0] == "port":
                return source[1]
            cell = self.cells[source[1]]
            pins = cell["connections"]
            if cell["type"] == CLOCK_GATE:
                bit = pins["CLK"][0]
            elif cell["type"] in ("$not", "$pos") and source[3] < len(pins["A"]):
                bit = pins["A"][source[3]]
            elif cell["type"] == "$mux" and self.value(pins["S"][0]) is not None:
                bit = pins["B" if self.value(pins["S"][0]) else "A"][source[3]]
            else:
                raise CheckError(f"clock of {owner} meets {cell['type']} {source[1]}")

    # Follow an asynchronous control back to ports and registers
    def control_sources(self, bit, owner):
        sources = set()
        stack = [bit]
        while stack:
            bit = stack.pop()
            if bit in ("0", "1"):
                continue
            source = self.driver.get(bit)
            if source is None:
                raise CheckError(f"reset of {owner} is undriven")
            if source[0] == "port":
                sources.add(("port", source[1]))
                continue
            if bit in self.flop_of_q:
                sources.add(("flop", self.flop_of_q[bit]))
                continue
            cell = self.cells[source[1]]
            pins = cell["connections"]
            if cell["type"] in ("$not", "$logic_not", "$pos") and len(pins["A"]) == 1:
                stack.append(pins["A"][0])
            elif cell["type"] == "$mux":
                select = self.value(pins["S"][0])
                if select is None:
                    raise CheckError(f"reset of {owner} meets mux {source[1]} with an undecided select")
                stack.append(pins["B" if select else "A"][source[3]])
            else:
                raise CheckError(f"reset of {owner} meets {cell['type']} {source[1]}")
        return sources

    # Give the data pin bits of one register bit
    def data_pins(self, flop_bit):
        name, index = flop_bit
        cell = self.cells[name]
        pins = cell["connections"]
        bits = [pins["D"][index]]
        for pin in FLOPS[cell["type"]][0]:
            bits.extend(pins[pin])
        if "AD" in pins and pins["AD"][index] not in ("0", "1"):
            bits.append(pins["AD"][index])
        return bits

    # Give the input bits that one output bit of a logic cell depends on
    def fan_in(self, name, pin, index):
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        parameters = cell["parameters"]
        signed = {port: int(parameters.get(f"{port}_SIGNED", "0"), 2) for port in ("A", "B")}
        if kind in BITWISE or kind in PREFIX:
            bits = []
            for port in ("A", "B"):
                if port not in pins:
                    continue
                operand = pins[port]
                if kind in BITWISE:
                    part = operand[index:index + 1]
                else:
                    part = operand[:index + 1]
                if index >= len(operand) and signed[port]:
                    part = part + operand[-1:]
                bits.extend(part)
            return bits
        if kind == "$mux":
            return [pins["A"][index], pins["B"][index]] + pins["S"]
        if kind == "$bwmux":
            return [pins["A"][index], pins["B"][index], pins["S"][index]]
        if kind == "$pmux":
            width = len(pins["A"])
            return [pins["A"][index]] + pins["B"][index::width] + pins["S"]
        if kind == "$bmux":
            width = len(pins["Y"])
            return pins["A"][index::width] + pins["S"]
        if kind == "$demux":
            width = len(pins["A"])
            return [pins["A"][index % width]] + pins["S"]
        if kind in WHOLE:
            return pins["A"] + pins.get("B", [])
        if kind == "$memrd_v2":
            return pins["ADDR"] + pins["EN"]
        raise CheckError(f"no fan-in rule for {kind} {name}")

    # Collect the register bits in the logic cone of some bits
    def cone(self, bits):
        registers = set()
        seen = set()
        stack = list(bits)
        while stack:
            bit = stack.pop()
            if bit in seen or bit in ("0", "1", "x", "z"):
                continue
            seen.add(bit)
            if bit in self.flop_of_q:
                registers.add(self.flop_of_q[bit])
                continue
            source = self.driver.get(bit)
            if source is None or source[0] == "port":
                continue
            if self.cells[source[1]]["type"] in self.blackboxes:
                continue
            stack.extend(self.fan_in(*source[1:]))
        return registers

    # Classify every register bit by clock and by the ports that assert it
    def classify(self):
        self.clock = {}
        self.roots = {}
        for name, cell in self.cells.items():
            if name not in self.flops:
                continue
            root = self.clock_root(cell["connections"]["CLK"][0], self.flops[name])
            for index in range(len(cell["connections"]["Q"])):
                self.clock[(name, index)] = root
        for flop_bit in self.clock:
            self.asserting_ports(flop_bit, set())

    def asserting_ports(self, flop_bit, visiting):
        if flop_bit in self.roots:
            return self.roots[flop_bit]
        if flop_bit in visiting:
            raise CheckError(f"reset loop through {self.bit_name(flop_bit)}")
        visiting.add(flop_bit)
        name, index = flop_bit
        cell = self.cells[name]
        ports = set()
        for pin in FLOPS[cell["type"]][1]:
            pin_bits = cell["connections"][pin]
            bit = pin_bits[index] if len(pin_bits) > 1 else pin_bits[0]
            for source in self.control_sources(bit, self.bit_name(flop_bit)):
                if source[0] == "port":
                    ports.add(source[1])
                else:
                    ports |= self.asserting_ports(source[1], visiting)
        visiting.discard(flop_bit)
        self.roots[flop_bit] = frozenset(ports)
        return self.roots[flop_bit]


def main():
    if len(sys.argv) != 5:
        raise CheckError("usage: check.py NETLIST_JSON DESIGN_JSON CLOCK RESET")
    netlist_path, design_path, clock_port, reset = sys.argv[1:5]
    with open(design_path) as handle:
        design = json.load(handle)
    top = design["top"]
    resets = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    if reset not in resets:
        raise CheckError(f"{reset} is not a reset of {design_path}")
    if clock_port not in [entry["port"] for entry in design["clocks"]]:
        raise CheckError(f"{clock_port} is not a clock of {design_path}")

    # Read and classify the registers
    report(f"reading {netlist_path}")
    netlist = Netlist(netlist_path, top)
    for port in (reset, clock_port, *FUNCTIONAL):
        if port not in netlist.inputs:
            raise CheckError(f"{top} has no input {port}")
    netlist.classify()
    clocks = sorted(set(netlist.clock.values()))
    asserted = {bit for bit, ports in netlist.roots.items() if reset in ports}
    domain = [bit for bit, clock in netlist.clock.items() if clock == clock_port]
    report(f"{len(netlist.clock)} register bits on clocks {', '.join(clocks)}, "
           f"{len(domain)} on {clock_port}, {len(asserted)} asserted by {reset}")
    if not domain:
        raise CheckError(f"no register on {clock_port}")
    if not asserted:
        raise CheckError(f"no register asserted by {reset}")

    # Check the data cone of every register bit of the clock outside the reset
    first_stages = []
    breaks = defaultdict(lambda: defaultdict(set))
    checked = 0
    for flop_bit in sorted(domain):
        if flop_bit in asserted:
            continue
        checked += 1
        pins = netlist.data_pins(flop_bit)
        source = netlist.flop_of_q.get(pins[0])
        if len(pins) == 1 and source in asserted:
            first_stages.append((flop_bit, source))
            continue
        for register in netlist.cone(pins):
            if register in asserted:
                breaks[flop_bit[0]][register[0]].add(flop_bit[1])

    for flop_bit, source in first_stages:
        report(f"first stage {netlist.bit_name(flop_bit)} takes {netlist.bit_name(source)}")
    report(f"{checked} {clock_port} register bits outside the {reset} reset checked, "
           f"{len(first_stages)} of them first stages")
    if not first_stages:
        raise CheckError(f"no first stage of a synchronizer found on {clock_port}")

    # Name each breaking register with the registers in its cone
    bad_bits = 0
    for name in sorted(breaks):
        bits = set().union(*breaks[name].values())
        bad_bits += len(bits)
        width = len(netlist.cells[name]["connections"]["Q"])
        sources = ", ".join(netlist.flops[source] for source in sorted(breaks[name], key=netlist.flops.get))
        report(f"{netlist.flops[name]} ({len(bits)} of {count(width, 'bit')}) takes {sources}")
    report(f"{count(len(breaks), 'register')} ({count(bad_bits, 'bit')}) on {clock_port} take an assertion of {reset} as data")
    return not breaks


if __name__ == "__main__":
    try:
        passed = main()
    except CheckError as error:
        report(f"FAIL {error}")
        sys.exit(1)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report(f"FAIL {type(error).__name__} {error}")
        sys.exit(1)
    report("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)
