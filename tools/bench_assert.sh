#!/usr/bin/env bash
# Top-level testbench runs of design.json in Poppy with the RTL's assertions, and a fault case for them
set -uo pipefail
cd "$(dirname "$0")/.."

# Poppy runs a thread of its own beside each simulation thread, so two
# runs at once make four threads
SIM_JOBS=${SIM_JOBS:-2}
SIM_TIMEOUT=${SIM_TIMEOUT:-300}
MODELS=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
MONITOR=tb/mover_latency_monitor.sv

fail() {
    echo "bench_assert: $*" >&2
    exit 1
}

command -v poppy > /dev/null || fail "poppy is not installed"
[ -s design.json ] || fail "missing design.json"
[ -s "$MONITOR" ] || fail "missing $MONITOR"

# One field of design.json, a row a line: files, tests, top or bench_top
design() {
    python3 -c 'import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
rows = {"files": design["files"] + bench["files"], "tests": bench["plusargs"],
        "top": [design["top"]], "bench_top": [bench["top"]]}[sys.argv[1]]
print("\n".join(rows))' "$1"
}

TOP=$(design top) || fail "design.json has no top"
BENCH_TOP=$(design bench_top) || fail "design.json has no bench top"

# The kit's cell, pad and SRAM models without timing checks, then the RTL
# and bench of design.json with FILE replaced by COPY, then the monitor
file_list() {
    local list=$1 file=${2:-} copy=${3:-}
    {
        echo "-DFUNCTIONAL"
        echo "$MODELS/sg13g2_stdcell/verilog/sg13g2_udp.v"
        echo "$MODELS/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "$MODELS/sg13g2_io/verilog/sg13g2_io.v"
        echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
        echo "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
        design files | awk -v file="$file" -v copy="$copy" '$0 == file { $0 = copy } { print }'
        echo "$MONITOR"
    } > "$list"
    local source
    for source in $(grep -v '^-' "$list"); do
        [ -s "$source" ] || fail "missing $source"
    done
}

# The sign-off bench runs in Verilator, so a random start is given in its
# plusargs. Poppy draws the same kind of start over the chip alone, in two
# states, from the given seed. The SRAM arrays always start from drawn
# values, as silicon does, because the kit's model starts them unknown and
# a read of a word that was never written would otherwise carry X into the
# schedule engine's control (scan_shift reads entries 209 onward before its
# reset).
SRAM_ARRAY=SRAM_1P_behavioral_bm_bist
options() {
    local word seed=1 random=0
    for word in $1; do
        case $word in
            +verilator+rand+reset+2) random=1 ;;
            +verilator+seed+*) seed=${word#+verilator+seed+} ;;
            +verilator+*) echo "no equivalent for $word" >&2; return 1 ;;
            *) echo "$word" ;;
        esac
    done
    echo "--two-state=random:$seed"
    echo "--two-state-module"
    echo "$SRAM_ARRAY"
    if [ "$random" -eq 1 ]; then
        echo "--two-state-module"
        echo "$TOP"
    fi
}

# name, file list, output folder, then the plusargs of the test; writes
# NAME.log and NAME.status (exit status and seconds)
simulate() {
    local name=$1 list=$2 out=$3 start=$SECONDS status
    local args
    if ! args=$(options "$4" 2> "$out/$name.log"); then
        echo "1 0" > "$out/$name.status"
        return
    fi
    # shellcheck disable=SC2046
    timeout "$SIM_TIMEOUT" poppy sim -nospecify --threads 1 --build-threads 1 --seed 1 -f "$list" --top "$BENCH_TOP" \
        $args > "$out/$name.log" 2>&1
    status=$?
    echo "$status $((SECONDS - start))" > "$out/$name.status"
}

# Failed assertions of a log as NAME TIME, the time in the bench's 1 ps steps
assertions() {
    awk '/assertion failed/ {
        getline
        for (i = 1; i <= NF; i++) {
            if ($i == "Time:") time = $(i + 1)
            if ($i == "Scope:") scope = $(i + 1)
        }
        n = split(scope, part, ".")
        print part[n], time
    }' "$1"
}

test_name() {
    local word
    for word in $1; do
        [[ "$word" == +test=* ]] && echo "${word#+test=}" && return
    done
}

