#!/usr/bin/env python3

import re
import sys


def read_sections(path):
    """The lines of a DEF, with the NETS entries and VIAS entries by name."""
    with open(path) as handle:
        lines = handle.readlines()
    nets = {}
    vias = {}
    section = None
    name = None
    for index, line in enumerate(lines):
        if re.match(r"^(NETS|VIAS) \d+ ;", line):
            section = line.split()[0]
            name = None
            continue
        if section and line.startswith("END " + section):
            section = None
            name = None
            continue
        if section is None:
            continue
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            name = match.group(1)
            table = nets if section == "NETS" else vias
            if name in table:
                raise SystemExit(f"{path}: {section} entry {name} twice")
            table[name] = [index, index]
        if name is not None:
            table[name][1] = index
    return lines, nets, vias


def pins(entry):
    """The connections of a net entry, in any order."""
    head = "".join(entry).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: def_splice.py BASE_DEF ROUTED_DEF NETS OUT_DEF")
    base_path, routed_path, nets_path, out_path = sys.argv[1:5]
    with open(nets_path) as handle:
        wanted = [line.split()[0] for line in handle if line.strip()]
    base, base_nets, base_vias = read_sections(base_path)
    routed, routed_nets, routed_vias = read_sections(routed_path)

    replacement = {}
    for name in wanted:
        if name not in base_nets:
            raise SystemExit(f"{base_path} has no net {name}")
        if name not in routed_nets:
            raise SystemExit(f"{routed_path} has no net {name}")
        first, last = base_nets[name]
        old = base[first:last + 1]
        first, last = routed_nets[name]
        new = routed[first:last + 1]
        if pins(old) != pins(new):
            raise SystemExit(f"{name} has other pins in {routed_path}")
        if not any("ROUTED" in line for line in new):
            raise SystemExit(f"{name} has no wiring in {routed_path}")
        replacement[base_nets[name][0]] = (base_nets[name][1], new)

    # vias that the router generated and the spliced nets use
    added = []
    for name, (first, last) in routed_vias.items():
        definition = routed[first:last + 1]
        if name in base_vias:
            if base[base_vias[name][0]:base_vias[name][1] + 1] != definition:
                raise SystemExit(f"via {name} differs between the two DEFs")
            continue
        pattern = re.compile(r"\s" + re.escape(name) + r"(\s|$)")
        if any(pattern.search(line) for _, entry in replacement.values() for line in entry):
            added.append(name)
    if added and not base_vias:
        raise SystemExit(f"{base_path} has no VIAS section for the router's vias")

    out = []
    index = 0
    while index < len(base):
        line = base[index]
        if index in replacement:
            last, new = replacement[index]
            out.extend(new)
            index = last + 1
            continue
        if added and re.match(r"^VIAS \d+ ;", line):
            out.append(f"VIAS {len(base_vias) + len(added)} ;\n")
            index += 1
            while not base[index].startswith("END VIAS"):
                out.append(base[index])
                index += 1
            for name in added:
                first, last = routed_vias[name]
                out.extend(routed[first:last + 1])
            continue
        out.append(line)
        index += 1

    with open(out_path, "w") as handle:
        handle.writelines(out)
    print(f"def splice: {len(replacement)} nets from {routed_path}, {len(added)} vias added")


if __name__ == "__main__":
    main()
