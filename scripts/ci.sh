#!/bin/bash
# CI: each step runs to the end, its log under build/ci, and the summary line counts them
set -u
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS %-22s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL %-22s %5d s  (see %s)\n' "$name" $((SECONDS - start)) "$logs/$name.log"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# The generated cases must be what the model writes now.
cases_current() {
  python3 model/gen_cases.py && git diff --exit-code --stat -- tests/cases
}

# signoff prints its verdict last; PARTIAL and OPEN exit 0, FAIL and ERROR do not.
# Its mutant runner can lose a race on a script it has just written ("Text file busy"), and
# then reports that the bench did not start. Only that error is run once more, in full.
signoff_run() {
  if signoff run "$@" && tail -n 1 "$logs/$name.log" | grep -q '^SIGNOFF'; then
    return 0
  fi
  grep -q 'the bench did not start: .*Text file busy' "$logs/$name.log" || return 1
  echo "signoff lost a race on its own script (Text file busy); running it again"
  signoff run "$@" && tail -n 1 "$logs/$name.log" | grep -q '^SIGNOFF'
}

name=model-test;       step $name make --no-print-directory model-test
name=cases;            step $name cases_current
name=tile-function;    step $name signoff_run signoff/dpa_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/so_tile_function
name=top-function;     step $name signoff_run signoff/mirid_dpa.toml --only lock,design,bench,coverage,mutants --out build/ci/so_top_function
name=bench-lanes3;     step $name make --no-print-directory bench-lanes3
name=reset-x;          step $name make --no-print-directory reset-x
name=egress-equiv;     step $name make --no-print-directory egress-equiv
name=act-skid-proof;   step $name make --no-print-directory act-skid-proof
name=act-skid-equiv;   step $name make --no-print-directory act-skid-equiv
name=mutant-proofs;    step $name make --no-print-directory mutant-proofs
name=lane-gate-equiv;  step $name make --no-print-directory lane-gate-equiv
name=tile-flow;        step $name make --no-print-directory ci-flow
name=top-early;        step $name make --no-print-directory ci-top-early
name=top-flow;         step $name make --no-print-directory ci-top-flow

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
