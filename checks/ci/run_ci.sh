#!/bin/bash
# =============================================================================
# run_ci.sh  Steps of continuous integration
# =============================================================================

cd "$(dirname "$0")/../.."
mkdir -p build/ci
results=build/ci/results.txt
: > "$results"

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "PASS  $name  ($((SECONDS - start)) s)" | tee -a "$results"
  else
    {
      echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
      tail -n 20 "$log" | sed 's/^/      /'
    } | tee -a "$results"
  fi
}

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# CI has the machine to itself. The testbench lane runs the sign-off
# command at eight jobs beside the layout lane, whose flow keeps its own
# pinned thread count, so its results do not move. The routed checks of the
# two releases then run side by side at seven jobs each.
function_lane() {
  export JOBS=8
  step model-self-test  make check-model
  step documents        make docs
  step function         make function
  step internal-checks  make bench-internal
  step eco1-function    make bench-eco1
}

layout_lane() {
  export JOBS=8
  step synthesis        make synth
  step placement        make place
  step floorplan-check  make check-floorplan
  step early-placed     make early-place
  step routing          make eco
  step eco1-routing     make eco1
}

release_checks_lane() {
  export JOBS=7
  step routed-checks    make routed-checks
  step clock-tree       make check-clock CLOCK_STAGE=6_final CLOCK_VARIANT=eco CLOCK_CORNER=slow
  step scan-chains      make check-scan
  step reset-state      make check-fourstate
  step slice-placement  make check-slice
  step equiv-synth      make equiv-synth
  step equiv-layout     make equiv-layout
}

eco1_checks_lane() {
  export JOBS=7
  step eco1-routed-checks  make routed-checks-eco1
  step eco1-clock-tree     make check-clock CLOCK_STAGE=6_final CLOCK_VARIANT=eco1 CLOCK_CORNER=slow
  step eco1-floorplan      make check-floorplan-eco1
  step eco1-scan-chains    make check-scan-eco1
  step eco1-reset-state    make check-fourstate-eco1
  step eco1-slice          make check-slice-eco1
  step eco1-equiv          make equiv-eco1
}

# Sign-off verdicts: PARTIAL is the best an --only or --early run gives, and
# a FAIL or ERROR exits non-zero. The patched sources are made first, so
# that the lanes never make them at once.
step eco1-sources  make eco1-src
function_lane &
layout_lane &
wait
release_checks_lane &
eco1_checks_lane &
wait

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
