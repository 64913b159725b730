#!/usr/bin/env bash
# Copy of the sources with an ECO's patches applied: rtl/, tb/, model/,
# constraints/, the model's scenario cases and design.json go to
# build/eco/NAME/, and eco/NAME/*.patch are applied there in name order. The
# checkout itself is never patched.
#   REVISION=0xNN scripts/eco_source.sh NAME [DEST] [PATCH ...]
# With patches named, only those are applied (a fault run uses the test
# patches on the release RTL). A patch line may carry the token @REVISION@,
# which stands for the two hex digits of REVISION.
set -euo pipefail
cd "$(dirname "$0")/.."

name="$1"
dest="${2:-build/eco/$name}"
shift $(( $# >= 2 ? 2 : 1 ))
if [ $# -gt 0 ]; then
    patches=("$@")
else
    patches=(eco/"$name"/*.patch)
fi
[ -e "${patches[0]}" ] || { echo "eco source: no patch in eco/$name"; exit 1; }

# revision value
token=@REVISION@
digits=
if grep -q -F "$token" "${patches[@]}"; then
    [[ "${REVISION:-}" =~ ^0[xX]([0-9a-fA-F]{2})$ ]] \
      || { echo "eco source: the patches need REVISION as 0xNN, got '${REVISION:-}'"; exit 1; }
    digits=${BASH_REMATCH[1],,}
fi

mkdir -p "$dest/tests"
rm -rf "$dest/rtl" "$dest/tb" "$dest/model" "$dest/constraints" "$dest/tests/cases"
cp -r rtl tb model constraints "$dest/"
cp -r tests/cases "$dest/tests/"
rm -rf "$dest/model/__pycache__" "$dest/model/tests/__pycache__"

# Fuzz and offset are allowed, so a patch still applies once lines around
# its hunks have moved.
for patch in "${patches[@]}"; do
    sed "s/$token/$digits/g" "$patch" | patch -p1 -s -f --no-backup-if-mismatch -d "$dest" \
      || { echo "eco source: $patch does not apply"; exit 1; }
    echo "eco source: applied $patch${digits:+ with revision 0x$digits}"
done
if grep -r -l -F "$token" "$dest/rtl" "$dest/tb" "$dest/model" "$dest/constraints" "$dest/tests/cases"; then
    echo "eco source: $token left in the copy"
    exit 1
fi

# design file with its sources in the copy
python3 - "$dest" <<'PY'
import json, sys
dest = sys.argv[1]
design = json.load(open("design.json"))
def moved(path):
    return f"{dest}/{path}" if path.split("/")[0] in ("rtl", "tb", "model", "constraints") else path
design["files"] = [moved(p) for p in design["files"]]
design["bench"]["files"] = [moved(p) for p in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(p) for p in design["flow"]["sdc"]]
with open(f"{dest}/design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
PY
echo "eco source: $dest/design.json"
