#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff_all.sh : rebuild and sign off every level, ECO included
# ---------------------------------------------------------------------------
# Whole sign-off runs go one at a time; the project's own checks follow the
# level that they read. The last line gives the totals.

set -u
cd "$(dirname "$0")/.."

logs=build/signoff_all
mkdir -p "$logs"
passed=0
failed=0
failures=()
source tests/cpus.sh
cores=$cpus_all
jobs=$cpus_count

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

# A whole run passes only on SIGNOFF PASS, or on SIGNOFF OPEN where the
# configuration's open items all stand in signoff/pending with a reason
# (the third argument names the verdict to expect).
whole() {
    local name=$1
    local config=$2
    local verdict=${3:-PASS}
    check "$name" bash -c "taskset -c $cores signoff run $config -j $jobs -v | tee /dev/stderr | tail -1 | grep -q '^SIGNOFF $verdict'"
}

# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------
check part_build make part-final part-extract part-gds part-views CPUS="$cores" THREADS=8
check part_flow_check make part-flow-check CPUS="$cores" THREADS=8
check part_equiv make part-equiv CPUS="$cores" THREADS=8
check part_scan make scan-sim LEVEL=part SCAN_STAGE=final CPUS="$cores"
whole part_signoff signoff/dpu_part.toml

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
check top_build make top-final top-spef top-gds top-views CPUS="$cores" THREADS=8
check handoff_check make handoff-check CPUS="$cores" THREADS=8
check top_flow_check make top-flow-check CPUS="$cores" THREADS=8
check top_check make top-check CPUS="$cores" THREADS=8
check top_scan make scan-sim LEVEL=top SCAN_STAGE=final CPUS="$cores"
check flat_timing make flat-timing CPUS="$cores" THREADS=8
check budgets make budgets CPUS="$cores" THREADS=8
check xcheck make xcheck xcheck-netlist CPUS="$cores"
check apb_reset make apb-reset-check CPUS="$cores"
whole top_signoff signoff/dpu_top.toml

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------
check eco_build make part-eco part-eco-extract part-eco-gds part-eco-views part-eco-equiv CPUS="$cores" THREADS=8
check part_eco_frozen python3 flow/eco/frozen_except.py signoff/dpu_part_eco.toml build/part/final.def build/part_eco/final.def
whole part_eco_signoff signoff/dpu_part_eco.toml
check top_eco_build make top-eco CPUS="$cores" THREADS=8
check top_eco_handoff_check make handoff-eco-check CPUS="$cores" THREADS=8
check top_eco_flat_timing make top-eco-flat-timing CPUS="$cores" THREADS=8
check top_eco_budgets make top-eco-budgets CPUS="$cores" THREADS=8
check top_eco_frozen python3 flow/eco/frozen_except.py signoff/dpu_top_eco.toml build/top/final.def build/top_eco/final.def
whole top_eco_signoff signoff/dpu_top_eco.toml

# ---------------------------------------------------------------------------
# Metal ECO
# ---------------------------------------------------------------------------
check metal_model make metal-model
check metal_build make part-metal-synth part-metal part-metal-extract part-metal-gds part-metal-views part-metal-equiv spares-metal CPUS="$cores" THREADS=8
whole part_metal_signoff signoff/dpu_part_metal.toml
check top_metal_build make top-metal top-metal-views CPUS="$cores" THREADS=8
check metal_masks make masks-metal masks-metal-broken CPUS="$cores"
check top_metal_handoff_check make handoff-metal-check CPUS="$cores" THREADS=8
check top_metal_flat_timing make top-metal-flat-timing CPUS="$cores" THREADS=8
check top_metal_budgets make top-metal-budgets CPUS="$cores" THREADS=8
check top_metal_kept make top-metal-kept
whole top_metal_signoff signoff/dpu_top_metal.toml OPEN

