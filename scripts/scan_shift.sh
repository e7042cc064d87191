#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift test of every scan chain of a netlist
# ============================================================================

# Usage: scan_shift.sh NETLIST WORK_DIR
set -u -o pipefail

netlist=${1:?netlist}
work=${2:?work folder}
threads=${NETSIM_THREADS:-2}
build_timeout=${NETSIM_BUILD_TIMEOUT:-1200}
run_timeout=${NETSIM_RUN_TIMEOUT:-600}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------

[ -s "$netlist" ] || fail "netlist $netlist is missing"
command -v verilator > /dev/null || fail "verilator is not installed"
rm -rf "$work"
mkdir -p "$work"

# Cells are simulated with their RVT twins, so every cell has a model.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v" || fail "cannot copy $netlist"
scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_R\s' "$work/netlist.v")
[ "$scan_flops" -gt 0 ] || fail "$netlist holds no scan flops"
echo "netlist $netlist: $scan_flops scan flops"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

start=$(date +%s)
timeout "$build_timeout" verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --build-jobs "$threads" --top-module scan_shift_tb -Mdir "$work/obj" -o sim \
  tests/netlist/scan_shift_tb.sv "$work/netlist.v" -f tests/netlist/models.f \
  > "$work/build.log" 2>&1 || fail "the simulation build failed or timed out, see $work/build.log"
built=$(date +%s)

timeout "$run_timeout" "$work/obj/sim" +scan_flops="$scan_flops" > "$work/run.log" 2>&1
status=$?
finished=$(date +%s)

grep -E '^(chain|flops on)' "$work/run.log"
echo "build $((built - start)) s, shift $((finished - built)) s"

result=$(grep '^SCAN SHIFT ' "$work/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$result" ]; then
  fail "the run ended without a result (exit $status), see $work/run.log"
fi
echo "$result"
[ "$result" = "SCAN SHIFT PASS 16/16" ]
