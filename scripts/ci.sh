#!/usr/bin/env bash
# Steps of the continuous-integration run; each step's log is kept under
# build/ci and the run ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "   FAILED in $((SECONDS - start)) s; last lines:"
    tail -25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# function: lock, design descriptions and the bench on the RTL at both
# levels, the partition bench, and the reference model's self-checks
step function       make signoff-ci
step mutants        signoff run signoff/lsc_port.toml --only mutants
step port_bench     make sim-port-four-state
step model_selftest make model-test

# layout: both levels at full size as far as the flow goes, the constraints
# on each placed layout, and the floorplan rules
step flow           make flow
step route_port     make route-port check-capture-bad
step scan_port      make scan-port check-scan-bad
step early          make signoff-early EARLY_lsc_port=build/lsc_port/placed.def EARLY_lsc_top=build/lsc_top/placed.def
step floorplan      make check-floorplan
step slack          make check-slack

echo "steps failed:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
