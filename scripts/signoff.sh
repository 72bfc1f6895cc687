#!/usr/bin/env bash
# Full sign-off of the routed block

set -uo pipefail
cd "$(dirname "$0")/.."
layout=${LAYOUT_DIR:-build/layout}
threads=${THREADS:-3}

# Write the figures of each run into runs/signoff.csv when RECORD is set
options=()
[ -z "${RECORD:-}" ] || options=(--record)

# Judge by the release bars when RELEASE is set
[ -z "${RELEASE:-}" ] || options+=(--release)
log_dir=build/signoff/own
mkdir -p "$log_dir"
failed=()
passed=0

# Run one check of the project's own and go on after a failure
check() {
    local name=$1
    shift
    echo "signoff: $name started at $(date +%T)"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name PASS"
    else
        failed+=("$name")
        tail -15 "$log_dir/$name.log" | sed 's/^/    /'
        echo "signoff: $name FAIL, log $log_dir/$name.log"
    fi
}

check power-sources python3 scripts/check_power_sources.py signoff/maturin_prs.toml "$layout/power_sources.toml"
check reset-rtl make xcheck
check macro-x make xmacro xmacro-netlist CHECK_NETLIST="$layout/final.v"
check scan-final make scan-check xcheck-netlist CHECK_NETLIST="$layout/final.v"
check clock-final make check-clock-final
check vt-share python3 scripts/cell_mix.py "$layout/final.v"
check views make views LAYOUT_DIR="$layout"
check sign-off signoff run signoff/maturin_prs.toml -D layout="$layout" -j "$threads" "${options[@]}"
grep -h "^SIGNOFF" "$log_dir/sign-off.log" || true

# Revision B0, the ECO on that layout
layout_b0=${LAYOUT_B0_DIR:-build/layout_b0}
check b0-power-sources python3 scripts/check_power_sources.py signoff/maturin_prs_b0.toml "$layout/power_sources.toml"
check b0-equivalence make eq-b0 B0_START_DIR="$layout" LAYOUT_B0_DIR="$layout_b0"
check b0-xor make xor-b0 B0_START_DIR="$layout" LAYOUT_B0_DIR="$layout_b0"
check b0-vt-share python3 scripts/cell_mix.py "$layout_b0/final.v"
check b0-views make views-b0 B0_START_DIR="$layout" LAYOUT_B0_DIR="$layout_b0"
check b0-scan-final make scan-check xcheck-netlist CHECK_NETLIST="$layout_b0/final.v" CHECK_DIR=build/b0/vs
check b0-macro-x make xmacro-b0 xmacro-netlist CHECK_NETLIST="$layout_b0/final.v" CHECK_DIR=build/b0/vs \
    XMACRO_DESIGN=build/b0/design.json
check b0-sign-off signoff run signoff/maturin_prs_b0.toml -D layout="$layout_b0" -D start="$layout" -j "$threads" \
    "${options[@]}"
grep -h "^SIGNOFF" "$log_dir/b0-sign-off.log" || true

if [ ${#failed[@]} -eq 0 ]; then
    echo "OWN CHECKS PASS"
else
    echo "OWN CHECKS FAIL: ${failed[*]}"
fi
echo "$passed passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
