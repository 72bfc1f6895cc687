#!/usr/bin/env bash
# Full sign-off of one outline's routed block and its B0 stepping

set -uo pipefail
cd "$(dirname "$0")/.."
outline=${OUTLINE:-}
build=build${outline:+/$outline}
config=maturin_prs${outline:+_$outline}
layout=${LAYOUT_DIR:-$build/layout}
layout_b0=${LAYOUT_B0_DIR:-$build/layout_b0}
threads=${THREADS:-3}

# A derivative with RTL of its own has its own design description and B0 build
design=design.json
b0_dir=build/b0
if [ -n "$outline" ] && [ -f "design_$outline.json" ]; then
    design=design_$outline.json
    b0_dir=$build/b0
fi
regfile_gates=$(python3 -c 'import json, sys; print(int("PRS_RF_CLOCK_GATES" in json.load(open(sys.argv[1])).get("defines", [])))' "$design")

# Write the figures of each run into runs/signoff.csv when RECORD is set
options=()
[ -z "${RECORD:-}" ] || options=(--record)

# Judge by the release bars when RELEASE is set
[ -z "${RELEASE:-}" ] || options+=(--release)
log_dir=build/signoff/own_$config
rm -rf "$log_dir"
mkdir -p "$log_dir"

# Run one check of the project's own and go on after a failure
# Each check leaves its verdict in a file, so that checks may run in a background group.
check() {
    local name=$1
    shift
    echo "signoff: $name started at $(date +%T)"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo PASS > "$log_dir/$name.result"
        echo "signoff: $name PASS"
    else
        echo FAIL > "$log_dir/$name.result"
        tail -15 "$log_dir/$name.log" | sed 's/^/    /'
        echo "signoff: $name FAIL, log $log_dir/$name.log"
    fi
}

# Own checks of A0
own_a0() {
    check power-sources python3 scripts/check_power_sources.py "signoff/$config.toml" "$layout/power_sources.toml"
    check reset-rtl make xcheck
    check macro-x make xmacro xmacro-netlist CHECK_NETLIST="$layout/final.v"
    check scan-final make scan-check xcheck-netlist CHECK_NETLIST="$layout/final.v"
    check clock-final make check-clock-final
    [ "$regfile_gates" = 0 ] || check regfile-gates python3 scripts/check_regfile_gates.py "$layout/final.v"
    check vt-share python3 scripts/cell_mix.py "$layout/final.v"
    check spares make check-spares SPARE_DEF="$layout/final.def"
    check views make views LAYOUT_DIR="$layout"
}

# Own checks of B0, the ECO on that layout
own_b0() {
    check b0-power-sources python3 scripts/check_power_sources.py "signoff/${config}_b0.toml" "$layout/power_sources.toml"
    check b0-equivalence make eq-b0 B0_START_DIR="$layout" LAYOUT_B0_DIR="$layout_b0"
    check b0-xor make xor-b0 B0_START_DIR="$layout" LAYOUT_B0_DIR="$layout_b0"
    check b0-vt-share python3 scripts/cell_mix.py "$layout_b0/final.v"
    [ "$regfile_gates" = 0 ] || check b0-regfile-gates python3 scripts/check_regfile_gates.py "$layout_b0/final.v"
    check b0-spares make check-spares SPARE_DEF="$layout_b0/final.def"
    check b0-views make views-b0 B0_START_DIR="$layout" LAYOUT_B0_DIR="$layout_b0"
    check b0-scan-final make scan-check xcheck-netlist CHECK_NETLIST="$layout_b0/final.v" CHECK_DIR="$build/b0_vs"
    check b0-macro-x make xmacro-b0 xmacro-netlist CHECK_NETLIST="$layout_b0/final.v" CHECK_DIR="$build/b0_vs" \
        XMACRO_DESIGN="$b0_dir/design.json"
}

# Run a revision's own checks beside its sign-off run, or before it when OWN_BESIDE is 0
revision() {
    local own=$1 name=$2
    shift 2
    if [ "${OWN_BESIDE:-1}" = 1 ]; then
        "$own" &
        local own_pid=$!
        check "$name" "$@"
        wait "$own_pid"
    else
        "$own"
        check "$name" "$@"
    fi
    grep -h "^SIGNOFF" "$log_dir/$name.log" || true
}

# REVISIONS names the revisions to judge, both by default
revisions=${REVISIONS:-a0 b0}
if [[ " $revisions " == *" a0 "* ]]; then
    revision own_a0 sign-off signoff run "signoff/$config.toml" -D layout="$layout" -j "$threads" "${options[@]}"
fi
if [[ " $revisions " == *" b0 "* ]]; then
    revision own_b0 b0-sign-off signoff run "signoff/${config}_b0.toml" -D layout="$layout_b0" -D start="$layout" \
        -j "$threads" "${options[@]}"
fi

# Summarize
# A failed check whose row CONFIG.CHECK stands in tb/pending is open, as the sign-off command treats its own rows.
failed=()
open_items=()
passed=0
for result in "$log_dir"/*.result; do
    name=$(basename "$result" .result)
    if [ "$(cat "$result")" = PASS ]; then
        passed=$((passed + 1))
    elif grep -q "^$config\.$name[[:space:]]" tb/pending 2> /dev/null; then
        open_items+=("$name")
    else
        failed+=("$name")
    fi
done
if [ "$passed" -eq 0 ]; then
    echo "OWN CHECKS FAIL ($config): no check passed"
elif [ ${#failed[@]} -gt 0 ]; then
    echo "OWN CHECKS FAIL ($config): ${failed[*]}"
elif [ ${#open_items[@]} -gt 0 ]; then
    echo "OWN CHECKS OPEN ($config): ${open_items[*]}, listed in tb/pending"
else
    echo "OWN CHECKS PASS ($config)"
fi
echo "$passed passed, ${#open_items[@]} open, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ] && [ "$passed" -gt 0 ]
