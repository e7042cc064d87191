#!/usr/bin/env bash
# ============================================================================
# idle_power.sh : workload activity of a netlist, and its idle power
# ============================================================================

# Usage: idle_power.sh simulate NETLIST WORK_DIR
#        idle_power.sh analyse DEF WORK_DIR [SPEF]
set -u -o pipefail

step=${1:?step}
threads=${NETSIM_THREADS:-2}
build_timeout=${NETSIM_BUILD_TIMEOUT:-3600}
run_timeout=${NETSIM_RUN_TIMEOUT:-600}
analysis_timeout=${POWER_ANALYSIS_TIMEOUT:-1800}
period_ns=${POWER_PERIOD_NS:-0.8696}

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

bench_files="tb/bench_pkg.sv tb/axi_write_checker.sv tb/dma_master.sv tb/tlb_responder.sv
  tb/page_responder.sv tb/noc_slave.sv tb/register_requester.sv tb/reference_model.sv
  tb/fault_stall_queue_tb.sv"

# Bench lines that must repeat exactly in every run of the same netlist
bench_lines() {
  grep -v -e '^- ' -e '^ACTIVITY WINDOW' -e '^ *$' "$1"
}

# ----------------------------------------------------------------------------
# Simulation of the workload run on the netlist
# ----------------------------------------------------------------------------

simulate() {
  local netlist=$1 work=$2
  [ -s "$netlist" ] || fail "netlist $netlist is missing"
  command -v verilator > /dev/null || fail "verilator is not installed"
  mkdir -p "$work"

  # Cells are simulated with their RVT twins, so every cell has a model.
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.new" || fail "cannot copy $netlist"

  # A build of the same netlist from sources no newer than itself is kept,
  # because the build takes far longer than the runs.
  local sources="$bench_files tests/netlist/activity_window.sv tests/netlist/models.f $(grep -v '^\$' tests/netlist/models.f)"
  local start=$(date +%s)
  if [ -x "$work/obj/bench" ] && cmp -s "$work/netlist.new" "$work/netlist.v" \
     && [ -z "$(find $sources -newer "$work/obj/bench")" ]; then
    echo "the build of this netlist is current"
    rm "$work/netlist.new"
  else
    rm -rf "$work/obj"
    mv "$work/netlist.new" "$work/netlist.v"
    timeout "$build_timeout" verilator --binary --timing --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
      --x-initial unique --x-assign unique --trace --trace-underscore \
      --build-jobs "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module fault_stall_queue_tb -Mdir "$work/obj" -o bench \
      "$work/netlist.v" -f tests/netlist/models.f $bench_files tests/netlist/activity_window.sv \
      > "$work/build.log" 2>&1 || fail "the simulation build failed or timed out, see $work/build.log"
  fi
  local built=$(date +%s)
  rm -f "$work"/*.vcd "$work"/*.lines "$work/workload.log" "$work/full.log" "$work/idle.log" "$work/windows.txt"

  # Whole run, for the windows and the bench's verdict
  local run="+test=workload +period_ns=$period_ns"
  timeout "$run_timeout" "$work/obj/bench" $run > "$work/workload.log" 2>&1
  local status=$?
  local verdict=$(bench_lines "$work/workload.log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -e '%Error' -e 'BENCH FAIL' "$work/workload.log"; then
    fail "the workload run fails on the netlist (exit $status, '$verdict'), see $work/workload.log"
  fi
  grep '^FIGURE' "$work/workload.log"

  local figure from to
  for figure in workload_start_ns workload_end_ns idle_start_ns idle_end_ns; do
    grep -q "^FIGURE $figure " "$work/workload.log" || fail "the workload run printed no $figure"
  done
  figure() { awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/workload.log"; }
  printf 'full %s %s\nidle %s %s\n' "$(figure workload_start_ns)" "$(figure workload_end_ns)" \
    "$(figure idle_start_ns)" "$(figure idle_end_ns)" > "$work/windows.txt"

  # One run a window, each ended with it
  local window
  while read -r window from to; do
    timeout "$run_timeout" "$work/obj/bench" $run +activity_from_ns="$from" +activity_to_ns="$to" \
      +activity_vcd="$work/$window.raw.vcd" > "$work/$window.log" 2>&1
    status=$?
    grep -q '^ACTIVITY WINDOW' "$work/$window.log" && [ $status -eq 0 ] \
      || fail "the $window window run did not reach its end (exit $status), see $work/$window.log"
    [ -s "$work/$window.raw.vcd" ] || fail "the $window window run wrote no activity"

    # The bench's own real variables are dropped, since the power tool cannot
    # read real values.
    awk 'header && /\$var real/ { next } /\$enddefinitions/ { header = 0 } !header && /^r/ { next } { print }' \
      header=1 "$work/$window.raw.vcd" > "$work/$window.vcd" || fail "cannot filter the $window window's activity"
    rm "$work/$window.raw.vcd"
    bench_lines "$work/$window.log" > "$work/$window.lines"
    bench_lines "$work/workload.log" | head -n "$(wc -l < "$work/$window.lines")" \
      | cmp -s - "$work/$window.lines" || fail "the $window window run differs from the whole run"
    echo "$window window $from to $to ns: $(du -h "$work/$window.vcd" | cut -f1) of activity"
  done < "$work/windows.txt"
  echo "build $((built - start)) s, runs $(($(date +%s) - built)) s"
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------

analyse() {
  local def=$1 work=$2 spef=${3:-}
  [ -s "$def" ] || fail "layout $def is missing"
  command -v openroad > /dev/null || fail "openroad is not installed"
  cp "$def" "$work/layout.def" || fail "cannot copy $def"
  if [ -n "$spef" ]; then
    [ -s "$spef" ] || fail "parasitics $spef are missing"
    cp "$spef" "$work/layout.spef" || fail "cannot copy $spef"
    spef=$work/layout.spef
  fi
  local full_vcd=${POWER_FULL_VCD:-$work/full.vcd}
  local idle_vcd=${POWER_IDLE_VCD:-$work/idle.vcd}
  local log=${POWER_LOG:-$work/power.log}
  local core_period=$(awk -v ns="$period_ns" 'BEGIN { printf "%.1f", ns * 1000 }')

  local start=$(date +%s)
  core_period=$core_period POWER_DEF=$work/layout.def POWER_SPEF=$spef \
    POWER_FULL_VCD=$full_vcd POWER_IDLE_VCD=$idle_vcd \
    timeout "$analysis_timeout" openroad -no_splash -exit -threads "$threads" scripts/idle_power.tcl > "$log" 2>&1
  local status=$?
  grep -E '^(full|idle) |^parasitics|^Window|^Sustained|^Idle|^Plan|^Specification' "$log"
  echo "analysis $(($(date +%s) - start)) s"

  local result=$(grep -E '^IDLE POWER (PASS|FAIL)' "$log" | tail -n 1)
  [ -n "$result" ] || fail "the analysis ended without a result (exit $status), see $log"
  echo "$result"
  [ $status -eq 0 ] && [[ $result == "IDLE POWER PASS"* ]]
}

case $step in
  simulate) simulate "${2:?netlist}" "${3:?work folder}" ;;
  analyse)  analyse "${2:?layout}" "${3:?work folder}" "${4:-}" ;;
  *)        fail "unknown step $step" ;;
esac
