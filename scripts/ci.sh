#!/usr/bin/env bash
# Steps of the continuous-integration run; each step's log is kept under
# build/ci and the run ends with one summary line.
#
# Two groups run side by side: the function checks on 4 cores and the
# layout on 8. Their length is the layout's chain: synthesis and placement
# of both levels with the partition's routing (about 4 min), the top's
# routing (about 24 min) and the checks that need the routed top (about
# 6 min). The top's mutant check then runs alone on 6 cores (about 24 min,
# run TM1). Its two proof models of a surviving mutant start a minute in,
# side by side, and hold about 41 GB together (run BT1), more than the
# 48 GB machine leaves beside the top's routing and its side steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/results

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "pass $name" >> build/ci/results
    echo "   $name passed in $((SECONDS - start)) s"
  else
    echo "fail $name" >> build/ci/results
    echo "   $name FAILED in $((SECONDS - start)) s; last lines:"
    tail -25 "build/ci/$name.log" | sed "s/^/   $name | /"
  fi
}

# function: lock, design descriptions, the bench and coverage on the RTL at
# both levels, the partition's mutants and bench, and the reference model's
# self-checks
function_group() {
  step function       make signoff-ci SIGNOFF_OPTIONS_lsc_port="-j 4" SIGNOFF_OPTIONS_lsc_top="-j 4"
  step mutants        signoff run signoff/lsc_port.toml --only mutants -j 4 --out build/signoff/mutants_port
  step port_bench     make sim-port-four-state
  step model_selftest make model-test
  step bench_sizes    make bench-sizes
  step counter_limits make sim-limits
}

# layout: both levels at full size through detailed routing and GDS, the
# project's checks on them (the four-state reset run takes the routed
# partition too), equivalence of each level's last netlist with its RTL,
# and the constraints on each placed layout. Two make runs that both reach
# the stage keys would renew them side by side, so beside the top's routing
# run only steps that reach no key: the partition's scan runs, with its
# routed layout taken as made (-o), and the early constraint runs, which
# read the placed layouts and the partition's views, all finished by then.
layout_group() {
  step flow           make flow PNR_THREADS=8
  step route_port     make route-port check-capture-bad PNR_THREADS=8
  step reset          make reset-four-state check-reset-four-state-bad
  step scan_port      make -o build/lsc_port/final.done scan-port check-scan-bad check-scan-capture-bad &
  local scan_pid=$!
  step early          make signoff-early EARLY_lsc_port=build/lsc_port/placed.def EARLY_lsc_top=build/lsc_top/placed.def \
                        SIGNOFF_OPTIONS_lsc_port="-j 2" SIGNOFF_OPTIONS_lsc_top="-j 2" &
  local early_pid=$!
  step route_top      make route-top PNR_THREADS=8
  wait "$scan_pid" "$early_pid"
  step scan_top       make scan-top check-scan-top-bad
  step equivalence    make equivalence check-equivalence-bad
  step floorplan      make check-floorplan check-port-buffers route-capacity
  step slack          make check-slack check-slack-routed
  step hierarchy      make check-hierarchy-bad check-capture-traced-bad check-views-bad
}

function_group &
function_pid=$!
layout_group
wait "$function_pid"

# top mutants, alone
step top_mutants    signoff run signoff/lsc_top.toml --only mutants -j 6 --out build/signoff/mutants_top

passed=$(grep -c "^pass" build/ci/results)
failed=$(grep -c "^fail" build/ci/results)
failed_steps=$(grep "^fail" build/ci/results | cut -d' ' -f2 | tr '\n' ' ')
echo "steps failed: ${failed_steps:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
