#!/usr/bin/env bash
# Every level rebuilt to GDS, sign-off at each level in turn, then the
# project's own checks. Each step's log is kept under build/signoff_run and
# the run ends with one summary line.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_run

passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/signoff_run/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "   FAILED in $((SECONDS - start)) s; last lines:"
    tail -25 "build/signoff_run/$name.log" | sed 's/^/   | /'
  fi
}

# partition: layout, views, sign-off
step port_layout     make route-port port-views
step port_signoff    signoff run signoff/lsc_port.toml -j "${SIGNOFF_THREADS:-8}"

# top: layout, sign-off
step top_layout      make route-top
step top_signoff     signoff run signoff/lsc_top.toml -j "${SIGNOFF_THREADS:-8}"

# the project's own checks
step capture         make capture-port capture-top check-capture-bad
step scan            make scan-port scan-top check-scan-bad check-scan-top-bad
step flat_timing     make flat-timing clock-report
step utilization     make utilization check-floorplan check-port-buffers
step reset           make reset-four-state
step equivalence     make equivalence

echo "steps failed:${failed_steps:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
