#!/bin/bash
# =============================================================================
# run_internal.sh  Testbench runs with the internal checks compiled in
# =============================================================================
#
# run_internal.sh [RTL_FOLDER]
#
# The internal checks read state inside the design (the compressor's sample
# line during a core reset, the clock gate enable once every block has left,
# the channelizer gate's edges against an ungated copy, the SRAM pins, the
# timing of the replica store's pins, the register banks and the register
# port payload), so the sign-off command's
# bench, which stays at the ports, leaves them out. RTL_FOLDER replaces rtl/
# for a run on a changed copy of the design.

set -u
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
work=${CHECK_WORK:-$root/build/checks/internal}
rtl=${1:-$root/rtl}
time_limit=600
# Runs of the project's testbench, and the directed clock gate and replica
# reset cases, as TOP:RUN or TOP:RUN:CLK_PERIOD_NS. port_resets runs at both
# grades' periods for the payload check, whose case only its abandoned
# requests reach, and replica_resets for the store pin check, whose case
# needs core resets inside store writes and coefficient loads. five_lines
# runs at both periods for the register port's access times, which this
# build splits by whether a coefficient load ran during the access.
runs="chn_tb:workload chn_tb:core_reset chn_tb:idle_drain chn_tb:framing chn_gate_cases_tb:gate_cases
chn_tb:port_resets:6.667 chn_tb:port_resets:7.843
chn_replica_reset_tb:replica_resets:6.667 chn_replica_reset_tb:replica_resets:7.843
chn_tb:five_lines:6.667 chn_tb:five_lines:7.843"
checkers="$here/chn_channelizer_gate_checks.sv $here/chn_sram_access_checks.sv $here/chn_regs_gate_checks.sv
$here/chn_cfg_port_checks.sv $here/chn_store_pin_checks.sv"
checkers_bound=6

mkdir -p "$work"
results=$work/results.txt
: > "$results"

fail() {
  printf 'FAIL %-18s %s\n' "$1" "$2" | tee -a "$results"
}

setting() {
  make --no-print-directory -s -f "$root/tools/tools.mk" -f - "show-$1" <<'END'
show-%:
	@echo $($*)
END
}

simulator=${SIM_CMD:-$(setting SIM_CMD)}
if [ -z "$simulator" ]; then
  fail simulator "the tool settings name no simulator"
  exit 1
fi

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

files=$work/files.f
: > "$files"
missing=""
for model in $models; do
  [ -r "$model" ] || missing="$missing $model"
  echo "-v $model" >> "$files"
done
echo "+define+CHN_INTERNAL_CHECKS" >> "$files"
sources=$(python3 -c 'import json, os, sys
design = json.load(open(sys.argv[1]))
print("\n".join(["+define+" + value for value in design.get("defines") or []]
                + [os.path.join(sys.argv[2], os.path.basename(path)) for path in design["files"]]
                + [os.path.join(sys.argv[3], path) for path in design["bench"]["files"]]))' \
  "$root/designs/chn-standard.json" "$rtl" "$root")
if [ $? -ne 0 ] || [ -z "$sources" ]; then
  missing="$missing designs/chn-standard.json"
fi
for source in $sources; do
  case $source in
    +define+*) ;;
    *) [ -r "$source" ] || missing="$missing $source" ;;
  esac
done
echo "$sources" >> "$files"

# Checks bound into the design, and the directed benches
for checker in $checkers "$here/chn_gate_cases_tb.sv" "$here/chn_replica_reset_tb.sv"; do
  [ -r "$checker" ] || missing="$missing $checker"
  echo "$checker" >> "$files"
done
if [ -n "$missing" ]; then
  fail inputs "missing:$missing"
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# The bench reads its cases from tests/cases below the folder it starts in.
for entry in $runs; do
  top=${entry%%:*}
  run=${entry#*:}
  period=""
  label=$run
  if [ "${run#*:}" != "$run" ]; then
    period=${run#*:}
    run=${run%%:*}
    label=$run@$period
  fi
  log=$work/$label.log
  start=$SECONDS
  (cd "$root" && timeout $time_limit $simulator -f "$files" --top "$top" --seed 1 +test=$run \
     ${period:+"+period_ns=$period"}) > "$log" 2>&1
  status=$?
  if [ "$status" -eq 124 ]; then
    fail "$label" "stopped after $time_limit s"
  elif [ "$status" -ne 0 ] || ! grep -q 'BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    fail "$label" "status $status: $(grep -m1 -iE 'bench fail|error' "$log")"
  elif [ "$(grep -c '^CHECK BOUND ' "$log")" -ne "$checkers_bound" ]; then
    fail "$label" "$(grep -c '^CHECK BOUND ' "$log") of $checkers_bound bound checkers reported"
  elif [ "$run" = port_resets ] && ! grep -Eq '^CHECK COUNT cfg_port .* moved [1-9]' "$log"; then
    fail "$label" "no port input moved under a raised request level"
  elif [ "$run" = replica_resets ] && ! grep -Eq '^CHECK COUNT store pins .* during a write [1-9][0-9]*, during a load [1-9]' "$log"; then
    fail "$label" "no core reset met a replica store write and a coefficient load: $(grep -m1 '^CHECK COUNT store pins' "$log")"
  else
    printf 'PASS %-18s %d s\n' "$label" $((SECONDS - start)) | tee -a "$results"
  fi
done

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
