#!/usr/bin/env bash
# Fault runs of the clock-gating testbench: every case of tests/cases/gating_faults/faults.txt must fail its run
set -uo pipefail
cd "$(dirname "$0")/.."

# --locked also reports the top-level testbench's runs on every faulted copy
LOCKED=0
if [ "${1:-}" = "--locked" ]; then
    LOCKED=1
    shift
fi
OUT=${1:-build/gating_faults}
CASES=tests/cases/gating_faults
BENCH=tb/clock_gating_tb.sv
JOBS=${JOBS:-3}
RUN_TIMEOUT=${RUN_TIMEOUT:-120}
MODELS=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
    echo "gating_faults: $*" >&2
    exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
for file in design.json "$BENCH" tb/reims_tts_tb_pkg.sv "$CASES/faults.txt"; do
    [ -s "$file" ] || fail "missing $file"
done

# One field of design.json, a row a line
design() {
    python3 -c 'import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
rows = {"files": design["files"], "bench_files": bench["files"], "tests": bench["plusargs"],
        "bench_top": [bench["top"]], "period": [str(design["clocks"][0]["period_ns"])]}[sys.argv[1]]
print("\n".join(rows))' "$1"
}

PERIOD=$(design period) || fail "design.json has no clock"

rm -rf "$OUT"
mkdir -p "$OUT"

# The kit's pad models declare the pad pin inout, which Verilator will not
# drive from an input of the top, so the pads get one-way models here
cat > "$OUT/pads.sv" << 'EOF'
module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input wire c2p, output wire pad);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
EOF

# RTL folder, bench top, output folder, then the bench files
build() {
    local rtl=$1 top=$2 obj=$3
    shift 3
    local files
    files=$(design files | sed "s#^rtl/#$rtl/#")
    # shellcheck disable=SC2086
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
        -j "$JOBS" --Mdir "$obj" --top-module "$top" -o bench -CFLAGS -O1 -Itb -I"$rtl" \
        "$MODELS/sg13g2_stdcell/verilog/sg13g2_udp.v" "$MODELS/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
        "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
        "$MODELS/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
        "$OUT/pads.sv" $files "$@" > "$obj.log" 2>&1
}

# binary, log, then the plusargs; 0 when the run ends with BENCH PASS
run() {
    local binary=$1 log=$2
    shift 2
    # shellcheck disable=SC2068
    timeout "$RUN_TIMEOUT" "$binary" +verilator+seed+1 $@ +period_ns="$PERIOD" > "$log" 2>&1
    local status=$?
    [ "$status" -eq 0 ] && [ "$(grep "^BENCH " "$log" | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -q "^BENCH FAIL\|^%Error\|Assertion failed" "$log"
}

field() {
    echo "$1" | awk -F'|' -v n="$2" '{ gsub(/^ +| +$/, "", $n); print $n }'
}

rows() {
    grep -v '^#' "$CASES/faults.txt" | grep -v '^ *$'
}

# Every run of the new bench must pass on the RTL as it is, or a failure
# on a fault would prove nothing
build rtl clock_gating_tb "$OUT/clean" tb/reims_tts_tb_pkg.sv "$BENCH" || fail "bench does not build, see $OUT/clean.log"
status=0
for test in $(rows | while IFS= read -r row; do field "$row" 3; done | sort -u); do
    if run "$OUT/clean/bench" "$OUT/clean.$test.log" +test="$test"; then
        echo "clean $test: pass"
    else
        echo "clean $test: FAIL, see $OUT/clean.$test.log"
        status=1
    fi
done
[ "$status" -eq 0 ] || fail "the bench fails on the unmodified RTL"

rejected=0
missed=0
while IFS= read -r row; do
    name=$(field "$row" 1)
    files=$(field "$row" 2)
    test=$(field "$row" 3)
    pattern=$(field "$row" 4)
    edit=$CASES/$name.sed
    [ -s "$edit" ] || fail "missing $edit"

    # the edit must change every file that the row names
    copy=$OUT/$name/rtl
    mkdir -p "$OUT/$name"
    cp -r rtl "$copy"
    unchanged=""
    for file in ${files//,/ }; do
        [ -s "$file" ] || fail "missing $file"
        sed -f "$edit" "$file" > "$copy/$(basename "$file")"
        cmp -s "$file" "$copy/$(basename "$file")" && unchanged="$unchanged $file"
    done
    if [ -n "$unchanged" ]; then
        echo "fault $name: NOT applied, $edit leaves$unchanged unchanged"
        missed=$((missed + 1))
        continue
    fi
    if ! build "$copy" clock_gating_tb "$OUT/$name/obj" tb/reims_tts_tb_pkg.sv "$BENCH"; then
        echo "fault $name: NOT rejected, the faulted copy does not build, see $OUT/$name/obj.log"
        missed=$((missed + 1))
        continue
    fi

    log=$OUT/$name/$test.log
    if run "$OUT/$name/obj/bench" "$log" +test="$test"; then
        echo "fault $name: NOT rejected, run $test passes, see $log"
        missed=$((missed + 1))
    elif ! grep -qE "$pattern" "$log"; then
        echo "fault $name: NOT rejected as expected, run $test fails without \"$pattern\", see $log"
        grep -m3 "^BENCH FAIL" "$log" | sed 's/^/  /'
        missed=$((missed + 1))
    else
        echo "fault $name: rejected by run $test, $(grep -c "^BENCH FAIL" "$log") failures, first:"
        grep -m1 "^BENCH FAIL" "$log" | sed 's/^/  /'
        rejected=$((rejected + 1))
    fi

    # The top-level testbench on the same copy, reported and not judged
    if [ "$LOCKED" -eq 1 ]; then
        # shellcheck disable=SC2046
        if ! build "$copy" "$(design bench_top)" "$OUT/$name/locked" $(design bench_files); then
            echo "  top-level testbench: does not build, see $OUT/$name/locked.log"
            continue
        fi
        index=0
        while IFS= read -r args; do
            index=$((index + 1))
            # shellcheck disable=SC2086
            if run "$OUT/$name/locked/bench" "$OUT/$name/locked.$index.log" $args; then
                echo "  top-level testbench $args: pass"
            else
                echo "  top-level testbench $args: FAIL, $(grep -m1 "^BENCH FAIL" "$OUT/$name/locked.$index.log" || echo "no BENCH PASS")"
            fi
        done < <(design tests)
    fi
done < <(rows)

echo "gating faults: $rejected rejected, $missed not rejected"
[ "$missed" -eq 0 ] && [ "$rejected" -gt 0 ]
