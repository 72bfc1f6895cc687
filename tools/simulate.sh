#!/usr/bin/env bash
# Four-state simulation
#
# Usage: tools/simulate.sh [--gates] TOP FILELIST [+PLUSARG...]
set -euo pipefail

# Switch off cell timing for gate netlists
gate_options=()
if [ "${1:-}" = --gates ]; then
    gate_options=(-nospecify)
    shift
fi
top=$1
file_list=$2
shift 2
threads=${THREADS:-3}
[ "$threads" -le 3 ] || threads=3

echo "simulate: poppy, top $top, files $file_list, $threads threads"
exec poppy sim -f "$file_list" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
    "${gate_options[@]}" "$@"
