#!/usr/bin/env bash
# Runs of the edge-case testbench on the RTL of an earlier release, where each must end with a judged failure
#   scripts/edge_cases_release_fault.sh OUT RELEASE NAME...
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "edge_cases_release_fault: $*" >&2
    exit 1
}

[ $# -ge 3 ] || fail "usage: $0 OUT RELEASE NAME..."
out=${1%/}
RELEASE=$2
shift 2
git rev-parse -q --verify "$RELEASE^{commit}" > /dev/null || fail "commit $RELEASE is not in this clone's history"

# the release's design file and RTL as committed, beside each other
rm -rf "$out"
mkdir -p "$out/source/rtl"
git show "$RELEASE:design.json" > "$out/source/design.json" || fail "cannot take design.json from $RELEASE"
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$out/source/design.json") || fail "cannot read the files of $RELEASE's design.json"
for file in $files; do
    [[ "$file" == rtl/* ]] || fail "$RELEASE's design.json names $file outside rtl/"
    git show "$RELEASE:$file" > "$out/source/$file" || fail "cannot take $file from $RELEASE"
done

# The runs' own status says whether the current RTL passes, so it is not
# read here. A run that timed out or could not be built counts against the
# fault, since it shows nothing about the release.
EDGE_CASES_RUNS="$*" tools/edge_cases_sim.sh "$out/runs" "$out/source/design.json"
[ -s "$out/runs/runs.txt" ] || fail "the simulation wrote no list of runs"
rejected=0
missed=0
while IFS= read -r name; do
    read -r result seconds < "$out/runs/$name.result" 2> /dev/null || result=missing
    case $result in
        fail)
            rejected=$((rejected + 1))
            echo "release $RELEASE, $name: rejected by the bench's checks"
            ;;
        pass)
            missed=$((missed + 1))
            echo "release $RELEASE, $name: NOT rejected, the run passes"
            ;;
        *)
            missed=$((missed + 1))
            echo "release $RELEASE, $name: NOT rejected, the run could not be judged ($result)"
            ;;
    esac
done < "$out/runs/runs.txt"
echo "edge-cases-release-fault: $rejected rejected, $missed not rejected"
[ "$missed" -eq 0 ] && [ "$rejected" -gt 0 ]
