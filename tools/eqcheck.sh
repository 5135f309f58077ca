#!/usr/bin/env bash
set -euo pipefail

if (( $# < 6 )); then
    echo "usage: tools/eqcheck.sh NETLIST STAGES OUT W LIB... -- RTL..." >&2
    exit 2
fi

netlist=$(realpath "$1")
stages=$(realpath "$2")
out=$3
width=$4
shift 4
libs=()
lib_flags=()
while [[ $1 != -- ]]; do
    libs+=("$(realpath "$1")")
    lib_flags+=(--lib "$(realpath "$1")")
    shift
done
shift
rtl=("$@")

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real folder with its inputs one level below.
real=$(realpath -m "$out")
rm -rf "$real"
mkdir -p "$real/in"

# REFERENCE
# Scan is stitched in layout, so its outputs are left out of both designs.
"${GATESYN:-gatesyn}" ref --top btag -G "W=$width" "${lib_flags[@]}" --remove-port scan_out \
    --findings "$real/in/ref.findings" -o "$real/in/ref.v" "${rtl[@]}" 2> "$real/ref.log" \
    || { tail -20 "$real/ref.log"; exit 1; }

# NETLIST
python3 - "$netlist" "$real/in/net.v" <<'COPY'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"^module\s+btag\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit("eqcheck: no module btag in the netlist")
ports = [port.strip() for port in header[1].split(",")]
if "scan_out" not in ports:
    sys.exit("eqcheck: the netlist has no scan_out port")
ports.remove("scan_out")
text = text[:header.start()] + "module btag(" + ", ".join(ports) + ");" + text[header.end():]
text, count = re.subn(r"^(\s*)output(\s*\[8:0\]\s*scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if count != 1:
    sys.exit("eqcheck: no declaration of scan_out in the netlist")
open(sys.argv[2], "w").write(text)
COPY
# The layout copies clock gates, which the checker cannot pair with the
# RTL's one gate. Each copy is checked to take the inputs of its gate and
# is then joined back onto it.
python3 "$(dirname "$0")/../scripts/merge_gate_copies.py" "$real/in/net.v" "$real/in/net.v"
cp -r "$stages" "$real/in/stages"

# JOB
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$real/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'btag'
verilog_design2_top: 'btag'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$real"
"${EQCHECK:-eqcheck}" --config job.yaml
