#!/usr/bin/env bash
# Steps of the CI run, each counted as passed or failed.
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s)"
  fi
  tail -n "${CI_TAIL:-12}" "build/ci/$name.log"
}

# MODEL
step constants python3 model/gen_constants.py --check
step cases python3 tests/gen_cases.py --check
step model python3 model/check_model.py
step spef_merge python3 tests/spef_merge/check.py
step access_retry python3 tests/access_retry/check.py
step cdc make cdc-test

# FUNCTION, BESIDE THE FLOW
# The bench and its mutants run while the flow synthesizes and places, to keep CI short.
signoff run signoff/fmm_engine.toml --only lock,design,bench,coverage,mutants --out build/ci/function \
  > build/ci/function_run.log 2>&1 &
function_pid=$!

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow VARIANT=base
step early signoff run signoff/fmm_engine.toml --early build/base/3_gplace.odb --out build/ci/early
step access_nets env DB=build/base/3_gplace.odb openroad -threads 1 -no_init -exit tests/access_retry/access_nets.tcl

step revb_config signoff run signoff/fmm_engine_revb.toml --only lock,design --out build/ci/revb

step function wait "$function_pid"
tail -n 40 build/ci/function_run.log

echo "failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
