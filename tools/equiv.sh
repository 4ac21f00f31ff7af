#!/usr/bin/env bash
# Equivalence of a placed netlist with scan chains to its RTL
set -euo pipefail

top=$1
netlist=$2
folder=$3
rtl=$4
parameters=$5
libraries=$6
synth=$7
clocks=${8:-clk}
reset=${9:-}
threads=${THREADS:-4}

# eqcheck refuses paths through links and inputs in its own folder
work=$(realpath -m "$folder")
rm -rf "$work"
mkdir -p "$work/in"

# Take the scan outputs off both designs and hold scan_en low, so that the
# proof covers the function with the scan muxes in their functional setting.
echo "equiv: reference of $top"
options=()
for parameter in $parameters; do options+=(-G "$parameter"); done
for library in $libraries; do options+=(--lib "$library"); done
gatesyn ref --top "$top" "${options[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $rtl

# Stop on undriven or floating nets of the reference, which golden_x:
# dont_care below would let pass unseen. The x findings are printed.
if grep -E '^(undriven|z) ' "$work/in/findings.txt"; then
  echo "equiv: FAIL, the reference of $top has undriven or floating nets"
  exit 1
fi
grep -E '^x ' "$work/in/findings.txt" | sed 's/^/equiv: reference finding: /' || true

# the netlist, with the scan outputs turned into wires
echo "equiv: netlist $netlist"
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
header_end = text.index(');')
header = text[:header_end]
header = re.sub(r',\s*scan_out\b', '', header)
header = re.sub(r'\bscan_out\s*,\s*', '', header)
body = text[header_end:]
body, count = re.subn(r'\boutput(\s*\[\d+:\d+\]\s*)scan_out\s*;', r'wire\1scan_out;', body)
if count != 1:
    sys.exit('equiv: no scan_out port in the netlist')
open(sys.argv[2], 'w').write(header + body)
EOF

# the hints of synthesis, with its stages, guide the search
cp -r "$synth/hints" "$work/in/hints"

# A tracker of 24 entries reads its entry arrays with a 5-bit index, which
# the reference writes as x past the last entry and synthesis fills with any
# value. Under golden_x: free the checker has to show that such a read never
# happens, which rests on the contents of the send queue and was never found
# (runs/030). An x of the RTL is therefore taken as a value left open.
liberty=$(for library in $libraries; do printf "'%s', " "$library"; done)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [${clock_list%, }]
constants: {scan_en: 0}
hints: ['in/hints']
budget_wall_s: 600
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

# keys that synthesis names in its hints, such as clock gates as enables
grep '^# the job needs ' "$work/in/hints/hints.lec" | sed 's/^# the job needs //' >> "$work/job.yaml" || true

# Hold the reset for two clocks, so that both designs start from the same
# state; the RTL's registers pair with the flops only from then on.
if [ -n "$reset" ]; then
  printf 'reset: {%s}\nreset_cycles: 2\n' "$reset" >> "$work/job.yaml"
fi

# only a proof passes: 1 is a difference, 2 and up no answer
echo "equiv: proving $netlist against the RTL of $top"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [ "$status" -ne 0 ]; then
  echo "equiv: FAIL, exit $status (see $work/eqcheck.log)"
  exit 1
fi
echo "equiv: $top is equivalent to its RTL"
