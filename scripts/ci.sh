#!/bin/bash
# Runs each step of the continuous-integration check, counts the steps that
# pass and fail, and fails when any step fails or cannot run.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "== $name: FAILED in $((SECONDS - start)) s"
  fi
}

regenerate_cases() {
  rm -rf build/ci/cases
  mkdir -p build/ci
  CASES=build/ci/cases python3 model/make_cases.py > build/ci/make_cases.log && diff -r build/ci/cases tests/cases
}

# the base's RTL as released in 1.4 must fail both tests of the restart and reset bench, each on its bench verdict
fails_before_eco_d() {
  local log=build/ci/restart-reset-1.4.log
  mkdir -p build/ci
  if make REVISION=base-1.4 sim-restart-reset > $log 2>&1; then
    cat $log
    return 1
  fi
  cat $log
  [ "$(grep -c '^[a-z_]*: FAIL (BENCH FAIL ' $log)" -eq 2 ]
}

step model python3 model/check_model.py
step cases regenerate_cases
step sign-off-function signoff run signoff/newent_dmx.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci
step macro-pins make sim-pins
step restart-reset make sim-restart-reset
step restart-reset-before-eco-d fails_before_eco_d
step revision-sources make REVISION=ab source
step revision-bench signoff run signoff/newent_dmx_ab.toml --only lock,design,bench -j 8 --out build/signoff/ci-ab
step revision4-sources make REVISION=absc source
step revision4-sign-off-function signoff run signoff/newent_dmx_absc.toml --only lock,design,bench,coverage,mutants \
  -j 8 --out build/signoff/ci-absc
step revision4-macro-pins make REVISION=absc sim-pins
step revision4-restart-reset make REVISION=absc sim-restart-reset
step grade-sources make REVISION=f160 source
step grade-sign-off-function signoff run signoff/newent_dmx_f160.toml --only lock,design,bench -j 8 --out build/signoff/ci-f160
step grade-lockstep make REVISION=f160 sim-lockstep LOCKSTEP_SEEDS="1 2"
step grade-synthesis make REVISION=f160 synth
step grade-early-sign-off signoff run signoff/newent_dmx_f160.toml -j 4 --early build/newent_dmx_f160/synth/newent_dmx.v \
  --out build/signoff/early-f160
step compact-sources make REVISION=compact source
step compact-lock signoff run signoff/newent_dmx_compact.toml --only lock,design -j 4 --out build/signoff/ci-compact
step compact-synthesis make REVISION=compact synth
step compact-early-sign-off signoff run signoff/newent_dmx_compact.toml -j 4 --early build/newent_dmx_compact/synth/newent_dmx.v \
  --out build/signoff/early-compact
step low-power-sources make REVISION=lp source
step low-power-lock signoff run signoff/newent_dmx_lp.toml --only lock,design -j 4 --out build/signoff/ci-lp
step low-power-synthesis make REVISION=lp synth
step low-power-restart-reset make REVISION=lp sim-restart-reset
step low-power-early-sign-off signoff run signoff/newent_dmx_lp.toml -j 4 --early build/newent_dmx_lp/synth/newent_dmx.v \
  --out build/signoff/early-lp
step synthesis make synth
step placement make REVISION=base-1.4 place
step floorplan-targets make check-floorplan
step equivalence make REVISION=base-1.4 equivalence EQUIVALENCE_NETLIST=build/newent_dmx_base-1.4/place/newent_dmx.v
step early-sign-off make REVISION=base-1.4 early

echo "ci: $passed passed, $failed failed, $SECONDS s"
[ "$failed" -eq 0 ]
