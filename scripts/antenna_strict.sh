#!/usr/bin/env bash
# Usage: scripts/antenna_strict.sh OUT LIMIT NAME=GDS...
set -uo pipefail

# KLayout takes a relative report path from the input's folder, so the folder is made absolute.
mkdir -p "$1"
out=$(cd "$1" && pwd)
limit=$2
shift 2

# STRICT DECK
# The kit's antenna deck counts a diode that only a higher metal joins, so it passes most nets that cross a
# partition's edge. This copy counts a diode only where it already joins the gate's net on the layer checked.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ ! -r "$decks/antenna.drc" ]; then
  echo "FAIL no antenna deck at $decks"
  exit 1
fi
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict_antenna.drc"
if cmp -s "$decks/antenna.drc" "$out/strict_antenna.drc"; then
  echo "FAIL the deck was not changed: its lines differ from those the edit expects"
  exit 1
fi

# ONE RUN FOR EACH LEVEL
status=0
for level in "$@"; do
  name=${level%%=*}
  gds=${level#*=}
  if [ ! -s "$gds" ]; then
    echo "FAIL $name: no GDS at $gds"
    status=1
    continue
  fi
  klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$name" \
    -rd report="$out/antenna_$name.lyrdb" > "$out/antenna_$name.log" 2>&1 &
done
wait

for level in "$@"; do
  name=${level%%=*}
  python3 scripts/antenna_summary.py "$out/antenna_$name.lyrdb" "$name" "$limit" || status=1
done
exit $status
