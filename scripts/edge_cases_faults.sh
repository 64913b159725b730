#!/usr/bin/env bash
# Runs of the edge-case testbench on copies of the RTL with one fault each, where each must end with a judged failure
#   scripts/edge_cases_faults.sh OUT FAULTS
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "edge_cases_faults: $*" >&2
    exit 1
}

[ $# -eq 2 ] || fail "usage: $0 OUT FAULTS"
out=${1%/}
faults=$2
[ -s "$faults" ] || fail "missing $faults"
[ -s design.json ] || fail "missing design.json"
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
    || fail "cannot read the files of design.json"

rm -rf "$out"
mkdir -p "$out"
rejected=0
missed=0
rows=0
while IFS= read -r row; do
    [[ -z "${row// /}" || "$row" == \#* ]] && continue
    rows=$((rows + 1))
    IFS=$'\t' read -r name run file edit pattern < <(echo "$row" | sed -E 's/ +\| +/\t/g')
    if [ -z "$pattern" ]; then
        fail "row $rows of $faults does not have five fields: $row"
    fi

    # the design file and its RTL, with the fault in one copy
    source=$out/$name/source
    mkdir -p "$source/rtl"
    cp design.json "$source/design.json"
    for rtl in $files; do
        [[ "$rtl" == rtl/* ]] || fail "design.json names $rtl outside rtl/"
        cp "$rtl" "$source/$rtl"
    done
    [ -s "$source/$file" ] || fail "$name: design.json has no $file"
    sed -i -e "$edit" "$source/$file" || fail "$name: the edit does not run"
    changed=$(diff "$file" "$source/$file" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        missed=$((missed + 1))
        echo "fault $name: NOT applied, the edit changes $changed lines of $file"
        continue
    fi
    diff "$file" "$source/$file" | sed 's/^/  /'

    # a time-out or a run that does not build counts as not rejected
    EDGE_CASES_RUNS="$run" tools/edge_cases_sim.sh "$out/$name/runs" "$source/design.json"
    read -r result seconds < "$out/$name/runs/$run.result" 2> /dev/null || result=missing
    if [ "$result" = fail ] && grep -qE "$pattern" "$out/$name/runs/$run.log"; then
        rejected=$((rejected + 1))
        echo "fault $name: rejected by $run"
    elif [ "$result" = fail ]; then
        missed=$((missed + 1))
        echo "fault $name: NOT rejected, $run failed without a line matching '$pattern'"
    else
        missed=$((missed + 1))
        echo "fault $name: NOT rejected, $run ended as $result"
    fi
done < "$faults"
echo "edge-cases-faults: $rejected rejected, $missed not rejected"
[ "$missed" -eq 0 ] && [ "$rejected" -gt 0 ]
