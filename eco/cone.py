#!/usr/bin/env python3
"""Changed logic of the patched netlist, as a Tcl list for the ECO stage."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("new_json", help="patched netlist, as Yosys JSON")
parser.add_argument("old_netlist", help="synthesized netlist of the routed design, as Verilog")
parser.add_argument("output", help="Tcl file to write")
parser.add_argument("--top", default="rtxq")
parser.add_argument("--flop", action="append", default=["sg13g2_dfrbpq_1", "sg13g2_dfrbp_1", "sg13g2_dfrbpq_2", "sg13g2_dfrbp_2"])
arguments = parser.parse_args()


def fail(message):
    print(f"cone: FAIL {message}")
    sys.exit(1)


with open(arguments.new_json) as handle:
    module = json.load(handle)["modules"][arguments.top]
cells = module["cells"]

# Collect the names of the routed netlist, unescaped
with open(arguments.old_netlist) as handle:
    old_text = handle.read()
old_names = set(re.findall(r"\\(\S+)\s", old_text)) | set(re.findall(r"\b([A-Za-z_][\w$]*)\b", old_text))

# Index drivers, loads and names of every bit
driver = {}
loads = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        direction = cell["port_directions"][pin]
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if direction == "output":
                driver[bit] = (name, pin)
            else:
                loads.setdefault(bit, []).append((name, pin))
port_bits = {}
for name, port in module["ports"].items():
    for index, bit in enumerate(port["bits"]):
        label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
        port_bits[bit] = (port["direction"], label)

bit_names = {}
for name, net in module["netnames"].items():
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, str):
            continue
        label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
        bit_names.setdefault(bit, []).append((net.get("hide_name", 0), label))


def best_name(bit):
    names = sorted(bit_names.get(bit, []))
    return names[0][1] if names else f"bit{bit}"


def is_flop(cell_name):
    return cells[cell_name]["type"] in arguments.flop


# Look through buffers, which the ECO does not copy
def source(bit):
    while not isinstance(bit, str) and bit in driver and cells[driver[bit][0]]["type"].startswith("sg13g2_buf_"):
        bit = cells[driver[bit][0]]["connections"]["A"][0]
    return bit


# Find the new flip-flops and the new kept nets: names that the netlist of
# the routed design lacks
def is_new(name, bit):
    labels = [label for hidden, label in bit_names.get(bit, []) if not hidden]
    return name not in old_names and all(label not in old_names for label in labels)


new_flops = [name for name, cell in cells.items() if is_flop(name) and is_new(name, cell["connections"]["Q"][0])]
roots = {}
for name, net in module["netnames"].items():
    if net.get("attributes", {}).get("keep") and not net.get("hide_name", 0):
        for index, bit in enumerate(net["bits"]):
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            if label not in old_names and not isinstance(bit, str):
                roots[bit] = label
if not roots and not new_flops:
    fail("the patched netlist has no new kept net and no new flip-flop")
print(f"cone: {len(new_flops)} new flip-flops, {len(roots)} new kept nets")


# A net that the routed design has under the same name. The walk stops there:
# the ECO reads the net where it is, and after the substitutions the logic
# that drives it computes the patched function.
def is_existing(bit):
    return bit not in roots and any(label in old_names for hidden, label in bit_names.get(bit, [])
                                    if not hidden and not re.fullmatch(r"_\d+_", label))


# Walk each root's fan-in up to flip-flops, ports, constants, other roots and
# nets of the routed design
def walk(start_bits):
    found = []
    boundary = set()
    stack = [source(bit) for bit in start_bits]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in port_bits or (is_existing(bit) and bit not in start_bits):
            boundary.add(bit)
            continue
        if bit not in driver:
            fail(f"bit {best_name(bit)} has no driver")
        name, pin = driver[bit]
        if is_flop(name):
            boundary.add(bit)
            continue
        found.append(name)
        for input_pin, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"][input_pin] != "input":
                continue
            for input_bit in bits:
                if isinstance(input_bit, str):
                    continue
                input_bit = source(input_bit)
                if isinstance(input_bit, str):
                    continue
                if input_bit in roots and input_bit not in start_bits:
                    boundary.add(input_bit)
                else:
                    stack.append(input_bit)
    return found, boundary


cone_cells = []
cone_boundary = set()
substitutions = {}
for bit, label in roots.items():
    found, boundary = walk([bit])
    cone_cells.extend(name for name in found if name not in cone_cells)
    cone_boundary |= boundary

    # A flip-flop whose fan-out lies wholly in this cone, up to the root, is
    # replaced by the root
    absorbed = []
    for boundary_bit in boundary:
        if boundary_bit in port_bits or boundary_bit in roots:
            continue
        flop = driver[boundary_bit][0]
        if flop in new_flops:
            continue
        pending = [boundary_bit]
        inside = True
        while pending and inside:
            current = pending.pop()
            for load, _ in loads.get(current, []):
                if load not in found and not cells[load]["type"].startswith("sg13g2_buf_"):
                    inside = False
                    break
                for output_pin, bits in cells[load]["connections"].items():
                    if cells[load]["port_directions"][output_pin] == "output":
                        pending.extend(out for out in bits if out not in roots)
        if inside:
            absorbed.append(flop)
    if len(absorbed) > 1:
        fail(f"{label} takes the place of {len(absorbed)} flip-flops: {absorbed}")
    if absorbed:
        substitutions[absorbed[0]] = bit
for flop in new_flops:
    inputs = [bit for pin, bits in cells[flop]["connections"].items()
              if cells[flop]["port_directions"][pin] == "input" and pin not in ("CLK", "RESET_B")
              for bit in bits if not isinstance(bit, str)]
    found, boundary = walk(inputs)
    cone_cells.extend(name for name in found if name not in cone_cells)
    cone_boundary |= boundary


# Name the nets and write the lists
# A root may sit behind a buffer, so its name goes to the buffer's input
root_names = {source(bit): label for bit, label in roots.items()}


def net_of(bit):
    bit = source(bit)
    if isinstance(bit, str):
        return f"const {bit}"
    if bit in port_bits:
        return f"port {{{port_bits[bit][1]}}}"
    if bit in driver and is_flop(driver[bit][0]):
        return f"register {{{driver[bit][0]}}} {{{best_name(bit)}}}"
    labels = [label for hidden, label in bit_names.get(bit, []) if not hidden and not re.fullmatch(r"_\d+_", label)]
    existing = [label for label in labels if label in old_names]
    if existing and bit not in root_names:
        return f"existing {{{existing[0]}}}"
    if bit not in root_names and not any(bit in cells[name]["connections"].get(pin, []) for name in cone_cells
                                         for pin in cells[name]["connections"] if cells[name]["port_directions"][pin] == "output"):
        fail(f"net {best_name(bit)} is neither made in the cone nor at its boundary")
    return f"net {{{root_names.get(bit, best_name(bit))}}}"


with open(arguments.output, "w") as handle:
    handle.write("# Written by eco/cone.py from the patched netlist\n")
    handle.write("set eco_cells {\n")
    for name in cone_cells:
        cell = cells[name]
        pins = " ".join(f"{pin} {{{net_of(bits[0])}}}" for pin, bits in sorted(cell["connections"].items()))
        handle.write(f"    {{{{{name}}} {cell['type']} {{{pins}}}}}\n")
    handle.write("}\n")
    handle.write("set eco_flops {\n")
    for name in new_flops:
        cell = cells[name]
        pins = " ".join(f"{pin} {{{net_of(bits[0])}}}" for pin, bits in sorted(cell["connections"].items()))
        handle.write(f"    {{{{{name}}} {cell['type']} {{{pins}}}}}\n")
    handle.write("}\n")
    handle.write("set eco_substitutions {\n")
    for flop, bit in sorted(substitutions.items()):
        handle.write(f"    {{{flop}}} {{{root_names[source(bit)]}}}\n")
    handle.write("}\n")
print(f"cone: {len(cone_cells)} cells, {len(cone_boundary)} boundary nets, "
      f"{len(substitutions)} flip-flop outputs replaced, written to {arguments.output}")
