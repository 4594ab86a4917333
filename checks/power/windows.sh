#!/bin/bash
# =============================================================================
# windows.sh  Echo window times of the workload run
# =============================================================================
#
# Runs the testbench's workload on the RTL with monitors bound into the
# design, and prints each window's first and last sample time and the run's
# end, in ns, for the power figures of windows and gaps, and the
# compressor's sample line shifts with and without a kept product.

set -u
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
work=${CHECK_WORK:-$root/build/checks/power}
mkdir -p "$work"

simulator=$(make --no-print-directory -s -f "$root/tools/tools.mk" -f - show-SIM_CMD <<'END'
show-%:
	@echo $($*)
END
)
if [ -z "$simulator" ]; then
  echo "FAIL windows: the tool settings name no simulator"
  exit 1
fi

# Kit models, design, testbench and monitor
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
files=$work/files.f
{
  for model in sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
               sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    echo "-v $kit/$model"
  done
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(design["files"] + design["bench"]["files"]))' "$root/designs/chn-standard.json"
  echo "$here/window_monitor.sv"
  echo "$here/shift_monitor.sv"
} > "$files"

log=$work/workload.log
(cd "$root" && timeout 900 $simulator -f "$files" --top chn_tb --seed 1 --timescale 1ns/1ps \
  +test=workload +period_ns=7.843) > "$log" 2>&1
status=$?
if [ "$status" -ne 0 ] || ! grep -q 'BENCH PASS' "$log" || ! grep -q '^WINDOW ' "$log"; then
  echo "FAIL windows: status $status, see $log"
  exit 1
fi
grep -E '^(WINDOW|END|SHIFTS) ' "$log"
