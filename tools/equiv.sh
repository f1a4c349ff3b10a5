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
hints=""
# EQUIV_HINTS=no leaves out the synthesis stages beside a netlist that is not that synthesis (an ECO)
if [ "${EQUIV_HINTS:-yes}" != no ] && [ -d "$(dirname "$netlist")/01_synth_stages" ]; then
  cp -r "$(dirname "$netlist")/01_synth_stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

libs=("$SLOW_LIB")
for lib in ${EQUIV_LIBS:-}; do
  libs+=("$(realpath "$lib")")
done

reference=(--top "$design")
for lib in "${libs[@]}"; do
  reference+=(--lib "$lib")
done
for box in ${EQUIV_BLACKBOXES:-}; do
  reference+=(--blackbox "$box")
done
for port in ${EQUIV_REMOVE_PORTS:-}; do
  reference+=(--remove-port "$port")
done
gatesyn ref "${reference[@]}" -o "$work/in/ref.v" --findings "$work/findings.txt" "$@" \
  > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

# The ports that the reference leaves out become plain wires of the netlist copy, since scan rewires
# them after synthesis (each chain end is gated with scan_en, also where a partition's chain passes).
if [ -n "${EQUIV_REMOVE_PORTS:-}" ]; then
  python3 - "$work/in/net.v" "$design" $EQUIV_REMOVE_PORTS <<'EDIT'
import re
import sys

path, top, removed = sys.argv[1], sys.argv[2], set(sys.argv[3:])
text = open(path).read()
header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.M | re.S)
if header is None:
    sys.exit(f"equiv: no module {top} in {path}")
ports = [port.strip() for port in header.group(1).split(",")]
missing = removed - set(ports)
if missing:
    sys.exit(f"equiv: {top} has no port {' '.join(sorted(missing))}")
text = text[:header.start(1)] + ", ".join(port for port in ports if port not in removed) + text[header.end(1):]
for port in removed:
    text, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"\1wire\2 " + port + ";", text, flags=re.M)
    if count != 1:
        sys.exit(f"equiv: {count} declarations of output {port} in {path}")
open(path, "w").write(text)
EDIT
fi

clocks=$(printf "'%s', " $EQUIV_CLOCKS)
liberty=$(printf "'%s', " "${libs[@]}")
control=""
if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
  control="control_rule: off"
fi
# Registers are compared one to one. The quad's clock tree copies clock gates, each copy over its own
# registers, so a register may take its clock from a copy of the gate that the reference gives it.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${liberty%, }]
registers: paired
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
constants: {$EQUIV_CONSTANTS}
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 3600
cloned_gates: allow
threads: ${THREADS:-4}
$hints
$control
JOB

cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
echo "EQUIV $design: $(basename "$netlist"), exit $status"
exit $status
