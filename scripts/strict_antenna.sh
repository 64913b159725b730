#!/bin/sh
# Strict antenna check of a GDS with an edited copy of the kit's antenna deck
#
#   scripts/strict_antenna.sh GDS OUT_DIR [TOP_CELL] [THREADS]
#   scripts/strict_antenna.sh --judge REPORT.lyrdb
#
# The kit's deck takes a net with a diode anywhere on it as protected. The
# copy written into OUT_DIR counts every layer below the one that first joins
# the diode as unprotected, so that a gate driven through a higher metal,
# such as an SRAM input, is judged without its diode. With the diode flag
# held at 0, only Ant.b (metal) and Ant.d (via) remain of the ratio rules.
# An Ant.b ratio up to STRICT_ANTENNA_LIMIT (220 against the rule's 200)
# may stand, since the stricter count overstates a net whose diode joins on
# Metal2. Every other marker fails.

set -eu

judge() {
  python3 - "$1" "${STRICT_ANTENNA_LIMIT:-220}" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ElementTree

report, limit = sys.argv[1], float(sys.argv[2])
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"strict_antenna: cannot read {report}: {error}")
    sys.exit(1)
items = root.find("items")
if items is None:
    print(f"strict_antenna: {report} has no item list")
    sys.exit(1)

# The cumulative ratio that each Ant.b rule compares
metal_ratio = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
counts = {}
worst = {}
failed = 0
for item in items.findall("item"):
    rule = item.findtext("category", "").strip().strip("'")
    counts[rule] = counts.get(rule, 0) + 1
    values = {}
    for value in item.iter("value"):
        match = re.fullmatch(r"\[#(\w+)\] float: ([-+0-9.eE]+)", (value.text or "").strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    layer = rule.split("_", 1)[1] if rule.startswith("Ant.b_") else None
    if layer not in metal_ratio or metal_ratio[layer] not in values:
        failed += 1
        continue
    ratio = values[metal_ratio[layer]]
    worst[rule] = max(worst.get(rule, 0.0), ratio)
    if ratio > limit:
        failed += 1

for rule in sorted(counts):
    ratio = f", worst ratio {worst[rule]:.1f}" if rule in worst else ""
    print(f"strict_antenna: {rule} {counts[rule]} markers{ratio}")
highest = max(worst.values(), default=0.0)
print(f"strict_antenna: {sum(counts.values())} markers, worst metal ratio {highest:.1f}, "
      f"{failed} beyond what may stand (Ant.b up to {limit:g})")
sys.exit(1 if failed else 0)
EOF
}

if [ "${1:-}" = "--judge" ]; then
  judge "${2:?usage: strict_antenna.sh --judge REPORT.lyrdb}"
  exit
fi

gds=${1:?usage: strict_antenna.sh GDS OUT_DIR [TOP_CELL] [THREADS]}
out=${2:?usage: strict_antenna.sh GDS OUT_DIR [TOP_CELL] [THREADS]}
top=${3:-reims_tts}
threads=${4:-6}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for file in "$gds" "$decks/antenna.drc"; do
  if [ ! -s "$file" ]; then
    echo "strict_antenna: $file is missing"
    exit 1
  fi
done
mkdir -p "$out"

# The deck reads a relative report path from the GDS's folder
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# Each edit must take, or the copy would quietly be the kit's own deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict_antenna.drc"
for edited in "put('has_diode', 0)" '{ "d" => diode, var =>' "area(d) > 0.16 ? 0 : area(#{var})" "script_dir = '$decks'"; do
  if ! grep -qF "$edited" "$out/strict_antenna.drc"; then
    echo "strict_antenna: the kit's antenna deck has changed, no line reads: $edited"
    exit 1
  fi
done

rm -f "$out/strict_antenna.lyrdb"
start=$(date +%s)
if ! klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$top" -rd threads="$threads" \
     -rd report="$out/strict_antenna.lyrdb" -rd log="$out/strict_antenna_deck.log" > "$out/strict_antenna.log" 2>&1; then
  tail -5 "$out/strict_antenna.log"
  echo "strict_antenna: the deck stopped"
  exit 1
fi
echo "strict_antenna: the deck took $(( $(date +%s) - start )) s"
judge "$out/strict_antenna.lyrdb"
