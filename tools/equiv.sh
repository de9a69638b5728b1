#!/bin/bash
# Equivalence of a netlist with its RTL
set -euo pipefail

top=$1
netlist=$2
file_list=$3
hints=$4
folder=$5
boxes=${6:-}
synth=${SYNTH:-gatesyn}
equiv=${EQUIV:-eqcheck}
libs=${EQUIV_LIBS:?the Liberty files are not set}

# Work in the real folder, since the checker refuses a path through a link
rm -rf "$folder"
mkdir -p "$folder/in"
folder=$(realpath "$folder")

# Write the reference without the scan outputs, which the chains rewire
echo "reference of $top"
box_args=()
for box in $boxes; do
  box_args+=(--blackbox "$box")
done
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
"$synth" ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out --threads "${THREADS:-8}" \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" -f "$file_list" > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }

# Take the scan outputs off a copy of the netlist as well
echo "netlist $netlist"
python3 - "$netlist" "$folder/in/net.v" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header[1].split(",") if name.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output scan_out in {top}")
open(target, "w").write(text)
PYTHON
if [ -d "$hints" ]; then
  cp -r "$hints" "$folder/in/hints"
  # Give every stage of the hints the black boxes too, or the checker leaves the whole ladder out
  if [ -s "$folder/in/ref.v.boxes" ]; then
    for stage in "$folder"/in/hints/*.v; do
      cat "$folder/in/ref.v.boxes" >> "$stage"
    done
  fi
fi

# An x of the RTL, such as a FIFO read past its last entry, may take any value
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
  echo "findings of the reference that the netlist may resolve either way:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings" | sed 's/^/  /'
  golden_x=dont_care
fi

# Write the job
controls="control_rule: ${EQUIV_CONTROL_RULE:-on}"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "$controls"
  echo "constants: {scan_en: 0}"
  echo "reset: {${EQUIV_RESET:-rst_n: 0}}"
  echo "reset_cycles: ${EQUIV_RESET_CYCLES:-4}"
  if [ -d "$folder/in/hints" ]; then
    echo "hints: ['in/hints']"
  fi
  echo "threads: ${THREADS:-8}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1800}"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
} > "$folder/job.yaml"

# Prove, and pass only on exit 0
echo "proving $top in $folder"
cd "$folder"
status=0
"$equiv" --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
echo "$top: exit $status"
exit $status
