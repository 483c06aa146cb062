#!/usr/bin/env bash
# =============================================================================
# ci.sh    Landing checks, one line each, then a count
# =============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=build/rs_encoder
LOGS=build/ci
mkdir -p "$LOGS"

# run NAME COMMAND... : one check, judged by its exit status alone. It prints
# one line that starts with pass or FAIL, which the count at the end reads.
run() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    printf 'pass  %-14s %5d s\n' "$name" $((SECONDS - start))
  else
    printf 'FAIL  %-14s %5d s  (%s)\n' "$name" $((SECONDS - start)) "$LOGS/$name.log"
    tail -25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes here only with its PARTIAL verdict: no check that it
# ran may fail, and an open one must stand in signoff/pending.
signoff_partial() {
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" "$@" -j 4 > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && tail -1 "$log.out" | grep -q '^SIGNOFF PARTIAL'
}

# -----------------------------------------------------------------------------
# Model and function (first lane)
# -----------------------------------------------------------------------------

lane_function() {

  # Both models' tests, the schedule model's against a traced RTL run, and the
  # run of every valid code, each with the cases that they must fail on
  run model        make model model-cases schedule-compare-case
  run codes        make sim-codes sim-codes-case
  run lock         signoff lock
  run sdc_grades   make sdc-grades-check sdc-grades-check-case integration-budgets-check integration-budgets-check-case

  # The stripe windows of both grades against the workload run, and the power
  # breakdown and hold buffer count on the cases they must refuse
  run power_tools  make stripe-configs-check power-breakdown-cases hold-buffers-case

  # The long net report on the cases that it must refuse
  run long_nets    make long-nets-cases

  # Both grades' benches, the extra bench through coverage at each period, and
  # the mutants once, since the RTL is one
  run function     signoff_partial signoff/rs_encoder.toml "$LOGS/function" --only lock,design,bench,coverage,mutants \
                     --out build/signoff/ci_function
  run function_1200 signoff_partial signoff/rs_encoder_1200.toml "$LOGS/function_1200" --only lock,design,bench,coverage \
                     --out build/signoff/ci_function_1200

  # The locked testbench's test that the sign-off bench leaves out (it allows
  # twelve runs): both_resets from the zero start state
  run both_resets  make sim SIM_TESTS=both_resets BUILD=build/ci_sim
}

# -----------------------------------------------------------------------------
# Flow through placement, against the 1.2 GHz grade's constraints (second
# lane). The early checks of both grades read the same placed layout and run
# side by side.
# -----------------------------------------------------------------------------

lane_layout() {

  run synthesis    make synth sdc-check
  run layout       make layout layout-check-cases layout-setup-case power-sources-check placed-classes \
                     placed-classes-case OUT=$LOGS/placed_classes.rst
  run spares       make spares-check spares-check-case FINAL_DEF=$BUILD/layout/8_resize.def
  run equivalence  make equivalence equivalence-spares-case EQ_NETLIST=$BUILD/layout/8_resize.v \
                     EQ_DIR=$BUILD/equivalence_layout EQ_SPARES=$BUILD/layout/spares.txt
  run early        signoff_partial signoff/rs_encoder.toml "$LOGS/early" --early "$BUILD/layout/rs_encoder.early.def" \
                     --out build/signoff/ci_early > "$LOGS/lane_early.out" &
  run early_1200   signoff_partial signoff/rs_encoder_1200.toml "$LOGS/early_1200" \
                     --early "$BUILD/layout/rs_encoder.early.def" --out build/signoff/ci_early_1200 \
                     > "$LOGS/lane_early_1200.out" &
  wait
  cat "$LOGS/lane_early.out" "$LOGS/lane_early_1200.out"
}


# -----------------------------------------------------------------------------
# Both lanes side by side, each printing in its order; a check counts only by
# its line, and a lane that ends with fewer lines than its checks fails
# -----------------------------------------------------------------------------

lane_function > "$LOGS/lane_function.out" 2>&1 &
first=$!
lane_layout > "$LOGS/lane_layout.out" 2>&1 &
second=$!
wait $first $second
cat "$LOGS/lane_function.out" "$LOGS/lane_layout.out"

expected=15
passed=$(cat "$LOGS/lane_function.out" "$LOGS/lane_layout.out" | grep -c '^pass  ')
failed=$(cat "$LOGS/lane_function.out" "$LOGS/lane_layout.out" | grep -c '^FAIL  ')
if [ $((passed + failed)) -ne $expected ]; then
  echo "FAIL  ci: $((passed + failed)) of $expected checks gave a line"
  failed=$((failed + expected - passed - failed))
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
