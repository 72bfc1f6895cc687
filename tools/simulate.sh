#!/usr/bin/env bash
# Four-state simulation
#
# Usage: tools/simulate.sh [--gates] [--verdict WORD]... TOP FILELIST [+PLUSARG...]
set -euo pipefail

# Read the options
gate_options=()
verdicts=()
while [ $# -gt 0 ]; do
    case $1 in
        --gates)
            gate_options=(-nospecify)
            shift
            ;;
        --verdict)
            [ $# -ge 2 ] || { echo "simulate: FAIL, --verdict needs a word"; exit 2; }
            verdicts+=("$2")
            shift 2
            ;;
        *)
            break
            ;;
    esac
done
[ ${#verdicts[@]} -gt 0 ] || verdicts=(BENCH)
[ $# -ge 2 ] || { echo "simulate: FAIL, usage: simulate.sh [--gates] [--verdict WORD]... TOP FILELIST [+PLUSARG...]"; exit 2; }
top=$1
file_list=$2
shift 2
threads=${THREADS:-3}
[ "$threads" -le 3 ] || threads=3

# Keep a copy of the output for the verdict
transcript=$(mktemp)
trap 'rm -f "$transcript"' EXIT

# Run the simulator, which dies with this script if a caller kills it on a time-out
echo "simulate: poppy, top $top, files $file_list, $threads threads, verdict ${verdicts[*]}"
set +e
setpriv --pdeathsig KILL poppy sim -f "$file_list" --top "$top" --seed 1 --threads "$threads" \
    --build-threads "$threads" "${gate_options[@]}" "$@" | tee "$transcript"
status=${PIPESTATUS[0]}
set -e

# Judge the run
# poppy exits 0 on a bench that prints a failing verdict or none, so every verdict word (BENCH unless
# the caller names others) needs a line "WORD PASS" and no line "WORD FAIL".
failed=0
if [ "$status" -ne 0 ]; then
    echo "simulate: FAIL, poppy exited $status"
    failed=1
fi
for word in "${verdicts[@]}"; do
    if grep -Eq "^$word FAIL([^A-Za-z0-9_]|\$)" "$transcript"; then
        echo "simulate: FAIL, the run printed $word FAIL"
        failed=1
    elif ! grep -Eq "^$word PASS([^A-Za-z0-9_]|\$)" "$transcript"; then
        echo "simulate: FAIL, the run printed no $word PASS"
        failed=1
    fi
done
if [ "$failed" -ne 0 ]; then
    [ "$status" -ne 0 ] && exit "$status"
    exit 1
fi
echo "simulate: PASS, verdict ${verdicts[*]}"
