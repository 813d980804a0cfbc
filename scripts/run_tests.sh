#!/usr/bin/env bash
# Runs every CI step and prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
results=build/ci/results.txt
: >"$results"

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    echo "PASS $name" >>"$results"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name" >>"$results"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# signoff prints SIGNOFF PARTIAL or OPEN with exit 0 when every miss is pending.
signoff_in() {
  local out=$1
  shift
  signoff run signoff/mdp.toml --out "$out" "$@"
  local status=$?
  tail -n 1 "$out/report.txt" 2>/dev/null
  return $status
}

# FUNCTION
# The function checks and the flow share nothing, so they run side by side, each sign-off run
# in a folder of its own.
function_steps() {
  step lock signoff lock
  # goals stays out: the outline's goal (die_area_um2) is measured only on a layout, so the
  # check fails here; the bench's goals are judged in the whole sign-off run.
  step function signoff_in build/signoff/function --only lock,design,bench,coverage,mutants
  step ref_unit make --no-print-directory ref-unit
  step codec_unit make --no-print-directory codec-unit
  step tracker_unit make --no-print-directory tracker-unit
  step xprop make --no-print-directory xprop
  step short_edges_test make --no-print-directory short-edges-test
  step rate_64 make --no-print-directory rate-64
  step swap_test make --no-print-directory swap-test
}

# FLOW TO PLACEMENT
# CI places without timing (PLACE_MODE=ci, see flow/place.tcl) in a build folder of its own, so
# that its placement never stands in for the release flow's.
ci_flow=(FLOW_BUILD=build/ci/flow PLACE_MODE=ci)
flow_steps() {
  step flow make --no-print-directory flow-ci THREADS=8 "${ci_flow[@]}"
  step early signoff_in build/signoff/early --early build/ci/flow/4_place.odb
  step floorplan_check make --no-print-directory check-floorplan "${ci_flow[@]}"
  step scan_sim make --no-print-directory scan-sim "${ci_flow[@]}"
}

function_steps &
function_job=$!
flow_steps
wait "$function_job"

failures=$(grep -c '^FAIL' "$results")
passes=$(grep -c '^PASS' "$results")
echo "steps failed: $(grep '^FAIL' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
echo "$passes passed, $failures failed"
[ "$failures" -eq 0 ] && [ "$passes" -eq 13 ]
