#!/bin/bash
# =============================================================================
# run_resetrace.sh  Resets on the register port's own edges
# =============================================================================
#
# run_resetrace.sh [RTL_FOLDER]
#
# RTL_FOLDER replaces rtl/ for a run on a changed copy of the design,
# RESETRACE_PERIODS lists other clk periods in ns, and RESETRACE_SOFTWARE
# other software behaviours.

set -u
here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)
work=${CHECK_WORK:-$root/build/checks/resetrace}
rtl=${1:-$root/rtl}
periods=${RESETRACE_PERIODS:-6.667 7.843 13.334 23.529}
softwares=${RESETRACE_SOFTWARE:-prompt hold1-gap1 hold1-gap3 hold6-gap1 hold6-gap3}
jobs=4
time_limit=120

mkdir -p "$work"
results=$work/results.txt
: > "$results"

fail() {
  printf 'FAIL %-38s %s\n' "$1" "$2" | tee -a "$results"
}

setting() {
  make --no-print-directory -s -f "$root/tools/tools.mk" -f - "show-$1" <<'END'
show-%:
	@echo $($*)
END
}

# One thread a simulation, four simulations at a time
simulator=${SIM_CMD:-$(SIM_THREADS=1 setting SIM_CMD)}
if [ -z "$simulator" ]; then
  fail simulator "the tool settings name no simulator"
  exit 1
fi

# -----------------------------------------------------------------------------
# Registers and files
# -----------------------------------------------------------------------------
if ! python3 "$here/registers.py" "$rtl" chn_cfg_port --include "$work/registers.svh" > "$work/registers.txt" 2>&1
then
  fail registers "$(cat "$work/registers.txt")"
  exit 1
fi
registers=$(cat "$work/registers.txt")
echo "registers of chn_cfg_port: $registers"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
files=$work/files.f
missing=""
{
  for model in "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v"; do
    [ -r "$model" ] || missing="$missing $model"
    echo "-v $model"
  done
  echo "+incdir+$work"
  for source in "$rtl/chn_sync.sv" "$rtl/chn_reset_sync.sv" "$rtl/chn_cfg_port.sv" "$here/resetrace_tb.sv"; do
    [ -r "$source" ] || missing="$missing $source"
    echo "$source"
  done
} > "$files"
if [ -n "$missing" ]; then
  fail inputs "missing:$missing"
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
# One run of the harness, judged by its RESETRACE line
run() {
  local label=$1
  shift
  local log=$work/$label.log
  timeout $time_limit $simulator -f "$files" --top resetrace_tb "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -m1 '^RESETRACE ' "$log")
  if [ "$status" -eq 124 ]; then
    fail "$label" "stopped after $time_limit s"
  elif [ -z "$verdict" ]; then
    fail "$label" "status $status, no verdict: $(grep -m1 -E 'error|FAIL' "$log")"
  elif [ "${verdict#*: PASS}" = "$verdict" ]; then
    fail "$label" "$verdict; $(grep -m1 '^FAIL' "$log")"
  else
    printf 'PASS %-38s %s\n' "$label" "${verdict#RESETRACE }" | cut -c1-170 >> "$results"
  fi
}

# Prompt software lowers cfg_req at the first falling edge that sees cfg_ack.
# Software named holdH-gapG keeps cfg_req up H cycles longer and raises its
# next request G cycles after cfg_ack has fallen.
wait_for_slot() {
  while [ "$(jobs -r | wc -l)" -ge $jobs ]; do
    wait -n
  done
}

for period in $periods; do
  for case_name in write read; do
    for reset in port core; do
      for software in $softwares; do
        arguments=("+period_ns=$period" "+case=$case_name" "+reset=$reset")
        if [ "$software" = prompt ]; then
          label=$case_name-$reset@$period
        elif [[ $software =~ ^hold([0-9]+)-gap([1-9][0-9]*)$ ]]; then
          label=$case_name-$reset-$software@$period
          arguments+=("+hold=${BASH_REMATCH[1]}" "+gap=${BASH_REMATCH[2]}")
        else
          fail "$software" "no such software behaviour"
          continue
        fi

        # Without a reset: the edges of the access under test
        wait_for_slot
        run "$label" "${arguments[@]}"
        log=$work/$label.log
        for name in $registers; do
          if grep 'error:' "$log" | grep -q "\b${name##*.}\b"; then
            fail registers "listed register $name is missing from chn_cfg_port in $rtl"
          fi
        done
        edges=$(grep -m1 '^EDGES ' "$log")
        accept=$(echo "$edges" | sed -n 's/.* accept \(-\?[0-9]*\) .*/\1/p')
        ack=$(echo "$edges" | sed -n 's/.* ack \(-\?[0-9]*\) .*/\1/p')
        release=$(echo "$edges" | sed -n 's/.* release \(-\?[0-9]*\)$/\1/p')
        if [ -z "$accept" ] || [ -z "$ack" ] || [ -z "$release" ] || [ "$accept" -lt 0 ] || [ "$ack" -lt 0 ] \
           || [ "$release" -lt 0 ]; then
          fail "$label" "the access under test was not accepted, acknowledged and released: ${edges:-no EDGES line}"
          continue
        fi
        echo "$label: ${edges#EDGES }"

        # A reset on every edge from the one before the request is sampled to
        # the one after cfg_ack has fallen
        for edge in $(seq -1 $((release + 1))); do
          wait_for_slot
          run "$label-$edge" "${arguments[@]}" "+edge=$edge" &
        done
      done
    done
  done
done
wait

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
sort -o "$results" "$results"
grep -E 'accepting|acknowledging|^FAIL' "$results"
for software in $softwares; do
  if [ "$software" = prompt ]; then
    pattern='^[A-Z]+ [a-z]+-[a-z]+@'
  else
    pattern="^[A-Z]+ [a-z]+-[a-z]+-$software@"
  fi
  passed=$(grep -E "$pattern" "$results" | grep -c '^PASS ')
  failed=$(grep -E "$pattern" "$results" | grep -c '^FAIL ')
  acknowledging=$(grep -E "$pattern" "$results" | grep -c '^PASS .* acknowledging:')
  echo "$software software: $passed passed, $failed failed," \
       "$acknowledging passed with the reset on the acknowledging edge"
done
for label in accepting acknowledging; do
  count=$(grep -c "^PASS .* $label:" "$results")
  echo "$count runs with the reset on the $label edge passed"
done
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
