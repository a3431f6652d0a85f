# Flop names from the names of their output nets

import json
import sys


def bit_names(netnames):
    names = {}
    for name, net in netnames.items():
        if net["hide_name"]:
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1:
                label = name
            elif upto:
                label = f"{name}[{offset + len(bits) - 1 - position}]"
            else:
                label = f"{name}[{offset + position}]"
            names.setdefault(bit, []).append(label)
    return names


def main():
    design = json.load(open(sys.argv[1]))
    renamed = 0
    for module_name, module in design["modules"].items():
        names = bit_names(module["netnames"])

        # name each flop after the first of its output's names in sort order
        commands = []
        for cell_name, cell in module["cells"].items():
            output = cell["connections"].get("Q", [])
            if len(output) != 1 or output[0] not in names:
                continue
            new_name = min(names[output[0]]) + cell["type"]
            if new_name != cell_name:
                commands.append(f"rename {cell_name} {new_name}")

        # write the commands for this module
        if commands:
            print(f"cd {module_name}")
            print("\n".join(commands))
            print("cd ..")
            renamed += len(commands)

    print(f"flop_names: {renamed} flops renamed", file=sys.stderr)


main()
