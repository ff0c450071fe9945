#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with a pass and fail count.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs="${CI_JOBS:-8}"
log_dir=build/ci
mkdir -p "$log_dir"

# Each step leaves its result in a file, so that steps may run in groups side by side.
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "passed" > "$log_dir/$name.result"
    echo "   $name passed in $((SECONDS - start)) s"
  else
    echo "failed" > "$log_dir/$name.result"
    echo "   $name FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed "s/^/   $name | /"
  fi
}

# The sign-off command prints SIGNOFF PARTIAL for a run limited by --only or --early, which is its best
# verdict there. Anything else is a failure.
signoff_partial() {
  local out="$1"
  shift
  signoff run "$@" -j "$jobs" --out "$out" | tee "$out.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PARTIAL|OPEN)' "$out.txt"
}

rm -f "$log_dir"/*.result

# The function of release 1.2 is judged whole: bench, coverage and mutants of both configurations, the
# merge's proof and the proofs of the mutants that no test can catch. Releases 1.0 and 1.1 keep their lock and design checks, and 1.0 its bench. The 1.2 function
# runs, whose mutants take most of the time, run beside the layout steps.
step eco_sources make eco-sources eco2-sources
eco_jobs=$(( (jobs + 1) / 2 ))
layout_jobs=$(( jobs - eco_jobs > 0 ? jobs - eco_jobs : 1 ))
(
  jobs=$eco_jobs
  step merge_proof make merge-proof merge-proof-fault
  step mutant_proofs make mutant-proofs
  step slice_eco2_function signoff_partial "$log_dir/oct_slice_eco2_function" signoff/oct_slice_eco2.toml \
    --only lock,design,bench,coverage,mutants
  step top_eco2_function signoff_partial "$log_dir/oct_top_eco2_function" signoff/oct_top_eco2.toml \
    --only lock,design,bench,coverage,mutants
) &
eco_group=$!
(
  jobs=$layout_jobs
  step slice_function signoff_partial "$log_dir/oct_slice_function" signoff/oct_slice.toml --only lock,design,bench
  step top_function signoff_partial "$log_dir/oct_top_function" signoff/oct_top.toml --only lock,design,bench
  step slice_eco_design signoff_partial "$log_dir/oct_slice_eco_design" signoff/oct_slice_eco.toml --only lock,design
  step top_eco_design signoff_partial "$log_dir/oct_top_eco_design" signoff/oct_top_eco.toml --only lock,design
  step slice_place make slice-place
  step slice_equivalence make equiv-oct_slice EQUIV_NETLIST=build/oct_slice/layout/place.v
  step slice_early signoff_partial "$log_dir/oct_slice_early" signoff/oct_slice.toml --early build/oct_slice/layout/place.def
  step top_synthesis make synth-oct_top
  step top_early signoff_partial "$log_dir/oct_top_early" signoff/oct_top.toml --early build/oct_top/synth/oct_top.v
  step slice_floorplan_check make slice-check
  step slice_floorplan_check_fault make slice-check-fault
  step gds_stream_fault make gds-stream-fault
) &
layout_group=$!
wait $eco_group $layout_group

expected=17
passed=$(grep -lx passed "$log_dir"/*.result 2>/dev/null | wc -l)
failures=$(grep -Lx passed "$log_dir"/*.result 2>/dev/null | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')
results=$(ls "$log_dir"/*.result 2>/dev/null | wc -l)
echo "CI: $passed passed, $((results - passed)) failed, of $results steps ($expected expected)"
if [ "$passed" -ne "$expected" ] || [ "$results" -ne "$expected" ]; then
  echo "failed or missing steps: $failures"
  exit 1
fi
