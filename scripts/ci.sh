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

# Start a step in the background, for steps that write no files that the rest read
background_pids=()
background_names=()
start_background() {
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
    echo "ci: $name started at $(date +%T), in the background"
    ( begin=$(date +%s); "$@" > "$log_dir/$name.log" 2>&1; code=$?
      echo "$code $(( $(date +%s) - begin ))" > "$log_dir/$name.exit" ) &
    background_pids+=($!)
    background_names+=("$name")
}

# Collect the background steps
finish_background() {
    local k name code seconds
    for k in "${!background_pids[@]}"; do
        name=${background_names[$k]}
        wait "${background_pids[$k]}"
        if ! read -r code seconds < "$log_dir/$name.exit"; then
            code=unknown
            seconds=?
        fi
        if [ "$code" = 0 ]; then
            result[$name]=PASS
        else
            result[$name]="FAIL (exit $code)"
            tail -25 "$log_dir/$name.log" | sed 's/^/    /'
        fi
        echo "ci: $name ${result[$name]} in $seconds s, log $log_dir/$name.log"
    done
}

# Run the bench, coverage and mutants beside the flow, which they share nothing with
# They compile the bench many times, so they get more threads than the flow's steps.
rm -f "$log_dir"/*.exit
step tools "" make tools
bench_threads=${BENCH_THREADS:-8}
start_background signoff-bench "" signoff run signoff/maturin_prs.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci -j "$bench_threads"
step synth "tools" make synth
step place "synth" make place

# The early sign-off is the longest step after placement, so it starts first and runs beside the others.
# Six jobs let its six timing runs (two modes at three corners) go side by side.
early_threads=${EARLY_THREADS:-6}
start_background early "place" make early EARLY_THREADS="$early_threads"

# The compact outline goes as far as its early sign-off, the floorplan check and equivalence, its placement
# between the two early runs so that they overlap
step place-compact "synth" make place OUTLINE=compact
start_background early-compact "place-compact" make early OUTLINE=compact EARLY_THREADS="$early_threads"

# The low-power derivative, whose RTL differs by a define, goes through synthesis, placement and equivalence, and its
# placed register file clock pins must each sit behind their own gate
step synth-lp "tools" make synth OUTLINE=lp
step place-lp "synth-lp" make place OUTLINE=lp
step regfile-gates-lp "place-lp" make check-regfile-gates OUTLINE=lp GATES_NETLIST=build/lp/layout/placed.v
step scan-reset "place" make scan-check xcheck-netlist
step equivalence "place" make eq
step floorplan "place" make check-floorplan
step floorplan-compact "place-compact" make check-floorplan OUTLINE=compact
step equivalence-compact "place-compact" make eq OUTLINE=compact
step equivalence-lp "place-lp" make eq OUTLINE=lp

# The RTL simulations need no layout, so they wait here instead of delaying synthesis
step reset-rtl "tools" make xcheck
step macro-x "tools" make xmacro
step bench-lp "tools" signoff run signoff/maturin_prs_lp.toml --only design,bench --out build/signoff/ci_lp -j 4
step reset-rtl-lp "tools" make xcheck OUTLINE=lp
finish_background

# Summarize
total=$(( $(date +%s) - started ))
failed=()
echo "ci: summary"
for name in "${order[@]}"; do
    printf 'ci:   %-20s %s\n' "$name" "${result[$name]}"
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
