#!/usr/bin/env bash
# Every level rebuilt to GDS, sign-off at each level in turn with the release
# bars, then the project's own checks. Each step's log is kept under
# build/signoff_run and the run ends with one summary line.
#
# The partition's sign-off runs beside the top's layout and the project's
# own checks that read only the layouts. The top's sign-off then runs alone
# on 12 cores: on 4 its DRC windows alone would take 5 to 8 hours (run TS6,
# runs/signoff_top.rst), longer than a working session. At 6 cores and more
# the kernel stops the mutant check's two proof models (about 20 GB each,
# beside sign-off's own process of about 11 GB; runs J6 and TJ12), which
# changes no verdict. So the mutant check runs once more at the end, alone
# on 6 cores, where both proofs keep their memory (run TM1). Capture and
# flat timing read both sign-off runs' netlists and parasitics, so they
# follow the top's sign-off.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_run
rm -f build/signoff_run/results

PORT_SIGNOFF_THREADS=${PORT_SIGNOFF_THREADS:-4}
TOP_SIGNOFF_THREADS=${TOP_SIGNOFF_THREADS:-12}
PROOF_THREADS=${PROOF_THREADS:-6}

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

# the top's mutant check alone, so that its proofs of survivors have the
# memory that the whole run leaves them short of; no verdict rests on it
step mutant_proofs   signoff run signoff/lsc_top.toml --only mutants -j "$PROOF_THREADS" --out build/signoff/lsc_top_proofs

passed=$(grep -c "^pass" build/signoff_run/results)
failed=$(grep -c "^fail" build/signoff_run/results)
failed_steps=$(grep "^fail" build/signoff_run/results | cut -d' ' -f2 | tr '\n' ' ')
echo "steps failed: ${failed_steps:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
