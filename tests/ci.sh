#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh : landing checks of both levels
# ---------------------------------------------------------------------------
# Each check runs to its end and is counted; the last line gives the totals.
# The function checks of signoff run beside the layout flow.

set -u
cd "$(dirname "$0")/.."

source tests/cpus.sh
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), log $logs/$name.log"
        tail -n 15 "$logs/$name.log" | sed 's/^/    /'
    fi
}

# ---------------------------------------------------------------------------
# Model and cases
# ---------------------------------------------------------------------------
check model python3 -m pytest -q model
check cases bash -c 'rm -rf build/ci/cases && python3 tests/gen_cases.py --out build/ci/cases > /dev/null && diff -r -q -x spin -x drain tests/cases build/ci/cases'
# The patched copies of the spin, the drain series and the metal ECO are
# made from the committed tree alone, independently, so they are made at
# once; the spin's flow and the function checks read them
check sources make -j3 lp-source drain-source metal-source
check lock signoff lock
check metal_model make metal-model
check layout_options make layout-options

# ---------------------------------------------------------------------------
# Function checks beside the flow
# ---------------------------------------------------------------------------
function_checks=lock,design,bench,coverage,mutants
( taskset -c $cpus_side signoff run signoff/dpu_part.toml --only $function_checks -j $cpus_side_count --out build/ci/function_part \
      > "$logs/function_part_run.log" 2>&1
  echo $? > "$logs/function_part.status"
  taskset -c $cpus_side signoff run signoff/dpu_top.toml --only $function_checks -j $cpus_side_count --out build/ci/function_top \
      > "$logs/function_top_run.log" 2>&1
  echo $? > "$logs/function_top.status"
  taskset -c $cpus_side signoff run signoff/dpu_part_metal.toml --only $function_checks -j $cpus_side_count \
      --out build/ci/function_part_metal > "$logs/function_part_metal_run.log" 2>&1
  echo $? > "$logs/function_part_metal.status"
  for level in part_lp top_lp top_lp_b top_lp_b_metal; do
      taskset -c $cpus_side signoff run signoff/dpu_$level.toml --only lock,design,bench -j $cpus_side_count \
          --out build/ci/function_$level > "$logs/function_${level}_run.log" 2>&1
      echo $? > "$logs/function_$level.status"
  done ) &
function_job=$!

# ---------------------------------------------------------------------------
# Second spin's flow beside release 1's
# ---------------------------------------------------------------------------
# Each step's exit status is kept, and the steps are counted at the end.
spin_step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$logs/$name.status"
}

( spin_step spin_part_flow make lp-part-final lp-part-extract lp-part-views CPUS="$cpus_main" THREADS=8
  spin_step spin_part_early make lp-part-early CPUS="$cpus_main" THREADS=8
  spin_step spin_top_flow make lp-top-final lp-top-spef CPUS="$cpus_main" THREADS=8
  spin_step spin_top_early make lp-top-early CPUS="$cpus_main" THREADS=8
  spin_step spin_checks make lp-part-check lp-top-check lp-gate-check CPUS="$cpus_main" THREADS=8
  spin_step spin_b_top_flow make lp-b-top-final lp-b-top-spef CPUS="$cpus_main" THREADS=8
  spin_step spin_b_top_early make lp-b-top-early CPUS="$cpus_main" THREADS=8
  spin_step spin_b_checks make lp-b-top-check lp-b-gate-check CPUS="$cpus_main" THREADS=8
  spin_step drain_flow make drain-top-final drain-top-spef CPUS="$cpus_main" THREADS=8
  spin_step drain_early make drain-early CPUS="$cpus_main" THREADS=8
  spin_step drain_equiv make drain-top-equiv CPUS="$cpus_main" THREADS=8 ) &
spin_job=$!
spin_steps="spin_part_flow spin_part_early spin_top_flow spin_top_early spin_checks spin_b_top_flow spin_b_top_early spin_b_checks drain_flow drain_early drain_equiv"

# ---------------------------------------------------------------------------
# Partition flow through detailed routing, then its checks
# ---------------------------------------------------------------------------
check part_flow make part-final part-extract part-views CPUS="$cpus_main" THREADS=8
check part_flow_check make part-flow-check CPUS="$cpus_main" THREADS=8
check part_floorplan make part-check CPUS="$cpus_main" THREADS=8
check part_early make part-early CPUS="$cpus_main" THREADS=8
check part_equiv make part-equiv CPUS="$cpus_main" THREADS=8
check part_scan make scan-sim LEVEL=part SCAN_STAGE=final CPUS="$cpus_main"

# ---------------------------------------------------------------------------
# Top flow through detailed routing, then its checks
# ---------------------------------------------------------------------------
check top_flow make top-final top-spef CPUS="$cpus_main" THREADS=8
check top_flow_check make top-flow-check CPUS="$cpus_main" THREADS=8
check top_floorplan make top-check CPUS="$cpus_main" THREADS=8
check top_early make top-early CPUS="$cpus_main" THREADS=8
check top_equiv make top-equiv CPUS="$cpus_main" THREADS=8
check top_scan make scan-sim LEVEL=top SCAN_STAGE=final CPUS="$cpus_main"
check xcheck make xcheck CPUS="$cpus_main"
check apb_reset make apb-reset-check CPUS="$cpus_main"

# ---------------------------------------------------------------------------
# Function verdicts
# ---------------------------------------------------------------------------
wait $spin_job
for name in $spin_steps; do
    read -r status seconds < "$logs/$name.status" || { status=missing; seconds=0; }
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "PASS $name ($seconds s, beside release 1's flow)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($seconds s, beside release 1's flow), log $logs/$name.log"
        tail -n 15 "$logs/$name.log" | sed 's/^/    /'
    fi
done

wait $function_job
for level in part top part_metal part_lp top_lp top_lp_b top_lp_b_metal; do
    check function_$level bash -c "cat $logs/function_${level}_run.log; test \"\$(cat $logs/function_$level.status)\" = 0 && grep -qE '^SIGNOFF (PARTIAL|PASS)' $logs/function_${level}_run.log"
done

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
