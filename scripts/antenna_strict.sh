#!/usr/bin/env bash
# Antenna check of the final GDS with a stricter copy of the kit's antenna
# deck: a diode counts for a gate only where the metal of the layer being
# judged already joins it, so a diode that only a higher metal joins does not
# protect the lower layers (the kit's deck counts it for every layer). The
# copy is made at run time under build/, from the kit's deck; nothing of it is
# committed. Prints the markers by rule and fails when there is any.
#   scripts/antenna_strict.sh GDS [TOPCELL]
set -euo pipefail
gds=${1:?usage: antenna_strict.sh GDS [TOPCELL]}
top=${2:-xpic}
[ -s "$gds" ] || { echo "antenna_strict: no GDS at $gds"; exit 1; }
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$decks/antenna.drc" ] || { echo "antenna_strict: the kit's antenna deck is missing"; exit 1; }
out=$(cd "$(dirname "$0")/.." && pwd)/build/antenna_strict
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
# each edit must have taken, or the copy is the kit's deck
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
    grep -qF "$pattern" "$out/strict.drc" || { echo "antenna_strict: the deck's edit '$pattern' did not apply"; exit 1; }
done
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1 || { echo "antenna_strict: klayout failed, see $out/antenna.log"; exit 1; }
[ -s "$out/antenna.lyrdb" ] || { echo "antenna_strict: no report written"; exit 1; }
python3 - "$out/antenna.lyrdb" <<'PY'
import sys, collections
import xml.etree.ElementTree as ET
root = ET.parse(sys.argv[1]).getroot()
items = root.find('items')
if items is None:
    print("antenna_strict: the report has no items section"); sys.exit(1)
count = collections.Counter(item.findtext('category', '').strip("'") for item in items.findall('item'))
for rule, n in sorted(count.items()):
    print(f"antenna_strict: {rule}: {n} markers")
total = sum(count.values())
print(f"antenna_strict: {total} markers in all: {'PASS' if total == 0 else 'FAIL'}")
sys.exit(0 if total == 0 else 1)
PY
