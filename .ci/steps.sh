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

# The function of release 2.4, whose sources are those of 1.2 with the 2.2, 2.3 and 2.4 patches, is judged whole:
# bench, coverage and mutants of both configurations, the merge's proofs and the proofs of the mutants that no
# test can catch. Every earlier configuration keeps its lock and design checks. The function runs, whose
# mutants take most of the time, run beside the layout steps, which end with the proofs and the earlier
# configurations' checks. The 2.2, 2.3 and 2.4 layouts are changes of the routed 2.1 layouts, so CI places 2.1.
# The two function runs take longest, the top's about a fifth more than the slice's, so each runs in a group
# of its own beside the layout group. Each of the three groups has half the jobs, one and a half times the
# jobs in all, since the function runs spend much of their time in single-threaded simulation.
step eco_sources make eco-sources eco2-sources metal-sources eco3-sources eco4-sources
eco_jobs=$(( (jobs + 1) / 2 ))
layout_jobs=$(( jobs - eco_jobs > 0 ? jobs - eco_jobs : 1 ))
(
  jobs=$eco_jobs
  step slice_eco4_function signoff_partial "$log_dir/oct_slice_eco4_function" signoff/oct_slice_eco4.toml \
    --only lock,design,bench,coverage,mutants
) &
slice_group=$!
(
  jobs=$eco_jobs
  step top_eco4_function signoff_partial "$log_dir/oct_top_eco4_function" signoff/oct_top_eco4.toml \
    --only lock,design,bench,coverage,mutants
) &
top_group=$!

# The 2.1 slice through global placement with its equivalence and early checks, and the 2.1 top's early
# check on its netlist. The slice is then laid out whole, since the top's placement reads its views, and
# the top is placed with its pin buffers and spare clusters. The floorplan, scan and spare checks read both
# placed levels and the chain reports, and each is seen to reject its bad cases. The layout steps then build
# release 1.2, compare the digests of every 1.x release with their records, and run the bad cases of the
# release checks and of the chain balance, which start from the 1.2 build.
(
  jobs=$layout_jobs
  step slice_spares_place make synth-oct_slice_1200 slice-spares-place
  step slice_spares_equivalence make equiv-oct_slice_1200 EQUIV_1200_NETLIST=build/oct_slice_spares/layout/place.v
  step slice_spares_early signoff_partial "$log_dir/oct_slice_spares_early" signoff/oct_slice_spares.toml \
    --early build/oct_slice_spares/layout/place.def
  step top_spares_synthesis make synth-oct_top_1200
  step top_spares_early signoff_partial "$log_dir/oct_top_spares_early" signoff/oct_top_spares.toml \
    --early build/oct_top_1200/synth/oct_top.v
  step top_spares_place make slice-spares-views top-spares-place
  step slice_spares_floorplan_check make top-spares-chain-check
  step slice_spares_floorplan_check_fault make check-floorplan-spares-fault
  step spare_check make check-spares-slice check-spares-top SPARES_SLICE_DEF=build/oct_slice_spares/layout/place.def \
    SPARES_TOP_DEF=build/oct_top_spares/layout/place.def
  step spare_check_fault make check-spares-fault SPARES_SLICE_DEF=build/oct_slice_spares/layout/place.def \
    SPARES_TOP_DEF=build/oct_top_spares/layout/place.def
  step gds_stream_fault make gds-stream-fault
  step release_1_2_build make signoff-build RELEASE=1.2 SIGNOFF_DIR="$log_dir/release_1_2"
  step release_digests make check-release-digests-all
  step release_digests_fault make check-release-digests-fault
  step top_abstract_reference make top-abstract-reference
  step top_abstract_fault make check-top-abstract-fault
  step slice_spares_chain_balance_fault make top-spares-chain-check-fault
  step merge_proof make merge-proof merge-proof-fault
  step merge_proof_2_3 make merge-proof-2-3
  step merge_proof_2_4 make merge-proof-2-4
  step mutant_proofs make mutant-proofs
  for name in oct_slice oct_top oct_slice_eco oct_top_eco oct_slice_eco2 oct_top_eco2 oct_slice_1200 oct_top_1200 \
    oct_slice_spares oct_top_spares oct_slice_metal oct_top_metal oct_slice_eco3 oct_top_eco3; do
    step "${name#oct_}_design" signoff_partial "$log_dir/${name}_design" "signoff/$name.toml" --only lock,design
  done
) &
layout_group=$!
wait $slice_group $top_group $layout_group

expected=38
passed=$(grep -lx passed "$log_dir"/*.result 2>/dev/null | wc -l)
failures=$(grep -Lx passed "$log_dir"/*.result 2>/dev/null | xargs -r -n1 basename | sed 's/\.result$//' | tr '\n' ' ')
results=$(ls "$log_dir"/*.result 2>/dev/null | wc -l)
echo "CI: $passed passed, $((results - passed)) failed, of $results steps ($expected expected)"
if [ "$passed" -ne "$expected" ] || [ "$results" -ne "$expected" ]; then
  echo "failed or missing steps: $failures"
  exit 1
fi
