#!/usr/bin/env bash
# Top-level testbench runs of an ECO source copy in Poppy, through bench_assert.sh
#   tools/eco_bench.sh COPY OUT [TEST ...]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "eco_bench: $*" >&2
    exit 1
}

[ $# -ge 2 ] && [ -n "$2" ] || fail "usage: $0 COPY OUT [TEST ...]"
copy=${1%/}
out=$2
shift 2
[ -s "$copy/design.json" ] || fail "missing $copy/design.json (scripts/eco_source.sh makes it)"
[ -x tools/bench_assert.sh ] || fail "missing tools/bench_assert.sh"

# bench_assert.sh works in the folder above its own and reads design.json
# there, so it runs from a folder that holds the copy's design file, with
# paths to its own rtl/ and tb/, and a link back to the script
rm -rf "$out"
mkdir -p "$out/tools"
ln -s "$(pwd)/tools/bench_assert.sh" "$out/tools/bench_assert.sh"
ln -s "$(realpath "$copy/rtl")" "$out/rtl"
ln -s "$(realpath "$copy/tb")" "$out/tb"

# design file with paths inside the copy and only the named tests
python3 - "$copy" "$out/design.json" "$@" <<'PY' || fail "cannot write $out/design.json"
import json, sys
copy, target, names = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open(f"{copy}/design.json"))
def local(path):
    return path[len(copy) + 1:] if path.startswith(copy + "/") else path
design["files"] = [local(path) for path in design["files"]]
design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]
tests = design["bench"]["plusargs"]
if names:
    tests = [line for line in tests if line.split()[0][len("+test="):] in names]
    found = {line.split()[0][len("+test="):] for line in tests}
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit("eco_bench: design.json lists no test " + " ".join(missing))
design["bench"]["plusargs"] = tests
json.dump(design, open(target, "w"), indent=2)
PY

"$out/tools/bench_assert.sh" run logs
