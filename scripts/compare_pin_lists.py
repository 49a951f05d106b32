#!/usr/bin/env python3
# ============================================================================
# compare_pin_lists.py  Wide and narrow top pin lists against the strip
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("west", "north", "south", "east")
GRID = Decimal("0.0005")
NUMBER = r"-?\d+\.\d{3}"
HEADER = re.compile(rf"^design (\S+) database (.+) die ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})$")
PIN = re.compile(rf"^(\S+)\s+({'|'.join(EDGES)})\s+(\S+)\s+({NUMBER})\s+({NUMBER})$")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_list(path, label, problems):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        problems.append(f"{label} list {path} cannot be read ({error.strerror})")
        return None, {}

    die = None
    pins = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        header = HEADER.match(text)
        if header and die is None and not pins:
            die = tuple(Decimal(value) for value in header.groups()[2:])
            continue
        pin = PIN.match(text)
        if pin is None or die is None:
            problems.append(f"{label} list line {number} not parsed: {text}")
            continue
        name, edge, layer, x, y = pin.groups()
        if name in pins:
            problems.append(f"{label} list line {number} repeats pin {name}")
            continue
        pins[name] = {"edge": edge, "layer": layer, "x": Decimal(x), "y": Decimal(y)}

    if die is None:
        problems.append(f"{label} list {path} has no header line")
    if not pins:
        problems.append(f"{label} list {path} holds no pins")
    return die, pins


def along(pin):
    return pin["y"] if pin["edge"] in ("west", "east") else pin["x"]


def edge_sequence(pins, edge):
    # Names from the south or west end, and the gap before each
    names = sorted((name for name in pins if pins[name]["edge"] == edge),
                   key=lambda name: (along(pins[name]), name))
    gaps = [None] + [along(pins[b]) - along(pins[a]) for a, b in zip(names, names[1:])]
    return names, gaps


def ordinal(number):
    suffix = "th" if 10 <= number % 100 <= 20 else {1: "st", 2: "nd", 3: "rd"}.get(number % 10, "th")
    return f"{number}{suffix}"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(wide, narrow, strip):
    reasons = {}

    def fault(name, text):
        reasons.setdefault(name, []).append(text)

    for name in wide.keys() - narrow.keys():
        fault(name, "missing")
    for name in narrow.keys() - wide.keys():
        fault(name, "extra, not a pin of the wide list")

    for name in wide.keys() & narrow.keys():
        before = wide[name]
        after = narrow[name]
        if after["edge"] != before["edge"]:
            fault(name, f"edge {after['edge']} (wide {before['edge']})")
            continue
        if after["layer"] != before["layer"]:
            fault(name, f"layer {after['layer']} (wide {before['layer']})")
        if before["edge"] == "east":
            moved = before["x"] - after["x"]
            if abs(moved - strip) > GRID:
                fault(name, f"shift {moved:.3f} um west (want {strip:.3f})")
            if abs(after["y"] - before["y"]) > GRID:
                fault(name, f"moved y {after['y']:.3f} (wide {before['y']:.3f})")
        else:
            for axis in ("x", "y"):
                if abs(after[axis] - before[axis]) > GRID:
                    fault(name, f"moved {axis} {after[axis]:.3f} (wide {before[axis]:.3f})")

    # Order and spacing along the east edge, over the pins that both lists place there
    common = {name for name in wide.keys() & narrow.keys()
              if wide[name]["edge"] == "east" and narrow[name]["edge"] == "east"}
    wide_names, wide_gaps = edge_sequence({name: wide[name] for name in common}, "east")
    narrow_names, narrow_gaps = edge_sequence({name: narrow[name] for name in common}, "east")
    wide_rank = {name: rank for rank, name in enumerate(wide_names, 1)}
    for rank, (name, gap, wide_gap) in enumerate(zip(narrow_names, narrow_gaps, wide_gaps), 1):
        if wide_rank[name] != rank:
            fault(name, f"order {ordinal(rank)} of {len(common)} along the east edge "
                        f"(wide {ordinal(wide_rank[name])})")
        elif gap is not None and abs(gap - wide_gap) > GRID:
            fault(name, f"spacing {gap:.3f} um after the pin before it (wide {wide_gap:.3f})")

    return reasons


