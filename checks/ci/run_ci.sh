#!/bin/bash
# =============================================================================
# run_ci.sh  Steps of continuous integration
# =============================================================================

cd "$(dirname "$0")/../.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

# CI has the machine to itself, so the sign-off steps take eight jobs. The
# layout flow keeps its own pinned thread count, so its results do not move.
export JOBS=${JOBS:-8}

# Sign-off verdicts: PARTIAL is the best an --only or --early run gives, and
# a FAIL or ERROR exits non-zero.
step model-self-test  make check-model
step documents        make docs
step function         make function
step internal-checks  make bench-internal
step synthesis        make synth
step placement        make place
step floorplan-check  make check-floorplan
step early-placed     make early-place
step routing          make eco
step routed-checks    make routed-checks
step clock-tree       make check-clock CLOCK_STAGE=6_final CLOCK_VARIANT=eco CLOCK_CORNER=slow
step scan-chains      make check-scan
step reset-state      make check-fourstate
step slice-placement  make check-slice
step equiv-synth      make equiv-synth
step equiv-layout     make equiv-layout

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
