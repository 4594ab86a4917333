#!/bin/bash
# =============================================================================
# run_fourstate.sh  Four-state reset simulation of RTL and netlists
# =============================================================================
#
# run_fourstate.sh [rtl] [NAME=NETLIST ...]

set -u
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
work=${CHECK_WORK:-$root/build/checks/fourstate}
time_limit=300
checks_per_view=7

mkdir -p "$work"
results=$work/results.txt
: > "$results"

fail() {
  printf 'FAIL %-6s %-10s %s\n' "$1" "$2" "$3" | tee -a "$results"
}

# A value of the tool settings
setting() {
  make --no-print-directory -s -f "$root/tools/tools.mk" -f - "show-$1" <<'END'
show-%:
	@echo $($*)
END
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# The placed netlist is the first with scan chains, so only it shows the
# scan outputs after a reset.
# DESIGN_JSON names another design description, such as an ECO's patched
# one, and FOURSTATE_PLUSARGS its register version (+id_version=N)
design_json=$root/${DESIGN_JSON:-designs/chn-standard.json}
views=("$@")
if [ ${#views[@]} -eq 0 ]; then
  placed=$root/build/checks/chn_top_placed.v
  views=(rtl "synth=$root/build/synth/chn_top.v")
  if "$root/checks/scan/placed_netlist.sh" "$placed" > "$work/netlist.log" 2>&1; then
    views+=("placed=$placed")
  else
    fail placed netlist "not written from the placed database, see $work/netlist.log"
  fi
fi

simulator=${SIM_CMD:-$(setting SIM_CMD)}

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# -----------------------------------------------------------------------------
# One simulation a view
# -----------------------------------------------------------------------------
for view in "${views[@]}"; do
  name=${view%%=*}
  folder=$work/$name
  mkdir -p "$folder"
  log=$folder/sim.log

  if [ -z "$simulator" ]; then
    fail "$name" simulator "the tool settings name no simulator"
    continue
  fi

  # File list: the kit's models as libraries, then the design
  : > "$folder/files.f"
  missing=""
  for model in $models; do
    [ -r "$model" ] || missing="$missing $model"
    echo "-v $model" >> "$folder/files.f"
  done
  echo "$here/fourstate_tb.sv" >> "$folder/files.f"
  if [ "$name" = rtl ]; then
    sources=$(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join(["+incdir+" + sys.argv[2] + "/" + folder for folder in design.get("inc") or []]
                + ["+define+" + value for value in design.get("defines") or []]
                + [sys.argv[2] + "/" + path for path in design["files"]]))' "$design_json" "$root")
    if [ $? -ne 0 ] || [ -z "$sources" ]; then
      missing="$missing designs/chn-standard.json"
    fi
    echo "$sources" >> "$folder/files.f"
  else
    netlist=${view#*=}
    if [ "$netlist" = "$view" ] || [ ! -r "$netlist" ]; then
      missing="$missing $netlist"
    else
      echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")" >> "$folder/files.f"
    fi
  fi
  if [ -n "$missing" ]; then
    fail "$name" inputs "missing:$missing"
    continue
  fi

  start=$SECONDS
  (cd "$folder" && timeout $time_limit $simulator -f files.f +view=$name ${FOURSTATE_PLUSARGS:-}) > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$log" | tee -a "$results"
  reported=$(grep -c -E '^(PASS|FAIL) ' "$log")
  if [ "$status" -eq 124 ]; then
    fail "$name" simulator "stopped after $time_limit s"
  elif [ "$status" -ne 0 ] || [ "$reported" -ne $checks_per_view ]; then
    fail "$name" simulator "status $status, $reported of $checks_per_view checks reported, see $log"
  fi
  echo "Simulation of $name took $((SECONDS - start)) s."
done

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
