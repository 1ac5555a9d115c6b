#!/bin/bash
# usage: tools/equivalence.sh TOP NETLIST SYNTH_FOLDER WORK_FOLDER CLOCKS SOURCES..
# CLOCKS lists every clock port, parted by commas.
# Proves a netlist with stitched scan chains equal to the RTL with scan_en held low.
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real work folder with its inputs one folder below.
set -euo pipefail
top=$1
netlist=$2
stages=$3/stages
work=$4
clocks=$5
shift 5

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in INVBUF SIMPLE AO OA; do
        libs+=($(ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz | sort | head -1))
    done
done
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
cp -r "$(realpath "$stages")" "$work/in/stages"

# the scan outputs are tied low in the RTL and end the chains in the netlist
gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 4; }

lib_list=$(printf "'%s', " "${libs[@]}")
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
clock: ['${clocks//,/\', \'}']
constants: {scan_en: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 2
budget_wall_s: 1800
JOB
# glitches and crossings between several clocks are not judged here
if [[ $clocks == *,* ]]; then
    echo "control_rule: off" >> "$work/job.yaml"
fi

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "equivalence: eqcheck exit $status"
exit $status
