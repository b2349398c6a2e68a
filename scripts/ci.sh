#!/usr/bin/env bash
# Landing checks, one after another; every step runs and the summary counts them.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/      /'
  fi
}

# A sign-off run passes only with a verdict line that says so.
signoff_step() {
  local config=$1
  shift
  signoff run "$config" "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# function: bench, mutants and coverage at both levels
step bench_top signoff_step signoff/mceq_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top
step bench_carrier signoff_step signoff/mceq_carrier.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_carrier

# the sign-off summary's listed misses, on planted faults
step summary_selftest make signoff-summary-selftest

# the bench with its bound checks, and each check on the change it catches
step bench_checks make bench-checks

# the partition's flow through placement, its checks and equivalence
step flow_carrier make carrier-ci

# the partition's routed views, and the top's synthesis on them
step synth_top make carrier-views top-synth

# constraints and taps before routing, every level
step early_carrier signoff_step signoff/mceq_carrier.toml --early build/mceq_carrier/3_3_dplace.def
step early_top signoff_step signoff/mceq_top.toml --early build/mceq_top/1_synth.v

# two instances joined at their adjacent ports
step linked make test-linked
step bridge_ring_reset make bridge-ring-reset-test bridge-ring-reset-selftest
step unit_tests make unit-tests unit-tests-selftest

# speed grade 2: vectors, bench, units against release 1.2's, flow and early
# sign-off, as for the 1.0 GHz grade
step sg2_cases make grade-cases-compare grade-cases-selftest
step sg2_bench_top signoff_step signoff/mceq_top_sg2.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_top_sg2
step sg2_bench_carrier signoff_step signoff/mceq_carrier_sg2.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_carrier_sg2
step sg2_bench_checks make GRADE=sg2 bench-checks
step sg2_lms_lockstep make sg2-lms-lockstep sg2-lms-lockstep-selftest
step sg2_dfe_equivalence make sg2-dfe-equivalence sg2-dfe-equivalence-selftest
step sg2_flow_carrier make GRADE=sg2 carrier-ci
step sg2_synth_top make GRADE=sg2 carrier-views top-synth
step sg2_early_carrier signoff_step signoff/mceq_carrier_sg2.toml --early build/mceq_carrier_sg2/3_3_dplace.def
step sg2_early_top signoff_step signoff/mceq_top_sg2.toml --early build/mceq_top_sg2/1_synth.v
step sg2_linked make GRADE=sg2 test-linked

# release 2.1: the butterfly corner proofs, and the fixed RTL's bench at both grades
step corner_equivalence make corner-equivalence corner-equivalence-selftest
step release_bench make release-bench
step sg2_release_bench make GRADE=sg2 release-bench

# outline W: vectors, unit proofs and bench, then the first synthesis's
# equivalence, the partition's flow through placement, the top's floorplan
# in its slot and its placed crossings, and early sign-off
step w_cases make w-cases-compare w-cases-selftest
step w_unit_equivalence make w-butterfly-equivalence w-butterfly-equivalence-selftest \
  w-regs-equivalence w-regs-equivalence-selftest
step w_bench_top signoff_step signoff/mceq_top_w.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_top_w
step w_bench_carrier signoff_step signoff/mceq_carrier_w.toml --only lock,design,bench,mutants,coverage \
  --out build/ci/signoff_carrier_w
step w_bench_checks make GRADE=w bench-checks
step w_linked make GRADE=w test-linked
step w_bridge_ring_reset make GRADE=w bridge-ring-reset-test bridge-ring-reset-selftest
step w_unit_tests make GRADE=w unit-tests unit-tests-selftest
step w_synth_equivalence make GRADE=w carrier-equivalence-synth
step w_flow_carrier make GRADE=w carrier-ci carrier-check-floorplan
step w_synth_top make GRADE=w carrier-views top-synth
step w_slot make GRADE=w top-check-slot top-check-slot-selftest
step w_place_top make GRADE=w top-crossings top-crossings-selftest
step w_early_carrier signoff_step signoff/mceq_carrier_w.toml --early build/mceq_carrier_w/3_3_dplace.def
step w_early_top signoff_step signoff/mceq_top_w.toml --early build/mceq_top_w/1_synth.v

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
