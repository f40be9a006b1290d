#!/bin/bash
# antenna check of a final GDS with the metal and gates inside the macros,
# where a driver's or a diode's diffusion counts only from the layer at which
# metal joins it to the gate. the deck is the kit's antenna deck with three
# changes (written to OUT/strict.drc): a diffusion above 0.16 um2 that the
# metal up to a layer joins sets that layer's area to zero, and no gate is
# judged by the rule with a protection diode. the kit's own deck counts a
# diffusion that only a higher metal joins as protecting every layer.
#
# usage: scripts/antenna_strict.sh GDS TOPCELL OUT [THREADS]
# last line ANTENNA_STRICT PASS, or ANTENNA_STRICT FAIL: reason with exit 1
set -uo pipefail
if [ $# -lt 3 ]; then
  echo "ANTENNA_STRICT FAIL: usage: scripts/antenna_strict.sh GDS TOPCELL OUT [THREADS]"
  exit 2
fi
gds=$1 topcell=$2 out=$3 threads=${4:-4}
here=$(cd "$(dirname "$0")" && pwd)
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
if [ ! -f "$gds" ]; then
  echo "ANTENNA_STRICT FAIL: no layout $gds"
  exit 2
fi
if [ ! -f "$decks/antenna.drc" ]; then
  echo "ANTENNA_STRICT FAIL: no antenna deck in $decks"
  exit 2
fi
mkdir -p "$out"
# klayout reads the report path relative to the layout, so both are absolute
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$out/report.lyrdb" "$out/klayout.log" "$out/points.txt"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
# each change must have been made exactly once, or the deck is not the one
# this check was written for
for change in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  count=$(grep -cF -- "$change" "$out/strict.drc")
  if [ "$count" != 1 ]; then
    echo "ANTENNA_STRICT FAIL: the kit's antenna deck did not take the change '$change' once ($count times)"
    exit 2
  fi
done
start=$(date +%s)
timeout 4h klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$out/report.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" > "$out/klayout.log" 2>&1
status=$?
echo "klayout: exit $status after $(( $(date +%s) - start )) s, log $out/klayout.log"
if [ $status -ne 0 ]; then
  tail -5 "$out/klayout.log"
  echo "ANTENNA_STRICT FAIL: klayout exit $status"
  exit 2
fi
python3 "$here/antenna_report.py" "$out/report.lyrdb" "$out/points.txt"