# ---------------------------------------------------------------------------
# Second spin for power
# ---------------------------------------------------------------------------
check lp_part_build make lp-part-final lp-part-extract lp-part-gds lp-part-views CPUS="$cores" THREADS=8
check lp_part_flow_check make lp-part-flow-check CPUS="$cores" THREADS=8
check lp_part_equiv make lp-part-equiv CPUS="$cores" THREADS=8
check lp_part_scan make lp-scan-sim LEVEL=part SCAN_STAGE=final CPUS="$cores"
check lp_spin_cases make spin-cases CPUS="$cores"
whole lp_part_signoff signoff/dpu_part_lp.toml
check lp_top_build make lp-top-final lp-top-spef lp-top-gds lp-top-views CPUS="$cores" THREADS=8
check lp_handoff_check make handoff-lp-check CPUS="$cores" THREADS=8
check lp_top_flow_check make lp-top-flow-check CPUS="$cores" THREADS=8
check lp_floorplan_checks make lp-part-check lp-top-check lp-gate-check lp-gate-check-fault CPUS="$cores" THREADS=8
check lp_top_scan make lp-scan-sim LEVEL=top SCAN_STAGE=final CPUS="$cores"
check lp_flat_timing make lp-flat-timing CPUS="$cores" THREADS=8
check lp_budgets make lp-derive-budgets CPUS="$cores" THREADS=8
check lp_sram_timing make sram-timing-lp sram-timing-11 CPUS="$cores" THREADS=8
check lp_xcheck make lp-xcheck lp-xcheck-netlist CPUS="$cores"
check lp_apb_reset make lp-apb-reset-check CPUS="$cores"
check lp_spares make lp-spares CPUS="$cores" THREADS=8
whole lp_top_signoff signoff/dpu_top_lp.toml
check lp_power_report make power-report-11 power-report-lp

# ---------------------------------------------------------------------------
# Release 2.1: the spin's top as a level of its own
# ---------------------------------------------------------------------------
check lp_b_top_build make lp-b-top-final lp-b-top-spef lp-b-top-gds lp-b-top-views CPUS="$cores" THREADS=8
check lp_b_handoff_check make handoff-lp-b-check CPUS="$cores" THREADS=8
check lp_b_top_flow_check make lp-b-top-flow-check CPUS="$cores" THREADS=8
check lp_b_floorplan_checks make lp-b-top-check lp-b-gate-check CPUS="$cores" THREADS=8
check lp_b_top_scan make lp-b-scan-sim LEVEL=top_b SCAN_STAGE=final CPUS="$cores"
check lp_b_top_equiv make lp-b-top-equiv CPUS="$cores" THREADS=8
check lp_b_flat_timing make lp-b-flat-timing CPUS="$cores" THREADS=8
check lp_b_budgets make lp-b-derive-budgets CPUS="$cores" THREADS=8
check lp_b_sram_timing make sram-timing-lp-b CPUS="$cores" THREADS=8
check lp_b_xcheck make lp-b-xcheck lp-b-xcheck-netlist CPUS="$cores"
check lp_b_spares make lp-b-spares CPUS="$cores" THREADS=8
whole lp_b_top_signoff signoff/dpu_top_lp_b.toml
check lp_b_clock_figures make clock-figures clock-figures-20 CPUS="$cores" THREADS=8

# ---------------------------------------------------------------------------
# Release 2.2: drain status, a metal-only change of release 2.1's top
# ---------------------------------------------------------------------------
check drain_model make drain-model CPUS="$cores"
check drain_latency make drain-latency drain-first-access drain-release-cases CPUS="$cores"
check drain_cases make drain-cases CPUS="$cores"
check drain_faults make drain-faults CPUS="$cores"
check drain_mutants make drain-mutants CPUS="$cores"
check drain_mutant_proofs make drain-mutant-proofs CPUS="$cores" THREADS=8
check drain_top_build make drain-top-final drain-top-spef drain-top-gds drain-top-views drain-synth-spares CPUS="$cores" THREADS=8
check drain_netlist_cases make drain-synth drain-netlist-cases drain-routed-cases CPUS="$cores" THREADS=8
check drain_netlist_faults make drain-netlist-faults CPUS="$cores"
check drain_handoff_check make drain-handoff-check CPUS="$cores" THREADS=8
check drain_top_equiv make drain-top-equiv CPUS="$cores" THREADS=8
check drain_top_scan make drain-scan-sim LEVEL=top_b_metal SCAN_STAGE=final CPUS="$cores"
check drain_flat_timing make drain-flat-timing CPUS="$cores" THREADS=8
check drain_budgets make drain-derive-budgets CPUS="$cores" THREADS=8
check drain_sram_timing make sram-timing-drain CPUS="$cores" THREADS=8
check drain_xcheck make drain-xcheck drain-xcheck-netlist CPUS="$cores"
check drain_spares make drain-spares CPUS="$cores" THREADS=8
check drain_masks make drain-masks CPUS="$cores"
whole drain_top_signoff signoff/dpu_top_lp_b_metal.toml OPEN
check drain_clock_figures make drain-clock-figures CPUS="$cores" THREADS=8

if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
