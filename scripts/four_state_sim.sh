#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh  Four-state reset simulation of hoorn_tag in Icarus
# ============================================================================

set -u

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# Extra Verilog files and defines come after the options, for example a
# wrapper in place of the top: -DFOUR_STATE_DUT=name tests/cases/name.v
work_dir=${BUILD:-build}/checks/four_state
while [ $# -gt 0 ]; do
    case $1 in
        --work) work_dir=$2; shift 2 ;;
        *)      break ;;
    esac
done
extra=("$@")

mkdir -p "$work_dir"

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------

rtl_files=$(python3 -c '
import json, sys
design = json.load(open("designs/hoorn_tag.json"))
print("\n".join(design["files"]))
') || { echo "FAIL four_state  cannot read designs/hoorn_tag.json"; exit 1; }

sources=($rtl_files rtl/models/fakeregfile_128x64.v scripts/ICGx1_ASAP7_75t_R.v scripts/four_state_tb.v)
for file in "${sources[@]}"; do
    [ -f "$file" ] || { echo "FAIL four_state  missing $file"; exit 1; }
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

if ! iverilog -g2012 -o "$work_dir/sim.vvp" -s four_state_tb "${extra[@]}" "${sources[@]}" \
        > "$work_dir/compile.log" 2>&1; then
    cat "$work_dir/compile.log"
    echo "FAIL four_state  compile failed"
    exit 1
fi

vvp -n "$work_dir/sim.vvp" > "$work_dir/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work_dir/sim.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# Every group must have reported, so a crash or an early finish fails
results=$(grep -cE '^(PASS|FAIL) ' "$work_dir/sim.log")
if [ $status -ne 0 ] || ! grep -q '^four_state: done' "$work_dir/sim.log" || [ "$results" -ne 9 ]; then
    tail -n 20 "$work_dir/sim.log"
    echo "FAIL four_state  simulation did not finish (status $status, $results results)"
    exit 1
fi

if grep -q '^FAIL ' "$work_dir/sim.log"; then
    echo "FAIL four_state"
    exit 1
fi
echo "PASS four_state"
