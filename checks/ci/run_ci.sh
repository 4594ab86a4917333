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
# pinned thread count, so its results do not move. The placed design's
# checks run beside routing, and the routed checks at ten jobs beside the
# project's own checks of the layout.
function_lane() {
  export JOBS=8
  step model-self-test  make check-model
  step speed-grades     make check-grades
  step documents        make docs
  step function         make function
  step internal-checks  make bench-internal
  step reset-races      make check-resetrace
}

layout_lane() {
  export JOBS=8
  step synthesis        make synth
  step placement        make place
  placed_checks_lane &
  step routing          make eco
  wait
}

# The placed design's checks run beside routing, off the critical path.
# Placement is already made, so their make calls leave the flow alone
# while routing runs.
placed_checks_lane() {
  export JOBS=4
  step floorplan-check  make -o place check-floorplan
  step early-placed     make -o place early-place
}

routed_checks_lane() {
  export JOBS=10
  step routed-checks    make routed-checks
}

own_checks_lane() {
  export JOBS=4
  step clock-tree       make check-clock CLOCK_STAGE=6_final CLOCK_VARIANT=eco CLOCK_CORNER=slow
  step scan-chains      make check-scan
  step reset-state      make check-fourstate
  step slice-placement  make check-slice
  step spare-cells      make check-spares
  step spare-list       make check-spare-list
  step equiv-synth      make equiv-synth
  step equiv-layout     make equiv-layout
}

# Sign-off verdicts: PARTIAL is the best an --only or --early run gives, and
# a FAIL or ERROR exits non-zero.
function_lane &
layout_lane &
wait
routed_checks_lane &
own_checks_lane &
wait

passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
