#!/usr/bin/env bash
# The project's test command: every check that CI runs, in order, with a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/test
passed=0
failed=0
failures=()

step() {
    local name="$1"
    shift
    echo "=== $name"
    if "$@" > "build/test/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass: $name"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL: $name (last lines of build/test/$name.log follow)"
        tail -n 30 "build/test/$name.log"
    fi
}

step model python3 -m pytest -q model/tests
step docs python3 scripts/check_docs.py
step docs_check_rejects_bad_input bash -c "! python3 scripts/check_docs.py tests/cases/bad_document.rst"
step signoff_function signoff run signoff/reims_tts.toml --only lock,design,bench,coverage,mutants --out build/signoff_function
step revision_source make eco-source
step revision_model make eco-model
step signoff_revision_function signoff run signoff/reims_tts_revision.toml --only lock,design,bench --out build/signoff_revision_function
step revision_bench_rejects_release_rtl make eco-bench-fault
step unit make unit
step unit_benches_reject_faults make unit-faults
step unit_equivalence make unit-equivalence UNIT_EQUIV_UNITS="bank_writer guardian crossbar status_counters cfg_registers"
step unit_equivalence_rejects_fault make unit-equivalence-faults
step gating_faults scripts/gating_faults.sh
step edge_cases make edge-cases
step edge_cases_reject_release_rtl make edge-cases-release-fault
step edge_cases_reject_faults make edge-cases-faults
step edge_cases_faults_refuse_bad_rows bash -c "! make edge-cases-faults EDGE_FAULTS=tests/cases/edge_faults/not_faults.txt EDGE_FAULTS_DIR=build/edge_cases/not_faults"
step bench_assertions make bench-assert
step bench_assertions_reject_fault make bench-assert-faults
step place make place
step floorplan_check make check-floorplan
step floorplan_check_rejects_faults bash -c "! make check-floorplan-faults"
step flow_rejects_faults make flow-faults
step equivalence make equivalence
step signoff_early signoff run signoff/reims_tts.toml --early build/place/reims_tts.def --out build/signoff_early
step signal_layers_check_rejects_faults make check-signal-layers-faults
step clock_check_rejects_faults make clock-check-faults
step timing_summary_rejects_faults make timing-summary-faults
step ir_check_rejects_faults make check-ir-faults
step tm2_spacing_rejects_faults make tm2-spacing-faults
step fill_space_rejects_faults make fill-space-faults
step antenna_judge_rejects_bad_report make strict-antenna-faults
step power_table_rejects_bad_input make power-table-faults
step outline make check-outline OUTLINE_DEF=build/place/reims_tts.def
step outline_check_rejects_faults bash -c "! make check-outline-faults OUTLINE_DEF=build/place/reims_tts.def"
step scan_shift_placed make scan-sim SIM_NETLIST=build/place/reims_tts.v SIM_DIR=build/netlist_sim_placed
step capture_placed make capture-sim SIM_NETLIST=build/place/reims_tts.v SIM_DIR=build/netlist_sim_placed
step reset_placed make reset-sim SIM_NETLIST=build/place/reims_tts.v SIM_DIR=build/netlist_sim_placed
step netlist_sim_rejects_faults make netlist-sim-faults SIM_NETLIST=build/place/reims_tts.v SIM_DIR=build/netlist_sim_placed

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
