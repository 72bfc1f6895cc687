#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# Usage: tools/equivalence.sh WORK NETLIST HINTS RTL...
set -euo pipefail

work=$(realpath -m "$1")
netlist=$2
hints=$3
shift 3
top=maturin_prs
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Collect the slow-corner libraries of every cell the flow may place
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$lib_dir"/asap7sc7p5t_{SEQ_${vt}_SS_nldm_220123.lib,INVBUF_${vt}_SS_nldm_220122.lib.gz})
    libs+=("$lib_dir"/asap7sc7p5t_{SIMPLE,AO,OA}_${vt}_SS_nldm_211120.lib.gz)
done
libs+=("$lib_dir"/fakeram_256x128.lib "$lib_dir"/fakeregfile_64x64.lib)

# The checker refuses inputs in its working folder and paths through links
echo "equivalence: preparing $work"
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$hints" "$work/in/hints"

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: writing the reference from ${#@} RTL files${RTL_DEFINES:+, defines $RTL_DEFINES}"
defines=()
for name in ${RTL_DEFINES:-}; do
    defines+=(-D "$name")
done
gatesyn ref --top $top --threads 3 --remove-port scan_out \
    $(printf -- '--lib %s ' "${libs[@]}") -o "$work/in/ref.v" "${defines[@]}" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; echo "equivalence: reference failed"; exit 1; }

# Take the scan outputs off a copy of the netlist
python3 scripts/remove_port.py "$netlist" "$work/in/net.v" scan_out

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/hints']"
    echo "threads: 3"
    echo "budget_wall_s: ${EQ_BUDGET_S:-1200}"
    echo "report_json: report.json"
    echo "log_file: eq.log"
} > "$work/job.yaml"

# Prove; only exit 0 is a pass
echo "equivalence: proving $netlist"
cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -15 run.log
if [ $status -eq 0 ]; then
    echo "equivalence: PASS"
else
    echo "equivalence: FAIL (exit $status)"
fi
exit $status