run() {
    local out=$1 tests=() line name
    mkdir -p "$out"
    file_list "$out/bench.f"
    while IFS= read -r line; do
        [ -n "$line" ] && tests+=("$line")
    done < <(design tests)
    [ "${#tests[@]}" -gt 0 ] || fail "design.json lists no test"

    for line in "${tests[@]}"; do
        name=$(test_name "$line")
        [ -n "$name" ] || fail "no +test= in \"$line\""
        rm -f "$out/$name.log" "$out/$name.status"
        while [ "$(jobs -rp | wc -l)" -ge "$SIM_JOBS" ]; do
            wait -n
        done
        simulate "$name" "$out/bench.f" "$out" "$line" &
    done
    wait

    local passed=0 failed=0 status seconds fired latency reason
    for line in "${tests[@]}"; do
        name=$(test_name "$line")
        read -r status seconds < "$out/$name.status"
        fired=$(assertions "$out/$name.log")
        latency=$(grep -m1 "^LATENCY " "$out/$name.log" | sed 's/^LATENCY //')
        reason=""
        if [ "$status" -eq 124 ]; then
            reason="timed out after $SIM_TIMEOUT s"
        elif [ -n "$fired" ]; then
            reason="$(echo "$fired" | wc -l) assertion failures"
        elif [ "$status" -ne 0 ]; then
            reason="exit $status"
        elif [ "$(grep "^BENCH " "$out/$name.log" | tail -n 1)" != "BENCH PASS" ]; then
            reason="no BENCH PASS"
        elif [ -z "$latency" ]; then
            reason="no line from the latency monitor"
        fi
        if [ -z "$reason" ]; then
            passed=$((passed + 1))
            echo "bench $name: pass, $seconds s; $latency"
        else
            failed=$((failed + 1))
            echo "bench $name: FAIL, $reason; see $out/$name.log"
            if [ -n "$fired" ]; then
                echo "$fired" | head -n 5 | awk '{ print "  " $1 " at " $2 " ps" }'
            else
                grep -m5 -E "^BENCH FAIL|^ERROR|error:" "$out/$name.log" | sed 's/^/  /'
            fi
        fi
    done

    # Largest first-word latency without contention over every run
    for line in "${tests[@]}"; do
        name=$(test_name "$line")
        grep -m1 "^LATENCY " "$out/$name.log" | sed "s/^LATENCY/$name/"
    done | awk '{
        gsub(/[,;]/, "")
        words += $4
        judged += $10
        if ($6 > largest_any) largest_any = $6
        if ($10 > 0 && $12 > largest) { largest = $12; where = $1 " at " $15 " us" }
    } END {
        if (judged > 0) printf "first-word latency: largest %d cycles without contention (%s), %d of %d first words judged; largest %d cycles over all\n", largest, where, judged, words, largest_any
        else print "first-word latency: no first word judged"
    }'
    echo "bench-assert: $passed passed, $failed failed"
    [ "$failed" -eq 0 ]
}

# One test on a copy of an RTL file edited by a sed expression. The edit
# must change the file, and the run must fail by the named assertion alone.
fault() {
    local out=$1 name=$2 file=$3 edit=$4 assertion=$5
    [ -s "$file" ] || fail "missing $file"
    rm -rf "$out"
    mkdir -p "$out"
    local copy
    copy=$out/$(basename "$file")
    sed "$edit" "$file" > "$copy"
    if cmp -s "$file" "$copy"; then
        echo "fault $name: NOT applied, the edit leaves $file unchanged"
        return 1
    fi
    local line
    line=$(design tests | awk -v word="+test=$name" '$1 == word')
    [ -n "$line" ] || fail "design.json lists no test $name"
    file_list "$out/bench.f" "$file" "$copy"
    simulate "$name" "$out/bench.f" "$out" "$line"

    # The lowered limit lies below every latency that the bench reaches, so
    # the assertion must fail once for every first word that the monitor
    # judged, which ties the monitor's figure to the assertion.
    local status seconds fired others judged
    read -r status seconds < "$out/$name.status"
    fired=$(assertions "$out/$name.log" | awk -v name="$assertion" '$1 == name' | wc -l)
    others=$(assertions "$out/$name.log" | awk -v name="$assertion" '$1 != name' | wc -l)
    judged=$(grep -m1 "^LATENCY " "$out/$name.log" | sed -n 's/.*without contention \([0-9]*\),.*/\1/p')
    if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && [ "$fired" -gt 0 ] && [ "$others" -eq 0 ] \
        && [ "$fired" = "$judged" ]; then
        echo "fault $name with $copy: rejected, $assertion failed $fired times for $judged first words judged," \
            "first at $(assertions "$out/$name.log" | awk '{ print $2; exit }') ps"
    else
        echo "fault $name with $copy: NOT rejected (exit $status, $fired failures of $assertion, $others of others," \
            "${judged:-no} first words judged), see $out/$name.log"
        return 1
    fi
}

case "${1:-}" in
    run) [ $# -eq 2 ] || fail "usage: $0 run OUT_DIR"; run "$2" ;;
    fault) [ $# -eq 6 ] || fail "usage: $0 fault OUT_DIR TEST FILE SED_EDIT ASSERTION"; fault "$2" "$3" "$4" "$5" "$6" ;;
    *) fail "usage: $0 run|fault ..." ;;
esac
