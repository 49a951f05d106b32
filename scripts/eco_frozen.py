#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py  ECO plan figures into a sign-off configuration
# ============================================================================
"""Writes the [frozen] except list and the cells_removed and nets_rerouted
goals of an ECO revision's sign-off configuration from its plan reports.

  eco_frozen.py CONFIG.toml REPORT_DIR PREFIX

PREFIX is the plan reports' prefix, for example eco2_before.
"""

import re
import sys


def plan_figures(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"(.+?)\s+(\d+)$", line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
    return figures


def set_goal(text, figure, value, after):
    pattern = re.compile(r'(\[\[goal\]\]\nfigure = "' + figure + r'"\nmax    = )\d+')
    if pattern.search(text):
        return pattern.sub(lambda match: match.group(1) + str(value), text)
    goal = f'\n[[goal]]\nfigure = "{figure}"\nmax    = {value}\n'
    anchor = re.search(r'\[\[goal\]\]\nfigure = "' + after + r'"\nmax    = \d+\n', text)
    if anchor is None:
        return text.rstrip("\n") + "\n" + goal
    return text[:anchor.end()] + goal + text[anchor.end():]


def main(config, report_dir, prefix):
    with open(f"{report_dir}/{prefix}_removed.txt") as listing:
        removed = sorted(line.split()[0] for line in listing if line.strip())
    figures = plan_figures(f"{report_dir}/{prefix}_plan.txt")
    with open(config) as source:
        text = source.read()

    items = "".join(f'          "{name}",\n' for name in removed).rstrip(",\n")
    text, count = re.subn(r"except = \[\n.*?\]", lambda _: "except = [\n" + items + "\n]",
                          text, count=1, flags=re.S)
    if count != 1:
        sys.exit(f"eco_frozen.py: no except list in {config}")
    text = set_goal(text, "cells_removed", figures["Cells removed"], "cells_added")
    text = set_goal(text, "nets_rerouted", figures["Nets that may be routed again"], "cells_removed")

    with open(config, "w") as target:
        target.write(text)
    print(f"{config}: {len(removed)} removed gates, cells_removed {figures['Cells removed']}, "
          f"nets_rerouted {figures['Nets that may be routed again']}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
