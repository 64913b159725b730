#!/usr/bin/env bash
# Runs each case of tests/cases/flow_faults on a scratch copy of the flow and
# passes only if laypnr stops every one with the expected message.
set -uo pipefail
build="$1"
netlist="$2"
threads="${3:-6}"
root="$(pwd)"
cases="$root/tests/cases/flow_faults"
out="$build/flow_faults"
rm -rf "$out"
mkdir -p "$out"

# case: file to break, stage script, expected message
run_case() {
    local name="$1" target="$2" stage="$3" expect="$4"
    local dir="$out/$name"
    mkdir -p "$dir/build"
    cp -r "$root/flow" "$dir/flow"
    cp -r "$root/constraints" "$dir/constraints"
    ln -s "$root/doc" "$dir/doc"
    ln -s "$root/tests" "$dir/tests"
    sed -i -f "$cases/$name.sed" "$dir/$target"
    if [ "$stage" = place ]; then
        mkdir -p "$dir/build/floorplan"
        cp "$build/floorplan/reims_tts.def" "$dir/build/floorplan/"
    fi
    NETLIST="$netlist" FUNC_SDC="$dir/constraints/func.sdc" LAYOUT_BUILD="$dir/build" \
        laypnr -threads "$threads" -exit "$dir/flow/$stage.tcl" > "$dir/run.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -- "$expect" "$dir/run.log"; then
        echo "refused: $name ($expect)"
        return 0
    fi
    echo "NOT REFUSED: $name (exit $status, see $dir/run.log)"
    return 1
}

test -s "$build/floorplan/reims_tts.def" || { echo "flow_faults: no floorplan in $build; run the floorplan first"; exit 1; }
failed=0
run_case macro_overlap flow/settings.tcl floorplan "overlaps" || failed=1
run_case open_supply flow/supplies.tcl floorplan "supply pins are not connected" || failed=1
run_case unmatched_constraint constraints/func.sdc place "matches nothing" || failed=1
run_case unconstrained constraints/func.sdc place "unconstrained" || failed=1
exit $failed
