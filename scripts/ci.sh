#!/usr/bin/env bash
# Continuous integration

set -uo pipefail
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
threads=${THREADS:-3}
started=$(date +%s)
declare -A result
order=()

# Run one step unless a step it needs has failed
step() {
    local name=$1 needs=$2
    shift 2
    order+=("$name")
    for need in $needs; do
        if [ "${result[$need]:-}" != PASS ]; then
            result[$name]="FAIL (not run, $need failed)"
            echo "ci: $name FAIL, not run because $need failed"
            return
        fi
    done
    echo "ci: $name started at $(date +%T)"
    local begin=$(date +%s)
    if "$@" > "$log_dir/$name.log" 2>&1; then
        result[$name]=PASS
    else
        result[$name]="FAIL (exit $?)"
        tail -25 "$log_dir/$name.log" | sed 's/^/    /'
    fi
    echo "ci: $name ${result[$name]} in $(( $(date +%s) - begin )) s, log $log_dir/$name.log"
}

step tools "" make tools
step signoff-bench "" signoff run signoff/maturin_prs.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j "$threads"
step reset-rtl "tools" make xcheck
step synth "tools" make synth
step place "synth" make place
step scan-reset "place" make scan-check xcheck-netlist
step equivalence "place" make eq
step early "place" make early
step floorplan "place" make check-floorplan

# Summarize
total=$(( $(date +%s) - started ))
failed=()
echo "ci: summary"
for name in "${order[@]}"; do
    printf 'ci:   %-14s %s\n' "$name" "${result[$name]}"
    [ "${result[$name]}" = PASS ] || failed+=("$name")
done
passed=$(( ${#order[@]} - ${#failed[@]} ))
if [ ${#failed[@]} -eq 0 ]; then
    echo "CI PASS: ${#order[@]} steps in $total s"
    echo "$passed passed, 0 failed"
else
    echo "CI FAIL: ${failed[*]} (${#failed[@]} of ${#order[@]} steps) in $total s"
    echo "$passed passed, ${#failed[@]} failed"
    exit 1
fi
