#!/usr/bin/env python3
"""Patched DEF: the base DEF with the routed change-list nets of the router's DEF spliced in."""
import argparse
import re
import sys


def sections(lines):
    """Start and end line of each top-level section, by name."""
    found = {}
    start = None
    name = None
    for number, line in enumerate(lines):
        match = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS|NONDEFAULTRULES) \d+ ;", line)
        if match:
            name, start = match.group(1), number
        elif name and line.startswith("END " + name):
            found[name] = (start, number)
            name = None
    return found


def net_entries(lines, start, end):
    """Each net's text in a NETS section, in order, keyed by its name without escapes."""
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        match = re.match(r"^    - (\S+)", line)
        if match:
            current = match.group(1).replace("\\", "")
            if current in entries:
                sys.exit(f"splice: net {current} stands twice")
            entries[current] = []
            order.append(current)
        if current is None:
            sys.exit(f"splice: unparsed line in NETS: {line.rstrip()}")
        entries[current].append(line)
    for name, text in entries.items():
        if not text[-1].rstrip().endswith(";"):
            sys.exit(f"splice: net {name} does not end with ';'")
    return entries, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("output")
    arguments = parser.parse_args()

    base = open(arguments.base).read().splitlines(keepends=True)
    routed = open(arguments.routed).read().splitlines(keepends=True)
    changed = [name.strip() for name in open(arguments.nets) if name.strip()]
    if not changed:
        sys.exit("splice: the list of changed nets is empty")

    base_sections = sections(base)
    routed_sections = sections(routed)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in base_sections or name not in routed_sections:
            sys.exit(f"splice: section {name} is missing")

    # Cells and pins must be those of the base, to the character.
    for name in ("COMPONENTS", "PINS"):
        base_start, base_end = base_sections[name]
        routed_start, routed_end = routed_sections[name]
        if base[base_start:base_end + 1] != routed[routed_start:routed_end + 1]:
            sys.exit(f"splice: {name} of the routed DEF differs from the base")

    base_nets, base_order = net_entries(base, *base_sections["NETS"])
    routed_nets, routed_order = net_entries(routed, *routed_sections["NETS"])
    for name in changed:
        if name not in routed_nets:
            sys.exit(f"splice: changed net {name} is not in the routed DEF")
        if "+ ROUTED" not in "".join(routed_nets[name]) and len(re.findall(r"\( ", routed_nets[name][0])) > 1:
            sys.exit(f"splice: changed net {name} has no wires in the routed DEF")

    # The base's nets in their order, the changed ones replaced, the new ones after them
    output_nets = []
    replaced = 0
    for name in base_order:
        if name in changed:
            output_nets.extend(routed_nets[name])
            replaced += 1
        else:
            output_nets.extend(base_nets[name])
    added = [name for name in routed_order if name in changed and name not in base_nets]
    for name in added:
        output_nets.extend(routed_nets[name])
    if replaced + len(added) != len(changed):
        sys.exit("splice: the changed nets are not all placed")

    start, end = base_sections["NETS"]
    count = len(base_order) + len(added)
    output = base[:start] + [f"NETS {count} ;\n"] + output_nets + base[end:]
    with open(arguments.output, "w") as stream:
        stream.writelines(output)
    print(f"splice: {replaced} nets rerouted, {len(added)} nets added, {count} nets in all")


if __name__ == "__main__":
    main()
