#!/usr/bin/env bash
# Runs of the edge-case testbench in Poppy, each judged pass, fail or error
#   [EDGE_CASES_RUNS="NAME ..."] tools/edge_cases_sim.sh OUT [DESIGN_JSON]
set -uo pipefail
cd "$(dirname "$0")/.."

# Poppy runs a thread of its own beside each simulation thread, so two
# runs at once make four threads
SIM_JOBS=${SIM_JOBS:-2}
SIM_TIMEOUT=${SIM_TIMEOUT:-1500}
EDGE_CASES_ARGS=${EDGE_CASES_ARGS:-}
BENCH_TOP=edge_cases_tb
CONFIG=signoff/reims_tts.toml
MODELS=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
    echo "edge_cases_sim: $*" >&2
    exit 1
}

[ $# -ge 1 ] || fail "usage: $0 OUT [DESIGN_JSON]"
out=${1%/}
design=${2:-design.json}
command -v poppy > /dev/null || fail "poppy is not installed"
[ -s "$design" ] || fail "missing $design"
[ -s "$CONFIG" ] || fail "missing $CONFIG"

# RTL files of the design file (relative to its folder), bench files and
# runs of the bench's [[extra_bench]] entry, and the core clock's period
fields=$(python3 - "$design" "$CONFIG" "$BENCH_TOP" << 'PY'
import json, os, sys, tomllib
design_file, config_file, top = sys.argv[1:]
design = json.load(open(design_file))
folder = os.path.dirname(design_file)
config = tomllib.load(open(config_file, "rb"))
entries = [entry for entry in config.get("extra_bench", []) if entry.get("top") == top]
if not entries:
    sys.exit(f"{config_file} has no [[extra_bench]] with top {top}")
for path in design["files"]:
    print("rtl", os.path.join(folder, path))
for path in entries[0]["files"]:
    print("bench", path)
for run in entries[0]["plusargs"]:
    print("run", run)
print("period", design["clocks"][0]["period_ns"])
PY
) || fail "cannot read $design or $CONFIG"

rm -rf "$out"
mkdir -p "$out"
{
    echo "-DFUNCTIONAL"
    echo "$MODELS/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$MODELS/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$MODELS/sg13g2_io/verilog/sg13g2_io.v"
    echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$fields" | awk '$1 == "rtl" || $1 == "bench" { print $2 }'
} > "$out/bench.f"
for source in $(grep -v '^-' "$out/bench.f"); do
    [ -s "$source" ] || fail "missing $source"
done
period=$(echo "$fields" | awk '$1 == "period" { print $2 }')
runs=()
test_name() {
    local word
    for word in $1; do
        [[ "$word" == +test=* ]] && echo "${word#+test=}" && return
    done
}

# EDGE_CASES_RUNS, where set, names the runs to simulate, and each must be listed
while IFS= read -r line; do
    if [ -n "${EDGE_CASES_RUNS:-}" ] && [[ " $EDGE_CASES_RUNS " != *" $(test_name "$line") "* ]]; then
        continue
    fi
    runs+=("$line")
done < <(echo "$fields" | sed -n 's/^run //p')
for name in ${EDGE_CASES_RUNS:-}; do
    echo "$fields" | sed -n 's/^run //p' | grep -qE "(^| )\+test=$name( |$)" || fail "the bench lists no run $name"
done
[ "${#runs[@]}" -gt 0 ] || fail "the bench lists no run"

# runs.txt names every run, and NAME.result holds its verdict once judged
for line in "${runs[@]}"; do
    test_name "$line"
done > "$out/runs.txt"

# name, then the plusargs; writes NAME.log and NAME.status (exit status and seconds)
simulate() {
    local name=$1 start=$SECONDS status
    # shellcheck disable=SC2086
    timeout "$SIM_TIMEOUT" poppy sim -nospecify --threads 1 --build-threads 1 --seed 1 -f "$out/bench.f" \
        --top "$BENCH_TOP" $2 $EDGE_CASES_ARGS +period_ns="$period" > "$out/$name.log" 2>&1
    status=$?
    echo "$status $((SECONDS - start))" > "$out/$name.status"
}

for line in "${runs[@]}"; do
    name=$(test_name "$line")
    [ -n "$name" ] || fail "no +test= in \"$line\""
    while [ "$(jobs -rp | wc -l)" -ge "$SIM_JOBS" ]; do
        wait -n
    done
    simulate "$name" "$line" &
done
wait

# A judged failure ends with the bench's own verdict after at least one
# failed check. A time-out, a build or run error, a failed assertion or the
# bench's watchdog means that the run could not be judged.
passed=0
failed=0
errors=0
for line in "${runs[@]}"; do
    name=$(test_name "$line")
    log=$out/$name.log
    read -r status seconds < "$out/$name.status"
    verdict=$(grep "^BENCH " "$log" | tail -n 1)
    checks=$(grep -c "^BENCH FAIL at " "$log")
    reason=""
    if [ "$status" -eq 124 ]; then
        reason="timed out after $SIM_TIMEOUT s"
    elif [ "$status" -ne 0 ]; then
        reason="exit $status: $(grep -m1 -iE "error|assertion" "$log")"
    elif grep -q "assertion failed" "$log"; then
        reason="an assertion failed: $(grep -m1 -A1 "assertion failed" "$log" | tr '\n' ' ')"
    elif grep -q "^BENCH FAIL at .*: watchdog" "$log"; then
        reason="$(grep -m1 "^BENCH FAIL at .*: watchdog" "$log")"
    fi
    if [ -n "$reason" ]; then
        result=error
        errors=$((errors + 1))
        echo "edge-cases $name: ERROR, $reason; see $log"
    elif [ "$verdict" = "BENCH PASS" ] && [ "$checks" -eq 0 ]; then
        result=pass
        passed=$((passed + 1))
        echo "edge-cases $name: pass, $seconds s"
    elif [[ "$verdict" =~ ^BENCH\ FAIL\ [0-9]+\ errors$ ]] && [ "$checks" -gt 0 ]; then
        result=fail
        failed=$((failed + 1))
        echo "edge-cases $name: FAIL, $checks failed checks, $seconds s; see $log"
        grep -m3 "^BENCH FAIL at " "$log" | sed 's/^/  /'
    else
        result=error
        errors=$((errors + 1))
        echo "edge-cases $name: ERROR, no verdict of the bench (last line: ${verdict:-none}); see $log"
    fi
    echo "$result $seconds" > "$out/$name.result"
done

echo "edge-cases: $passed passed, $failed failed, $errors could not be judged"
[ "$failed" -eq 0 ] && [ "$errors" -eq 0 ]
