#!/usr/bin/env bash
# Equivalence of a netlist with the RTL, by eqcheck against a gatesyn reference
# Usage: tools/equiv.sh NETLIST WORK_DIR HINTS_DIR RTL_FILES...
# Liberty files come from EQUIV_LIBS, the wall budget in seconds from EQUIV_WALL_S.
set -euo pipefail

netlist=$1
work=$2
hints=$3
shift 3
top=gaeta_ser

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the
# real folder with every input one folder below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_args=()
lib_list=""
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
  lib_list+="${lib_list:+, }'$lib'"
done

# Reference: the RTL as word-level cells, without the scan outputs that the RTL ties low
gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }

# Candidate: a copy of the netlist with the stitched scan outputs turned into inner wires
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
header_end = text.index(";")
header = text[:header_end]
header = re.sub(r",\s*scan_out\s*\)", ")", header)
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = text[header_end:]
body, count = re.subn(r"\boutput(\s*\[15:0\]\s*)scan_out;", r"wire\1scan_out;", body, count=1)
if count != 1 or "scan_out" in header:
    sys.exit("equiv: no scan_out port found in " + source)
open(target, "w").write(header + body)
EOF

# Synthesis stages guide the search; nothing in them is taken as proved
cp -r "$hints" "$work/in/stages"

# Both clocks are listed, and the glitch and crossing rule is off because there are two of them.
# Functional mode holds scan_en at 0. The reference has x where a case is full, hence dont_care.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: ${EQUIV_WALL_S:-600}
report_json: report.json
log_file: eqcheck.log
EOF

# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -15 eqcheck.out
if [ $status -ne 0 ]; then
  echo "equiv: eqcheck exit $status, see $work/eqcheck.log"
  exit 1
fi
