#!/usr/bin/env python3
# ============================================================================
# def_changes.py  Cells, nets and layers that differ between two DEFs
# ============================================================================
"""Usage: def_changes.py BEFORE.def AFTER.def [--routed LIST] [--report FILE]

Compares the COMPONENTS and NETS sections of two DEFs of one design. LIST
names the nets that an ECO routed again on purpose; nets whose wires changed
without being on it are listed apart.
"""

import argparse
import re
import sys

LAYER = re.compile(r"(?:ROUTED|NEW|FIXED)\s+(\w+)")
FILLER = re.compile(r"^(FILLER|FILLERxp5)_ASAP7")


def sections(path):
    components, nets = {}, {}
    section = None
    current = None
    text = []
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS "):
                section = components
                continue
            if line.startswith("NETS "):
                section = nets
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";") and current is not None:
                section[current] = " ".join(text)
                current = None
    return components, nets


def master(record):
    return record.split()[2]


def layers(record):
    return set(LAYER.findall(record))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--routed")
    parser.add_argument("--report")
    args = parser.parse_args()

    cells_before, nets_before = sections(args.before)
    cells_after, nets_after = sections(args.after)
    if not cells_before or not nets_before or not cells_after or not nets_after:
        sys.exit("def_changes: a DEF has no COMPONENTS or NETS section")

    def logic(cells):
        return {name for name, record in cells.items() if not FILLER.match(master(record))}

    added = logic(cells_after) - logic(cells_before)
    removed = logic(cells_before) - logic(cells_after)
    changed_cells = {name for name in logic(cells_before) & logic(cells_after)
                     if cells_before[name] != cells_after[name]}
    fillers_before = set(cells_before) - logic(cells_before)
    fillers_after = set(cells_after) - logic(cells_after)

    new_nets = set(nets_after) - set(nets_before)
    gone_nets = set(nets_before) - set(nets_after)
    changed_nets = {name for name in set(nets_before) & set(nets_after)
                    if nets_before[name] != nets_after[name]}
    routed = set()
    if args.routed:
        with open(args.routed) as listing:
            routed = {line.strip().replace("\\", "") for line in listing if line.strip()}
    beside = sorted(name for name in changed_nets if name.replace("\\", "") not in routed)

    wire_layers = set()
    for name in new_nets | changed_nets:
        wire_layers |= layers(nets_after[name])
    for name in gone_nets | changed_nets:
        wire_layers |= layers(nets_before[name])

    lines = [
        f"{'Logic cells added':<40} {len(added):8d}",
        f"{'Logic cells removed':<40} {len(removed):8d}",
        f"{'Logic cells changed in place or master':<40} {len(changed_cells):8d}",
        f"{'Filler cells removed':<40} {len(fillers_before - fillers_after):8d}",
        f"{'Filler cells added':<40} {len(fillers_after - fillers_before):8d}",
        f"{'Nets added':<40} {len(new_nets):8d}",
        f"{'Nets removed':<40} {len(gone_nets):8d}",
        f"{'Nets whose wires or pins changed':<40} {len(changed_nets):8d}",
        f"{'  of these not routed again on purpose':<40} {len(beside):8d}",
        f"{'Layers of the changed wires':<40} {' '.join(sorted(wire_layers))}",
    ]
    lines += [f"beside {name}" for name in beside]
    lines += [f"changed cell {name}" for name in sorted(changed_cells)]
    output = "\n".join(lines) + "\n"
    if args.report:
        with open(args.report, "w") as report:
            report.write(output)
    sys.stdout.write(output)


if __name__ == "__main__":
    main()
