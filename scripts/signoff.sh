#!/usr/bin/env bash
# Every level rebuilt to GDS, sign-off at each level in turn with the release
# bars, then the project's own checks. Each step's log is kept under
# build/signoff_run and the run ends with one summary line.
#
# The partition's sign-off runs beside the top's layout and the project's
# own checks that read only the layouts. The top's
# sign-off then runs alone on 4 cores. Its mutant check builds two proof
# models of about 20 GB each, beside sign-off's own process of about 11 GB;
# on 4 cores each waits for a free slot (runs J4 and TS5,
# runs/bench_release.rst), where 6 cores lost one to memory (J6) and 8 both. Capture and flat timing read both
# sign-off runs' netlists and parasitics, so they come last.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_run
rm -f build/signoff_run/results

PORT_SIGNOFF_THREADS=${PORT_SIGNOFF_THREADS:-4}
TOP_SIGNOFF_THREADS=${TOP_SIGNOFF_THREADS:-4}

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/signoff_run/$name.log" 2>&1; then
    echo "pass $name" >> build/signoff_run/results
    echo "   $name passed in $((SECONDS - start)) s"
  else
    echo "fail $name" >> build/signoff_run/results
    echo "   $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -25 "build/signoff_run/$name.log" | sed "s/^/   $name | /"
  fi
}

# partition: layout and views
step port_layout     make route-port port-views

# the partition's sign-off, beside the top's layout and the own checks
# that need no sign-off output
step port_signoff    signoff run signoff/lsc_port.toml --release -j "$PORT_SIGNOFF_THREADS" &
port_pid=$!

step top_layout      make route-top
step scan            make scan-port scan-top check-scan-bad check-scan-top-bad
step utilization     make utilization check-floorplan check-port-buffers
step reset           make reset-four-state
step equivalence     make equivalence
wait "$port_pid"

# top: sign-off alone, after the partition's, whose report it reads
step top_signoff     signoff run signoff/lsc_top.toml --release -j "$TOP_SIGNOFF_THREADS"

# own checks across the hierarchy, from both sign-off runs' netlists and
# parasitics
step capture         make capture-port capture-top check-capture-bad
step flat_timing     make flat-timing clock-report

passed=$(grep -c "^pass" build/signoff_run/results)
failed=$(grep -c "^fail" build/signoff_run/results)
failed_steps=$(grep "^fail" build/signoff_run/results | cut -d' ' -f2 | tr '\n' ' ')
echo "steps failed: ${failed_steps:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
