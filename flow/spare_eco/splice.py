import argparse
import sys


def sections(path):
    """The DEF's text ahead of NETS, its net entries by name, and the text after them."""
    with open(path) as file:
        lines = file.readlines()
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    order = []
    entry = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1].replace("\\", "")
            entry = [line]
            nets[name] = entry
            order.append(name)
        else:
            entry.append(line)
    return lines[:start], nets, order, lines[end:]


def section(head, keyword):
    """One section of the text ahead of NETS, such as COMPONENTS, from its keyword to its END."""
    start = next(index for index, line in enumerate(head) if line.startswith(keyword + " "))
    end = next(index for index, line in enumerate(head) if line.startswith("END " + keyword))
    return head[start:end + 1]


def pins(entry):
    """A net entry's name and pins, ahead of its first property."""
    return " ".join("".join(entry).split(" + ", 1)[0].split())


def main():
    parser = argparse.ArgumentParser(description="Splices the routed changed nets into the edited DEF.")
    parser.add_argument("start", help="released DEF")
    parser.add_argument("edited", help="DEF after the connection edits, with the released wires")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("changed", help="changed nets, one a line")
    parser.add_argument("output", help="patched DEF")
    arguments = parser.parse_args()

    with open(arguments.changed) as file:
        changed = [line.strip() for line in file if line.strip()]
    start_head, start_nets, _, start_tail = sections(arguments.start)
    edited_head, edited_nets, edited_order, edited_tail = sections(arguments.edited)
    routed_head, routed_nets, _, _ = sections(arguments.routed)
    faults = []

    # EDITS
    # Outside the changed nets the edited DEF is the released one, byte for byte.
    if edited_head != start_head or edited_tail != start_tail:
        faults.append("the edited DEF differs from the released one outside NETS")
    for name in set(start_nets) | set(edited_nets):
        if name in changed:
            continue
        if start_nets.get(name) != edited_nets.get(name):
            faults.append(f"net {name} differs in the edited DEF but is not listed as changed")
    added = [name for name in edited_order if name not in start_nets]

    # ROUTING SESSION
    # Cells and pins as released, and every changed net routed.
    for keyword in ("COMPONENTS", "PINS"):
        if section(routed_head, keyword) != section(start_head, keyword):
            faults.append(f"{keyword} of the routing session differ from the released DEF")
    for name in changed:
        if name not in routed_nets or name not in edited_nets:
            faults.append(f"changed net {name} is missing from the edited or the routed DEF")
        elif not any("ROUTED" in line for line in routed_nets[name]):
            faults.append(f"changed net {name} has no wire in the routed DEF")
        elif pins(routed_nets[name]) != pins(edited_nets[name]):
            faults.append(f"changed net {name} has other pins in the routed DEF")

    if faults:
        for fault in faults[:20]:
            print(f"SPLICE: {fault}")
        sys.exit(f"SPLICE FAIL: {len(faults)} faults")

    # PATCHED DEF
    with open(arguments.output, "w") as file:
        file.writelines(edited_head)
        file.write(f"NETS {len(edited_order)} ;\n")
        for name in edited_order:
            file.writelines(routed_nets[name] if name in changed else edited_nets[name])
        file.writelines(edited_tail)
    kept = len(edited_order) - len(changed)
    print(f"SPLICE: {kept} nets as released, {len(changed)} routed anew ({len(added)} of them added): "
          + " ".join(changed))


if __name__ == "__main__":
    main()
