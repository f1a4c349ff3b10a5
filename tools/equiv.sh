#!/bin/bash
set -euo pipefail
design=$1
netlist=$2
shift 2

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath "$FLOW_BUILD")/$design/equiv
rm -rf "$work"
mkdir -p "$work/in"
cp "$netlist" "$work/in/net.v"
if [ -d "$(dirname "$netlist")/01_synth_stages" ]; then
  cp -r "$(dirname "$netlist")/01_synth_stages" "$work/in/stages"
fi
gatesyn ref --top "$design" --lib "$SLOW_LIB" -o "$work/in/ref.v" --findings "$work/findings.txt" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

clocks=$(printf "'%s', " $EQUIV_CLOCKS)
control=""
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
  control="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: ['$SLOW_LIB']
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {$EQUIV_CONSTANTS}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 3600
threads: ${THREADS:-4}
$control
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
echo "EQUIV $design: exit $status"
exit $status
