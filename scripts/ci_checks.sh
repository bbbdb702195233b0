#!/usr/bin/env bash
# Checks run on every landing: bench, mutants and the mutant proofs beside the four-state
# simulation and the flow through global placement, then the early sign-off
# and the floorplan check.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
status=0
# Each step's wall time in seconds from the start of the checks, for the CI time budget
stamp() { printf '[%4d s] ' "$SECONDS"; }

( make function; rc=$?; echo "function finished at $SECONDS s"; exit $rc ) > build/ci/function.log 2>&1 &
function_pid=$!

( make mutant-proofs && make mutant-proofs-bad; rc=$?; echo "mutant proofs finished at $SECONDS s"; exit $rc ) > build/ci/mutant_proofs.log 2>&1 &
proofs_pid=$!

# The short simulations beside the flow, which is the long pole
(
  small_status=0
  for step in fourstate fourstate-bad ir-map-bad spef-retap-test; do
    if make $step > build/ci/$step.log 2>&1; then
      echo "$(stamp)$step: pass"
    else
      echo "$(stamp)$step: FAIL (build/ci/$step.log)"
      tail -20 build/ci/$step.log
      small_status=1
    fi
  done
  exit $small_status
) > build/ci/short_steps.log 2>&1 &
short_pid=$!

if make place-gp > build/ci/place_gp.log 2>&1; then
  echo "$(stamp)flow through global placement: pass"
else
  echo "$(stamp)flow through global placement: FAIL (build/ci/place_gp.log)"
  tail -40 build/ci/place_gp.log
  status=1
fi

# The early sign-off goes beside the database checks, all on the placed database
if [ $status -eq 0 ]; then
  ( make early CHECK_ODB=3_3_place_gp.odb > build/ci/early.log 2>&1; rc=$?; echo "early finished at $SECONDS s"; exit $rc ) &
  early_pid=$!
  for step in check-floorplan check-chains check-chains-bad check-bumps check-bumps-bad; do
    if make $step CHECK_ODB=3_3_place_gp.odb > build/ci/$step.log 2>&1; then
      echo "$(stamp)$step: pass"
    else
      echo "$(stamp)$step: FAIL (build/ci/$step.log)"
      tail -40 build/ci/$step.log
      status=1
    fi
  done
  if wait $early_pid; then
    echo "$(stamp)early: pass"
  else
    echo "$(stamp)early: FAIL (build/ci/early.log)"
    tail -40 build/ci/early.log
    status=1
  fi
fi

wait $short_pid || status=1
cat build/ci/short_steps.log

if wait $function_pid; then
  echo "$(stamp)bench and mutants: pass"
else
  echo "$(stamp)bench and mutants: FAIL (build/ci/function.log)"
  status=1
fi
tail -30 build/ci/function.log

if wait $proofs_pid; then
  echo "$(stamp)mutant proofs and their near misses: pass"
else
  echo "$(stamp)mutant proofs and their near misses: FAIL (build/ci/mutant_proofs.log)"
  status=1
fi
grep -E '^[a-z_]+: (PASS|FAIL), expected|^mutant proofs' build/ci/mutant_proofs.log
grep -h 'finished at' build/ci/function.log build/ci/mutant_proofs.log

exit $status
