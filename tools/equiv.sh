#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck of one netlist against the RTL
# ============================================================================
set -euo pipefail

top=$1
netlist=$2
run_dir=$3
stages=$4
shift 4
sources=("$@")
read -r -a libs <<< "$SYNTH_LIBS"

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with every input one level below.
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
run_dir=$(realpath "$run_dir")

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Once the layout has stitched the chains, scan_en is held at 0 and scan_out
# leaves both designs, since the RTL ties it low.
scan=0
if grep -q 'SDF[HL]x' "$netlist"; then
    scan=1
fi

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
ref_args=(--top "$top" -o "$run_dir/in/ref.v" --findings "$run_dir/in/ref.findings")
for lib in "${libs[@]}"; do
    ref_args+=(--lib "$lib")
done
if (( scan )); then
    ref_args+=(--remove-port scan_out)
fi
gatesyn ref "${ref_args[@]}" "${sources[@]}" > "$run_dir/ref.log" 2>&1 || {
    tail -n 20 "$run_dir/ref.log"
    exit 1
}

# An x in the RTL may take any value in the netlist.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$run_dir/in/ref.findings"; then
    golden_x=dont_care
fi

# ----------------------------------------------------------------------------
# Netlist and hints
# ----------------------------------------------------------------------------
if (( scan )); then
    python3 - "$netlist" "$run_dir/in/net.v" "$top" <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = ",".join(port for port in head.group(1).split(",") if port.strip() != "scan_out")
text = text[:head.start(1)] + ports + text[head.end(1):]
text, count = re.subn(r"\boutput\s+(\[15:0\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
if count != 1:
    sys.exit("scan_out is not declared as an output of " + top)
open(target, "w").write(text)
EOF
else
    cp "$netlist" "$run_dir/in/net.v"
fi

hints=""
if [[ -d $stages ]]; then
    cp -r "$stages" "$run_dir/in/stages"
    hints="hints: ['in/stages']"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# With two clocks the control rule is off, so glitches and crossings are left
# to the timing and crossing checks of sign-off.
lib_list=$(printf "'%s', " "${libs[@]}")
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [${lib_list%, }]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['core_clk', 'reg_clk']"
    echo "control_rule: off"
    if (( scan )); then
        echo "constants: {scan_en: 0}"
    fi
    if [[ -n $hints ]]; then
        echo "$hints"
    fi
    echo "budget_wall_s: ${EQUIV_WALL_S:-3600}"
    echo "threads: ${THREADS:-4}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$run_dir/job.yaml"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# Only exit 0 is a pass: 2 is no answer, and a real difference can end there.
cd "$run_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -n 20 run.log
if (( status != 0 )); then
    echo "equivalence check of $netlist failed with exit $status"
fi
exit "$status"
