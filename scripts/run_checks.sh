#!/usr/bin/env bash
# the landing checks: each step runs even when an earlier one failed, and the tally is the last line
set -u
cd "$(dirname "$0")/.."

CONFIG=signoff/kobellite_dfu.toml
JOBS=${JOBS:-12}
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "=== $name: FAIL ($((SECONDS - started)) s)"
    fi
}

# specification lock, design description, bench, coverage and mutants
step lock signoff lock
step function signoff run $CONFIG --only lock,design,bench,coverage,mutants --out build/signoff/function -j $JOBS

# the 1.2 GHz grade: its design description and the bench at its clock
step function_1200mhz signoff run signoff/kobellite_dfu_1200mhz.toml --only lock,design,bench --out build/signoff/function_1200mhz -j $JOBS

# scan protocol against the committed chain definitions and abstract
step stil python3 scripts/check_stil.py --chains views/kobellite_dfu_chains.txt --lef views/kobellite_dfu.lef views/kobellite_dfu.stil

# the hand-off pin tables against the committed abstracts, and the compact die's scan protocol
step pin_table make check_pin_table
step pin_table_compact make DIE=compact check_pin_table
step stil_compact python3 scripts/check_stil.py --chains views/compact/kobellite_dfu_chains.txt --lef views/compact/kobellite_dfu.lef views/compact/kobellite_dfu.stil

# synthesis through placement, equivalence, floorplan and scan targets
step flow make ci_detail

# constraints and taps of the placed design
step early signoff run $CONFIG --early build/kobellite_dfu/placed.def --out build/signoff/early -j $JOBS

# the compact die: the same netlist through placement with its own floorplan check, its early run, and its
# configuration's lock and design description
step flow_compact make DIE=compact placed check_floorplan
step early_compact signoff run signoff/kobellite_dfu_compact.toml --early build/kobellite_dfu_compact/placed.def --out build/signoff/early_compact -j $JOBS
step function_compact signoff run signoff/kobellite_dfu_compact.toml --only lock,design --out build/signoff/function_compact -j $JOBS

# project simulations: reset to known outputs, scan shift through every chain, memory BIST through the TAP
step four_state make four_state
step scan_shift make scan_shift
step bist_tap make bist_tap

# release 1.4's RTL against release 1.3's at the ports, and each run failing on its gate opened by the wrong reset
step port_compare make port_compare
step port_compare_bad make port_compare_bad

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
