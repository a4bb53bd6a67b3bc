#!/usr/bin/env python3
import json
import sys

EXCLUDED = {"squash_q"}
REGISTER_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe"}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: state_list.py NETLIST.json MODULE OUT.svh")
    netlist_path, module_name, out_path = sys.argv[1:]

    with open(netlist_path) as netlist_file:
        module = json.load(netlist_file)["modules"][module_name]

    # REGISTER AND DRIVEN BITS
    register_bits = set()
    driven_bits = set()
    for cell in module["cells"].values():
        if cell["type"].startswith("$") and "dlatch" in cell["type"]:
            sys.exit(f"state_list.py: latch {cell['type']} left in {module_name}")
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                driven_bits.update(bit for bit in cell["connections"][port] if isinstance(bit, int))
        if cell["type"] in REGISTER_TYPES:
            register_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
        elif cell["type"].startswith("$") and "ff" in cell["type"]:
            sys.exit(f"state_list.py: register type {cell['type']} not handled")
    for port in module["ports"].values():
        if port["direction"] == "input":
            driven_bits.update(bit for bit in port["bits"] if isinstance(bit, int))

    # NAMED REGISTERS
    # A register bit that nothing reads has been removed, so its name keeps undriven bits too
    named = []
    for name, net in module["netnames"].items():
        if net.get("hide_name") or name in EXCLUDED:
            continue
        bits = [bit for bit in net["bits"] if isinstance(bit, int)]
        if any(bit in register_bits for bit in bits) and \
           all(bit in register_bits or bit not in driven_bits for bit in bits):
            named.append((len(name), name, set(bits)))
    named.sort()

    covered = set()
    chosen = []
    for _, name, bits in named:
        if bits & register_bits - covered:
            chosen.append(name)
            covered |= bits

    excluded_bits = set()
    for name in EXCLUDED:
        excluded_bits.update(bit for bit in module["netnames"][name]["bits"] if isinstance(bit, int))
    missing = register_bits - covered - excluded_bits
    if missing:
        sys.exit(f"state_list.py: {len(missing)} register bits of {module_name} have no name")
    if excluded_bits & covered:
        sys.exit("state_list.py: squash_q is reached through another name")

    # One equality a register, each asserted on its own
    with open(out_path, "w") as out:
        terms = ", ".join(f"(first.{name} == second.{name})" for name in reversed(chosen))
        out.write(f"`define ALIGN_REGISTERS {len(chosen)}\n")
        out.write(f"`define ALIGN_MATCH(first, second) {{{terms}}}\n")
    print(f"state_list.py: {len(chosen)} registers, {len(covered & register_bits)} bits of {module_name}")


if __name__ == "__main__":
    main()