def counts(pins):
    result = dict.fromkeys(EDGES, 0)
    for pin in pins.values():
        result[pin["edge"]] += 1
    return result


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare the wide and narrow top pin lists")
    parser.add_argument("wide")
    parser.add_argument("narrow")
    parser.add_argument("--strip", required=True, help="width taken off the east side, um")
    parser.add_argument("--report", help="copy of the output")
    args = parser.parse_args()

    lines = []
    problems = []
    try:
        strip = Decimal(args.strip)
    except InvalidOperation:
        problems.append(f"strip {args.strip} is not a number")
        strip = None
    wide_die, wide = read_list(args.wide, "wide", problems)
    narrow_die, narrow = read_list(args.narrow, "narrow", problems)

    # The two outlines share the west and south edges and the height
    if strip is not None and wide_die and narrow_die:
        wide_x0, wide_y0, wide_x1, wide_y1 = wide_die
        narrow_x0, narrow_y0, narrow_x1, narrow_y1 = narrow_die
        narrowed = (wide_x1 - wide_x0) - (narrow_x1 - narrow_x0)
        if abs(narrowed - strip) > GRID:
            problems.append(f"die is {narrowed:.3f} um narrower than the wide die (want {strip:.3f})")
        if (narrow_x0, narrow_y0, narrow_y1) != (wide_x0, wide_y0, wide_y1):
            problems.append(f"die {' '.join(f'{v:.3f}' for v in narrow_die)} does not keep the wide die's "
                            f"west, south and north edges ({' '.join(f'{v:.3f}' for v in wide_die)})")

    reasons = compare(wide, narrow, strip) if strip is not None and wide and narrow else {}

    wide_counts = counts(wide)
    narrow_counts = counts(narrow)
    flagged = dict.fromkeys(EDGES, 0)
    for name in reasons:
        flagged[(narrow.get(name) or wide[name])["edge"]] += 1
    lines.append(f"{'Wide list':<12} {args.wide}")
    lines.append(f"{'Narrow list':<12} {args.narrow}")
    lines.append(f"{'Strip':<12} {args.strip} um")
    lines.append("")
    lines.append(f"{'Edge':<8} {'Wide':>6} {'Narrow':>7} {'Faults':>7}  Rule")
    for edge in EDGES:
        rule = "moved west by the strip" if edge == "east" else "unchanged"
        lines.append(f"{edge:<8} {wide_counts[edge]:>6} {narrow_counts[edge]:>7} {flagged[edge]:>7}  {rule}")
    lines.append(f"{'total':<8} {len(wide):>6} {len(narrow):>7} {len(reasons):>7}")
    lines.append("")

    for problem in problems:
        lines.append(f"FAIL {problem}")
    for name in sorted(reasons, key=lambda name: (EDGES.index((narrow.get(name) or wide[name])["edge"]), name)):
        edge = (narrow.get(name) or wide[name])["edge"]
        lines.append(f"FAIL {name:<24} {edge:<5} {', '.join(reasons[name])}")

    if problems or reasons:
        lines.append(f"FAIL pin_lists: {len(reasons)} of {len(wide.keys() | narrow.keys())} pins differ beyond "
                     f"the strip, {len(problems)} other fault{'' if len(problems) == 1 else 's'} in the lists or outlines")
    else:
        unchanged = len(wide) - wide_counts["east"]
        lines.append(f"PASS pin_lists: {unchanged} west, north and south pins unchanged, "
                     f"{wide_counts['east']} east pins moved {strip:.3f} um west in the same order and spacing")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if problems or reasons else 0


if __name__ == "__main__":
    sys.exit(main())
