#!/bin/bash
# Equivalence of a layout netlist with the RTL
set -euo pipefail

work=$(realpath "$WORK_DIR")
inputs=$work/inputs
mkdir -p "$inputs"
libs=()
for lib in $SYNTH_LIBS $MACRO_LIBS; do
  libs+=(--lib "$lib")
done
parameters=()
for pair in $(echo "$DESIGN_PARAMETERS" | xargs -n2 | tr ' ' '='); do
  parameters+=(-G "$pair")
done

# Write the reference without the scan outputs, which only the layout drives
echo "Writing the reference of $DESIGN_NAME"
gatesyn ref --top "$DESIGN_NAME" "${libs[@]}" "${parameters[@]}" --ignore-assertions \
  --remove-port scan_out --hierarchical --findings "$inputs/reference.findings" -o "$inputs/reference.v" $RTL_FILES

# Copy the netlist with the scan outputs turned into wires
echo "Copying $NETLIST"
python3 - "$NETLIST" "$inputs/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
ports = [port.strip() for port in head.split("(", 1)[1].split(",")]
head = head.split("(", 1)[0] + "(" + ",\n    ".join(port for port in ports if port != "scan_out")
rest = re.sub(r"^(\s*)output (\[\d+:0\] )?scan_out;", r"\1wire \2scan_out;", rest, count=1, flags=re.M)
open(sys.argv[2], "w").write(head + ");" + rest)
PY
if grep -q -E "^\s*output.*scan_out" "$inputs/netlist.v"; then
  echo "Error: scan_out is still a port of the netlist copy"
  exit 1
fi

# Take the synthesis stages as hints
rm -rf "$inputs/stages"
cp -r "$SYNTH_DIR/stages" "$inputs/stages"

# Prove with the scan enable held low, comparing register by register
#   The job runs in the work folder and refuses paths through links, so the libraries go by their real paths.
real_libs=$(realpath -e $SYNTH_LIBS $MACRO_LIBS)
lib_list=$(printf "'%s', " $real_libs)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${lib_list%, }]
mode: settled
golden_x: free
coarse_cells: true
clock: [$EQUIVALENCE_CLOCKS]
constants: {scan_en: 0}
hints: ['inputs/stages']
budget_wall_s: $EQUIVALENCE_BUDGET
threads: $THREADS
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "Running the equivalence check in $work"
cd "$work"
${PIN_CPUS:+taskset -c $PIN_CPUS} eqcheck --config job.yaml
