#!/bin/bash
# =============================================================================
# run_scan.sh  Scan shift simulation through every chain
# =============================================================================
#
# run_scan.sh [NETLIST]

set -u
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
netlist=${1:-}
work=${CHECK_WORK:-$root/build/checks/scan}
time_limit=600

mkdir -p "$work"
results=$work/results.txt
: > "$results"

fail() {
  printf 'FAIL %-10s %s\n' "$1" "$2" | tee -a "$results"
}

# A value of the tool settings
setting() {
  make --no-print-directory -s -f "$root/tools/tools.mk" -f - "show-$1" <<'END'
show-%:
	@echo $($*)
END
}

finish() {
  local passed failed
  passed=$(grep -c '^PASS ' "$results")
  failed=$(grep -c '^FAIL ' "$results")
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

# -----------------------------------------------------------------------------
# Netlist and simulator
# -----------------------------------------------------------------------------
if [ -z "$netlist" ]; then
  netlist=$root/build/checks/chn_top_placed.v
  if ! "$here/placed_netlist.sh" "$netlist" > "$work/netlist.log" 2>&1; then
    fail netlist "not written from the placed database, see $work/netlist.log"
    finish
  fi
fi
if [ ! -r "$netlist" ]; then
  fail netlist "$netlist cannot be read"
  finish
fi
netlist=$(cd "$(dirname "$netlist")" && pwd -P)/$(basename "$netlist")

simulator=${SIM_CMD:-$(setting SIM_CMD)}
if [ -z "$simulator" ]; then
  fail simulator "the tool settings name no simulator"
  finish
fi

# -----------------------------------------------------------------------------
# Chains in the netlist
# -----------------------------------------------------------------------------
tclsh "$here/trace_chains.tcl" "$netlist" "$work/chains.f" > "$work/trace.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/trace.log" | tee -a "$results"
if ! grep -q -E '^(PASS|FAIL) flip-flops' "$work/trace.log"; then
  fail trace "ended with status $status before its count, see $work/trace.log"
  finish
fi

# -----------------------------------------------------------------------------
# Shift simulation
# -----------------------------------------------------------------------------
# The kit's cell and SRAM models are read as libraries, so the testbench is
# the only top.
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
: > "$work/files.f"
for model in $models; do
  if [ ! -r "$model" ]; then
    fail models "$model is missing"
    finish
  fi
  echo "-v $model" >> "$work/files.f"
done
echo "$here/scan_tb.sv" >> "$work/files.f"
echo "$netlist" >> "$work/files.f"

start=$SECONDS
(cd "$work" && timeout $time_limit $simulator -f files.f -f chains.f) > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$work/sim.log" | tee -a "$results"
chains=$(grep -c -E '^(PASS|FAIL) chain ' "$work/sim.log")
if [ "$status" -eq 124 ]; then
  fail simulator "stopped after $time_limit s"
elif [ "$status" -ne 0 ] || [ "$chains" -ne 10 ]; then
  fail simulator "status $status, $chains of 10 chains reported, see $work/sim.log"
fi
echo "Simulation took $((SECONDS - start)) s."
finish
