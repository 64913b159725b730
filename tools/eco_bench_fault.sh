#!/usr/bin/env bash
# The revision ECO's testbench on the release RTL, where one test must fail by its reply check alone
#   REVISION=0xNN tools/eco_bench_fault.sh OUT [TEST]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "eco_bench_fault: $*" >&2
    exit 1
}

[ $# -ge 1 ] || fail "usage: REVISION=0xNN $0 OUT [TEST]"
out=${1%/}
test_name=${2:-scan_shift}
[[ "${REVISION:-}" =~ ^0[xX]([0-9a-fA-F]{2})$ ]] || fail "REVISION must be given as 0xNN, got '${REVISION:-}'"
revision=0x${BASH_REMATCH[1],,}
[ "$revision" != 0x00 ] || fail "revision 0x00 cannot be told from the release RTL"
expected="reply word 4: design revision 0x00, expected $revision"

# every patch of the ECO but the RTL's
[ -s eco/revision/rtl.patch ] || fail "missing eco/revision/rtl.patch"
patches=()
for patch in eco/revision/*.patch; do
    [ "$patch" != eco/revision/rtl.patch ] && patches+=("$patch")
done
[ "${#patches[@]}" -gt 0 ] || fail "no test patch in eco/revision"
rm -rf "$out"
scripts/eco_source.sh revision "$out/source" "${patches[@]}" || fail "cannot build the copy"
diff -r -q rtl "$out/source/rtl" > /dev/null || fail "the copy's RTL is not the release RTL"

tools/eco_bench.sh "$out/source" "$out/bench" "$test_name"
status=$?
log=$out/bench/logs/$test_name.log
[ -s "$log" ] || fail "no log $log"

# The run must end failed, with no assertion fired and no time-out, and
# every failure of the bench must be the revision check
read -r exit_status seconds < "$out/bench/logs/$test_name.status"
hits=$(grep -c "^BENCH FAIL at .*: $expected\$" "$log")
others=$(grep "^BENCH FAIL at " "$log" | grep -v -c ": $expected\$")
fired=$(grep -c "assertion failed" "$log")
if [ "$status" -ne 0 ] && [ "$exit_status" -ne 124 ] && [ "$hits" -gt 0 ] && [ "$others" -eq 0 ] \
    && [ "$fired" -eq 0 ]; then
    echo "fault revision on the release RTL, test $test_name: rejected by the revision check ($hits failures)"
    grep -m1 "^BENCH FAIL at .*: $expected\$" "$log" | sed 's/^/  /'
else
    echo "fault revision on the release RTL, test $test_name: NOT rejected ($hits revision failures," \
        "$others other failures, $fired assertions, exit $exit_status), see $log"
    exit 1
fi
