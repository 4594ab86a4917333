#!/bin/bash
# =============================================================================
# equiv.sh  Reference, job and proof of one netlist
# =============================================================================
#
# equiv.sh synth|layout RUN_DIR

set -u

kind=$1
run=$2
here=$(cd "$(dirname "$0")" && pwd -P)
template=$here/$kind.yaml.in
top=${EQUIV_TOP:?}
synth_dir=${EQUIV_SYNTH_DIR:?}

threads=4
budget_wall_s=${EQUIV_BUDGET_WALL_S:-1200}

no_answer() {
  echo "$*"
  exit 2
}

[ -r "$template" ] || no_answer "no job template for $kind"
[ -d "$run/in" ] && [ -s "$run/in/net.v" ] && [ -s "$run/in/rtl.f" ] \
  || no_answer "$run/in lacks net.v or rtl.f"

# -----------------------------------------------------------------------------
# Kit libraries
# -----------------------------------------------------------------------------
platform=${FLOW_HOME:?}/platforms/ihp-sg13g2
sram=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
libraries=(
  "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)
library_options=()
library_list=""
for library in "${libraries[@]}"; do
  [ -r "$library" ] || no_answer "missing library $library"
  library_options+=(--lib "$library")
  library_list="$library_list${library_list:+, }'$library'"
done

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
mapfile -t sources < <(grep -v '^[[:space:]]*\(#\|$\)' "$run/in/rtl.f")
removed_options=()
for port in ${EQUIV_REMOVED_OUTPUTS:-}; do
  removed_options+=(--remove-port "$port")
done

gatesyn ref --top "$top" "${library_options[@]}" "${removed_options[@]}" \
  --threads "$threads" -o "$run/in/ref.v" --findings "$run/in/ref.findings" \
  "${sources[@]}" > "$run/ref.log" 2>&1 \
  || no_answer "the reference was not written (ref.log)"
[ -s "$run/in/ref.v" ] && [ -f "$run/in/ref.v.boxes" ] \
  || no_answer "the reference or its box list is missing"

# -----------------------------------------------------------------------------
# Hints
# -----------------------------------------------------------------------------
# The stages are copied, so that a synthesis run started meanwhile cannot
# change them under the checker.
[ -s "$synth_dir/stages/hints.lec" ] || no_answer "no synthesis stages in $synth_dir"
cp -r "$synth_dir/stages" "$run/in/stages" || no_answer "the stages could not be copied"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBERTY_FILES@|$library_list|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@BUDGET_WALL_S@|$budget_wall_s|" \
    "$template" > "$run/job.yaml"
if grep -q '@[A-Z_]*@' "$run/job.yaml"; then
  no_answer "job.yaml keeps a placeholder"
fi

# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------
# The checker runs in the real run folder and takes its inputs from in/,
# because it refuses paths through symbolic links and inputs beside its job.
# The outer time-out only catches a checker that overruns its own budget.
cd "$run" || no_answer "no run folder"
rm -f report.json
timeout --kill-after=60 $((budget_wall_s + 600)) \
  eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
echo "$status" > eqcheck.status

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
# A proof needs exit 0 and a report that says so. The hook exits 1 on a
# difference and 2 on anything else, no answer included, because a real
# fault can end as no answer. Its last line is the verdict.
python3 - "$status" <<'EOF'
import json
import sys

status = int(sys.argv[1])
try:
    with open("report.json") as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    claim = report.get("claim", "")
    why = report.get("why", "")
except (OSError, ValueError, KeyError) as error:
    print(f"exit {status}, no readable report ({error})")
    sys.exit(2)

if status == 0 and verdict == "EQUIVALENT":
    print(claim)
    sys.exit(0)

print(f"{verdict} (exit {status}): {why}")
sys.exit(1 if status == 1 and verdict == "NOT-EQUIVALENT" else 2)
EOF
