#!/usr/bin/env python3
# ============================================================================
# eco_correlation.py  ECO stage timing against the sign-off run
# ============================================================================

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="eco_slack.txt of the ECO stage")
parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps")
args = parser.parse_args()

# Flow table: Corner, WNS, TNS, hold, hold TNS in ps
flow = {}
with open(args.flow) as table:
    lines = table.read().splitlines()
if not lines or not lines[0].startswith("Corner"):
    sys.exit(f"FAIL eco_correlation: {args.flow} has no header line")
for line in lines[1:]:
    if not line.strip():
        continue
    match = re.fullmatch(r"(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line.strip())
    if not match:
        sys.exit(f"FAIL eco_correlation: unparsed line in {args.flow}: {line}")
    corner, setup, _, hold, _ = match.groups()
    flow[(corner, "setup")] = float(setup)
    flow[(corner, "hold")] = float(hold)
if not flow:
    sys.exit(f"FAIL eco_correlation: no corner in {args.flow}")

with open(args.signoff) as report:
    figures = json.load(report).get("figures", {})

# Functional mode, worst path of each corner and check
print(f"{'Corner':<8}{'Check':<8}{'Flow (ps)':>12}{'Sign-off (ps)':>16}{'Difference':>12}")
failed = []
for (corner, check), flow_ps in sorted(flow.items()):
    key = f"{check}_slack_func_{corner}_ns"
    if key not in figures:
        failed.append(f"{key} missing from {args.signoff}")
        continue
    signoff_ps = figures[key] * 1000.0
    difference = flow_ps - signoff_ps
    print(f"{corner:<8}{check:<8}{flow_ps:>12.1f}{signoff_ps:>16.1f}{difference:>12.1f}")
    if abs(difference) > args.limit:
        failed.append(f"{corner} {check} differs by {difference:.1f} ps")

if failed:
    print(f"FAIL eco_correlation: {'; '.join(failed)} (at most {args.limit:.1f} ps)")
    sys.exit(1)
print(f"PASS eco_correlation: every worst path within {args.limit:.1f} ps of sign-off")
