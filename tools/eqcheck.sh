#!/bin/bash
# Proves a netlist equal to its RTL. The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
set -euo pipefail

folder=$1 top=$2 netlist=$3 stages=$4 clock=$5
shift 6
sources=("$@")
root=$PWD

mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in"
mkdir -p "$work/in"

# REFERENCE
removed=()
for port in $REMOVE_PORTS; do
  removed+=(--remove-port "$port")
done
libs=()
for lib in $LIBERTY; do
  libs+=(--lib "$lib")
done
gatesyn ref --top "$top" "${libs[@]}" "${removed[@]}" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]}"

# CANDIDATE
python3 "$root/scripts/remove_ports.py" "$root/$netlist" "$work/in/net.v" $REMOVE_PORTS
cp -r "$root/$stages" "$work/in/stages"

# JOB
lib_list=$(printf "'%s', " $LIBERTY)
constants=$(printf "%s: 0, " $CONSTANT_LOW)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$clock']
constants: {${constants%, }}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: ${THREADS:-8}
JOB

cd "$work"
eqcheck --config job.yaml
